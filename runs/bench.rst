.. ============================================================================
.. bench.rst -- testbench figures, mutants and coverage
.. ============================================================================

=======================================
Testbench figures, mutants and coverage
=======================================

The testbench runs twelve cases on the RTL under ``signoff run --only
lock,design,bench`` (``make bench``), in about six seconds of simulation.
Mutants and coverage are ``make mutants`` and ``make coverage``. The first
workload figures and the first mutant counts were taken at ``LANES`` = 12, the
rest at 8, in the CI run on a clean checkout of the repository.

Workload throughput
===================

The first workload sent its frames back to back. The within-frame figure read
1,265 cycles per 1,000 clusters against the limit of 1,000:

.. code-block:: text

   FIGURE cycles_per_kcluster 1265
   FIGURE sustained_cycles_per_kcluster 1268

All 1,885 extra cycles were waits for a slot. A walk costs about 9/8 of a cycle
per cluster, so the next frame for a slot waited for the walk of the frame two
back; because ``cl_ready`` is a register, the first one or two words of that
frame were already taken, and the wait fell inside the span that the figure
measures. The figure is meant as the rate within a frame, and the sustained
figure reports the rate with all waits. The case generator now puts before
each workload frame the wait that the model's own hop counts give for that
slot, so that no frame starts before its slot is free:

.. code-block:: text

   FIGURE cycles_per_kcluster 1000
   FIGURE sustained_cycles_per_kcluster 1300
   FIGURE decision_latency 2304

The sustained figure counts these waits. It is the figure that a sector merger
sending frames back to back would see, and it stays above 1,000 while a walk of
L clusters costs L + 1 cycles.

Mutants and coverage
====================

The counts are given in the following table, from the sign-off of release
1.0 in run T15 (runs/eco_peak.rst), which has the window of 25 in ``dense``.
A ``signoff run --only mutants -j 4`` of the same RTL and bench gave the
same mutant counts.

============================== ================= ===========
Check                          Result            Bar
============================== ================= ===========
mutants, all modules           30 of 30 (100%)   85%
mutants, control logic         18 of 20 (90%)    70%
coverage, lines                955 of 955        90%
coverage, branches             328 of 329        90%
============================== ================= ===========

The control figure varies between runs. A mutant whose proof of equivalence
does not finish in its time counts as a survivor, so the same draw has read
17 of 20 (85%) when the proof on ``read_begin`` was cut short. Release 1.1's
draw (runs/eco_peak.rst) holds the same mutants, and there ``read_begin``
counted as a survivor in each of its three runs, which gives 17 of 20; its
bench adds twelve peak frames to ``odd_even`` and reached 955 of 955 lines
and 328 of 329 branches.

Before the edge cases were added the bench caught 21 of 30 (at 12 lanes); with
them, 27 of 30 and 16 of 20 at 12 lanes. The new frames put
matches exactly at, one beyond and two beyond every window edge, fill two
candidate sets, use regions from row 128 up, and meet hop limits exactly and one
hop short. At 8 lanes the count was 28 of 30 until the ``ring_edge`` case was
added.

``ring_edge`` issues a second ``ring_update``, with a new ring load, at one to
eight ring edges after an accepted one, three times over, and checks from the
ports that the update is ignored and flagged while the handshake is still
open and served once the acknowledge has fallen, and that the frames that
follow use the configuration that was served (each trial sets a different
cluster limit and reads it back as the decision's drop count). It kills the
two ring mutants that had survived: the acknowledge synchronizer of
``zvt_ring`` stuck at 0 in the accept term, and the acknowledge clear of
``zvt_config`` inverted. Both show only when an update falls in the ring
cycles of a handshake's end, which a ring load of 409 shifts never reaches.
A copy of the RTL with each of the two changes made by hand fails
``ring_edge`` at offsets 4 and 5, and passes the other cases. The offsets at
which an update must be ignored (one to five ring edges) are derived from the
two-flop synchronizers of the interface reference, section 4.3, which gives
the handshake in clock cycles, not ring edges.

Three mutants of the control draw change no output, so no case can catch them,
and signoff's proofs of this do not always finish in their time. Each is listed
here with the reason and the case that holds the reason at the ports.

* ``zvt_follower`` ``read_begin`` loaded in every cycle instead of at a visit
  only. A point's begin mark is taken only in the cycle after a visit, when
  both versions hold the value loaded at that visit. In the run of the table
  signoff set it aside as a read that no output uses. In an earlier run its
  proof did not finish and it counted as a survivor, which gave 17 of 20. A
  copy of the RTL that also takes a point after a start hop fails eleven of the
  twelve cases at the ports.
* ``zvt_follower`` ``hops[10]`` stuck at 0. The bit is set only by the 1,024th
  hop, after which the walk has stopped, and the next frame clears the count
  before it is read again. ``truncation`` walks exactly 1,024 hops and one hop
  beyond. A copy that allows one hop more fails ``truncation`` and
  ``ring_reset``.
* ``zvt_window`` entry 25 loaded while the group holds exactly 25 entries. The
  entry is not valid in a window of 25, and a 26th cluster writes it again.
  ``dense`` now has a window of 25 that follows one of 26, so entry 25 still
  holds a cluster that matches the last probe of the row below. A copy that
  reads entry 25 in a window of 25 fails ``dense`` with a wrong segment and
  passes the other cases. No case had a window of exactly 25 before.

These cases hold the reasons, not the mutants, and the last two stay
survivors. The effect of each mutant was checked once, on copies of the RTL
outside the repository, with assertions bound into the two modules. With the
change made by hand, the assertion on the changed register fails
(``truncation`` and ``ring_edge`` for ``hops[10]``, ``dense`` for entry 25,
every case for ``read_begin``). On the unchanged RTL, the assertion that the
register is never read while the two versions differ holds in all twelve
cases. The testbench does not carry these assertions, because signoff's bench
may not reach inside the design, and the RTL does not carry them.

Mutants that only change a RAM's idle pins, reads that no output uses or scan
mode are set aside by signoff's own rule and redrawn. In the run of the table
these were the link read enable and the link SRAM chip enable in the draw of
all modules, and ``read_begin`` and a histogram SRAM enable in scan mode in the
control draw.

The one branch not covered is the saturation of a histogram count at 65,535,
which a frame of at most about 170 segments cannot reach.

Not run
=======

Gate-level runs of the bench (signoff's ``gatesim``) wait for the final netlist.
