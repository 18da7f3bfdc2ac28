.. ============================================================================
.. cts.rst -- clock tree runs T5 to T8
.. ============================================================================

====================================
Clock tree with the SRAMs hung on it
====================================

Four runs of ``make cts`` led to the clock stage that the routed design uses.
All figures are at the slow corner in ``func`` mode, with placement
parasitics and the clock wires estimated on M5, unless a line says otherwise.
Clock arrivals and slews come from ``flow/clock_report.tcl``, which the stage
runs on the tree as built (``4_tree_clock.rpt``) and after repair
(``4_cts_clock.rpt``).

The stage
=========

``flow/cts_pre.tcl`` takes the eight SRAM clock pins off the clock net before
the tree is built and lists them in ``4_0_sram_clk.tsv``. The tree is built
with one buffer size (BUFx12) and the clock wires estimated on M5.
``flow/sram_clock.tcl`` then gives each SRAM clock pin a buffer of its own,
placed beside the pin outside the SRAM's keep-out, and feeds it from the net
that feeds the nearest leaf buffer of the register tree (design review R12).
The SDC is read again so that the port budgets follow the built tree, and
setup and hold are repaired at both corners with a hold margin of 10 ps.

T5: SRAMs hung, HB cells barred
===============================

The tree builder still forms a macro tree, now of the 124 clock gates alone,
and balances it against the register tree with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 124 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1012 sinks.
   sram_clock: u_linkwr.u_link0.u_macro/clk on zvt_sram_clkbuf_6 (BUFx12_ASAP7_75t_L), fed from clknet_3_3_0_clk_regs beside leaf clkbuf_leaf_7_clk_regs, 6.9 um away

The tree as built:

.. code-block:: text

   sram u_linkwr.u_link0.u_macro/clk 409.2 31.5
   sram u_linkwr.u_link1.u_macro/clk 395.2 29.5
   registers clk count 9980 min 343.1 mean 388.2 max 440.1 spread 97.0 worst_slew 73.2

The eight SRAM clock pins arrived at 391 to 426 ps, within the registers' range
of 343 to 440 ps, where the stock tree of run T4 had clocked them on a tree of
their own. Setup before repair was -93.3 ps (``u_follower.block_top``, launched
late on the register tree and captured early behind a clock gate), and setup
repair reached +0.1 ps. Hold repair found 6,618 endpoints under the 10 ps
margin and inserted 9,084 buffers; legalization then failed:

.. code-block:: text

   [INFO RSZ-0032] Inserted 9084 hold buffers.
   [INFO DPL-0034] Detailed placement failed on the following 59 instances:
   [ERROR DPL-0036] Detailed placement failed.

A trial of the tree with ``-no_insertion_delay`` (no balancing of the gate tree
against the register tree) spread the register arrivals over 209 ps and left
setup at -125.6 ps before repair; it was not used. ``-balance_levels`` gave
the same tree as the default.

T6: HB delay cells allowed
==========================

From the tree stage on, the HB delay cells are allowed (``DONT_USE_LATE`` in the
Makefile). Hold repair then needed 5,774 buffers, and legalization still
failed, on 18 instances, most of them clock buffers of the window's gated
clocks. The cell density in 10 um squares of the placed tree showed the cause:
the 22 window columns under their ``cl_data`` pins, between x = 10 and 40 um
and y = 100 and 130 um, were 95 to 100% full, since each column held its 101
registers in 101 consecutive rows. No row there had room for a clock or hold
buffer.

Fix: each window entry now takes three rows, the third left free across all
columns (``flow/slices.tcl``). The 22 columns then take 154 rows, the whole
height of the full-width rows above the SRAMs, with every third row free.

T7: window columns with free rows
=================================

Placement met the ideal-clock timing again (+9.5 ps). The tree as built:

.. code-block:: text

   sram u_hist_a.u_sram.u_macro/clk 437.8 29.5
   sram u_linkwr.u_link0.u_macro/clk 430.9 30.0
   sram u_linkwr.u_link1.u_macro/clk 422.8 29.3
   registers clk count 9980 min 360.6 mean 393.9 max 437.9 spread 77.2 worst_slew 76.4

Hold repair inserted 5,177 buffers and legalization passed (largest move
12.2 um). After repair, in one session for each corner:

============ ============= ============
Corner       Setup (ps)    Hold (ps)
============ ============= ============
slow         -50.8         +18.6
fast         +257.4        +9.8
============ ============= ============

The worst setup path runs from an ungated register (``u_window.set_hit``,
clock at 421 ps behind six delay buffers of the register tree) to a register
behind a clock gate (``u_search.stage1_time_diff``, clock at 344 ps), so 77 ps
of the path's deficit is the skew between the gated and the ungated trees.

The same report showed 10,947 slew violations, nearly all on ``scan_en`` and
its loads (92 ns of slew at the port): ``zvt_func.sdc`` holds ``scan_en`` at 0
by case analysis, and repair leaves a constant net alone, so the 10,928 loads
of ``scan_en`` never got a buffer tree. The flow now runs under
``constraints/zvt_flow.sdc``, which reads ``zvt_func.sdc``, frees ``scan_en``
and sets a false path from it (its timing is judged in shift mode by
sign-off), so that repair builds its tree. This needs a new floorplan and
placement, so T7 was not routed.

Clock slew
==========

The worst clock-pin slew at the slow corner is on the leaves of the follower's
gated ``search_clk``: 26 register clock pins are above 55 ps, up to 76.4 ps,
on leaf nets of 13 to 16 loads spread along the follower. Sign-off judges clock
slew at the typical corner against 60 ps.

T8: scan_en buffered, the tree that is routed
=============================================

T8 is T7 run again from the floorplan under ``zvt_flow.sdc``, with the outline
fixed in ``flow/config.mk`` at the figures that the trial synthesis gave
(core 205.956 x 128.790 um, 53.0%). The tree as built:

.. code-block:: text

   sram u_hist_a.u_sram.u_macro/clk 416.1 29.7
   sram u_hist_c.u_sram.u_macro/clk 406.5 29.4
   sram u_input.u_clu0a.u_macro/clk 424.5 30.5
   sram u_input.u_clu0b.u_macro/clk 417.4 30.2
   sram u_input.u_clu1a.u_macro/clk 420.6 30.8
   sram u_input.u_clu1b.u_macro/clk 394.0 29.3
   sram u_linkwr.u_link0.u_macro/clk 406.3 30.2
   sram u_linkwr.u_link1.u_macro/clk 392.8 29.4
   registers clk count 9980 min 345.6 mean 384.1 max 416.7 spread 71.2 worst_slew 68.4

The SRAM clock pins arrive 9 to 40 ps after the registers' mean, with 29 to
31 ps of slew; three of them (``u_clu0a``, ``u_clu0b``, ``u_clu1a``) arrive up
to 8 ps after the latest register. Each SRAM buffer is fed from the net ahead
of a leaf buffer, and its own wire to the 25 fF clock pin makes up the rest.
The two link SRAMs, which close the follower's loop between them, are 13.5 ps
apart.

Setup repair left 138 endpoints of -93.6 ps before repair; hold repair found
5,946 endpoints under the margin and inserted 5,163 buffers; legalization
moved no cell more than 12.4 um. In one session for each corner after the
stage:

============ ============= ============ ==========================
Corner       Setup (ps)    Hold (ps)    Slew and load violations
============ ============= ============ ==========================
slow         -24.9         +17.4        7
fast         +248.8        +9.3         2
============ ============= ============ ==========================

The setup misses are again from ungated registers to the gated
``u_search.stage1_*`` registers (-24.9 ps) and on the link SRAM ``u_link1``
address (-10.7 ps). The paths that leave the ``stage1`` registers have 263 ps
to spare and its gate's enable 555 ps, so the gated clock of ``stage1`` could
be delayed instead; that is left to the routed design's repair.

A trial on the T8 tree sized the buffer of the earlier link SRAM down
(BUFx12 to BUFx2) to bring the two link SRAM clocks together. In that session
(both corners loaded, placement parasitics with the platform's clock wire
estimate, not M5's) the two arrivals went from 432.0 and 400.8 ps to 432.0 and
420.1 ps, but setup at the slow corner fell from -35.2 to -44.2 ps and hold
from +3.9 to -46.2 ps, since the later SRAM clock also delays the paths out of
that SRAM and tightens hold at its inputs. It was not used; the ECO stage does
not size SRAM clock buffers.
