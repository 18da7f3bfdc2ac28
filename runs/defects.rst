.. ============================================================================
.. defects.rst -- shift-mode assertions and starting utilization (T17)
.. ============================================================================

==================================================================
Shift-mode assertions and starting utilization after scan (T17)
==================================================================

Two defects of the released block were mended without a layout change. The
RTL assertions could fire in shift mode, and the own check of starting
utilization judged a netlist that is never placed. T17 rebuilt releases 1.0
and 1.1 from an empty build folder and signed both off again with the
mends.

1. Build
========

T17 is a clean clone of commit 9099782 (the sources of both releases as
T16 built them) with an empty build folder, built by ``make eco-peak`` on a
15-core machine. Synthesis, floorplan, placement, clock tree, routing (12
threads), the ECO round and finishing took 2, 1, 7, 6, 58, 18 and 3 minutes,
and release 1.1's ECO and finishing stages 17 and 3. The ECO round printed
T14's lines:

.. code-block:: text

   eco before  slow  setup    -8.74 ps  tns     -16.27 ps  hold     3.55 ps
   eco before  fast  setup   256.06 ps  tns       0.00 ps  hold     0.96 ps
   eco after   slow  setup    10.25 ps  tns       0.00 ps  hold    12.21 ps
   eco after   fast  setup   263.11 ps  tns       0.00 ps  hold     3.85 ps

The sign-offs ran from a second clone, at commit f4200aa, linked to the same
build folder. No input of a layout stage differs between the two commits, and
every stage printed ``inputs unchanged``. The whole build was not repeated by
one ``make signoff`` at the later commit, and release 1.2's stage was not run.

2. Starting utilization
=======================

``scripts/utilization.tcl`` divided the cell area of ``1_synth.odb`` by the
core area. The floorplan stage then swaps every flop for a scan flop and adds
the tie cells, so placement starts from a larger netlist. T15's line shows
both figures, and the check passed on the first:

.. code-block:: text

   PASS  utilization         52.9% (14041 um2 synthesized over 26525 um2 of core), 55.9% with scan flops and tie cells, target 53% +- 1.0

The check and the utilization item of ``scripts/check_floorplan.tcl`` now read
``2_floorplan.odb``, with the physical-only cells left out. The outline was
sized for 53% on the synthesized netlist and is locked at RTL freeze, with a
die-area goal of 27,990 um². 53% of the netlist that is placed would need a
core of 27,992 um² and, at 1.6:1 with the same margins, a die of about
215.9 × 136.6 um (29,480 um²). The target is therefore missed, and the miss is
listed in ``signoff/pending`` under the check's key with its figure.
``scripts/pending.tcl`` reads that figure, and a check reports OPEN only when
it measures exactly the listed figure. T17's own checks on both releases and
the floorplan check of CI on a globally placed copy gave

.. code-block:: text

   OPEN  utilization         55.9% (14836 um2 with scan flops and tie cells over 26525 um2 of core), 52.9% synthesized, target 53% +- 1.0, listed in signoff/pending
   OPEN  utilization           55.9% (14836 um2 of cells over 26525 um2 of core, target 53% +- 1.0), listed in signoff/pending
   check_floorplan: 35 passed, 1 open, 0 failed

and on the floorplan copy with a narrower core (``tests/faults/narrow_core.tcl``)

.. code-block:: text

   FAIL  utilization   62.1% (14836 um2 with scan flops and tie cells over 23873 um2 of core), 58.8% synthesized, target 53% +- 1.0, signoff/pending lists 55.9%

The scan flops and the tie cells add 795 um² to the 14,041 um² of the
synthesized netlist, SRAMs included.

3. Assertions in shift mode
===========================

In ``test_mode`` the reset synchronizer passes ``rst_n`` straight to the core
reset, so during a shift with ``rst_n`` high every RTL assertion was live. The
open clock gates and the SRAM chip enables held low then give register states
that no functional sequence makes. ``eco/shift_assert_rtl.patch`` adds a
``test_mode`` input to the seven units with assertions and qualifies every
assertion by ``!scan_en && !test_mode`` besides the core reset.
``eco/shift_assert_bench.patch`` adds ``+shift_rounds=N`` to the bench. With
it, the ``dense`` run of release 1.1's configuration (which already holds the
twelve runs that signoff takes) goes on after its case with eight rounds of
both resets, a lone end tag, three of the case's frames of 50 to 98 clusters
at one word per cycle and a 600-cycle shift with ``rst_n`` and ``ring_rst_n``
high and ``scan_in`` random, and then checks the case's frames after a reset.

Each shift starts after a seeded number of the last frame's segments have
left, 61 to 162 cycles after its end tag. In a trial with waits drawn from
100 to 1,500 cycles after the last word, only 13 of 576 rounds fired, all
with waits under 155 cycles, and frames of 21 to 24 clusters seldom fired,
so the test does not use those waits or sizes.

Without the RTL patch (a clone of commit d20c757 with it removed) the bench
fails, and with it every run passes:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 18 s
           fail run/test=dense,shift_rounds=8: %Error: zvt_input.sv:297: Assertion failed in zvt_tb.dut.u_input.unnamedblk1: slot 1 freed while not held
   PASS  bench        16 of 16 items passed, 108 s

The run grows from 29,432 to 42,301 clock cycles. It also passed on the
synthesized and the final netlists from every start (``gatesim``, 24 of 24).

Yosys runs its coarse passes with the assertion cells in place and removes
them after, so the patched sources synthesize to a netlist of another
structure, 51,379 cells against 51,547. Release 1.1's layout is an ECO on
release 1.0's database and is not resynthesized, so its final netlist is
unchanged, and sign-off proved it equal to the patched RTL and to the new
synthesis:

.. code-block:: text

   equiv: 116 of 116 outputs proved equal to the synthesised netlist
   equiv: 10806 of 10806 registers' next states proved equal to the synthesised netlist
   rtl:   116 of 116 outputs proved equal to the RTL
   rtl:   10820 of 10820 registers' next states proved equal to the RTL

4. Sign-off
===========

The two sign-offs gave

.. code-block:: text

   signoff  exit 0  SIGNOFF PASS zvt: 31 passed; not applicable: frozen, antenna, levels
   signoff  exit 0  SIGNOFF PASS zvt_eco_peak: 31 passed; not applicable: antenna, levels, record

with SLVT share, slice displacement, scan shift and four-state reset passing
on both databases and starting utilization open. Release 1.0's ``record``
compared its 18 figures with T14's row and found them equal. Release 1.1's
ran with ``--record``, and of its 16 figures only ``synth_cells`` moved, from
51,547 to 51,379. ``frozen`` read 0 changes to ports, pins, pin order, outline,
clock tree and placement, and 8 cells added, 0 removed, resized and moved and
40 nets rerouted, its goals. The figures of T15 and T17 are compared in the
following table.

============================ ============== ============== ============== ==============
Figure                       1.0, T15       1.0, T17       1.1, T15       1.1, T17
============================ ============== ============== ============== ==============
setup, ``func``, SS (ps)     +10.2          +10.2          +10.2          +10.2
hold, FF (ps)                +3.8           +3.8           +3.8           +3.8
power at TT (mW)             84.68          84.68          84.68          84.68
wire length (um)             305,528        305,528        306,426        306,426
synthesized cells            51,228         51,228         51,547         51,379
mutants, control draw        18 of 20       18 of 20       17 of 20       17 of 20
starting utilization         52.9% (PASS)   55.9% (OPEN)   52.9% (PASS)   55.9% (OPEN)
============================ ============== ============== ============== ==============

``signoff run --release`` on the same build then gave

.. code-block:: text

   SIGNOFF PASS zvt: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS zvt_eco_peak: 32 passed; not applicable: antenna, levels

with release 1.1's ``record`` comparing 18 figures with the row renewed
above. ``make own-checks-faults`` on release 1.0's database saw the five
release checks fail on their bad inputs, utilization among them, and
reported the spare coverage check as missed, because no release 1.2
database was built.

5. Left open
============

* The block is not signed off in full while starting utilization misses.
* Release 1.0's RTL keeps its assertions live in shift mode.
* The mended sources change the structure of release 1.1's synthesis, though
  not its function, and the layout does not use that synthesis.
* The bench's shift rounds draw the shift's start from the last frame's
  segments, not from the waits of 100 to 1,500 cycles, in which the fault
  fired seldom.
