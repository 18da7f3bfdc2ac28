.. ============================================================================
.. lanes.rst -- choice of the search lane count
.. ============================================================================

=================================
Search lanes from trial synthesis
=================================

The number of search lanes is the block's sizing parameter. It is set, within
8 to 16, to the value whose placed design comes nearest 50,000 cells. The first
synthesis was made at the planned 12 lanes, and a second at 8.

The counts are given in the following table. Synthesis counts are Yosys's
``stat`` on ``1_2_yosys.v`` and include the eight SRAMs. Placed counts are the
instances of ``3_place.odb`` less the SRAMs and the tap cells.

============ ================ ================== ==============
``LANES``    Synthesis cells  Cell area (um²)    Placed cells
============ ================ ================== ==============
12           54,075           14,234             53,635
8            51,387           13,916             50,755
============ ================ ================== ==============

Only the search lanes and the probe broadcast grow with the lane count, by about
670 cells a lane pair in synthesis. A count of 8 comes nearest 50,000, so
``LANES`` is 8. The latency budget of the specification is drawn up at 8 lanes,
and a full window of 48 entries then costs 6 cycles.

The window, follower and fitter set the rest of the size. The follower came out
near 10,800 cells against the plan's 4,000, mostly its next-start search (eight
top-two searches over 64-bit claim blocks) and two 512-way index decoders, and
the release queue grew from 16 to 20 entries.

What was not measured: the counts after clock tree synthesis and hold repair,
which add buffers, are left to the full pass.
