.. ============================================================================
.. index.rst -- table of layout runs
.. ============================================================================

=======================
Yambio-ZVT layout runs
=======================

Each layout run of the full-size block is listed in the following table, with
the stage it reached and its figures at the slow corner in ``func`` mode. Slack
before the clock tree is taken with ideal clocks and placement parasitics.
Overflow and DRC counts come from global and detailed routing, which no run has
reached yet. Cells are placed standard cells without taps and SRAMs.

===== ========= ============ ======== ========= ============ ========== ===== ========== ========
Run   ``LANES`` Stage        WNS (ps) TNS (ps)  Hold (ps)    Overflow   DRC   Area (um²) Cells
===== ========= ============ ======== ========= ============ ========== ===== ========== ========
T1    12        placement    -94.2    --        not timed    not routed --    14,234     53,635
T2    8         placement    -101.1   -2,327    not timed    not routed --    13,916     50,755
T3    8         placement    +7.0     0         not timed    not routed --    13,916     50,780
T4    8         clock tree   -55.7    -14,135   not reached  not routed --    13,916     50,780
                (stopped)
===== ========= ============ ======== ========= ============ ========== ===== ========== ========

Area is the synthesized cell area. The records are runs/lanes.rst (T1 and T2,
the lane count) and runs/trial.rst (T1 to T3, placed timing and its repair) and runs/cts_first.rst (T4, the
first clock tree, stopped while its repair no longer converged).

The testbench figures, the mutant counts and coverage are recorded in
runs/bench.rst.
