.. ============================================================================
.. eco_peak.rst -- release 1.1, the two-vote peak ECO (E1, E2, T15)
.. ============================================================================

==============================================
Release 1.1: the two-vote peak ECO (E1 to T15)
==============================================

Release 1.1 changes one behaviour of release 1.0: a side has a peak only when
its strongest bin holds at least two votes (Yambio-ZVT interface reference,
section 9.1). The change is made as a late change to a signed-off block is
made. Release 1.0's RTL, bench and scripts stay as they are, so that ``make``
still rebuilds its database, and the ECO is a script on release 1.0's routed
database with its own sign-off configuration (``signoff/zvt_eco_peak.toml``).

1. Patch and script
===================

Three patches in ``eco/`` are applied by ``make eco-peak-src`` to a copy of
``rtl/``, ``tb/`` and ``model/`` under ``build/eco_peak/src``, whose model then
writes the bench cases. ``peak_votes_rtl.patch`` changes one line of
``zvt_histogram``:

.. code-block:: text

   -      report_no_peak <= ~peak_valid;
   +      report_no_peak <= ~peak_valid | (peak_count < 16'd2);

``peak_votes_model.patch`` gives the model the same rule, with selftest items
for the examples of the interface reference, and adds twelve frames to the
``odd_even`` case (one vote on one side and on both, two bins of two votes,
a one-vote bin below and above a two-vote bin, a one-vote frame after a
two-vote frame). The bench already holds twelve runs, the most that signoff
takes, so the frames join an existing case. ``peak_votes_bench.patch``
changes the testbench's own derivation of the peaks to the new rule and
points it at the patched cases. The patched RTL is synthesized as release
1.0's was (``make eco-peak-synth``, 51,547 cells against 51,228, since ABC
maps the whole netlist again); sign-off's ``equiv`` proves the ECO's final
netlist against it and ``rtl`` against the patched RTL.

In release 1.0's netlist each side's ``report_no_peak`` register takes its
input from an OA21 that passes ``~peak_valid`` (the ``QN`` of the
``peak_valid`` register) when the token comes. ``eco/eco_peak.tcl`` finds
that register, the mux and the ``QN`` pins by query and moves the mux input
to a new net, driven by

* three AND5x1 of the inverted count bits 15:1 (the ``QN`` pins of
  ``peak_count[15:1]``), which are all 1 when the count is below 2, and
* one AO31x2 that joins them with ``~peak_valid``.

The gates are put at the report register, the fillers within 3 um and two
rows of it are removed, and detailed placement moves only the eight new
cells, with every other cell locked. Fillers go back into the gaps, and only
the nets on the new cells lose their wires and are routed again. Timing is
then read on an extraction in a session of its own, as in the release's ECO
stage, and repaired on data paths only if a corner misses.

The ECO's own targets are goals of its configuration, set from the patch
before the closing run: 8 cells added (three AND5 and one AO31 a side),
none removed, resized or moved, and 40 nets rerouted (the four new outputs,
the fifteen count bits and ``peak_valid`` of each side). ``frozen`` keeps the
ports, pins, pin order, outline, clock tree and placement of release 1.0's
``6_final.odb``.

2. First trial (E1)
===================

E1 ran the script at commit dad8731 on T14's release database. It placed and
routed the change, and timing stood as before:

.. code-block:: text

   eco_peak before  slow  setup    10.25 ps  tns       0.00 ps  hold    12.21 ps
   eco_peak before  fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps
   eco_peak: u_hist_a u_hist_a.report_no_peak$_DFFE_PP_ D mux _83765_/A2 now from eco_peak_a_no_peak
   eco_peak: 48 fillers removed around u_hist_a.report_no_peak$_DFFE_PP_
   eco_peak: u_hist_c u_hist_c.report_no_peak$_DFFE_PP_ D mux _84411_/A2 now from eco_peak_c_no_peak
   eco_peak: 18 fillers removed around u_hist_c.report_no_peak$_DFFE_PP_
   eco_peak: 40 nets to route, wires of 32 removed
   [INFO DRT-0157] Number of guides:     656
   eco_peak: detailed routing done at try 1, 0 violations
   eco_peak after   slow  setup    10.25 ps  tns       0.00 ps  hold    12.21 ps
   eco_peak after   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps

Its sign-off failed on one open net:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 649 s
           fail opens: 1 of 59242 signal nets open: _00947_ (_83770_/A2 on M1 at 184.186 40.365 um does not reach _75670_/A)
   FAIL  parasitics   0 of 3 items passed, 168 s
           fail SS: 1 of 58990 loaded nets have no or partial parasitics (unrouted or open?): _00947_
   SIGNOFF FAIL zvt_eco_peak (not signed off): 27 passed; failed: routing, lvs, parasitics, rebuilt, record; not applicable: antenna, levels

``_00947_`` is ``~peak_valid`` of side A. Its wires had been removed, and it
had no guides, so the router never saw it. Incremental global routing
(``global_route -start_incremental`` and ``-end_incremental``, as the
release's ECO stage uses it) reroutes only the nets whose pins move to other
routing cells. This net lost the mux pin and gained the AO31 pin in the same
cell, so it kept its old global route and no guides were written for it. A
probe on the routed database, which disconnected and connected one pin of the
net between the two commands, read ``rerouting 0 nets``. Side C's net
changed cells and was routed.

The fix (commit 123ea23) routes the whole block globally after the change,
so that every net without wires gets guides, and the script now fails when a
net on a new cell has no wires after detailed routing. The other checks of
E1's sign-off passed, among them ``frozen``, ``equiv``, ``rtl``, ``gatesim``
(24 of 24) and ``mutants``; ``rebuilt`` and ``record`` had no committed
models and no recorded row yet.

3. Second trial (E2)
====================

E2 ran the fixed script on a copy of T14's build (commit 123ea23 for the
ECO, then fd769b1 for its sign-off, whose changes are the goals and the
committed models). The router got 673 guides in place of 656, and every
line of the round was E1's but these:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     673
   eco_peak endpoint u_hist_a.report_no_peak$_DFFE_PP_        setup   554.02 ps  hold    43.97 ps
   eco_peak endpoint u_hist_c.report_no_peak$_DFFE_PP_        setup   554.45 ps  hold    43.16 ps

Its sign-off (``make eco-peak-signoff SIGNOFF_JOBS=6``, without
``--record``) passed every check but ``record``, which had no row of
``zvt_eco_peak`` in runs/signoff.csv yet:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 187 s
   PASS  equiv        6 of 6 items passed, 184 s
   PASS  routing      6 of 6 items passed, 667 s
   PASS  gatesim      24 of 24 items passed, 1068 s
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zvt_eco_peak: run once with --record, and commit it
   SIGNOFF FAIL zvt_eco_peak (not signed off): 31 passed; failed: record; not applicable: antenna, levels

``frozen`` read 0 changes to ports, pins, pin order, outline, clock tree and
placement, and the figures 8 cells added, 0 removed, 0 resized, 0 moved and
40 nets rerouted, the goals exactly. The removed and replaced fillers are not
counted. The control draw of mutants on the patched RTL caught 17 of 20
(85%, 1 proved equivalent, 1 set aside) and the draw of all modules 30 of 30.
The five own checks passed on the ECO's database.

4. Closing build (T15)
======================

T15 is the closing build of both releases: one ``make signoff`` in a clean
clone of commit fd769b1, with the locked limits beside it, from an empty
build folder, with no commit or edit to the clone while it ran. The command
was

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8

started at 07:38 UTC and ended at 11:02 UTC (204 minutes). Release 1.0 took
3, 1, 10, 8, 83, 24 and 4 minutes from synthesis to finishing, and every
stage hash and database from ``1_synth.odb`` to ``6_final.odb`` and
``6_final.v`` is byte for byte T14's (the GDS differs only in its date). Its
ECO round printed T14's lines exactly, and its sign-off and own checks gave
T14's verdict and figures, the simulation time aside:

.. code-block:: text

   signoff  exit 0  SIGNOFF PASS zvt: 30 passed; not applicable: frozen, antenna, levels, record

The ECO stage then took 22 minutes and its finishing stage 4, the patched
synthesis 3 and the views 2. The ECO's lines, database and netlist are E2's,
byte for byte. Its sign-off and own checks gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 220 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 972 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zvt_eco_peak: 31 passed; not applicable: antenna, levels, record
   PASS  utilization         52.9% (14041 um2 synthesized over 26525 um2 of core), 55.9% with scan flops and tie cells, target 53% +- 1.0
   PASS  slvt_share          3.28% SLVT (1945 of 59326 standard cells, LVT 57381, RVT 0), limit 28%
   PASS  slice_displacement  6_final: 2321 registers, 0 beyond 2.0 um, 0 missing, worst 0.054 um (u_search.probe_time\[7\]$_DFF_P_)
   PASS  scan_shift          8 of 8 chains shift as stitched, 823 to 1426 flops
   PASS  reset_xcheck        netlist, 6 control and data outputs known over 2800 cycles after reset
   signoff: release 1.0 passed, release 1.1 (eco_peak) passed

``frozen`` read 0 changes to the ports, pins, pin order, outline, clock tree
and placement of release 1.0, and the ECO's figures met its goals exactly.
The figures of the two sign-offs are compared in the following table; slack
is in ps, the worst over both modes where the two modes are not shown.

============================ ============ ============
Figure                       Release 1.0  Release 1.1
============================ ============ ============
setup, ``func``, SS          +10.2        +10.2
setup, ``func``, TT          +178.8       +178.8
setup, ``func``, FF          +263.1       +263.1
setup, ``shift``, SS         +779.5       +779.5
setup, ``shift``, TT         +831.8       +831.8
setup, ``shift``, FF         +861.9       +861.9
hold, SS                     +12.2        +12.2
hold, TT                     +9.1         +9.1
hold, FF                     +3.8         +3.8
cells added                  --           8 (goal at most 8)
cells removed/resized/moved  --           0, 0, 0 (goals 0)
nets rerouted                --           40 (goal at most 40)
placed cells                 59,318       59,326
cell area (um²)              8,853.85     8,855.02
wire length (um)             305,528      306,426
vias                         570,172      570,538
power at TT (mW)             84.68        84.68
IR drop on VDD               1.06%        1.06%
IR drop on VSS               1.10%        1.10%
DRC markers                  0            0
mutants, control draw        18 of 20     17 of 20
============================ ============ ============

The worst paths of every corner and mode are release 1.0's; the new paths
into the report registers keep 554 ps of setup and 43 ps of hold at the ECO
stage's corners. The extra 898 um of wire is mostly side A's count bits. The
control draws of the two releases hold the same mutants. In release 1.1's,
``read_begin`` counted as a survivor, in E2, in T15 and in T15's release
run, where release 1.0's draws in T14 and T15 set it aside as a read that no
output uses (runs/bench.rst). Why the verdict differs between the two copies
of the same file was not found. ``rebuilt`` found the LEF and the pin table equal to
release 1.0's and the twelve models equal to ``views/eco_peak/``.
runs/signoff.csv gained the rows of ``zvt_eco_peak`` from this run.

runs/eco_peak_gates.png shows the eight gates (filled) and their nets near
the east edge, drawn from E2's database, which T15's equals byte for byte.
The whole block looks as in runs/route_final.png.

.. image:: eco_peak_gates.png

On the same build folder, with the clone moved to commit 1f03ab6, which adds
only the recorded rows of ``zvt_eco_peak`` to runs/signoff.csv, the release
bars were applied to both configurations, side by side:

.. code-block:: text

   signoff run signoff/zvt.toml --release -j 4 --out build/signoff-release
   signoff run signoff/zvt_eco_peak.toml --release -j 4 --out build/signoff-release-eco

which gave:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zvt: 31 passed; not applicable: frozen, antenna, levels
   PASS  frozen       6 of 6 items passed, 168 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zvt_eco_peak: 32 passed; not applicable: antenna, levels

The control draws read 18 of 20 for release 1.0 and 17 of 20 for release
1.1 again, with the same verdict on each mutant as in the runs above.

5. Not done or not checked
==========================

* The gates sit next to the report registers, as the change asks. Side A's
  count registers lie 35 to 47 um south of them (side C's within about
  10 um), so side A's fifteen count bits now run that far. The new paths keep
  over 550 ps of setup slack.
* The random draw of mutants hit no line that the patch changed. Four
  hand-made variants of the changed line (a threshold of 3 and of 6, an AND
  in place of the OR, and the last vote's count in place of the peak's)
  each failed the bench, on the new ``odd_even`` frames, in runs that were
  not kept. One of them, a threshold of 1 that keeps a one-vote bin as a
  peak, is now a fault of the release 1.1 configuration
  (``tests/faults/one_vote_peak.patch``, built by ``make eco-peak-src``), so
  that every whole sign-off repeats it. A trial run of that fault alone
  (``signoff run --only faults``) reported it caught by the bench run
  ``ring_reset`` (frame 7, decision mismatch).
* ``eco/eco_peak.tcl`` repeats the extraction, wire removal, guide and
  routing steps of ``flow/eco.tcl``, which stays as release 1.0 built it.
* The ECO's repair branch (setup or hold missed after the change) did not
  run, since no corner missed.
