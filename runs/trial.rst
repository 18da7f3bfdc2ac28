.. ============================================================================
.. trial.rst -- trial netlist placed at 941 ps
.. ============================================================================

===============================
Trial netlist placed at 941 ps
===============================

The full-size block was synthesized, floorplanned, scan-swapped, placed and
scan-stitched with ``make place`` and timed at the slow corner in ``func`` mode
(SS libraries, 5% derates, 10% on the SRAMs' typical view, 28 ps setup
uncertainty, ideal clocks, placement parasitics). The figures below come from
OpenSTA on ``3_place.odb`` with ``constraints/zvt_func.sdc``.

Runs
====

The runs that decided something are listed in the following table.

======= ========= ==================================== ======== ========== ==============
Run     ``LANES`` Change                               WNS (ps) TNS (ps)   Placed cells
======= ========= ==================================== ======== ========== ==============
T1      12        first placement, LVT, no setup       -94.2    not kept   53,635
                  repair before the clock tree
T2      8         lane count set by the cell count     -101.1   -2,327     50,755
T3      8         setup repair at the end of           +7.0     0          50,780
                  placement, SLVT allowed
======= ========= ==================================== ======== ========== ==============

Diagnosis
=========

In T1 and T2 every violating path but a few ended at a link SRAM address pin or
at a register fed from the follower's choice. The worst path of T2 is the hop
loop of the follower, as the specification's timing section predicts:

.. code-block:: text

   u_linkwr.u_link1.u_macro/rd_out[94] (fakeram_256x128)   239.8
   record half and slot select (OA211, OR2)                 359.6
   index fan-out (BUFx6f, BUFx2)                            423.9
   claim lookup, 64:1 and block select (8 levels)           671.0
   best open link and address select (7 levels)            952.6
   u_linkwr.u_link0.u_macro/addr_in[3]  required 863.0     slack -94.2

The loop's logic between the SRAM output and its address pin is about 610 ps in
LVT, against 589 ps of library delay that the budget leaves. The other misses
were the window's set select into the search lanes (-34 ps) and the follower's
next-start search (-19 ps).

Fix
===

The flow's placement stage repairs only slew and load, and the stock setup
repair comes after the clock tree. ``flow/detail_place_post.tcl`` now runs
``repair_timing -setup`` after detailed placement, with SLVT allowed, and
legalizes again. It resized 566 cells (378 of them to SLVT), inserted 20
buffers and swapped pins on 119, in under a minute. The hop loop's worst path
then reads:

.. code-block:: text

   u_linkwr.u_link1.u_macro/rd_out[20]                      239.8
   select and index fan-out (SLVT)                          362.0
   claim lookup                                             613.4
   best open link and address select                       856.0
   u_linkwr.u_link0.u_macro/addr_in[5]  required 863.0     slack +7.0

After T3 the block has 381 SLVT cells, 0.7% of the standard cells, against the
28% allowed. The core is 206.0 × 128.8 um (die 210.3 × 133.1 um) at 53%
starting utilization.

Not run
=======

Clock tree, routing, hold repair and extraction are not part of this trial;
with a built tree the SRAM clock arrivals and the skew between the two link
SRAMs enter the hop loop, and the port budgets are set again from the tree.
The ``shift`` mode was checked for constraints only (``make place-check``), not
for slack. ``runs/trial_place.png`` is a reduced copy of the picture that
``make pictures`` writes for ``3_place.odb``.
