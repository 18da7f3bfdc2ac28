.. ============================================================================
.. integration.rst -- Yambio-ZVT notes for the chip top level
.. ============================================================================

============================
Yambio-ZVT integration notes
============================

1 Block
=======

Yambio-ZVT is the z-vertex and event-time engine of the trigger processor ASIC,
which carries three of them, one for each TPC sector pair that the chip serves.
The sector merger abuts the whole north edge of each engine and feeds it
clusters, and the decision of each engine crosses the die to the trigger
combiner. The block is handed over as GDS, LEF, Liberty, netlist, SPEF and SDC,
with its pin order and slice script. Its ports and behaviour are defined in the
Yambio-ZVT interface reference, and its structure and budgets in the Yambio-ZVT
block specification.

2 North edge
============

The sector merger abuts the whole north edge and owns the serial links of the
chip. The cluster input, segment output and decision pins all sit on this edge,
west to east in the bus order of the merger, each bus with bit 0 westmost. At
the planned outline of 198 × 124 um they take the spans of the following table,
with x measured from the west edge of the core. The positions in the hand-off
LEF are the ones that bind.

======= ===================================================== ======= ==============
Order   Ports                                                 Pins    x (um)
======= ===================================================== ======= ==============
1       ``cl_data[0]`` to ``cl_data[63]``, ``cl_valid``,      66      4 to 100
        ``cl_ready``
2       ``seg_data[0]`` to ``seg_data[63]``, ``seg_valid``,   66      104 to 160
        ``seg_ready``
3       ``dec_data[0]`` to ``dec_data[47]``, ``dec_valid``    49      164 to 194
======= ===================================================== ======= ==============

The pins of the merger follow the same order, so that the buses run straight
across the boundary. The cluster pins lie over the bit-sliced windows and fit
accumulators of the block, which are placed in the bit order of the cluster
word.

3 Port budgets and loads
========================

3.1 Abutting ports
------------------

The budgets of the block count from the mean clock arrival at its registers
(Yambio-ZVT block specification, section 5.6). For the merger they mean the
conditions of the following table. Skew between the port registers of the merger
and that mean arrival counts against these figures.

================================ ======== ==========================================================
Ports                            Block    The merger must
================================ ======== ==========================================================
``cl_data``, ``cl_valid``,       in       bring each signal to the pin within 380 ps of the clock
``seg_ready``                             edge and change it no earlier than that edge, with a drive
                                          no weaker than ``BUFx4_ASAP7_75t_L``
``cl_ready``, ``seg_data``,      out      capture each signal within 380 ps from the pin, setup
``seg_valid``                             included, with no hold time after the clock edge, and load
                                          the pin with at most 5 fF
================================ ======== ==========================================================

``cl_ready`` and ``seg_valid`` come from registers, and no input of the block
reaches an output without a register between them.

3.2 Decision port
-----------------

``dec_data`` and ``dec_valid`` cross the die to the trigger combiner. The block
drives them from registers against an output delay of 470 ps and a load of 20
fF. The top buffers the route close to the pins so that each pin sees at most 20
fF. The path from the pin to the register of the combiner, repeaters, wire,
setup and clock skew included, must fit in 470 ps from the mean clock arrival of
the block. ``dec_valid`` is a one-cycle pulse without back-pressure, so the
combiner must take a decision in any cycle.

3.3 South edge ports
--------------------

The south edge carries the clocks, the resets, the ring ports and the scan
ports. The ring ports have 4.5 ns budgets against ``ring_clk``, and in shift
mode every data port has 4.5 ns against the 10 ns clocks. Inputs are driven no
weaker than ``BUFx4_ASAP7_75t_L`` and outputs carry at most 5 fF. ``rst_n`` and
``ring_rst_n`` are asynchronous, and ``scan_en`` and ``test_mode`` are constant
in each mode.

4 Clocks
========

``clk`` enters on the south edge at the mouth of the follower channel (x 50 to
80 at the planned outline), and ``ring_clk`` beside the ring pins. ``clk`` runs
at 1.0625 GHz in functional mode and ``ring_clk`` at 100 MHz. The two are
asynchronous and need no phase relation. In shift mode both run at 100 MHz.

The block has its own clock tree from the ``clk`` pin. Because the port budgets
count from the mean arrival of that tree at the registers, the top balances the
clock of the port registers of the merger and of the combiner against that
arrival. On the routed block at SS, the mean clock arrival that the port
budgets count from is 0.340 ns (0.255 ns at TT, 0.206 ns at FF; sign-off of
run T14), and 0.226 ns for ``ring_clk``. Over all registers of ``clk`` the
arrival runs from 0.328 to 0.396 ns with a mean of 0.364 ns, with the flow's
extracted parasitics (``make clock-final`` on T14).

Both clocks must run while their resets are asserted (section 5).
``ring_clk`` may be stopped once the wait of section 6, step 3 has passed, and
must run during a ring reset and every ring operation.

5 Resets
========

5.1 Reset inputs
----------------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each passes a three-stage
synchronizer in its own domain whose flip-flops have no asynchronous clear. Both
edges of each reset are therefore synchronous (Yambio-ZVT interface reference,
section 2.2). A reset can be asserted and released at any time relative to its
clock, under these conditions:

* A reset pulse must cover a rising edge of its clock, or it is not seen. The
  core reset should be held for at least four core cycles, the shortest pulse
  that the testbench applies.
* The clock of the domain must run during reset, at power-up too.
* The ports of the domain close two clock edges after the reset is sampled, and
  the logic is reset one edge later.

5.2 Core reset
--------------

After a core reset the input drops each word up to and including the next end
tag, because the merger may still be sending the frame that the reset cut off.
When the merger is reset together with the core, and at power-up, the merger
must open with an end tag alone, which the block drops. Otherwise the first
frame of the merger is lost. The first decision after the reset carries the
``discarded`` flag, and the decision sequence restarts at 0.

A core reset returns the working configuration to its defaults, while the ring
keeps its contents. Once the core has left reset, the loader restores the loaded
configuration with a new ``ring_update``, without shifting the ring again
(section 6).

5.3 Ring reset
--------------

A ring reset returns the ring and shadow registers to their defaults and leaves
the configuration of the core as it is. It must not be asserted while an update
is in flight, from ``ring_update`` until the request level falls, because the
core may then copy a shadow register that is changing (Yambio-ZVT interface
reference, section 2.4). The wait that the loader keeps after each
``ring_update`` covers this (section 6). A request made while the core is in
reset stays up until the core has left reset and served it, and the wait counts
from then.

5.4 Power-up
------------

At power-up the top brings the block into operation in these steps:

#. Start both clocks. Hold ``ring_rst_n`` low for at least four ``ring_clk``
   cycles, and ``rst_n`` low until at least four ``ring_clk`` cycles after
   ``ring_rst_n`` was first low.
#. Release both resets.
#. Load the ring and give ``ring_update`` (section 6).
#. Let the merger send an end tag alone, and then its frames.

Frames that begin before the update has been taken use the default
configuration.

6 Configuration ring
====================

The ring is a 409-bit shift register on ``ring_clk`` that holds ten region
entries and the frame limits (Yambio-ZVT interface reference, section 4.1). A
configuration is loaded in these steps:

#. With ``ring_en`` high for 409 cycles of ``ring_clk``, send bits 408 down to
   0 on ``ring_in``, bit 408 first.
#. Lower ``ring_en`` and raise ``ring_update`` for one cycle.
#. Wait at least ten ring cycles with the core out of reset before a ring
   reset or another ``ring_update``.
#. With ``ring_en`` low, read ``update_ignored`` on ``ring_out``.

The wait in step 3 covers the whole handshake. The request falls within 4 ring
cycles plus 8 core cycles of ``ring_update`` (Yambio-ZVT interface reference,
section 2.4), and the acknowledge returns in no more time again, which is under
ten ring cycles in all at the nominal clock rates.

A 1 on ``ring_out`` in step 4 means that an update has been ignored since the
last ring reset. The loader then gives a ring reset, which also clears the ring,
and repeats the load. A full load between two updates takes 409 ring cycles, far
longer than the handshake.

The new configuration is used from the first word of the next frame
(Yambio-ZVT interface reference, section 4.4).

Where the rings of several engines are chained, ``ring_out`` to the next
``ring_in``, the register behind each ``ring_out`` adds one stage per engine. A
chain of N engines is then loaded with 410·N − 1 shifts. The 409 bits of the
engine farthest down the chain go first, and each nearer engine follows with
one filler bit and then its 409 bits. ``ring_en`` and ``ring_update`` are given
to all engines in the same cycles, and ``update_ignored`` can be read only from
the last engine of the chain.

7 Power
=======

The block has its ``VDD`` and ``VSS`` pins on M9, on straps over the whole
block, and the top feeds them from its own grid. Signals of the block use M1 to
M7, and M8 and M9 carry its grid, so that no signal of the top crosses the
block.

The static drop limit is 3% per rail, 21 mV at 0.7 V. The drops of the block and
of the chip add. The block is designed for at most 1.5% (10.5 mV) from its M9
pins to its cells, and the grid of the chip, from its supply to those pins, may
take the rest, 1.5% or 10.5 mV. A plain chip grid was estimated to drop 1.3 to
2.7% at the power density of the block, 3.6 W/mm², which is more than this
share. At the estimated current of 125 mA the share allows about 84 mΩ per rail
from the supply to the block pins.

The current estimate counts 5 mW per 256x64 SRAM and 9 mW per 256x128 SRAM, the
fixed figures of the limits of the block, and an estimated 40 mW of logic
(Yambio-ZVT block specification, section 8). Sign-off measured the power on
the workload at TT as 84.7 mW, 72.0 mW of it in the SRAMs, and the static
drop within the block, from its M9 pins to its cells, as 1.06% (7.42 mV) on
``VDD`` and 1.10% (7.67 mV) on ``VSS``, inside the block's 1.5% share (run
T14). The power rests on the abstract fakeram views of the SRAMs and the
limits' fixed SRAM figures, and is an estimate.

8 Scan and test
===============

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``, seven
on ``clk`` and one on ``ring_clk``. No chain mixes clocks. The modes are given
in the following table.

=========== ============= =============== ============== ==============
Mode        ``scan_en``   ``test_mode``   ``clk``        ``ring_clk``
=========== ============= =============== ============== ==============
functional  0             0               1.0625 GHz     100 MHz
shift       1             1               100 MHz        100 MHz
=========== ============= =============== ============== ==============

``test_mode`` stays 1 between shifts, so that the reset pins act on the logic
directly during capture. The scan flip-flops of the kit have only an inverted
output, and each chain therefore inverts an odd or even number of times. The
chains after scan insertion are listed in the following table, from the
stitching report of run T12 (``scan_chains.rpt``). A chain of an odd length
inverts, so its ``scan_out`` gives the complement of the bit shifted in.

======= ============== ============== ==============
Chain   Clock          Length         Inversions
======= ============== ============== ==============
0       ``clk``        1,426          even
1       ``clk``        1,426          even
2       ``clk``        1,425          odd
3       ``clk``        1,425          odd
4       ``clk``        1,425          odd
5       ``clk``        1,425          odd
6       ``clk``        1,425          odd
7       ``ring_clk``   823            odd
======= ============== ============== ==============

The SRAM chip enables are held low in shift mode to keep the memory contents
through a shift. The SRAMs are not tested through scan, and the block contains
no memory test logic.

9 Static inputs
===============

In functional mode the top holds ``scan_en``, ``test_mode`` and ``scan_in`` at
0. They must not change while the block runs functionally, because all three
are timed as constants in the block's ``func`` constraints. They are changed only by the test controller of the chip, with the
block in shift or capture.

10 Hand-off views
=================

10.1 Views
----------

``make views`` builds the hand-off views from the final database into
``build/views``, and ``make views-update`` copies those that are kept with the
sources into ``views/``. The views are listed in the following table.

=============== ============================================== ===============
View            Files                                          In ``views/``
=============== ============================================== ===============
Layout          ``zvt.gds``                                    no
Abstract        ``zvt.lef``                                    yes
Timing models   ``zvt_MODE_CORNER.lib`` (late) and             yes
                ``zvt_MODE_CORNER_early.lib`` (early),
                ``func`` and ``shift`` at SS, TT and FF
Netlist         ``zvt.v``, and ``zvt_pg.v`` with supply pins   no
Parasitics      ``zvt_SS.spef``, ``zvt_TT.spef``,              no
                ``zvt_FF.spef``
Constraints     ``zvt_func.sdc``, ``zvt_shift.sdc``            no
Pin table       ``zvt_pins.tsv``                               yes
=============== ============================================== ===============

The GDS holds the SRAMs as empty cells. The abstract is 210.276 × 133.110 um,
with the signal pins on M5 at the north and south edges and ``VDD`` and
``VSS`` on the M9 straps. Each layer that the block uses is obstructed from
x = 2.16 to 208.116 um over the whole height, so the two 2.16 um margins at
the west and east edges are left open. The kit has one set of extraction
rules, so the three SPEF files are equal. The constraints are the block's own
mode files. ``make views`` fails when the routed pins differ from
``views/zvt_pins.tsv``.

10.2 Timing models
------------------

Each model is written by OpenROAD's ``write_timing_model`` in a session of
its own with one corner loaded, because with two corners loaded the FF model
took the SS clock-to-output delays (382 ps in place of 230 ps on
``dec_data[3]``). The constraints are the mode's, less the driving cells and
loads of the ports, which the tool would build into every arc (31 ps and up
to 48 ps at SS). In shift mode, ``scan_en`` is held at 1 on the scan flops
only, because OpenSTA passes no clock edge through a clock gate whose SE is
held at 1. The registers behind the clock gates are then timed, as sign-off
times them.

Each mode and corner has two models of the same cell ``zvt``. The late model
is the tool's. The tool builds each output's clock-to-output arc from the late
arrival at the port, and a top that read it for hold too would overstate hold
at the outputs: with one corner loaded the early arrival is still shorter,
because the cells' pin capacitances and slews differ between early and late
(by up to 27.3 ps at SS, 18.4 ps at TT and 13.5 ps at FF, on ``scan_out[1]``,
on the final database of run T14). OpenSTA takes only the first of two parallel arcs of one
kind, so the early arrivals can't stand beside the late ones in one file. The
early model is therefore the late one with each clock-to-output delay table
moved down by the difference between the late and the early arrival at the
port, for rise and fall; its transition tables and every other arc are the
late model's. A top reads both, the late one for setup and the early one for
hold::

   read_liberty -max views/zvt_func_SS.lib
   read_liberty -min views/zvt_func_SS_early.lib

The top must allow for the following limits of the models:

* The models carry no derates. The top's 5% derates on the model's cell
  delays cover the clock-to-output arcs, but the setup and hold values of the
  inputs lack the derates on the block's own clock tree and input paths.
* The early model moves each clock-to-output table by one offset, taken at
  the block's own load on the port; at other loads the early delay is
  estimated.
* Arcs through the SRAMs rest on the typical-only fakeram views, and are
  estimates.
* In ``func``, ``rst_n`` and ``ring_rst_n`` are bounded by a maximum delay to
  the first stage of their synchronizers, which a model can't carry. The top
  bounds them itself.

10.3 View check
---------------

``make views-check`` times the block through each SS and FF pair of models
as the only instance of a top, under the block's port constraints, and
compares the setup and hold slack of each port with the nominal slack of the
routed block. It fails when a port differs by more than 10 ps. The largest
differences on the final database of run T14 are given in the following
table, in ps, with the port that gives each. A positive figure is slack that
the models overstate. The last two columns compare the slack that the top
reads with 5% derates on the models' cell delays with the block's
signed-off slack.

====== ====== ==================== ===================== ====================== ===================== =======
Mode   Corner Setup, nominal       Hold, nominal         Setup, derated         Hold, derated         Verdict
====== ====== ==================== ===================== ====================== ===================== =======
func   SS     +8.3 (``ring_out``)  -7.2 (``ring_out``)   +30.8 (``seg_ready``)  +31.1 (``seg_ready``) PASS
func   FF     +3.7 (``ring_en``)   -3.0 (``ring_in``)    +21.9 (``seg_ready``)  +14.0 (``seg_ready``) PASS
shift  SS     +8.3 (``ring_out``)  -7.2 (``ring_out``)   +45.5 (``rst_n``)      +31.1 (``seg_ready``) PASS
shift  FF     +3.7 (``ring_en``)   -3.0 (``scan_in``)    +31.8 (``rst_n``)      +14.0 (``seg_ready``) PASS
====== ====== ==================== ===================== ====================== ===================== =======

With the late model alone, as before the early model was added, the check
failed in shift mode at SS on T13's database: the top read the late
clock-to-output arcs for hold and overstated hold at ``scan_out[1]`` by
24.5 ps. ``make views-check-fault`` repeats that case on each build. A top that times the
block through its models with derates must keep about 46 ps at SS and 32 ps at
FF in hand on setup, and about 31 ps at SS and 14 ps at FF on hold, at the
block's inputs, whose setup and hold values lack the derates on the block's
own paths, or time them flat.
``make views-check-fault`` shows the check failing on a model
written with the ports' driving cells, on an FF model written with the SS
corner loaded too, on the shift models at SS with the late model read for
hold, and on a pin table with two pins swapped.

10.4 Slice script and slice check
---------------------------------

``flow/slices.tcl`` places the bit-sliced registers of the window, the
search probe, the input pipeline and the fit accumulators as columns, each
under its ``cl_data`` pin and running south from the core's top row, and
writes each register's site to ``slice_sites.tsv`` beside the placed
database (``build/flow/results/asap7/zvt/base/``). The registers are placed
FIRM, and each stage that resizes them shifts a widened register to the
nearest free site (``::zvt::slices::repack``) before detailed placement.

``scripts/slice_displacement.tcl`` holds each sliced register within 2 um
of its site and fails on a register that is missing or further away. The top
reruns it on the block's own database, not on its own, where the block is an
abstract:

.. code-block:: text

   ZVT_ODB=build/flow/results/asap7/zvt/base/6_final.odb \
   ZVT_SLICE_SITES=build/flow/results/asap7/zvt/base/slice_sites.tsv \
     openroad -no_splash -exit scripts/slice_displacement.tcl

``make own-checks`` runs it so on the final database, and ``make
check-slices`` on the placed one (``3_place.odb``). On T14 it read ``PASS slice_displacement 6_final: 2321 registers, 0 beyond 2.0
um, 0 missing, worst 0.054 um``. ``make own-checks-faults`` shows it failing
on a database with one register moved off its site.

11 Open items
=============

The following items are open at release 1.0 and concern the top:

* The SRAMs are the kit's abstract fakeram views: the GDS holds them as empty
  cells, their timing exists only at the typical corner and is derated by 10%
  at SS and FF, and their power is the limits' fixed figure. Every figure that
  passes through them is an estimate.
* The timing models carry no derates, and the early models' clock-to-output
  delays are estimated at loads other than the block's own (section 10.2).
* The SRAM clock of ``u_clu0a`` arrives 47 ps after the registers' mean,
  the latest of the eight SRAMs; its paths meet timing.
* Frames sent back to back are paced by the follower's walk, at 1,300 cycles
  per 1,000 clusters on the workload, against 1,000 within a frame (Yambio-ZVT
  block specification, section 5.5).
* In a simulation of release 1.0's RTL the assertions are live in shift mode
  and can stop a run during a shift with ``rst_n`` high, although nothing that
  they guard is needed then. Release 1.1's sources check them in functional
  mode only (Yambio-ZVT block specification, section 10.3).

12 Release 1.1
==============

Release 1.1 changes one behaviour of the block, as an ECO on the routed
database of release 1.0: a side has a peak only when its strongest bin holds
at least two votes (Yambio-ZVT interface reference, section 9.1). A decision
whose side A or C had one vote in its strongest bin now has that side's
``no_peak`` bit set, and without two peaks its ``time`` and ``z`` are 0. A top
that took a decision with one-vote peaks as an event must now read it as a
frame without one. Ports, latency and every other field are unchanged.

12.1 Views
----------

No pin moved, and the outline and the power grid are release 1.0's, so the
abstract and the pin table in ``views/`` serve both releases. The timing
models of release 1.1 are committed in ``views/eco_peak/``, with the same
names and the same use as in section 10.2. ``make eco-peak-views`` builds all
views of release 1.1 into ``build/eco_peak/views`` from the ECO's database
(``build/eco_peak/flow/results/asap7/zvt/base/6_final.odb``), and fails when
its routed pins differ from ``views/zvt_pins.tsv``. The models differ from
release 1.0's by the eight cells' area (1.16 um²) and by less than 0.2 ps on
any arc. The view check of section 10.3 on the ECO's database of run E2 read
the same figures as on release 1.0 (setup +8.26 ps and hold -7.23 ps at SS,
+3.68 ps and -2.99 ps at FF in ``func``, against the 10 ps bound).

The slice check of section 10.4 runs on the ECO's database with the same
sites file, because the ECO moved no register:

.. code-block:: text

   ZVT_ODB=build/eco_peak/flow/results/asap7/zvt/base/6_final.odb \
   ZVT_SLICE_SITES=build/flow/results/asap7/zvt/base/slice_sites.tsv \
     openroad -no_splash -exit scripts/slice_displacement.tcl

12.2 Timing and power
---------------------

The ECO adds eight cells, three AND5 and one AO31 on each side, next to the
side's ``report_no_peak`` register, and reroutes 40 nets. The new paths run
from the peak count registers to that register, inside the block, and no
path to or from a port passes through them. Sign-off of release 1.1 found
the same worst paths and slacks as release 1.0 in both modes at SS, TT and
FF, the same power on the workload and the same static drop (run T15,
runs/eco_peak.rst).

13 Release 1.2
==============

Release 1.2 adds spare cells to the routed database of release 1.1, so that a
later change of logic can be made in the metal layers alone. The function,
ports, pins and latency are release 1.1's, and the placement and clock tree of
every existing cell are unchanged. The mix, number and spacing of the spares
are derived in the Yambio-ZVT block specification, section 7.5.

Release 1.2 is not yet built or signed off. Its script places the groups, but
their tie nets do not yet route with every existing wire kept (runs/spare.rst),
so no database, view or figure of release 1.2 exists. The top integrates
release 1.1 until then. This section gives what the top can rely on once
release 1.2 is signed off.

13.1 Spare groups
-----------------

The spares sit in groups spread over the core, in sites that filler and decap
cells held. Every standard cell of release 1.1 lies within 20 um of a group
that holds every kind. The groups are denser in the north band, the follower
channel and the back end, where the control logic sits, and few lie in the SRAM
stacks and their channels. No group lies in the 2 um halo of a macro or on the
site of a sliced register. The spare script lists each group with its number
and centre in the log of its stage (``build/spare/flow/spare.log``), and ``make
spare-pictures`` draws the final layout with the groups marked.

The cells of group NN are listed in the following table. Every input listed is
on the group's tie net ``spare_gNN_tie_lo``, which the tie cell drives.

====================================== ====================== ================== ============
Instances                              Cell                   Inputs tied low    Output
====================================== ====================== ================== ============
``spare_gNN_nand20``,                  NAND2x1_ASAP7_75t_L    A, B               Y, open
``spare_gNN_nand21``
``spare_gNN_nor20``,                   NOR2x1_ASAP7_75t_L     A, B               Y, open
``spare_gNN_nor21``
``spare_gNN_inv0``, ``spare_gNN_inv1`` INVx1_ASAP7_75t_L      A                  Y, open
``spare_gNN_aoi210``                   AOI21x1_ASAP7_75t_L    A1, A2, B          Y, open
``spare_gNN_oai210``                   OAI21x1_ASAP7_75t_L    A1, A2, B          Y, open
``spare_gNN_ao210``                    AO21x1_ASAP7_75t_L     A1, A2, B          Y, open
``spare_gNN_xor20``                    XOR2x2_ASAP7_75t_L     A, B               Y, open
``spare_gNN_xnor20``                   XNOR2x2_ASAP7_75t_L    A, B               Y, open
``spare_gNN_buf0``                     BUFx2_ASAP7_75t_L      A                  Y, open
``spare_gNN_flop0``,                   SDFHx1_ASAP7_75t_L     D, SI, SE, CLK     QN, open
``spare_gNN_flop1``
``spare_gNN_tie``                      TIELOx1_ASAP7_75t_L                       L, tie net
====================================== ====================== ================== ============

13.2 Metal-only changes
-----------------------

A later change uses a spare from a group near the logic it joins, on a path
with about 55 ps or more of setup slack (Yambio-ZVT block specification,
section 7.5). The inputs that it uses are cut from the tie net by removing
their tie wiring on M1, V1 and M2 and are joined to the new signals in metal,
and its output is routed to the loads. Inputs that the change does not use
stay tied, and the base layers (the cells and the fill) stay as placed. The
change has a sign-off configuration of its own. Its ``[frozen]`` table starts
from release 1.2's final database, keeps ``base_layers`` and names the spares
that the change uses in its ``except`` list.

A spare flip-flop also needs a clock. Its CLK is cut from the tie net and joined
to the nearest leaf net of the ``clk`` tree (a net driven by a clock tree
buffer, neither the clock root nor an SRAM's own clock buffer). This adds one
sink to that leaf, about 0.6 fF of pin plus its wire. The leaf buffer is not
resized and the tree is not rebuilt, so the other sinks of that leaf arrive a
picosecond or two later and the rest of the tree is unchanged. The change's own
sign-off judges the clocks, the skew and the slack again.

For test, a spare flip-flop can be stitched in metal into a chain of its
clock, with SI from the QN of the flop before it, its QN to the SI of the flop
after it, and SE on ``scan_en``. That chain then grows by one and its inversion
parity flips (section 8), which the test program must follow. A spare
flip-flop that is left out of the chains is not tested by scan, and the record
of the change says so.

13.3 Views, timing and power
----------------------------

``make spare-views`` will build all views of release 1.2 into
``build/spare/views`` from the spare database
(``build/spare/flow/results/asap7/zvt/base/6_final.odb``): the GDS, the LEF,
the twelve timing models, the netlist, the SPEF, the SDC and the pin table.
Sign-off holds the LEF and the pin table equal to release 1.0's in
``views/``, because no pin moves and the outline and power grid are
unchanged, and the timing models equal to release 1.1's in
``views/eco_peak/`` within its bounds. Models that differ more would be
copied into ``views/spare/`` by ``make spare-views-update``.

The spares add no timed path, because every input is tied and every output is
open, and only the tie nets are routed. Their leakage and the coupling of the
tie wiring are the only changes expected in timing and power, and both are to
be measured by the sign-off of release 1.2.
