.. ============================================================================
.. release.rst -- closing build and release 1.0 (T14)
.. ============================================================================

====================================
Closing build and release 1.0 (T14)
====================================

T14 is the closing build of the block and the release run of release 1.0. It
is one ``make signoff`` in a clean clone of commit ec59f41, with the locked
limits beside it, from an empty build folder, with no commit or edit to the
clone while it ran. It repeats T13 (runs/closure.rst, section 5), whose
build folder had been moved between commits, and it is the first finished
and signed-off build of the ECO stage that reads the SDC after each
extraction (commit 62419e3) and of the early timing models (commit ec59f41).

1. Build
========

The command was

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8

started at 22:04 UTC and ended at 00:43 UTC (159 minutes). Stage times were
3, 1, 10, 10, 82, 25 and 3 minutes from synthesis to finishing (134 minutes
to the GDS), with detailed routing on 12 threads and every other stage on 8.
The stages' input hashes from synthesis to routing equal T13's, and the
databases from ``1_synth.odb`` to ``4_cts.odb`` are byte for byte T13's.
Detailed routing took the same eight iterations as T13 (16,090, 1,943,
1,239, 60, 5, 5, 4, 0 violations) to the same wire length and 570,090 vias,
in 65 minutes at a peak of 24.1 GB.

The ECO round (``flow/eco.tcl``) read, repaired and routed:

.. code-block:: text

   eco before  slow  setup    -8.74 ps  tns     -16.27 ps  hold     3.55 ps
   eco before  fast  setup   256.06 ps  tns       0.00 ps  hold     0.96 ps
   eco skew: u_follower.u_block_gate.u_cell/CLK behind HB1xp67_ASAP7_75t_L (input -8.7 ps, output 300.5 ps, enable 193.1 ps)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 11 instances new or changed, 56986 locked for legalization
   eco: 11 instances new, moved or resized; wires of 11 of 22 nets removed
   [INFO DRT-0157] Number of guides:     207
   eco: detailed routing done at try 1, 0 violations
   eco after   slow  setup    10.25 ps  tns       0.00 ps  hold    12.21 ps
   eco after   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps

These are the lines of the round's rerun on T13's routed database
(runs/closure.rst, section 5): the round now repairs hold on ``rst_n`` into
its synchronizer as well, which T13's round had read on unannotated wires.

2. Sign-off
===========

``make signoff`` built the hand-off views (142 s), and then ran the whole
``signoff run`` with ``--record``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  drc          3 of 3 items passed, 841 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zvt: 30 passed; not applicable: frozen, antenna, levels, record

The own checks, run by the same command on the final database, all passed:

.. code-block:: text

   signoff  exit 0  SIGNOFF PASS zvt: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  utilization         52.9% (14041 um2 synthesized over 26525 um2 of core), 55.9% with scan flops and tie cells, target 53% +- 1.0
   PASS  slvt_share          3.28% SLVT (1945 of 59318 standard cells, LVT 57373, RVT 0), limit 28%
   PASS  slice_displacement  6_final: 2321 registers, 0 beyond 2.0 um, 0 missing, worst 0.054 um (u_search.probe_time\[7\]$_DFF_P_)
   PASS  scan_shift          8 of 8 chains shift as stitched, 823 to 1426 flops
   PASS  reset_xcheck        netlist, 6 control and data outputs known over 2800 cycles after reset

The slack at each corner in each mode, in ps, is given in the following
table.

====== ======== ======== ========= =========
Corner Setup    Hold     Setup     Hold
       ``func`` ``func`` ``shift`` ``shift``
====== ======== ======== ========= =========
SS     +10.2    +12.2    +779.5    +12.2
TT     +178.8   +9.1     +831.8    +9.1
FF     +263.1   +3.8     +861.9    +3.8
====== ======== ======== ========= =========

The worst setup path at SS is ``u_window.set_hit[2]`` into
``u_search.stage1_time_diff[0][30]``, the window fan-out that the plan named
as a risk, at +10.2 ps. The worst hold, +3.8 ps at FF in both modes, is
``u_follower.claim[489]`` into ``u_follower.claim_odd[41]``; at SS it is
+12.2 ps, from ``u_window.set_hit[5]`` into a scan input of the window.
runs/signoff.csv was recorded from this run.

3. Figures against the README
=============================

Before this run the README's target table and status came from T13. Every
figure of the sign-off report (``build/signoff/zvt/report.json``) was
compared with T13's report, and every figure of the README's table with
this run's. The figures of the table that moved are given in the following
table; all others (setup at every corner, DRC, IR drop on both rails,
power, clock slew, port skew, SLVT share, utilization, slices, scan chains,
the reset run, synthesized cells, bench, mutants and coverage) are equal to
the figures that the README gave, to the digits that it gave.

=================== ==================================== ================================
Figure              README (T13)                         T14
=================== ==================================== ================================
hold, worst         +1.8 ps (``shift``, SS, ``rst_n``)   +3.8 ps (FF, both modes)
hold, ``shift`` SS  +1.8 ps                              +12.2 ps
hold, ``shift`` TT  +6.4 ps                              +9.1 ps
placed cells        59,317                               59,318 (one more hold buffer)
=================== ==================================== ================================

Of the other report figures, the cell area (8,853.85 against 8,853.75 um²),
the wire length (305,528 against 305,527 um), the vias (570,172 against
570,146) and the power (to the fifth digit) moved with the one extra hold
buffer and its wires, and the clock arrivals moved by less than 0.01 ps.

4. Hand-off views
=================

The views that ``make signoff`` built were byte for byte the committed ones
(``views/``), and ``rebuilt`` passed on all 14. ``make views-check`` on this
build gave:

.. code-block:: text

   PASS  views_check  func SS: 203 ports, nominal setup +8.26 ps (ring_out), hold -7.23 ps (ring_out), bound 10 ps, 4 left out
   PASS  views_check  func FF: 203 ports, nominal setup +3.68 ps (ring_en), hold -2.99 ps (ring_in), bound 10 ps, 4 left out
   PASS  views_check  shift SS: 205 ports, nominal setup +8.26 ps (ring_out), hold -7.23 ps (ring_out), bound 10 ps, 2 left out
   PASS  views_check  shift FF: 205 ports, nominal setup +3.68 ps (ring_en), hold -3.03 ps (scan_in[0]), bound 10 ps, 2 left out

With derates on the models' cell delays, the top read setup up to +45.50 ps
(``rst_n``, ``shift`` at SS) and hold up to +31.11 ps (``seg_ready``, SS)
better than the block's signed-off slack, at inputs whose setup and hold
values lack the derates on the block's own paths (doc/integration.rst,
section 10.3). ``make views-check-fault`` failed the check on each faulty
model and the pin order check on the swapped table, as it should:

.. code-block:: text

   FAIL  views_check  func SS: 203 ports, nominal setup -24.27 ps (seg_data[20]), hold +24.29 ps (seg_data[0]), bound 10 ps, 4 left out
   FAIL  views_check  func FF: 203 ports, nominal setup -218.68 ps (cl_ready), hold +227.25 ps (cl_ready), bound 10 ps, 4 left out
   FAIL  views_check  shift SS: 205 ports, nominal setup +8.26 ps (ring_out), hold +24.46 ps (scan_out[1]), bound 10 ps, 2 left out
   views: the routed pins differ from views/zvt_pins.tsv

The three faulty models are written with the ports' driving cells (func,
SS), with the SS corner loaded beside FF (func, FF), and with the late model
read for hold (shift, SS).

5. Other reports on the build
=============================

``make clock-final`` placed the SRAM clock pins between 361.6 and 411.0 ps
at SS (``u_clu0a`` the latest), against a register mean of 364.4 ps (327.8
to 396.2 ps), with 28 to 32 ps of slew; at FF between 214.6 and 257.7 ps
against a mean of 220.1 ps. ``make flow-timing`` read:

.. code-block:: text

   flow_timing func   slow  setup    10.25 ps  tns       0.00 ps  hold    12.21 ps
   flow_timing shift  slow  setup   824.79 ps  tns       0.00 ps  hold    12.59 ps
   flow_timing flow   slow  setup    10.25 ps  tns       0.00 ps  hold    12.21 ps
   flow_timing func   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps
   flow_timing shift  fast  setup   882.24 ps  tns       0.00 ps  hold     6.91 ps
   flow_timing flow   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps

The flow's ``func`` and flow-SDC figures equal sign-off's. Its own ``shift``
session differs, as runs/closure.rst (section 1) explains. The layout picture
runs/route_final.png is drawn from this build's final database.

6. Release run
==============

On the same build folder, at the same commit, the release bars were applied
by

.. code-block:: text

   signoff run signoff/zvt.toml --release -j 8 --out build/signoff-release

which gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      14 of 14 items passed, 1 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  drc          3 of 3 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 840 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zvt: 31 passed; not applicable: frozen, antenna, levels

It started at 00:44 UTC, right after the build, and took 15 minutes. Its
``record`` check compared the build's figures with runs/signoff.csv as the
build's own run had just written it (the file committed with this record),
and passed on all 18. No item is open: signoff/pending is empty.

7. Weaknesses and items not run
===============================

- Hold margins stay thin at FF: +3.8 ps in both modes.
- The release run judged the build of the ``make signoff`` above; no second
  build from an empty folder was made for it.
- Sign-off's DRC deck ran on 62 of the die's 308 windows in both runs, as
  its notes say; the other windows were not checked. Its 40,440 markers in
  the 18 rules that stock blocks break too are not judged.
- The control draw of mutants has three survivors, not two as this record
  first said: ``read_begin`` of the follower loaded at every cycle (set
  aside in T14's draw as a read that no output uses, a survivor when its
  proof does not finish in time), ``hops[10]`` of the follower stuck at 0
  and a load term of the window's entry 25 stuck at 1. None changes an
  output; runs/bench.rst gives the reasons and the cases that hold them.
- The early timing models move each clock-to-output table by one offset,
  taken at the block's own load on the port; at other loads the early delay
  is estimated.
- ``duplicates`` lists the random start-up testbench repeating the four-state
  reset testbench's instance of the block (26 lines), and the library and
  database loading of ``scripts/flow_timing.tcl`` repeated in two of the view
  scripts (9 to 14 lines); not refactored.
