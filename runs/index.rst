.. ============================================================================
.. index.rst -- table of layout runs
.. ============================================================================

=======================
Yambio-ZVT layout runs
=======================

Each layout run of the full-size block is listed in the following table, with
the stage it reached and its figures at the slow corner in ``func`` mode. Slack
before the clock tree is taken with ideal clocks and placement parasitics.
Overflow and DRC counts come from global and detailed routing, which T9 was
the first to reach. Cells are placed standard cells without taps and SRAMs.

===== ========= ============ ======== ========= ============ ========== ===== ========== ========
Run   ``LANES`` Stage        WNS (ps) TNS (ps)  Hold (ps)    Overflow   DRC   Area (um²) Cells
===== ========= ============ ======== ========= ============ ========== ===== ========== ========
T1    12        placement    -94.2    --        not timed    not routed --    14,234     53,635
T2    8         placement    -101.1   -2,327    not timed    not routed --    13,916     50,755
T3    8         placement    +7.0     0         not timed    not routed --    13,916     50,780
T4    8         clock tree   -55.7    -14,135   not reached  not routed --    13,916     50,780
                (stopped)
T5    8         clock tree   +0.1     --        not reached  not routed --    13,916     50,780
                (DPL-0036)
T6    8         clock tree   not      --        not reached  not routed --    13,916     50,780
                (DPL-0036)   reached
T7    8         clock tree   -50.8    -144      +9.8         not routed --    13,916     50,780
T8    8         clock tree   -24.9    -74       +9.3         not routed --    13,916     50,780
T9    8         global route -14.1    -35       not timed    0          1,627 13,916     50,780
                (detailed
                route not
                finished)
T10   8         global route -14.0    -21       not timed    0          --    13,916     50,780
                (detailed
                route
                stopped)
T11   8         sign-off     -6.9     -7        -52.0        0          304   13,899     51,228
                (whole run)                     (``shift``)
T12   8         sign-off     +0.3     0         -17.6        0          0     13,899     51,228
                (whole run)                     (``shift``)
T13   8         sign-off     +10.2    0         +1.8         0          0     13,899     51,228
                (whole run,                     (``shift``)
                PASS)
T14   8         sign-off     +10.2    0         +3.8         0          0     13,899     51,228
                (whole run,                     (FF)
                PASS;
                release)
E1    8         ECO sign-off +10.2    0         +3.8         0          0     13,899     51,228
                (FAIL, one                      (FF)                                     + 8
                open net)
E2    8         ECO sign-off +10.2    0         +3.8         0          0     13,899     51,228
                (all but                        (FF)                                     + 8
                record)
T15   8         sign-off     +10.2    0         +3.8         0          0     13,899     51,228
                (whole run,                     (FF)                                     (+ 8 in
                both                                                                     1.1)
                releases
                PASS)
S1    8         spare stage  --       --        --           --         510   13,899     51,228
                (stopped in                                                                      + 735
                routing)
T16   8         sign-off     +10.2    0         +3.8         0          0     13,899     51,228
                (releases                       (FF)                                     (+ 8 in
                1.0, 1.1                                                                 1.1)
                PASS)
S2    8         spare stage  --       --        --           --         268   13,899     51,228
                (routing                                                                         + 735
                failed)
T17   8         sign-off     +10.2    0         +3.8         0          0     13,899     51,228
                (releases                       (FF)                                     (+ 8 in
                1.0, 1.1                                                                 1.1)
                PASS; own
                check
                open)
===== ========= ============ ======== ========= ============ ========== ===== ========== ========

Area is the synthesized cell area and cells the synthesized cells that were
placed. From T5 on, slack after the clock tree is taken in one session for each
corner, setup at the slow corner and hold at the fast one, with the SDC read
again on the built tree. The records are runs/lanes.rst (T1 and T2, the lane
count), runs/trial.rst (T1 to T3, placed timing and its repair),
runs/cts_first.rst (T4, the first clock tree, stopped while its repair no
longer converged) and runs/cts.rst (T5 to T8: the SRAM clocks hung on the
register tree, the HB delay cells for hold, free rows in the window columns,
and the buffer tree of ``scan_en``) and runs/route.rst (T9, global and detailed
routing; T10, window columns spread, not kept; T11 and T12, complete routes)
and runs/signoff.rst (the whole sign-off runs of T11 and T12) and
runs/closure.rst (the flow's timing against sign-off's, the flow SDC for
both modes, the ECO stage, CI at global placement, and T13, the first build
to pass sign-off) and runs/release.rst (T14, the closing build from an empty
folder at one commit, and the release run of release 1.0). T9's slack is the repair's own
figure on global-route parasitics, and its DRC count is the detailed router's
after its third iteration. From T11 on, slack, hold and DRC are sign-off's
own figures from a whole ``signoff run`` (runs/signoff.rst): the worst of
both modes at SS, and the markers of the kit's DRC deck in classes that stock
blocks do not have. T11 is the first build of the frozen RTL (commit
5304b77).

E1 and E2 are the trials of release 1.1's ECO on T14's database, and T15 is
the closing build of both releases, release 1.0 and then the ECO on it, from
an empty folder (runs/eco_peak.rst). Their rows give the ECO's own sign-off,
whose layout is release 1.0's with eight cells added; area and cells are
those of release 1.0's synthesis, since the ECO does not resynthesize the
block. In the ECO's own sign-off, hold is the worst of both modes at every
corner, as for T14.

S1 and S2 are the trials of release 1.2's spare stage, on release 1.0's
routed database and on release 1.1's final one, and T16 is a rebuild of
releases 1.0 and 1.1 from an empty folder on a slower machine
(runs/spare.rst). The DRC column of S1 and S2 gives the detailed router's
violations on the tie nets, after the first pass for S1, and neither reached sign-off.

T17 rebuilt releases 1.0 and 1.1 from an empty folder and signed them off
again with release 1.1's assertions checked in functional mode only and with
starting utilization judged after scan insertion, which the own check
reports as a listed miss (runs/defects.rst).

The testbench figures, the mutant counts and coverage are recorded in
runs/bench.rst.
