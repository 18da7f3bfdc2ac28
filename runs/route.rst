.. ============================================================================
.. route.rst -- routing runs T9 to T12
.. ============================================================================

=========================
First routed design (T9)
=========================

``make route`` took the T8 tree (runs/cts.rst) through global routing, the
repairs on global-route parasitics and into detailed routing on M1 to M7,
which was stopped in its fourth iteration (the router's "3rd"). Filler
cells, the ECO stage, the GDS and a whole sign-off run were therefore not
reached. All counts are the tools' own
lines from ``build/flow/route.log``.

Global routing
==============

Global routing met no overflow on any layer at the platform's adjustment of
0.25:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              519159        168133           32.39%             0 /  0 /  0
   M3              720091        194857           27.06%             0 /  0 /  0
   M4              553959         87736           15.84%             0 /  0 /  0
   M5              607544         43346            7.13%             0 /  0 /  0
   M6              497725         43604            8.76%             0 /  0 /  0
   M7              513393          1441            0.28%             0 /  0 /  0
   Total          3411871        539117           15.80%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 407730 um

The repairs on global-route parasitics found 2 slew violations (4 buffers),
then 210 setup endpoints, of which 6 were left at the end:

.. code-block:: text

       0* | ... |  -67.937 |   -14722.4 |    -3872.8 |    210 | u_follower.block_top\[1\]\[43\]$_DFF_P_/D
    final | ... |  -14.056 |   -12363.2 |      -35.3 |      6 | u_linkwr.u_link1.u_macro/addr_in[5]
   [INFO RSZ-0046] Found 141 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 136 hold buffers.

The last setup miss is the follower's hop loop into the address of the link
SRAM ``u_link1``, whose clock arrives 13.5 ps before that of ``u_link0``
(runs/cts.rst, T8). The antenna check found nothing; the kit has no antenna
rules and no diode cell (GRT-0246).

Detailed routing
================

Detailed routing ran on 8 threads. The router's own lines per iteration:

.. code-block:: text

   Took 499 seconds: pin_access
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 17974.
   [INFO DRT-0267] cpu time = 04:19:57, elapsed time = 00:35:16, memory = 18330.41 (MB), peak = 20612.20 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2410.
   [INFO DRT-0267] cpu time = 06:22:06, elapsed time = 00:52:23, memory = 20115.07 (MB), peak = 22561.98 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1627.
   [INFO DRT-0267] cpu time = 04:21:56, elapsed time = 00:37:46, memory = 19585.96 (MB), peak = 22561.98 (MB)

The violations after the third iteration (the router's "2nd"), by kind and
layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0     29      0     10      0      1      0
   EOL                  0     98      0     19      0      5      0      0      0      0
   Metal Spacing       54     24      0    195      0     22      0      1      0     10
   Recheck              5    186      0    169      0     26      0      0      0      0
   Short                0     72      1     53      0     12      0      0      0      3
   eolKeepOut           0    513      0     90      0     29      0      0      0      0

Nine in ten of them are on M2 and M3, the layers that reach the cells' pins.
The fourth iteration stood at 1,201 violations halfway, after 10 minutes. The
run was stopped there, since at that pace it could not end within the
session, so that its cores could take the window columns' trial (T10) to
detailed routing. Its marker file is written
only from the fifth iteration on, so where the violations stand on the die
is not known from this run; the density below is the suspect.

Diagnosis
=========

The cell area in 10 um squares of the globally routed database (taps
included) pointed to a likely cause of the slow detailed routing. The window
columns under ``cl_data[0]`` to ``cl_data[21]``, from x = 10 to 40 um and
y = 90 to 130 um,
are 79 to 99% full, against 57 to 81% in the rest of the north band, and
hold up to 1,855 signal pins in each 100 um² (``make density-map`` with
``ZVT_ODB`` naming ``5_1_grt.odb``):

.. code-block:: text

   cell area percent per 10x10 um square, x = 0 to 100 um (left to right)
   y = 120   22  80  79  89  67  67  62  64  61  63
   y = 110   51  99  93  90  57  61  61  61  63  66
   y = 100   53  98  95  90  60  62  75  77  79  77
   y =  90   52  98  93  90  60  61  60  61  72  68

   signal pins per 10x10 um square, same squares
   y = 120  365 1358 1262 1479 1633 1551 1616 1456 1600 1491
   y = 110 1292 1855 1659 1699 1494 1583 1550 1541 1548 1522
   y = 100 1349 1821 1704 1659 1651 1422 1473 1474 1492 1520
   y =  90 1266 1779 1586 1536 1720 1608 1615 1279 1491 1558

The free third row of each window entry (T7) made room for the clock and
hold buffers, but the placer filled it with the window's own logic and hold
buffers, so the columns are as full as before.

T10: window columns spread
==========================

T10 tested that suspicion in a scratch copy of the repository: the window and
fit columns stood at twice the pin pitch east of ``cl_data[0]`` (a
``column_spread`` of 2 in ``flow/slices.tcl``), all else as T9, and were
taken through placement (+10.1 ps with ideal clocks), the clock tree and
global routing (no overflow, 389,919 um, setup -14.0 ps after the repairs,
on the address of ``u_link0``) into detailed routing. The window squares
were 77 to 84% full at global routing, against 89 to 99% in T9. The detailed
router's first iteration went no better:

.. code-block:: text

   T9    Completing 50% with 3691 violations.   elapsed time = 00:11:12
   T9    Completing 80% with 9415 violations.   elapsed time = 00:25:46
   T10   Completing 50% with 3778 violations.   elapsed time = 00:14:18
   T10   Completing 80% with 9075 violations.   elapsed time = 00:29:22

So the density of the window columns is not what makes detailed routing
slow, and the change was not kept. T10 was stopped with the session. Where
the violations stand is the next thing to learn: a route with
``-drc_report_iter_step 1`` writes the router's markers after its first
iteration.

Sign-off trial on the globally routed database
==============================================

While detailed routing ran, ``signoff run --only`` was run on a copy of the
configuration whose ``files.odb`` named ``5_1_grt.odb``. Its lines:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  rtl          6 of 6 items passed, 379 s
   PASS  gatesim      24 of 24 items passed, 413 s
   PASS  placement    4 of 4 items passed, 16 s
   PASS  macros       11 of 11 items passed, 78 s
   FAIL  structure    4 of 6 items passed, 52 s
           fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": seg_data[48], ...
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cl_data[47], ...
   FAIL  grid         6 of 7 items passed, 48 s
           fail pins: 10724 supply pins are on no net of their kind (global_connect ties cells that were added late): ...

The 32 bits of ``structure`` are the reserved bits of the cluster and segment
words (interface reference, sections 3.1 and 8.1); with them listed under
``[[allow]]`` in ``signoff/zvt.toml`` the check passed (7 of 7). The ``grid``
failure is on cells that the repairs and the clock tree added after the
floorplan's ``global_connect``; the finishing stage's report step runs
``global_connect`` before it writes ``6_final.odb``. ``sdc``, ``constrained``
and ``exceptions`` need extracted parasitics and could not run on a database
without wires.

Not done
========

Filler cells, the ECO stage, the GDS, the finishing stage and the whole
``signoff run`` wait for a detailed route that ends. The own checks were run
on the clock-tree database of T8 (``make own-checks``): utilization 53.0%,
SLVT 1.67%, sliced registers 0 of 2,321 beyond 2 um, 8 of 8 chains shift, and
the four-state reset run failed on the netlist (seg_valid unknown from cycle
57), which the reset of commit 5304b77 on 15 follower registers cures on the
new RTL's floorplan netlist.

First complete route (T11)
==========================

T11 is the first build of the frozen RTL (commit 5304b77) and the first run
to finish detailed routing. Two changes against T9 went into it, both aimed at
the detailed router's time on M2 and M3:

- Global routing derates M2 by 0.45 and M3 by 0.35, and M4 to M7 by 0.15,
  instead of the platform's 0.25 on every layer (``ZVT_GRT_ADJUST``, applied
  in ``flow/grt_pre.tcl`` so that the placer's routability estimate is as
  before).
- Detailed routing runs on 12 threads (``ROUTE_CORES``), since nothing else
  runs beside it, and writes its markers after every iteration.

The build from synthesis to the tree took 3, 1, 11 and 6 minutes. The tree
left setup at +0.031 ps after its repair and hold at -4.2 ps on a scan input
(``u_window.g_entry[14].collecting[0]``), inside the flow's 10 ps margin.

Global routing
==============

Global routing met no overflow, and M2 and M3 carry less than in T9:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              370764        134529           36.28%             0 /  0 /  0
   M3              599762        181952           30.34%             0 /  0 /  0
   M4              617719        114706           18.57%             0 /  0 /  0
   M5              687189         52557            7.65%             0 /  0 /  0
   M6              572159         47457            8.29%             0 /  0 /  0
   M7              588375          1809            0.31%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 404829 um

The repairs on global-route parasitics started from 256 setup endpoints at
-65.3 ps and ended with none (+0.019 ps); hold stood at +8.96 ps, inside the
margin, after one hold buffer.

Detailed routing
================

The router's own lines per iteration:

.. code-block:: text

   Took 181 seconds: pin_access
   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 16180.          elapsed time = 00:16:05
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 2018.           elapsed time = 00:22:27
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1199.           elapsed time = 00:14:18
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 26.             elapsed time = 00:07:30
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.              elapsed time = 00:03:05
   Took 4171 seconds: detailed_route

The markers after the second iteration (2,018) stood mostly in two places:
the channel between the link SRAMs (x = 60 to 80 um, y = 0 to 60 um), where
their address and data pins meet the follower's hold buffers, and the
window columns in the north-west. The table compares the two runs:

================================ ============ ============
Figure                           T9           T11
================================ ============ ============
M2 demand at global routing      168,133      134,529
M3 demand at global routing      194,857      181,952
Violations after iteration 0     17,974       16,180
Violations after iteration 2     1,627        1,199
Iterations 0 to 2 (min)          35, 52, 38   16, 22, 14
CPU time, iterations 0 to 2 (h)  4.3, 6.4,    2.7, 3.8,
                                 4.4          2.2
Threads                          8            12
Result                           stopped      0 violations
================================ ============ ============

Both the derating and the thread count changed between the two runs. The
router's CPU time, which the thread count hardly changes, fell by a third to
a half in each iteration, so the derating and the frozen RTL's netlist saved
work and the threads shortened the rest. The route stage took 82 minutes in
all.

Rebuild with the sign-off fixes (T12)
=====================================

T12 is built from commit 8ffca0b with the fixes that T11's sign-off run
called for (runs/signoff.rst): M6 and M7 straps in the grid, a buffer at
each ``scan_in`` pin with hold repair from it, setup repair aimed 10 ps past
zero, and delay cells on the hold endpoints that repair leaves
(``flow/hold_mend.tcl``). The RTL is unchanged. The stages took 1, 9, 7 and
80 minutes from the floorplan on.

After the tree's repair one scan input,
``u_window.g_entry[32].collecting[21]/SI``, still missed hold by 8.8 ps, and
the mend put one ``HB1xp67`` before it:

.. code-block:: text

   hold_mend: u_window.g_entry[32].collecting[21]$_DFF_P_/SI hold -8.8 ps, HB1xp67_ASAP7_75t_L inserted
   hold_mend: 1 delay cells inserted, 0 hold endpoints left

Global routing met no overflow. The new straps cut the resources of M6 from
572,159 to 519,410 and of M7 from 588,375 to 529,039, far above the demand:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              370715        133473           36.00%             0 /  0 /  0
   M3              599762        181082           30.19%             0 /  0 /  0
   M4              617719        113665           18.40%             0 /  0 /  0
   M5              687093         49618            7.22%             0 /  0 /  0
   M6              519410         53798           10.36%             0 /  0 /  0
   M7              529039          1434            0.27%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 403561 um

The repairs on global-route parasitics, aiming at +10 ps, ended at -8.3 ps on
11 endpoints, the worst at the address of the link SRAM ``u_link1``, and at
-9.0 ps once the hold repair and legalization were done. Hold ended at
+9.6 ps and the mend found nothing left. Detailed routing converged as in
T11:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16004.          elapsed time = 00:15:54
   [INFO DRT-0199]   Number of violations = 1785.           elapsed time = 00:19:45
   [INFO DRT-0199]   Number of violations = 1169.           elapsed time = 00:12:53
   [INFO DRT-0199]   Number of violations = 45.             elapsed time = 00:06:46
   [INFO DRT-0199]   Number of violations = 0.
   Took 3910 seconds: detailed_route
