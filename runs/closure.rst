.. ============================================================================
.. closure.rst -- timing closure after T12, and the closing run
.. ============================================================================

==========================================
Timing closure after T12 and closing run
==========================================

T12 (runs/signoff.rst) failed sign-off on ``slack`` alone: hold in ``shift``
mode on the two reset pins. This record covers the flow's timing against
sign-off's, the flow SDC that now holds both modes' paths, the ECO stage on a
routed database, CI at global placement, and the closing build.

1. The flow's timing against sign-off's
========================================

``scripts/flow_timing.tcl`` times a routed database in one OpenROAD session
for each mode and corner, with the flow's own extraction (``6_final.spef``,
OpenRCX with the platform's rules, read for the corner) and one SDC. It was
run on T12's final database with both mode files and with the flow SDC. The
following table compares its worst slacks with sign-off's for the same
database, in ps. The flow has no typical corner.

====== ====== ============ ============ ============ ============
Mode   Corner Setup, flow  Setup,       Hold, flow   Hold,
                           sign-off                  sign-off
====== ====== ============ ============ ============ ============
func   SS     +0.30        +0.3         +18.26       +18.3
func   FF     +249.15      +249.2       +1.18        +1.2
shift  SS     +824.48      +808.0       -12.51       -17.6
shift  FF     +881.01      +873.1       -11.12       -8.0
flow   SS     +0.30        --           -17.64       --
flow   FF     +249.15      --           -7.96        --
====== ====== ============ ============ ============ ============

In ``func`` both agree to the tenth of a ps. In ``shift`` they differ by up
to 16 ps, because the flow's session reads the kit's stock Liberty, in which
a clock gate whose SE pin is held at 1 passes no clock edge, while sign-off
reads a corrected copy. With ``scan_en`` held at 1, the registers behind the
gates go unclocked in the flow's session, and the mean clock arrival that
the port budgets count from moves from 304.9 ps (the register
``_87976_``, as in sign-off) to 313.7 ps. The flow SDC, which leaves
``scan_en`` free, picks the same reference register as sign-off and reads
the reset pins' hold miss exactly as sign-off does (-17.64 ps at SS, -7.96 ps
at FF against -17.6 and -8.0).

The flow's last timing therefore equals sign-off's. What differs is the
timing that the repairs aim at. Repair on global-route parasitics left T12 at
-9.03 ps of setup and +9.59 ps of hold, and the routed design read +0.3 ps
and +1.2 ps. Detailed routing moved setup by +9 ps and hold at FF by -8 ps,
so a margin at global routing cannot stand in for timing on extracted
parasitics. The ECO stage times the routed design on the same extraction
as sign-off, read for each corner, and is the stage that repairs what
routing leaves (section 3).

2. Both modes in the flow SDC
==============================

The flow's repairs work under ``constraints/zvt_flow.sdc``. Until T12 it was
``func`` with the scan ports freed, so no stage timed the paths that only
``shift`` times. The two mode files were compared item by item, and the flow
SDC now holds every path that either mode times, with the tighter budget of
the two. Its header table lists each difference and how it is covered. The
changes against T12 are:

- ``test_mode`` is free, so that both inputs of each reset synchronizer's
  select are timed, the last stage (``func``) and the reset pin (``shift``).
- The reset pins keep their hold check (``unset_path_exceptions -hold``),
  with ``func``'s zero input delay, which is ``shift``'s minimum.
- ``scan_in`` has ``-max 0`` besides ``-min 0``, and ``scan_out`` loses the
  false path of ``func``, so both are timed with ``shift``'s hold budget and a
  tighter setup budget.

On T12's final database the flow SDC reads the reset pins' miss as sign-off
does (section 1), so the clock tree and global routing repairs of the next
build see it.

3. The ECO stage on a routed database
======================================

The ECO stage (``flow/eco.tcl``) was rewritten so that a round touches only
what it changes. It repairs only where a corner misses setup or hold on the
extracted parasitics, locks every unchanged cell for legalization, removes
the wires of the changed cells' nets only, and keeps route guides only on
the nets to route. A first try on T12's routed database (``5_route_preeco``)
under the new flow SDC, on 4 threads, gave:

.. code-block:: text

   eco before  slow  setup     0.30 ps  tns       0.00 ps  hold   -18.21 ps
   eco before  fast  setup   249.15 ps  tns       0.00 ps  hold    -9.66 ps
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 26 instances new or changed, 57010 locked for legalization
   eco: guides cleared on 58946 routed nets, 342 nets without wires to route
   [INFO DRT-0157] Number of guides:     1435
       Completing 30% with 593724 violations.

Legalization moved only the 26 new or changed cells, where the earlier
stage's whole-design legalization had moved thousands, and track assignment
took 1,435 guides instead of 553,394. The router's first iteration still
reported 593,724 violations a third of the way through, as it had with every
guide kept (593,695) and in the earlier stage's two tries (576,522). The
count did not depend on the nets to route, so the router was misreading
the routed wiring itself. The one step that the router's own stage does not
take is the extraction: ``extract_parasitics`` reorders the wires of the
session's database. The stage now extracts in an OpenROAD session of its
own, on the database as written, and reads the SPEF for each corner. The
same round then stood at 381 violations at that point of the first
iteration, in the wiring around the new cells. That try was stopped to free
the machine for T13, whose ECO round is the first complete one (section 5).

4. CI at global placement
==========================

CI's flow now stops after global placement (``make gplace``, the flow's steps
3_1 to 3_3), and the constraint check, the floorplan check, its fault and
``signoff run --early`` read ``3_3_place_gp.odb``. Two of the checks had
assumed a legalized database. The floorplan check's keep-out item counted 19
to 76 cells in the SRAMs' halos, cells that global placement spreads over the
halos until legalization moves them onto the rows, and the constraint
check's ``check_placement`` failed on every cell. Both now count and check
cells only on legal sites, and say how many they left out. The grid check
failed on 7,142 supply pins off their nets: the placer's timing buffers and
the scan port buffers join the supply nets only at a later step. The
placement stage now connects them after global placement, and
``check_power_grid`` runs with ``-floorplanning`` while the cells are off
their sites. On T13's globally placed database:

.. code-block:: text

   place-check: 49164 standard cells off the sites (not legalized), check_placement not run
   place-check: func mode, placement and grid: PASS
   place-check: shift mode: PASS

The whole CI (``.ci/run`` with an empty ``HOME``, in a clean clone of commit
738d3dc with an empty build folder) passed in 1,144 s (19 minutes), while
T13's sign-off run shared the machine. At commit 62419e3 it passed again in
1,243 s beside an ECO round on 8 threads. The previous landing's CI, which
placed through legalization, took 1,232 s.

5. Closing build (T13)
=======================

T13 was built by ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in a
clean clone of the repository, with the locked limits beside it, from an
empty build folder. The build started at commit 0297264 and the clone was
fast-forwarded three times while it ran, each time to a commit that changed
only the ECO stage (``flow/eco.tcl`` and the ECO section of
``flow/config.mk``) or files that no stage reads: 8136a88 and f953f6b during
the route stage, and d8e7cbf after the first ECO round had been stopped.
The stages are rerun on the content of their inputs, and synthesis to
routing ran once. Their inputs are equal at every one of these commits, as
the last invocation's lines show:

.. code-block:: text

   synth: inputs unchanged, build/flow/results/asap7/zvt/base/1_synth.odb kept
   place: inputs unchanged, build/flow/results/asap7/zvt/base/3_place.odb kept
   route: inputs unchanged, build/flow/results/asap7/zvt/base/5_route.odb kept
   eco: inputs unchanged, build/flow/results/asap7/zvt/base/5_route.odb kept
   final: inputs unchanged, build/flow/results/asap7/zvt/base/6_final.gds kept

Stage times were 3, 2, 11, 9, 93, 24 and 4 minutes from synthesis to
finishing (146 minutes to the GDS), with detailed routing on 12 threads and
every other stage on 8.

Routing
-------

Global routing met no overflow (402,335 um). Repair on global-route
parasitics left -2.44 ps of setup and +9.79 ps of hold, and the hold
endpoints that repair left were none. Detailed routing converged in eight
iterations in 75 minutes (16,090, 1,943, 1,239, 60, 5, 5, 4, 0 violations),
at 23.8 GB.

ECO round
---------

On its own extraction, the routed design missed setup at SS by 8.74 ps
(total -16.27 ps) on the path from the link SRAM into the follower's claim
registers behind the follower's block clock gate:

.. code-block:: text

   395.12 ^ zvt_sram_clkbuf_6/Y (BUFx12_ASAP7_75t_L)
   637.76 ^ u_linkwr.u_link0.u_macro/rd_out[42] (fakeram_256x128)
  1186.87 ^ u_follower.claim_odd[62]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
  1181.00 ^ u_follower.u_block_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
  1241.96 ^ u_follower.claim_odd[62]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
            -8.74   slack (VIOLATED)

This is not T12's worst path (``u_window.set_hit`` into ``u_search``), which
met timing in T13. The ECO round delayed the gate's clock by one HB1 delay
cell, since every path out of the gate's registers had 300.5 ps to spare and
its enable 193.1 ps, and then repaired hold on the nine scan inputs that the
later clock exposed:

.. code-block:: text

   eco before  slow  setup    -8.74 ps  tns     -16.27 ps  hold     9.84 ps
   eco before  fast  setup   256.06 ps  tns       0.00 ps  hold     0.96 ps
   eco skew: u_follower.u_block_gate.u_cell/CLK behind HB1xp67_ASAP7_75t_L (input -8.7 ps, output 300.5 ps, enable 193.1 ps)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 10 instances new or changed, 56986 locked for legalization
   eco: 10 instances new, moved or resized; wires of 10 of 20 nets removed
   eco: guides cleared on 58961 routed nets, non-default rules on 271, 272 nets without wires to route
   [INFO DRT-0157] Number of guides:     194
   eco: detailed routing done at try 1, 0 violations
   eco after   slow  setup    10.25 ps  tns       0.00 ps  hold     9.87 ps
   eco after   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps

The round's first try stood at 907 violations after two iterations, all of
them spacing between routed clock nets and the M1 and M2 rails. The router
held the routed clock wires to the tree's non-default rule and could not
reroute nets without guides. With the rule taken off the routed nets, the
second try routed to 92 and then 0 violations in two iterations, and the
stage took 24 minutes. The repairs work on estimated parasitics for the
nets that they change (EST-0027), so the after-round figures come from a
new extraction of the written database.

Sign-off
--------

The whole sign-off run gave:

.. code-block:: text

   SIGNOFF PASS zvt: 30 passed; not applicable: frozen, antenna, levels, record

It was the third on this build. The first stopped on ``slack`` alone, whose
only finding was the pending row of the reset pins' hold miss, which nothing
failed any more (``remove the row``); the row was removed. The second
stopped in ``faults``: the floorplan check now reads the globally placed
database, while the mirrored-SRAM fault still damaged ``3_place.odb``, and
sign-off's copy of the project rebuilt global placement before the check.
The fault now mirrors ``3_3_place_gp.odb`` and the check runs on it as it
stands. The third run, at commit 4ad5385, built the hand-off views first, and
``rebuilt`` held the committed views equal to them. The slack at each corner
in each mode, in ps, is given in the following table.

====== ======== ======== ========= =========
Corner Setup    Hold     Setup     Hold
       ``func`` ``func`` ``shift`` ``shift``
====== ======== ======== ========= =========
SS     +10.2    +12.2    +779.5    +1.8
TT     +178.8   +9.1     +831.8    +6.4
FF     +263.1   +3.8     +861.9    +3.8
====== ======== ======== ========= =========

Against T12, the figures that moved are given in the following table.

=============== ============================ ============================
Figure          T12                          T13
=============== ============================ ============================
verdict         FAIL, ``slack``              PASS
setup, SS       +0.3 ps                      +10.2 ps
hold, worst     -17.6 ps (``shift``, SS)     +1.8 ps (``shift``, SS)
DRC markers     0 (stock classes 40,808)     0 (stock classes 40,440)
IR drop         1.10% (7.67 mV)              1.10% (7.67 mV)
clock slew, TT  51.8 ps                      49.9 ps
port skew       29 ps                        24.9 ps
placed cells    59,349                       59,317
power, TT       84.6 mW                      84.7 mW
=============== ============================ ============================

The own checks all passed:

.. code-block:: text

   PASS  utilization         52.9% (14041 um2 synthesized over 26525 um2 of core), 55.9% with scan flops and tie cells, target 53% +- 1.0
   PASS  slvt_share          3.28% SLVT (1945 of 59317 standard cells, LVT 57372, RVT 0), limit 28%
   PASS  slice_displacement  6_final: 2321 registers, 0 beyond 2.0 um, 0 missing, worst 0.054 um (u_search.probe_time\[7\]$_DFF_P_)
   PASS  scan_shift          8 of 8 chains shift as stitched, 823 to 1426 flops
   PASS  reset_xcheck        netlist, 6 control and data outputs known over 2800 cycles after reset

``make clock-final`` on T13 placed the SRAM clock pins between 361.6 and
411.0 ps at SS (``u_clu0a`` the latest), against a register mean of 364.4
ps, with 28 to 32 ps of slew. runs/signoff.csv was recorded from this run.

The flow's timing after the round
----------------------------------

``make flow-timing`` on T13's final database reads what sign-off reads:

.. code-block:: text

   flow_timing func   slow  setup    10.25 ps  tns       0.00 ps  hold    12.21 ps
   flow_timing flow   slow  setup    10.25 ps  tns       0.00 ps  hold     1.82 ps
   flow_timing func   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps
   flow_timing flow   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps

The ECO round's own after-round figure for hold at SS was +9.87 ps, where
sign-off read +1.8 ps on ``rst_n`` into its synchronizer. A fresh session on
the database before the round, reading the flow SDC after the SPEF, read
+2.94 ps there, against the round's +9.84 ps. The round's session had read
the SDC before any parasitics, so the register at the mean clock arrival,
from which the port budgets count, was picked on unannotated wires. The
stage now reads the SDC after each extraction and after its clock delays
(a commit after 4ad5385, so not part of T13). Rerun on T13's routed database
with that change, the round's session read before the round:

.. code-block:: text

   eco before  slow  setup    -8.74 ps  tns     -16.27 ps  hold     3.55 ps
   eco before  fast  setup   256.06 ps  tns       0.00 ps  hold     0.96 ps

which is within 0.6 ps of the fresh session's +2.94 ps. The rerun then repaired hold on
``rst_n`` too (11 cells new or changed, against 10), routed to 0
violations in two iterations, and read after the round:

.. code-block:: text

   eco after   slow  setup    10.25 ps  tns       0.00 ps  hold    12.21 ps
   eco after   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps

This database was not finished or signed off.

Hand-off views
--------------

``make views`` on T13's final database took 136 s, and its pin table equalled
the committed one. ``make views-check`` gave:

.. code-block:: text

   PASS  views_check  func SS: 203 ports, nominal setup +8.26 ps (ring_out), hold +16.75 ps (dec_data[5]), bounds 10 ps and 20 ps for output hold, 4 left out
   PASS  views_check  func FF: 203 ports, nominal setup +3.68 ps (ring_en), hold +11.30 ps (seg_data[18]), bounds 10 ps and 20 ps for output hold, 4 left out
   FAIL  views_check  shift SS: 205 ports, nominal setup +8.26 ps (ring_out), hold +24.46 ps (scan_out[1]), bounds 10 ps and 20 ps for output hold, 2 left out
   PASS  views_check  shift FF: 205 ports, nominal setup +3.68 ps (ring_en), hold +14.59 ps (scan_out[1]), bounds 10 ps and 20 ps for output hold, 2 left out

The bounds were set on T12's views, where the largest output-hold error was
18.4 ps. On T13 the late-only clock-to-output arc of ``scan_out[1]``
overstates hold by 24.5 ps, and the check fails. The failure is kept and
listed (doc/integration.rst, section 10.3).

The check's special bound for output hold was later replaced by an early
timing model beside each late one, which the top reads for hold; on T14 the
check passes within 10 ps at every port (runs/release.rst, section 4).

Weaknesses and items not run
----------------------------

- Hold margins are thin: +1.8 ps in ``shift`` at SS and +3.8 ps at FF.
- The clone was moved to later commits while T13 ran (see above). T14
  (runs/release.rst) is the build of one commit from an empty folder that
  closes this item; its shift hold at SS is +12.2 ps.
- The ECO round's routing was tried on T12's database only up to the first
  iteration (stopped to free the machine); T13's round and its rerun, and
  T14's, are the complete ones.
- The view check failed in ``shift`` at SS on T13's views; the early models
  added after T13 close it (doc/integration.rst, section 10.3).
- ``duplicates`` lists the new testbench of the random start-up run
  repeating the four-state reset testbench's instance of the block (26
  lines), and the library and database loading of ``scripts/flow_timing.tcl``
  repeated in two of the view scripts (9 to 14 lines); not refactored.
