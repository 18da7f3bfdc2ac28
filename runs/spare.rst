.. ============================================================================
.. spare.rst -- release 1.2, spare cells on release 1.1 (S1, T16, S2)
.. ============================================================================

==============================================
Release 1.2: spare cells (S1, T16 and S2)
==============================================

Release 1.2 adds groups of tied-off spare cells to release 1.1's routed
database, so that a later fix can be made in the metal layers alone. The
mix, number and spacing are derived in the Yambio-ZVT block specification,
section 7.5. Release 1.1's placement, clock tree and timing stay as they are,
and ``eco/spare.tcl`` edits its ``6_final.odb`` into ``build/spare/flow``.
Release 1.2 is not yet built: the script places the groups, but the tie nets
cannot be routed with every existing wire kept. This record gives the trials
so far.

1. Script
=========

``eco/spare.tcl`` sources ``eco/eco_lib.tcl``, which holds the procedures that
it shares with later ECO scripts (cell and net creation, legalization of new
cells with every other cell locked, wire removal, guides, detailed routing,
the wire check, extraction in a session of its own). ``eco/eco_peak.tcl`` and
``flow/eco.tcl`` stay as released and keep their own copies.

The script takes the occupied sites of each row from every placed cell but
the fillers and decaps, the 2 um halo of each macro and the footprint of each
sliced register's scripted site (``slice_sites.tsv`` of release 1.0). It
places a group at each point of a 26 um lattice and at the centre of each
lattice square in the control regions, widest cell first at the free site
nearest the point, within 6, 8 or 10 um. It then adds groups at the standard
cell farthest from every group until every cell is within 20 um of a group
centre. Fillers under the new cells are removed, only the new cells are
legalized, the gaps are refilled and only the tie nets are routed.

2. Trials on release 1.0's routed database (S1)
===============================================

S1 ran the script (4 threads, outside make) on T16's ``5_route.odb`` of
release 1.0 as the route stage wrote it, before its ECO stage. Its first try
stopped at the north band:

.. code-block:: text

   Error: spare.tcl, 339 spare: no room for a group within 6.0 um of (15.16, 93.16)

The routed north band has fewer free sites than the placed one, on which a
prototype had found room for every group. The script now widens the spread
to 8 and then 10 um, and leaves a lattice point without room to the groups
that are added for reach. The second try placed 49 groups (735 cells),
legalization moved none of them, and detailed routing of the 49 tie nets
ended its first pass with 510 violations. It was stopped in the second pass,
because beside T16's ECO stage the two routers used 43 of the 47 GB.

3. Build of releases 1.0 and 1.1 (T16)
======================================

T16 is a clean clone of commit 41e166a with an empty build folder, on a
machine slower than T15's. ``make eco-peak eco-peak-synth`` took 3, 1, 11, 9,
133, 37 and 5 minutes from synthesis to finishing (T15: 3, 1, 10, 8, 83, 24
and 4), then 39 and 5 minutes for release 1.1's ECO and finishing stages and
4 for its synthesis. The sign-offs ran on that build from second checkouts
of later commits, whose changes reach no input of those stages (make kept
every stage): ``make release-signoff`` at commit 35b4fc0 and ``make
eco-peak-signoff`` at commit 35b4fc0.

.. code-block:: text

   signoff  exit 0  SIGNOFF PASS zvt: 31 passed; not applicable: frozen, antenna, levels
   PASS  utilization         52.9% (14041 um2 synthesized over 26525 um2 of core), 55.9% with scan flops and tie cells, target 53% +- 1.0
   PASS  slvt_share          3.28% SLVT (1945 of 59318 standard cells, LVT 57373, RVT 0), limit 28%
   PASS  slice_displacement  6_final: 2321 registers, 0 beyond 2.0 um, 0 missing, worst 0.054 um (u_search.probe_time\[7\]$_DFF_P_)
   PASS  scan_shift          8 of 8 chains shift as stitched, 823 to 1426 flops
   PASS  reset_xcheck        netlist, 6 control and data outputs known over 2800 cycles after reset

Release 1.0's ``record`` check passed (18 of 18 figures within 2% of
runs/signoff.csv), so its figures are T14's and T15's within that bound.
Release 1.1's sign-off on the same build gave

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 249 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 160 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zvt_eco_peak: 32 passed; not applicable: antenna, levels

with 8 cells added and 40 nets rerouted as before and T15's wire length
(306,426 um) to the micrometre. Its new fault, release 1.1's patch with a
one-vote bin kept as a peak (``tests/faults/one_vote_peak.patch``), was
caught by the bench run ``ring_reset`` (frame 7, decision mismatch). The
control draw of mutants read 85% (17 of 20), as in T15.
Its five own checks passed with the figures of release 1.0 above, on 59,326
standard cells (1,945 SLVT, 3.28%).

4. Spare stage on release 1.1 (S2)
==================================

S2 is ``make spare`` at commit 03c4a2c in a third checkout on T16's build.
The placement ran as designed:

.. code-block:: text

   spare: 8 macros with halos and 2321 sliced register sites kept out
   spare: no room for a group within 10.0 um of (28.16, 106.16), point left out
   spare: 43 groups on the lattice, 15 points inside macro halos, 1 without room
   spare: group 43 added for a cell 25.1 um from the nearest group
   spare: group 48 added for a cell 20.0 um from the nearest group
   spare: 49 groups, farthest standard cell 19.97 um from a group centre
   spare: 735 cells added, 966 fillers under them removed
   spare: 735 instances to legalize, 129680 locked
   max displacement            0.0 u
   [INFO DPL-0001] Placed 717 filler instances.

Of the 49 groups, 28 stand on lattice points, 15 on the centres added in the
control regions and 6 were added for reach (two in the south of the
histogram stack's channel, three in channel B, one at the west end of the
north band). The 735 cells are 1.24% of release 1.1's 59,326 placed cells:
98 each of NAND2x1, NOR2x1, INVx1 and SDFHx1, 49 each of AOI21x1, OAI21x1,
AO21x1, XOR2x2, XNOR2x2 and BUFx2, and 49 TIELOx1.

Detailed routing of the 49 tie nets did not converge:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     1584
   [INFO DRT-0199]   Number of violations = 512.
   [INFO DRT-0199]   Number of violations = 280.
   [INFO DRT-0199]   Number of violations = 268.
   Viol/Layer          M2     M3
   EOL                  6      0
   Metal Spacing        6      0
   Short              200      2
   eolKeepOut          54      0
   [ERROR DRT-1231] Pin u_hist_a.candidate_count\[13\]$_DFFE_PP_/SE does not have access point
   spare: detailed routing stopped at try 1: DRT-1231

The count stood between 268 and 280 from the second pass to the ninth, where
the router stopped on an access point of a register that the script had not
touched. The violations are M2 shorts and line-end rules between the new tie
wiring and existing M2 wires. The tie net of a group reaches about 32 input
pins on M1, each through a via to M2, and the M2 tracks over the filler
sites are mostly taken by wires of nets that pass over them. Only the tie
nets have guides, so the router cannot move those wires, and the shorts
remain. In release 1.1's ECO the same method left no violation after its
third pass, with eight cells.

The stop on ``DRT-1231`` was not caught by the script's retry, because the
router gives the pin in a message form that the retry did not read. The
shared procedure now reads both forms from the stage log (commit c9c87fb),
and the script saves its placed database as ``5_spare_placed.odb`` before
routing, so that the next trial can start from it.

5. Next step
============

The tie wiring needs room on M2, which the routed block gives only where
existing wires move. Two ways are open, and neither was tried yet:

* Keep every existing wire, as the change asks: hold the nets as special
  wires in a scratch session from the DEF, route the tie nets there and
  splice their wiring back into the database.
* Choose spare sites by the M2 wiring over them as well as by the fillers
  under them, so that each input pin has a free track above it.

6. Not done or not checked
==========================

* Release 1.2 has no routed database, so its finishing stage, views,
  sign-off (``signoff/zvt_spare.toml``), own checks and release run were not
  reached, and its goals still read 0 cells added and 0 nets rerouted.
* The spare coverage check (``scripts/spare_coverage.tcl``) passed on a
  placed prototype with 52 groups (worst cell 17.60 um from a group) and
  failed on a copy without its group ``spare_g01`` (621 cells beyond 20 um),
  and the spare configuration's fault did the same in a trial
  ``signoff run --only faults``. It was not run on a database of S2, which
  was not saved.
* A prototype on T16's placed database (52 groups, 780 cells) passed
  sign-off's ``structure``, ``equiv``, ``crossings`` and ``rtl`` against
  release 1.0, so the open outputs, tied inputs and unclocked flip-flops
  raised nothing there. ``constrained``, ``clocks`` and the timing checks
  need a routed database and were not run with spares.
* ``make own-checks-faults`` on T16's build at commit 29db2cc showed the five
  release checks failing on their bad inputs, and reported the spare fault
  as missed, since release 1.2 has no database to fault:

  .. code-block:: text

     FAIL  spare_coverage      no file build/own/fault/spare_group.odb
     own-checks-faults: spare_coverage did not report '^FAIL +spare_coverage +coverage: [1-9][0-9]* of [0-9]+ cells beyond 20.0 um', see build/own/fault/spare_coverage.log

* No layout picture of the spares is committed, since no database with them
  was kept.
* The two likely ways forward above are not tested.
