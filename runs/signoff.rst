.. ============================================================================
.. signoff.rst -- whole sign-off runs on the routed design, T11 and T12
.. ============================================================================

=====================================
Sign-off of the routed design (T11)
=====================================

The first whole ``signoff run signoff/zvt.toml`` on a routed full-size
design was made on T11 (runs/route.rst) with ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``, from commit 69db811 (RTL of commit
5304b77). It ran every check in both modes, ``func`` and ``shift``, at SS, TT
and FF, and took 23 minutes. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL zvt (not signed off): 25 passed; failed: drc, slack, electrical, faults;
   not applicable: frozen, antenna, rebuilt, levels, record

A first start of the same run was stopped after six minutes, because the
finishing stage wrote no GDS (``do-finish`` alone does not stream it) and
``drc`` and ``lvs`` could not run. The finishing stage now also runs
``do-gds``.

Verdicts
========

Every check and its verdict are listed in the following table.

============ ======= ======================================================
Check        Verdict Figures and notes
============ ======= ======================================================
lock         PASS    2 of 2
design       PASS    14 of 14
bench        PASS    16 of 16
coverage     PASS    100% of lines, 99.7% of branches
mutants      PASS    100% of 30, 90% of 20 in control logic
gatesim      PASS    24 of 24, synthesized and final netlists
size         PASS    51,228 synthesized cells
equiv        PASS    6 of 6, compared with ``scan_en`` at 0
rtl          PASS    6 of 6
structure    PASS    7 of 7, with the 32 reserved word bits listed
crossings    PASS    6 of 6
placement    PASS    58,812 placed cells, 60.0% with the SRAMs
macros       PASS    11 of 11
grid         PASS    7 of 7
routing      PASS    0 opens, 0 shorts, 0 rule violations, 306,338 um
antenna      N/A     the kit has no antenna rules
power        PASS    84.6 mW at TT on ``test=workload`` (SRAMs 72.0 mW)
ir           PASS    VDD 0.94% (6.55 mV), VSS 0.76% (5.3 mV), limit 3%
drc          FAIL    224 M6.W.2 and 80 V7.M7.EN.1 markers
lvs          PASS    7 of 7, SRAMs as black boxes
corners      PASS    11 of 11
parasitics   PASS    3 of 3
slack        FAIL    setup ``func`` SS -6.9 ps, hold ``shift`` -52 ps
clocks       PASS    slew 50.3 ps at TT (limit 60), port skew 10.7 ps
electrical   FAIL    8 ``scan_in`` ports without a buffer
sdc          PASS    23 of 23
constrained  PASS    19 of 19
exceptions   PASS    3 of 3
goals        PASS    latency 2,304, 1,000 cycles per 1,000 clusters
faults       FAIL    ``mirrored_sram`` not caught
record       N/A     figures written to runs/signoff.csv
frozen       N/A     nothing frozen
rebuilt      N/A     no view listed
levels       N/A     no hardened block inside
============ ======= ======================================================

The slack at each corner in each mode, in ps, is given in the following
table.

====== ======== ======== ========= =========
Corner Setup    Hold     Setup     Hold
       ``func`` ``func`` ``shift`` ``shift``
====== ======== ======== ========= =========
SS     -6.9     +16.9    +798.5    -52.0
TT     +171.3   +8.4     +843.6    -43.4
FF     +256.5   +0.3     +868.0    -36.0
====== ======== ======== ========= =========

The own checks of ``make signoff`` on the same database:

.. code-block:: text

   PASS  utilization         52.9% (14041 um2 synthesized over 26525 um2 of core), target 53% +- 1.0
   PASS  slvt_share          2.39% SLVT (1406 of 58812 standard cells, LVT 57406, RVT 0), limit 28%
   PASS  slice_displacement  6_final: 2321 registers, 0 beyond 2.0 um, 0 missing, worst 0.054 um
   PASS  scan_shift          8 of 8 chains shift as stitched, 823 to 1426 flops
   PASS  reset_xcheck  netlist, 6 control and data outputs known over 2800 cycles after reset

The last of them, ``reset_xcheck``, was stopped with the target and was run
again alone on the same database (``scripts/reset_xcheck.sh netlist``).

Diagnosis and fixes
===================

**drc.** Every marker stands on a via stack from the M5 straps to the M8
straps. pdngen fills such a stack with M6 and M7 pads as wide as the M5
strap's via column (54 nm) and as long as the M8 strap is wide (1.54 um), so
the M6 pad breaks the M6 maximum width of 640 nm and the V7 cuts lack their
M7 enclosure. The grid now has M6 straps (0.288 um, 5.4 um pitch) and M7
straps (0.544 um, 10.8 um pitch), and the stack lands on them
(``flow/pdn.tcl``).

**electrical and hold in shift mode.** ``func`` holds ``scan_in`` by case
analysis, and the flow's SDC is ``func`` with ``scan_en`` free. The flow
therefore neither buffered the ``scan_in`` ports nor repaired hold from them,
and sign-off found each port wired to its chain's first flop. The seven
``clk`` chains missed hold there by up to 52 ps at SS. The stitching now puts
a ``BUFx2`` at each ``scan_in`` pin, and the flow's SDC frees ``scan_in``
with the shift mode's hold budget (``constraints/zvt_flow.sdc``).

**setup in func.** One endpoint, ``u_search.stage1_time_diff[0][32]`` from
``u_window.set_hit[0]``, missed by 6.9 ps. The repair on global-route
parasitics had left it at +0.019 ps. Repair now aims 10 ps past zero
(``SETUP_SLACK_MARGIN``).

**faults.** The planted fault was built in a copy of the project that was
taken while the flow scripts were being changed for the fixes above. The
copy's stage hashes then differed, ``make check-floorplan`` rebuilt the
floorplan and placement over the mirrored database, and the check passed on
a clean layout. The fault is sound on an unchanged checkout. A whole run must
not overlap edits to the flow.

**hold at the tree stage.** The rebuild with the fixes above left one scan
input, ``u_window.g_entry[31].collecting[21]/SI``, at -10.5 ps after the
tree's repair and -12.2 ps after global routing's (RSZ-0064). A delay cell is
now put before every hold endpoint that the repair leaves, where its setup
has 80 ps to spare (``flow/hold_mend.tcl``), after both repairs.

=====================================
Sign-off of the rebuilt design (T12)
=====================================

T12 (runs/route.rst) carries the fixes above and was signed off with the same
command from commit 8ffca0b, in a second checkout of the same commit, so that
T11's files stayed intact meanwhile. That checkout had no
locked copy beside it, so ``lock`` had nothing to compare there (N/A); it
passes in the main checkout (``signoff run --only lock``). The run took 20
minutes. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL zvt (not signed off): 27 passed; failed: slack;
   not applicable: lock, frozen, antenna, rebuilt, levels, record

The checks that changed against T11 are listed in the following table; the
others passed in both runs.

============ ============================= ==================================
Check        T11                           T12
============ ============================= ==================================
drc          FAIL, 304 markers             PASS, 0 markers
electrical   FAIL, 8 ``scan_in`` ports     PASS
faults       FAIL, copy rebuilt            PASS
slack        FAIL, 3 misses                FAIL, hold in ``shift`` only
ir           PASS, VDD 0.94%               PASS, VDD 1.10% (7.67 mV)
clocks       PASS, slew 50.3 ps            PASS, slew 51.8 ps at TT
power        84.6 mW                       84.6 mW
placed cells 58,812                        59,349
============ ============================= ==================================

The slack at each corner in each mode, in ps, is given in the following
table.

====== ======== ======== ========= =========
Corner Setup    Hold     Setup     Hold
       ``func`` ``func`` ``shift`` ``shift``
====== ======== ======== ========= =========
SS     +0.3     +18.3    +808.0    -17.6
TT     +164.1   +11.1    +850.8    -10.3
FF     +249.2   +1.2     +873.1    -8.0
====== ======== ======== ========= =========

Total negative slack is 0 in setup in both modes, and in hold 0 in ``func``
and -28.4, -17.6 and -13.0 ps in ``shift`` at SS, TT and FF (T11: setup
-6.9 ps in ``func`` at SS, hold in ``shift`` -213.1, -152.7 and -124.0 ps).

The worst setup path is again ``u_window.set_hit[1]`` to
``u_search.stage1_time_diff[0][32]``, now met by 0.3 ps. Both hold misses are
the reset pins' paths to the first synchronizer stages:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_core_reset.stage1$_DFF_P_
                    0.0170    0.0007    0.3049 ^ _87976_/CLK (SDFHx4_ASAP7_75t_L)
                              0.0000    0.3049 v input external delay
     2    1.1881    0.0145    0.0346    0.3684 v input218/Y (BUFx2_ASAP7_75t_L)
                    0.0212    0.0007    0.3597 ^ u_core_reset.stage1$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
                                       -0.0176   slack (VIOLATED)
   Startpoint: ring_rst_n (input port clocked by ring_clk)
                                       -0.0108   slack (VIOLATED)

The input delay counts from the mean clock arrival (0.305 ns), and the first
stage is clocked 55 ps later. Shift mode times the reset pins as plain inputs
with a minimum delay of 0, while the flow's SDC, which is ``func`` with the
scan inputs freed, bounds them by a maximum delay and no hold check. The flow
therefore repaired no hold on them. The misses stand in signoff/pending.

The own checks of ``make signoff`` on T12:

.. code-block:: text

   PASS  utilization         52.9% (14041 um2 synthesized over 26525 um2 of core), target 53% +- 1.0
   PASS  slvt_share          2.85% SLVT (1691 of 59349 standard cells, LVT 57658, RVT 0), limit 28%
   PASS  slice_displacement  6_final: 2321 registers, 0 beyond 2.0 um, 0 missing, worst 0.162 um
   PASS  scan_shift          8 of 8 chains shift as stitched, 823 to 1426 flops
   PASS  reset_xcheck        netlist, 6 control and data outputs known over 2800 cycles after reset

``make own-checks-faults`` on T12's databases showed each of them failing on
its bad input (an SLVT excess, a sliced register 3 um off its site, an open
scan input, an open ``cl_ready`` register input and a narrower core):

.. code-block:: text

   FAIL  utilization         58.8% (14041 um2 synthesized over 23873 um2 of core), target 53% +- 1.0
   FAIL  slvt_share          35.23% SLVT (20911 of 59349 standard cells, LVT 38438, RVT 0), limit 28%
   FAIL  slice_displacement  faulted: 2321 registers, 1 beyond 2.0 um, 0 missing, worst 3.000 um
   FAIL  scan_shift          7 of 8 chains shift as stitched, 823 to 1426 flops
   FAIL  reset_xcheck        netlist, unknown or unchecked after reset: cl_ready, seg_valid, dec_valid, seg_data, dec_data

The SRAM clock pins and the registers of ``clk`` on T12's routed database,
with the flow's extracted parasitics, one corner a session (``make
clock-final``, times in ps):

.. code-block:: text

   # generated by flow/clock_report.tcl at the slow corner, times in ps
   sram u_hist_a.u_sram.u_macro/clk 376.1 28.6
   sram u_hist_c.u_sram.u_macro/clk 362.7 28.1
   sram u_input.u_clu0a.u_macro/clk 422.5 31.5
   sram u_input.u_clu0b.u_macro/clk 381.8 29.3
   sram u_input.u_clu1a.u_macro/clk 374.9 29.2
   sram u_input.u_clu1b.u_macro/clk 366.0 29.0
   sram u_linkwr.u_link0.u_macro/clk 404.1 30.5
   sram u_linkwr.u_link1.u_macro/clk 379.4 30.0
   registers clk count 9980 min 324.4 mean 349.9 max 408.9 spread 84.5 worst_slew 56.7

The SRAM clock of ``u_clu0a`` arrives 73 ps after the registers' mean, the
latest of the eight; the paths through it meet setup and hold at every corner.

ECO attempt on T12
==================

The ECO stage (``flow/eco.tcl``, ``ZVT_ECO`` = 1) was run on a copy of T12's
routed database, with an ``HB2xp67`` before each first synchronizer stage.
Its own timing on extracted parasitics before any change read setup +0.30 ps
at the slow corner, as sign-off did (+0.3 ps); on T11 it had read -6.94 ps,
exactly sign-off's figure. The first try stopped in incremental global
routing with GRT-0116 (congestion); with the route stage's layer adjustments
and ``-allow_congestion`` the second placed the two delay cells and 439 other
changed cells from the hold repair, and removed the wires of 544 nets. Its
detailed route then stood at 576,522 violations at 30% of the first
iteration, after 6 minutes, and was stopped. A third try with the
platform's routing layers set before the incremental global routing (M2 to
M7, ``FASTROUTE_TCL``) placed the same cells and stood at the same 576,522
violations at 30%; the router's warnings at that point name hold buffer
nets near x = 169 um, y = 91 um. The cause was not found, so ``ZVT_ECO``
stays 0 and the stage passes the routed database through.
