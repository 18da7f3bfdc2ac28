.. ============================================================================
.. spec.rst -- Yambio-ZVT block specification, floorplan and budgets
.. ============================================================================

==============================
Yambio-ZVT block specification
==============================

1 Design
========

Yambio-ZVT is an ASAP7 hard macro that finds the z-vertex and the event time of
one TPC sector pair, one sector from each end of the chamber. It links the
clusters of each frame from pad row to pad row, walks the links into track
segments, fits the drift time of each segment against row radius and votes the
beam-line intercepts into one histogram per side. The strongest peaks of the two
sides give the event time (their mean) and z (their half-difference). The
trigger processor ASIC carries three engines, and six chips cover the 18 sector
pairs.

The block runs at 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C. It holds about
50,000 placed cells and eight SRAM macros and is built as one flat level named
``zvt``, because no path gains from a partition boundary. Cell counts are
estimates until synthesis. SRAM timing rests on the abstract fakeram model of
the kit, and figures derived from it are marked as estimates.

The ports, the words on them and the behaviour seen at the ports are defined in
the Yambio-ZVT interface reference, which this specification does not repeat.

Release 1.0 of the block is frozen. Release 1.1 is an ECO on its routed
database that changes one behaviour, the rule for the peak of a side
(section 2.1).

2 Data flow
===========

2.1 Normal operation
--------------------

Clusters arrive from the sector merger on ``cl_data`` at up to one word per
cycle. Each word passes a two-entry skid buffer and the input register before
any logic. How many words are taken after a stall begins is not set by these
three places (Yambio-ZVT interface reference, section 3.4). A frame is given one
of two slots at its first word, and each kept cluster is written to the cluster
SRAM of its slot at its index (0 to 511).

The probe stage takes the kept clusters in arrival order. It holds two 48-entry
register windows, the collecting window for the group now arriving and the
searched window for the group before it. Each search lane tests one window entry
per cycle against the probe, lane ``k`` taking entries ``k``, ``k + LANES``, ``k
+ 2·LANES`` and so on. A cluster therefore costs one cycle for up to ``LANES``
entries and one more cycle for each further set. A cluster enters the collecting
window, and a change of group swaps the windows, only after the last set of the
previous probe. The four best matches form the 64-bit link record of the probe,
and the link writer packs two records into each 128-bit word of the link SRAM of
the slot.

When the end tag has passed the search and all records of the frame are written,
the slot is handed to the follower. The follower walks the frame at one hop per
cycle. Each hop reads the link SRAM, chooses a link and returns the next address
to the same macro within the cycle. The cluster SRAM is read one cycle later
from the registered index and gives the row and drift time of the visited
cluster.

The points of each walk go to the fitter, which keeps exact integer sums and
divides once per segment. Each segment is written to the 16-word segment FIFO
for ``seg_data`` and votes its intercept into the histogram of its side by
read-modify-write. After the last hop of the frame an end-of-frame token follows
the segments down the same path. At the token the histogram pair forms the
decision, and the decision unit holds it in the release queue until 2,304 cycles
after the end tag of the frame.

Each histogram keeps a running peak of its frame, the highest count so far and
its bin, and reports it with a no-peak bit (``report_no_peak``) one cycle after
the token. In release 1.0 the bit is set only when the side cast no vote. From
release 1.1 it is also set when the peak count is below 2, because a single vote
comes from a single segment, and one segment from a noise hit or an out-of-time
track gives a random event time and z. The change is a few gates for each side
in ``zvt_histogram``. The rule seen at the ports is given in the Yambio-ZVT
interface reference, section 9.1.

2.2 Slots and configuration copies
----------------------------------

Each slot is a pair of cluster SRAMs and one link SRAM. Frames use the two slots
in turn, so that one frame is received and searched while the frame before it is
walked. A slot is held from the first word of its frame until the walk has
ended, the last cluster read has been made and the fitter has taken the last
point (Yambio-ZVT interface reference, section 3.4). Two frames therefore do not
share an SRAM.

The configuration reaches the core through the ring, the shadow register and the
four-phase handshake of the Yambio-ZVT interface reference, section 4.3, which
copies the shadow register into the working configuration. When the first word
of a frame leaves the skid buffer, the working configuration is copied into the
slot. The search, walk and fit of the frame use only this copy. An update can
therefore land at any time without changing a frame in progress.

2.3 Units
---------

The units, their memories and their estimated sizes at 12 search lanes are given
in the following table.

==================== ============================================== ================== ============
Unit                 Function                                       Memories           Cells (est.)
==================== ============================================== ================== ============
``zvt_input``        skid buffer, input register, slot ownership,   ``u_clu0a``,              3,000
                     discard state, admission stall, cluster        ``u_clu0b``,
                     writes and reads                               ``u_clu1a``,
                                                                    ``u_clu1b``
``zvt_window``       searched and collecting windows of 48                                    9,000
                     entries, bit sliced
``zvt_search``       ``LANES`` lanes, best-four link selection                               15,000
``zvt_linkwr``       pairs link records, writes link words          ``u_link0``,              1,500
                                                                    ``u_link1``
``zvt_follower``     hop loop, claim bitmap, claim block                                      4,000
                     prefetch, hop counter
``zvt_fitter``       exact sums (bit sliced), intercept numerator                            11,000
                     and denominator, pipelined divider, rounding
``zvt_histogram``    read-modify-write votes, touched bits,         ``u_hist_a``,             2,500
(two)                running peak                                   ``u_hist_c``
``zvt_segout``       16-word segment FIFO, drop count                                         2,500
``zvt_decision``     event time and z, 20-entry release queue                                 3,000
``zvt_ring``,        ring, shadow register, four-phase handshake,                             4,000
``zvt_config``       working configuration, slot copies
total                                                               8 SRAMs                  55,500
==================== ============================================== ================== ============

SRAMs, clock gates and synchronizers sit behind wrappers (``zvt_sram_256x64``,
``zvt_sram_256x128``, ``zvt_clock_gate``, ``zvt_sync`` and ``zvt_reset_sync``).
No other module instantiates a kit cell.

2.4 Memories
------------

The SRAM macros are listed in the following table. Their sizes are those of the
abstract views of the kit.

====================== =================== ============== =============================================
Instances              Macro               Size (um)      Contents
====================== =================== ============== =============================================
``u_clu0a``,           fakeram_256x64      16.72 × 42.0   cluster words of slot 0, indices 0 to 255 and
``u_clu0b``                                               256 to 511
``u_clu1a``,           fakeram_256x64      16.72 × 42.0   cluster words of slot 1, as for slot 0
``u_clu1b``
``u_link0``            fakeram_256x128     16.72 × 84.0   link words of slot 0, records ``2w`` and
                                                          ``2w + 1`` in word ``w``
``u_link1``            fakeram_256x128     16.72 × 84.0   link words of slot 1
``u_hist_a``,          fakeram_256x64      16.72 × 42.0   1,024 counts of 16 bits for side A and for
``u_hist_c``                                              side C, four counts per word
====================== =================== ============== =============================================

The six 256x64 and two 256x128 macros take 7,022 um². Each is single-ported with
a registered read and is accessed at most once per cycle. The input side and the
follower use a cluster or link SRAM in turn, by slot ownership. A histogram SRAM
serves one vote at a time, read and then written, and a vote to a word still
being written takes the value being written. The SRAMs are not reset. No word is
read in a frame before it has been written in that frame, apart from histogram
words, which the touched bits make read as zero.

The larger register stores are listed in the following table.

========================== ================== ==========================================
Store                      Unit               Size
========================== ================== ==========================================
skid buffer                ``zvt_input``      2 words of 64 bits
windows                    ``zvt_window``     2 × 48 entries
claim bitmap               ``zvt_follower``   512 bits
prefetched claim blocks    ``zvt_follower``   2 × 64 bits
touched bits               ``zvt_histogram``  256 bits per side
segment FIFO               ``zvt_segout``     16 words of 64 bits
release queue              ``zvt_decision``   20 decisions of 48 bits
ring and shadow register   ``zvt_ring``       2 × 409 bits, on ``ring_clk``
working configuration      ``zvt_config``     409 bits
slot copies                ``zvt_config``     2 × 409 bits
========================== ================== ==========================================

3 Search lanes
==============

The number of search lanes, ``LANES``, sets the size of the block. It may be 8
to 16, and 12 were planned. A cluster costs one cycle while its searched window
holds at most ``LANES`` entries. A full window of 48 entries costs 6 cycles at 8
lanes, 4 at 12 and 3 at 16. The lanes and the broadcast of the probe to them are
the parts of the block that grow with ``LANES``. Each window entry drives only
the lane that tests it, through a small set mux.

``LANES`` is chosen after trial synthesis as the value within 8 to 16 that comes
nearest 50,000 placed cells. Trial synthesis at ``LANES`` = 12 gave 54,075
cells and 53,635 placed cells without taps. ``LANES`` is set to 8, and the block
then synthesizes to 51,387 cells, the nearest to 50,000 of the legal values
(runs/lanes.rst).

4 Clocks and modes
==================

4.1 Clocks
----------

The block has the two clocks of the following table. Both enter on the south
edge.

============== ======================== ======================================================
Clock          Period                   Domain
============== ======================== ======================================================
``clk``        0.941 ns (1.0625 GHz)    all processing
``ring_clk``   10 ns (100 MHz)          ring, shadow register, ring half of the handshake
============== ======================== ======================================================

The two clocks are asynchronous. Setup is timed at SS, 0.63 V and 100 C, and
hold at SS and at FF, with 5% derates on cells and nets. Clock uncertainty is 28
ps for setup and 8 ps for hold. The SRAMs have only a typical view, which is
derated by 10%.

4.2 Modes
---------

The two sign-off modes are defined in the following table. ``scan_en`` and
``test_mode`` are constant in each mode and are set by case analysis.

======== ============= ============== ============= ===============
Mode     ``clk``       ``ring_clk``   ``scan_en``   ``test_mode``
======== ============= ============== ============= ===============
func     0.941 ns      10 ns          0             0
shift    10 ns         10 ns          1             1
======== ============= ============== ============= ===============

4.3 Crossings
-------------

Only the two handshake levels and the shadow register cross between the clocks.
Each level passes a two-flop synchronizer (``zvt_sync``). The shadow register is
loaded only while the request level and the synchronized acknowledge are both 0,
and the core copies it only after seeing the request through two flops. It is
therefore stable for at least two core cycles before it is sampled, and its
paths into the core are bounded by a ``set_max_delay`` of at most one core
period. The reset inputs enter only the first flop of their synchronizers and
are bounded in the same way.

4.4 Clock tree and gating
-------------------------

The core clock is one tree from the ``clk`` pin, which sits at the mouth of the
follower channel. Each SRAM clock pin (25 fF in the abstract model) gets its own
buffer beside the pin, hung on a branch of the register tree after clock tree
synthesis and not on a loaded leaf. This keeps the clock slew within the 60 ps
limit and balances the SRAMs against the registers. The two link SRAMs are
balanced against each other, because the follower address reaches both and no
exception is planned for the paths between them.

Clock gates are ICG cells behind ``zvt_clock_gate``. One gates each register
group of 32 bits or more that shares a load enable, with ``scan_en`` on its test
enable.

5 Timing budgets
================

5.1 Follower hop loop
---------------------

The hop of the follower is fixed at one cycle, and its loop is the hardest path
of the block. From the clock of a link SRAM the loop reads a link word, selects
the record half, looks up the claim bits of the four targets, chooses the
best-ranked unclaimed link and returns the next address through the address mux
to the same macro. The cluster SRAM is read one cycle later from the registered
index and is not in the loop. The budget of the loop is derived in the following
table. The SRAM figures rest on the abstract model and are estimates.

=================================================================== ==========
Item                                                                ps
=================================================================== ==========
core period                                                                941
link SRAM read, 218 ps with the 10% derate of its typical-only view       −240
address setup at the SRAM, 50 ps with the same derate                      −55
setup uncertainty                                                          −28
left for logic and wires                                                   618
library delay under the 5% derate (618 / 1.05)                             589
=================================================================== ==========

The logic of the loop was estimated in LVT before synthesis, as shown in the
following table. With the four lookups made in the whole 512-bit claim bitmap
the loop takes about 645 ps, 56 ps over budget. The prefetch of section 5.2 cuts
each lookup from nine 2:1 levels to seven.

===================================== ================ ======================
Step                                  512:1 lookup     64:1 plus 2:1 lookup
===================================== ================ ======================
record half select                                 60                     60
fan-out to the lookups                            100                    100
lookup mux levels                           300 (9)                 233 (7)
ranked choice                                      40                     40
target select                                      70                     70
address mux                                        35                     35
wire                                               40                     40
total (ps)                                        645                    578
===================================== ================ ======================

The cells of the loop may be SLVT, within the 28% share of the block, because
the remaining margin of about 11 ps is thin. Hold buffers on the SRAM address
pins would add 50 to 80 ps to the loop. Hold delay therefore goes on the
register-fed branches ahead of the address mux and not on the net of the loop
itself. The placed timing of the loop is recorded with the trial run in
``runs/``.

5.2 Claim lookup
----------------

A group holds at most 48 kept clusters at consecutive indices and therefore lies
within two adjacent 64-cluster blocks of the claim bitmap. The link record
carries the block number (index bits 8:6) of the first cluster of its window
group in ``tblock`` and of the group before that in ``nblock`` (Yambio-ZVT
interface reference, section 5.3). All targets of a record lie in its window
group. While the follower visits a cluster, the targets of the next cluster
therefore lie in the group named by ``nblock`` of the current record.

In each visit the follower registers claim blocks ``nblock`` and ``nblock + 1``
for the next hop, alongside the loop. The next hop then looks up each target
with a 64:1 multiplexer on index bits 5:0 and a 2:1 choice between the two
blocks on index bits 8:6. The block selection itself ends at a register and is
not part of the loop. A claim is made only when a walk ends as a segment. The
blocks are fetched again at the next walk start and therefore hold all claims
made before it.

5.3 Walk hops
-------------

At a walk start no earlier record names the claim blocks of the first targets.
The record of the start cluster must be read first, and its ``tblock`` field
then selects the blocks. This does not fit within the loop. The start therefore
takes a hop of its own, and a walk of ``L`` clusters costs ``L + 1`` hops
(Yambio-ZVT interface reference, section 6.2). The hops per kept cluster for
frames of a few kinds are given in the following table.

====================================================================== ==============
Frame content                                                          Hops/cluster
====================================================================== ==============
segments of eight clusters                                                      9/8
segments of three clusters                                                      4/3
single clusters without links                                                     2
failed two-cluster walks, the second cluster of each then walked alone          5/2
many clusters whose only link is one cluster without links                 nearly 3
====================================================================== ==============

A frame of 512 kept clusters can therefore need more than 1,024 hops, and it is
then truncated at the hop limit with its ``truncated`` flag set. Within a frame
the follower does not wait. A segment costs at least four hops, the fitter
accepts a segment every three cycles, and a full segment FIFO drops a segment
rather than stalling. A walk of ``hop_limit`` hops thus takes ``hop_limit``
cycles.

5.4 Decision latency
--------------------

A decision leaves 2,304 cycles after the end tag of its frame, whatever the
frame held, so that its timing carries no information about occupancy. This
follows the compensator of "PASCAL: Timing SCA Resistant Design and Verification
Flow", Section IV, which delivers each result at the latency of the longest path
by a counter. Here each entry of the release queue carries that counter.

The longest path is a frame that ends while the frame before it has not yet
started its walk. No third frame can be ahead, because a frame takes its slot at
its first word only after the frame two places before it has finished its walk.
The budget is given in the following table. Each walk is bounded by
``hop_limit``, at most 1,024 hops at one cycle each. The ``L + 1`` cost of a
walk start changes which frames are truncated but not the budget.

=============================================================== ==========
Step                                                            Cycles
=============================================================== ==========
search drain of the last cluster and the skid buffer                    24
walk of the previous frame                                           1,024
walk of this frame                                                   1,024
fit latency                                                             64
vote and peak                                                            8
decision formed and queued                                               8
spare                                                                  152
release                                                              2,304
=============================================================== ==========

The drain takes about 22 cycles at 8 lanes with full windows and less with more
lanes. A decision is therefore formed at most 2,152 cycles after its end tag.

The admission limit of the input bounds the outstanding end tags (Yambio-ZVT
interface reference, section 3.4). The release queue has an entry for each of
them, and an entry is freed when its decision leaves.

5.5 Throughput
--------------

While each searched window holds at most ``LANES`` entries, the block takes one
word per cycle. A frame of ``m`` clusters and its end tag then take ``m + 1``
cycles.

Frames back to back end every ``m + 1`` cycles, and an end tag stays outstanding
for 2,304 cycles. At most ``floor(2303 / (m + 1)) + 1`` end tags are then
outstanding at once. This is 17 or fewer for ``m + 1 ≥ 136``. Frames of 135
clusters or more therefore do not meet the admission limit. Frames of 134
clusters reach 18 outstanding end tags (135 × 17 = 2,295, less than 2,304), and
shorter frames back to back make the input wait for releases.

The walk is the other limit on frames back to back. A frame of ``m`` clusters
needs at least ``9m/8`` hops (section 5.3), which is more than its ``m + 1``
input cycles for ``m ≥ 9``. The next frame for the same slot waits at its first
word until that walk has ended. The second slot hides one walk behind the input
of the next frame, but over a long run of frames back to back the walk sets the
sustained rate. That rate is at most 8/9 of a cluster per cycle, and lower for
frames with many short walks. Within a frame the rate stays at one cluster per
cycle. The workload run reports both figures (section 10.2).

5.6 Ports
---------

Every input except ``seg_ready`` meets a register before any logic; ``seg_ready``
steers the read side of the segment FIFO in the same cycle. Each output is
driven straight from a register. ``cl_ready`` comes from a register behind the
two-entry skid buffer. The port budgets of the following table count from the mean clock
arrival at the registers of the block. Inputs are driven by
``BUFx4_ASAP7_75t_L`` in the constraints. The time left inside is the period
less the budget and the setup uncertainty, before derates.

=================================== ======= ========================== ======== ===================
Ports                               Mode    Budget outside             Load     Left inside
=================================== ======= ========================== ======== ===================
``cl_data``, ``cl_valid``,          func    380 ps input delay                  533 ps to the
``seg_ready``                                                                   first register
``cl_ready``, ``seg_data``,         func    380 ps output delay        5 fF     533 ps to the pin
``seg_valid``
``dec_data``, ``dec_valid``         func    470 ps output delay        20 fF    443 ps to the pin
``ring_en``, ``ring_update``,       func    4.5 ns input delay                  5.47 ns
``ring_in``
``ring_out``                        func    4.5 ns output delay        5 fF     5.47 ns
``scan_in``, ``scan_out``           func    false path
every data port                     shift   4.5 ns                     5 fF     5.47 ns
``rst_n``, ``ring_rst_n``           both    asynchronous, bounded by
                                            ``set_max_delay``
``scan_en``, ``test_mode``          both    constant
=================================== ======= ========================== ======== ===================

The decision port drives the trigger combiner across the die, hence its longer
external budget and larger load.

6 Resets
========

6.1 Synchronizers
-----------------

Each reset input passes through the three flip-flops of a ``zvt_reset_sync`` in
its own domain. They have no asynchronous clear. Both edges of a reset are
therefore synchronous, and no register sees a reset in the middle of a cycle.
The second stage closes the ports of the domain and the third resets its logic
one cycle later. A decision or segment is therefore not cut off at a port. A
reset pulse is seen only if it covers a rising edge of its clock, and the clock
must run during reset (Yambio-ZVT interface reference, section 2.2). All other
registers are reset synchronously from the third stage and can be scan flops.
The synchronizer stages stay out of the scan chains, and in ``test_mode`` they
pass their reset inputs straight through.

6.2 Reset of one domain alone
-----------------------------

A reset of one domain alone has the effects of the following table. The
behaviour at the ports is defined in the Yambio-ZVT interface reference,
sections 2.3 to 2.5.

============================== ========================================= =====================================
Item                           Core reset alone                          Ring reset alone
============================== ========================================= =====================================
frames in flight               discarded with their segments and         unchanged
                               decisions, queued decisions included
slots, claim bitmap, touched   cleared, both slots free                  unchanged
bits, counters
SRAM contents                  kept, not read before being written       unchanged
input                          discard state up to and including the     unchanged
                               next end tag
working configuration, slot    defaults                                  unchanged
copies
ring and shadow register       unchanged                                 defaults
handshake                      acknowledge 0, a pending request is       request 0, no copy is made
                               served after the reset
ports                          ``cl_ready``, ``seg_valid`` and           ``ring_en`` and ``ring_update``
                               ``dec_valid`` low from the second stage   ignored, ``ring_out`` 0
decision sequence number       restarts at 0                             unchanged
============================== ========================================= =====================================

No port accepts a transfer while the logic behind it is in reset. The ports
close one cycle before the logic enters reset and open at the earliest one cycle
after it leaves. The first transfer after a reset is taken normally.

The ring keeps its contents through a core reset. A new ``ring_update``
therefore restores the loaded configuration without shifting the ring again.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle of about 1.6:1 with the long edge to the north, sized
for 53% starting utilization. Starting utilization is the cell area of the
netlist that placement starts from, with the scan flops swapped in, the tie
cells added and the SRAMs included, over the core area. At 12 lanes the
estimated 50,000 cells take about 6,000 um² and the eight SRAMs 7,022 um². The
core is then about (6,000 + 7,022) / 0.53 ≈ 24,600 um², close to 198 × 124 um. The outline is
recomputed from the trial synthesis at the same utilization and aspect ratio and
is fixed at RTL freeze, when it joins the limits of the specification.

The trial synthesis at 8 lanes (13,916 um² of cells and SRAMs) gave a core of
206.0 × 128.8 um (26,525 um²) and a die of 210.3 × 133.1 um, which were fixed
at RTL freeze. That sizing counted the synthesized netlist, before the scan
flops and the tie cells. The netlist that placement starts from holds
14,836 um², 795 um² more than its synthesis, and fills 55.9% of the core, so
the target is missed by 2.9 points (run T17). A core for 53% would be about
28,000 um² and its die about 29,500 um², above the die area that the limits
hold. The outline is locked, and the miss stands in ``signoff/pending``.

7.2 Regions
-----------

The regions at the planned outline are listed in the following table, with x
measured from the west edge of the core and y from its south edge. They are set
again for the fixed outline. Each SRAM is placed R0 or MY, with its pin edge
facing the logic it serves.

==================== ============ ========== ===========================================================
Region               x (um)       y (um)     Contents
==================== ============ ========== ===========================================================
north band           0 to 198     86 to 124  input registers, windows, lanes, fit slices, segment FIFO,
                                             decision
channel A            0 to 14      0 to 84    cluster writes and reads of slot 0
cluster stack 0      14 to 31     0 to 84    ``u_clu0a``, ``u_clu0b``, R0, pins west
link SRAM 0          33 to 50     0 to 84    ``u_link0``, MY, pins east
follower channel     50 to 80     0 to 84    follower, claim bitmap, ``clk`` entry
link SRAM 1          80 to 97     0 to 84    ``u_link1``, R0, pins west
cluster stack 1      99 to 116    0 to 84    ``u_clu1a``, ``u_clu1b``, MY, pins east
channel B            116 to 130   0 to 84    cluster writes and reads of slot 1
back end             130 to 181   0 to 84    fitter divider, votes, ring and configuration
histogram stack      181 to 198   0 to 84    ``u_hist_a``, ``u_hist_c``, R0, pins west
==================== ============ ========== ===========================================================

The two link SRAMs face each other across the follower channel, which keeps the
hop loop short and its clock arrivals equal. Each cluster stack faces the
channel where the writes and reads of its slot are made. The histogram stack
sits at the east end beside the vote logic. Gaps of 2 um separate the cluster
stacks from the link SRAMs and the SRAM row from the north band.

7.3 Pins and layers
-------------------

Signals route on M1 to M7, and M8 and M9 carry power. The north edge carries the
ports that face the sector merger, in the bus order of the merger from west to
east, each bus with bit 0 westmost. At the planned outline they take the spans
of the following table.

============ ================================================= ==============
Group        Ports                                             x (um)
============ ================================================= ==============
cluster      ``cl_data``, ``cl_valid``, ``cl_ready``           4 to 100
segment      ``seg_data``, ``seg_valid``, ``seg_ready``        104 to 160
decision     ``dec_data``, ``dec_valid``                       164 to 194
============ ================================================= ==============

The south edge carries the clocks, resets, ring ports and scan ports. The
``clk`` pin sits at the mouth of the follower channel, and the ring and reset
pins lie under the back end, beside the ring and configuration logic.

7.4 Bit slices
--------------

The slice script places the collecting and searched window bits of each stored
field as one north-south column under the ``cl_data`` pin of that bit, time bits
westmost and then pad. The probe and input registers sit at the top of each
column. The fit accumulators follow as columns in the same bit order further
east, under the upper cluster pins. Sliced registers are placed FIRM, and timing
repair buffers around them. Every sliced register must stay within 2 um of its
scripted site after routing. The probe register is duplicated for each group of
four lanes if repair would otherwise pull it off its slice.

7.5 Spare cells
---------------

Release 1.2 adds groups of spare cells to the routed database of release 1.1,
so that a later change of logic can be made in the metal layers alone. The
function is release 1.1's, and the placement, clock tree and timing of
releases 1.0 and 1.1 stay as they are.

The late changes that this block is likely to need are small. A term may be
added to a condition, as release 1.1 did in the histogram report, or in the
claim and walk control of the follower, the search compare, the release counter
or the ring and configuration registers. A polarity or a select may change, a
counter or comparator may need a bit, and a control bit may have to be held or
delayed one cycle. Each group therefore holds the cells of the following table.
All are LVT cells that the flow already allows, so its don't-use list stands.
The fourth column gives the count of each cell in the synthesized netlist of
release 1.0, where AO21 is the most used complex gate. For the flip-flop it
gives all flip-flops of synthesis, which are mapped to DFFHQNx1 and then
swapped for SDFH scan flip-flops.

======= ======================= ========= ============= ==============================================
Kind    Cell                    Per group Release 1.0   Change served
======= ======================= ========= ============= ==============================================
nand2   NAND2x1_ASAP7_75t_L             2         3,723 a term added to a condition (AND, with an
                                                        inverter)
nor2    NOR2x1_ASAP7_75t_L              2         2,777 a term added to a condition (OR)
inv     INVx1_ASAP7_75t_L               2         6,084 a polarity changed, or with a NAND2 or NOR2 an
                                                        AND or OR
aoi21   AOI21x1_ASAP7_75t_L             1         1,022 a qualifier added to an AND-OR condition in
                                                        one cell
oai21   OAI21x1_ASAP7_75t_L             1           866 a qualifier added to an OR-AND condition in
                                                        one cell
ao21    AO21x1_ASAP7_75t_L              1         3,964 a term added without inversion (a hold term
                                                        at the input of a control register)
xor2    XOR2x2_ASAP7_75t_L              1           733 a bit of a counter or comparator (search
                                                        compare, release counter), a polarity made
                                                        selectable
xnor2   XNOR2x2_ASAP7_75t_L             1         2,266 as for xor2, inverted
buf     BUFx2_ASAP7_75t_L               1         3,228 a repeater on a rerouted wire, or a hold delay
flop    SDFHx1_ASAP7_75t_L              2        10,806 a control bit held or delayed one cycle
tie     TIELOx1_ASAP7_75t_L             1               the tie-off of every input of the group
======= ======================= ========= ============= ==============================================

A group is 14 spare cells and the tie cell, 15 cells in 7.13 um of row
(1.92 um²). The tie cell drives every input of the group's spares, 32 pins, on
the net ``spare_gNN_tie_lo``, and the outputs are left open. The flip-flops
have D, SI, SE and CLK tied low. They are therefore in no scan chain and off the
clock tree, which is release 1.1's. They are scan flip-flops so that a change
can stitch one into a chain of its clock (section 9). No spare is SLVT, so the
SLVT share of the block falls slightly.

Each spare is named ``spare_gNN_`` followed by its kind and its index in the
group, with NN the group number from 00 (``spare_g07_nand20`` and
``spare_g07_nand21`` are the two NAND2 of group 7). The tie cell is
``spare_gNN_tie``. Every name starts with ``spare_``, so that a later change can
name the spares it uses in the ``[frozen]`` table of its sign-off
configuration.

The distance to the nearest group sets what a spare costs in delay. Every
standard cell of release 1.1 must lie within 20 um of a group that holds every
kind, measured in a straight line from the cell centre to the centre of the
bounding box of the group's cells. A straight 20 um is at most 28 um of
Manhattan wire. With the platform's estimate for signal wires, 0.173 fF/um and
32 Ω/um, 28 um adds 4.9 fF and 0.9 kΩ. An x1 NAND2 in LVT at SS slows by about
5.1 ps per fF, which gives 25 ps at the driver and about 2 ps in the wire. A
change that goes to a spare and back therefore costs about 55 ps, about 6% of
the 941 ps period. Spares serve paths with that much slack. The follower hop
loop (section 5.1) has none and takes no spare.

The spare script (``eco/spare.tcl``) finds the free sites by query and places
the groups on a square lattice of 26 um pitch over the core, the first point
half a pitch in from the south-west corner of the core. No point is then
farther than 26/√2 = 18.4 um from a lattice point. The control regions of
section 7.2 (the north band above the SRAM row, the follower channel and the
back end), which hold the logic of the likely changes, also get the centre of
each lattice square. This doubles the groups per area there and cuts that
distance to 13 um. Lattice points inside a macro or its 2 um halo are dropped,
so the SRAM stacks and their channels get few groups. The cells of a group are
placed widest first at the free site nearest the point, within 6 um. A free
site is one held by a filler or decap cell, outside the 2 um halo of every
macro and off the scripted site of every sliced register (section 7.4). Groups
are then added one at a time at the standard cell farthest from every group,
until every cell is within 20 um of one.

Only the fillers under the new cells are removed, and only the new cells are
legalized, with every other cell locked. The gaps are then filled again, and
only the tie nets are routed, with every existing wire kept. The block is not
synthesized again, no existing cell is placed again, the clock tree is not
rebuilt and no existing path is repaired.

The spares are sized to about 1% to 2% of the placed cells. Release 1.1 has
59,326 placed cells, which gives 590 to 1,190 spare cells, or about 40 to 80
groups. On release 1.1 the script places 49 groups, 735 cells or 1.24% of the
placed cells (run S2, runs/spare.rst).

8 Power grid and IR drop
========================

The grid has M1 and M2 rails, M5 straps that also cross the M4 supply pins of
the SRAMs, and M8 and M9 straps over the whole block. The block supply pins are
on M9.

The power of the block is estimated in the following table. SRAM power is
counted at the fixed figures that the limits of the block use, and logic power
is an estimate.

======================================== ======= ========== ============
Item                                     Count   Each (mW)  Power (mW)
======================================== ======= ========== ============
fakeram_256x64 (cluster, histogram)            6          5           30
fakeram_256x128 (link)                         2          9           18
logic (estimate)                                                      40
total                                                                 88
======================================== ======= ========== ============

At 0.7 V this is about 125 mA, or 3.6 W/mm² over 24,600 um². The static drop on
each rail must stay within 3% of the supply, 21 mV at the typical corner.
Because the grid of the chip adds its drop to that of the block, the block is
designed for at most 1.5% (10.5 mV) of its own, measured from its M9 pins, and
leaves the rest to the chip (Yambio-ZVT integration notes, section 7). The
sign-off limit of the block stays at 3%.

Over the SRAMs the M8 straps are at a pitch of 10 um or less. At a 20 um pitch
the current of a link SRAM flowing in M5 alone between M8 straps would drop 9.8
mV, nearly the whole share. The drop along a strap grows with the square of its
span, and the 10 um pitch cuts it to about a quarter.

The static drop on the worse rail is judged against the 1.5% design target
by sign-off on the routed design, which no run has reached yet.

9 Scan and test
===============

The block has full scan in eight chains, seven on ``clk`` and one on
``ring_clk``, so that no chain mixes clocks. The scan flip-flops of the kit have
only an inverted output, and the chains therefore invert. The length and
inversion parity of each chain follow from scan insertion and are given in the
Yambio-ZVT integration notes, section 8.

The reset synchronizer stages stay out of the chains, and ``test_mode`` bypasses
them so that the reset pins control the logic during capture. Clock gates take
``scan_en`` on their test enable. In shift mode the SRAM wrappers hold the chip
enables low to keep the memory contents through a shift. The SRAMs are not
tested through scan.

10 Verification and sign-off
============================

10.1 Reference model
--------------------

The specification and a bit-exact reference model in ``model/`` come before the
RTL. The model follows the Yambio-ZVT interface reference and counts hops as the
follower does, ``L + 1`` per walk. It writes the test cases in ``tests/cases/``
(stimulus commands, ring configurations, expected segments and decisions, and a
description of each frame).

10.2 Testbench
--------------

The self-checking testbench is written from the specification, independently of
the RTL. Each run compares the decisions and segments with the model and checks
that each decision leaves 2,304 cycles after its end tag. It also checks the
valid/ready rules and the closed ports during reset, and a watchdog ends a run
that stops making progress. Segments lost under ``seg_ready`` stalls are checked
against the ``segment_drops`` count. The runs are listed in the following table.

================================ ==========================================================================
Run                              Stimulus
================================ ==========================================================================
``test=workload``                a long run of mixed frames with windows of at most ``LANES`` entries
                                 and ``seg_ready`` high
``test=core_reset``              core resets alone in mid-frame, with ring updates requested during the
                                 reset, after odd and even numbers of updates, and a word offered in the
                                 first cycle after each reset
``test=ring_reset``              ring resets alone during traffic, after odd and even numbers of updates,
                                 with a ring access in the first ring cycle after each reset
``test=truncation``              frames that reach the hop limit, including frames of failing
                                 two-cluster walks that need more than 1,024 hops
``test=ring_update``             ring updates that land while a frame is walked
``test=seg_stall``               random and long stalls on ``seg_ready``, with a full segment FIFO
``test=dense``                   rows of more than ``LANES`` candidates at every row change
``test=dense +shift_rounds=8``   release 1.1's run of the dense case, followed by eight rounds of an end
                                 tag and three frames at one word per cycle after both resets, each
                                 round ending in a 600-cycle scan shift with ``rst_n`` high while the
                                 last frame is still walked, and then the case's frames checked after a
                                 reset
``test=short_frames``            short frames back to back up to the admission limit
``test=two_sided``               frames of both sides with row gaps
``test=odd_even``                odd and even frame sizes back to back, empty and one-sided frames, votes
                                 of consecutive frames to one histogram word
``test=fit_regions``             segments inside one region and across region boundaries, intercepts
                                 out of range
================================ ==========================================================================

Every run that sees a decision prints ``FIGURE decision_latency N``. The
workload run prints ``FIGURE cycles_per_kcluster N``, which is 1,000 times the
cycles from the first accepted cluster of each frame to its last, over the
clusters accepted, on frames whose windows never hold more than ``LANES``
entries. It also prints ``FIGURE sustained_cycles_per_kcluster N`` over the
whole run, end tags and waits included, and its activity gives the power figure.
The limits require at most 1,000 cycles per 1,000 clusters within frames and a
decision latency of 2,304 cycles in all runs.

10.3 Assertions
---------------

The RTL carries immediate assertions, which fail a run when they fire:

* no link targets a cluster in the group of its probe
* no SRAM is accessed twice in one cycle
* at most 20 end tags are outstanding

Each assertion is checked only in functional mode (``scan_en`` and
``test_mode`` low) and while the core reset is low. In shift mode every clock
gate is open on its test enable and the SRAM wrappers hold their chip enables
low, so the registers take values that no functional sequence makes, and in
``test_mode`` the core reset follows ``rst_n``. Release 1.0's RTL qualifies its
assertions by the core reset alone, and release 1.1's sources add the mode to
each of them as a patch, which leaves release 1.1's netlist as it was. The reset
synchronizer has no clear, so a simulation that starts its registers at random
holds the assertions off until three core clock edges have passed with
``rst_n`` low, after which the synchronized reset is known.

10.4 Mutants and coverage
-------------------------

Mutants are run from the first landing whose testbench passes, and coverage from
RTL freeze on, both by the ``signoff`` command against its own bars. A surviving
mutant is answered with a better test.

10.5 Project checks
-------------------

Scripts of the project check what ``signoff`` does not measure, as listed in the
following table. Each must be seen to fail once on a bad input, and a script
that cannot run fails. No timing across a hierarchy is needed, because the block
is one flat level.

=================================================== ====================================
Check                                               Limit
=================================================== ====================================
starting utilization after scan insertion           53% ± 1 point
SLVT cells                                          at most 28% of cells
sliced register displacement after routing          at most 2 um from the scripted site
scan shift simulation through each chain            each chain shifts end to end
four-state simulation (Icarus) after reset          no control output unknown
assertions from random register starts (Verilator)  none fails once reset is known
pin sides, keep-outs, macro orientation, scan       as in sections 7 and 9
chains, routing layers
=================================================== ====================================

10.6 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
the level ``zvt`` with the limits of this specification. At every landing, CI
runs ``signoff run --only lock,design,bench``, the flow through global placement
and ``signoff run --early`` on the placed database. ``make signoff`` rebuilds
the block from a clean checkout to GDS and runs the whole command and the
scripts of section 10.5. The block is signed off when one such run gives SIGNOFF
PASS and the scripts pass. Until then each miss stands in ``signoff/pending``
with its figure.

Release 1.1 has a configuration of its own, ``signoff/zvt_eco_peak.toml``,
with the same limits. It judges the ECO's database against the patched RTL
and bench, keeps release 1.0's ports, pins, pin order, outline, clock tree
and placement in its ``[frozen]`` table, and holds the ECO to its own goals on
the cells added, removed, resized and moved and the nets rerouted. CI also
applies the ECO's patches and runs its ``lock``, ``design`` and ``bench``
checks, and ``make signoff`` signs off release 1.0 and then release 1.1.

Release 1.2 is signed off with ``signoff/zvt_spare.toml`` under the same
limits, in both modes, against release 1.1's patched RTL, bench and
synthesis. Its ``[frozen]`` table starts from release 1.1's final database and
keeps its ports, pins, pin order, outline, clock tree and placement. Its goals
allow exactly the spare and tie cells to be added and only their tie nets to be
rerouted, with no cell removed, resized or moved. Besides the five project
checks of ``make own-checks``, ``scripts/spare_coverage.tcl`` runs on this
database. It requires every standard cell to lie within 20 um of a complete
group (section 7.5), every spare input to be on its group's tie net and every
spare output to be open, and no spare to be in a scan chain, on the clock tree,
in a macro halo or on a sliced register's site. ``make own-checks-faults``
shows it failing on a copy of that database with one group removed. ``make signoff`` signs
off release 1.2 after release 1.1. No run has reached that sign-off yet,
because the tie nets do not yet route (runs/spare.rst).

This specification was written before the RTL. Figures from runs are recorded in
``runs/``, and those entered here name their run.
