.. ============================================================================
.. interface.rst -- Yambio-ZVT ports, words and register behaviour
.. ============================================================================

==============================
Yambio-ZVT interface reference
==============================

This document defines what is seen at the ports of the ``zvt`` macro and
what the block computes from its inputs, exactly enough for a testbench and
for the reference model in ``model/``. Cycle counts are core clock (``clk``)
cycles. All counts and fields are unsigned unless stated. Releases 1.0 and 1.1
of the block differ only in when a side has a peak (section 9.1), and
everything else applies to both.

1 Ports
=======

The ports are listed in the following table. The first group sits on the north
edge in the order shown, each bus with bit 0 westmost. The second group sits on
the south edge.

=============== ===== ===== ========== ==============================================
Port            Dir   Width Clock      Function
=============== ===== ===== ========== ==============================================
``cl_data``     in    64    ``clk``    cluster or end-tag word (section 3)
``cl_valid``    in    1     ``clk``    ``cl_data`` holds a word
``cl_ready``    out   1     ``clk``    the block takes the word at this edge
``seg_data``    out   64    ``clk``    segment word (section 8)
``seg_valid``   out   1     ``clk``    ``seg_data`` holds a segment
``seg_ready``   in    1     ``clk``    the receiver takes the segment at this edge
``dec_data``    out   48    ``clk``    decision word (section 9)
``dec_valid``   out   1     ``clk``    one-cycle pulse, no back-pressure
``clk``         in    1     --         core clock, 1.0625 GHz
``rst_n``       in    1     async      core reset, active low
``ring_clk``    in    1     --         configuration ring clock, 100 MHz
``ring_rst_n``  in    1     async      ring reset, active low
``ring_en``     in    1     ring_clk   shift the ring by one bit
``ring_update`` in    1     ring_clk   copy the ring into the shadow register
``ring_in``     in    1     ring_clk   ring serial input
``ring_out``    out   1     ring_clk   ring serial output
``scan_en``     in    1     --         scan shift enable, 0 in functional mode
``test_mode``   in    1     --         bypasses the reset synchronizers, 0 in functional mode
``scan_in``     in    8     --         scan chain inputs
``scan_out``    out   8     --         scan chain outputs
=============== ===== ===== ========== ==============================================

A transfer on a valid/ready pair happens at a rising ``clk`` edge at which
both are high. ``cl_ready``, ``seg_valid``, ``seg_data``, ``dec_valid`` and
``dec_data`` are driven straight from registers. Every input except
``seg_ready`` meets a register before any logic; ``seg_ready`` steers the read
side of the segment FIFO in the same cycle. Once ``seg_valid`` is high it stays
high, with ``seg_data`` unchanged, until the transfer. ``cl_ready`` may fall and rise in
any cycle, independent of ``cl_valid``.

2 Clocks and resets
===================

2.1 Domains
-----------

``clk`` clocks all processing. ``ring_clk`` clocks the ring shift register, the
shadow register and the ring half of the update handshake. The two clocks are
asynchronous. The only crossings are the handshake levels, each through a
two-flop synchronizer, and the shadow register, which is stable whenever the
core samples it (section 4.3).

2.2 Reset synchronizers
-----------------------

Each reset input passes through three flip-flops in its own domain. They have
no asynchronous clear, so both edges of a reset are synchronous. The second
stage closes the domain's ports and the third stage resets its logic one cycle
later. A low pulse on ``rst_n`` or ``ring_rst_n`` is seen only if it covers a
rising edge of its clock, and the clock must run during reset.

The timing is given in the following table, with ``e`` the first ``clk`` edge
at which ``rst_n`` is sampled low and ``h`` the first edge at which it is
sampled high again. The ring domain behaves alike on ``ring_clk``.

========================= ===============================================================
Edge                      Effect
========================= ===============================================================
``e + 2``                 the port registers are cleared: from edge ``e + 3`` on,
                          ``cl_ready``, ``seg_valid`` and ``dec_valid`` are sampled low;
                          a word transferred at ``e + 2`` is lost with the reset
``e + 3``                 all core logic is reset
``h + 3``                 first edge at which the core logic runs; ``cl_ready`` can be
                          high from here, so the first transfer is at ``h + 4`` at the
                          earliest
========================= ===============================================================

In ``test_mode`` each synchronizer passes its reset input straight through,
so that scan capture is controlled from the pins.

2.3 Core reset alone
--------------------

A core reset discards every frame in flight. No segment or decision of those
frames is sent, including decisions waiting in the release queue. The working
configuration returns to its defaults (table 4.2). The ring, its shadow
register and the ring half of the handshake are unaffected. A ring update that
was requested before or during the core reset and not yet acknowledged is
served once the core leaves reset (section 4.3).

After a core reset, and after power-up, the input is in *discard* state. It
accepts words at full rate and drops each of them, up to and including the next
end tag. The merger may still be sending the frame that the reset cut off. The
first frame that follows carries the ``discarded`` flag in its decision. The
decision sequence number restarts at 0.

2.4 Ring reset alone
--------------------

A ring reset returns the shift register and the shadow register to the
defaults and clears the ring's request level. The core's working
configuration is unchanged and no copy is made. ``ring_en`` and ``ring_update``
are ignored while the ring is in reset, and ``ring_out`` is 0. A ring reset
must not be asserted while a handshake is in flight (from ``ring_update`` until
the request level falls, at most 4 ring cycles plus 8 core cycles), because
the core may then copy a shadow register that is changing.

2.5 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset or about to
enter it: ``cl_ready``, ``seg_valid`` and ``dec_valid`` are low from the second
synchronizer stage on, and the ring ignores ``ring_en`` and ``ring_update``. The
first transfer after a reset ends is taken normally.

3 Cluster stream
================

3.1 Words
---------

Each word on ``cl_data`` has the fields of the following table.

====== ============ ===================================================
Bits   Field        Meaning
====== ============ ===================================================
13:0   ``time``     drift time, eighths of a time bin (0 to 16,383)
21:14  ``pad``      pad number (0 to 255)
29:22  ``row``      pad row (0 to 151; 152 to 255 are taken as given)
30     ``side``     0 for side A, 1 for side C
46:31  ``charge``   cluster charge; stored, not used by the trigger
62:47  --           reserved, written as 0, ignored
63     ``end``      0 for a cluster, 1 for the frame's end tag
====== ============ ===================================================

For an end tag, bits 62:0 are ignored. A frame is a run of cluster words
followed by one end tag. A frame may be empty (an end tag alone).

3.2 Row groups
--------------

The clusters of a frame that are kept are numbered from 0 in arrival order (the
cluster *index*, 0 to 511). A *group* is a maximal run of consecutive kept
clusters with the same side and row. Within a frame, side A comes first and each
side arrives in descending row order. A cluster starts a new group when its side
or row differs from the previous kept cluster. The new group is an *order
error* when it has the same side and a higher row than the previous group, or
when side A follows side C. An order error is counted (the decision's
``order_error`` flag) and is otherwise handled like any new group.

3.3 Drops
---------

A cluster is dropped, not stored and not searched, when the frame already holds
``cluster_limit`` kept clusters, or when its group already holds 48 kept
clusters. Each dropped cluster adds one to the decision's ``cluster_drops``
count. Dropped clusters do not start or end groups.

3.4 Acceptance
--------------

``cl_ready`` is low during reset (section 2.5) and otherwise falls only for
these reasons:

* The search is busy. A cluster whose searched window (section 5.1) holds more
  than ``LANES`` entries takes one cycle per set of ``LANES`` entries, so the
  input falls behind by that many cycles less one. With at most ``LANES``
  entries the block takes one word per cycle.
* The frame's slot is busy. Frames use the two slots alternately (slot 0 for the
  first frame after reset). A slot is held from its frame's first word until the
  walk of that frame has ended, its last cluster read has been made and the fitter
  has taken its last point. A frame whose slot is still held waits at its first
  word.
* The admission limit. End tags are *outstanding* from their acceptance at the
  port until their decisions are released. The limit refuses a word at edge
  n + 1 exactly when 18 or more end tags were outstanding after edge n − 1, a
  decision transferred at edge n counted as released. At most 19 end tags are
  therefore ever outstanding, and the release queue has 20 entries.
* The skid buffer is full behind any of the stalls above.

How many words are taken after a stall begins, before ``cl_ready`` falls, is
free.

Words dropped in discard state (section 2.3) count towards no limit.

4 Configuration ring
====================

4.1 Ring contents
-----------------

The ring is a 409-bit shift register ``ring[408:0]`` on ``ring_clk``. At a
rising edge that samples ``ring_en`` high, ``ring`` shifts one place towards bit
408 and takes ``ring_in`` into bit 0. To load a configuration, ``ring_en`` is
held high for 409 consecutive edges with bit 408 sent first and bit 0 last.
``ring_out`` is a register: at the edge of each shift it takes the bit that
leaves ``ring[408]``, and at every other edge it takes the ``update_ignored``
status (section 4.3). An update and a shift at the same edge copy the ring as it
was before that shift. The ring inputs drive only the enables of the ring,
shadow and ``ring_out`` registers, which is enough at 100 MHz with 4.5 ns port
budgets.

The ring holds ten region entries and the frame limits in the layout of the
following table. Region ``k`` (0 to 9) occupies bits ``39*k+38`` to ``39*k``.

========================= ====== =====================================================
Bits (region k at 39*k)   Width  Field
========================= ====== =====================================================
7:0                       8      ``first_row``, first row of the region
19:8                      12     ``radius0``, radius of the first row (radius units)
24:20                     5      ``pitch``, radius step per row (radius units)
28:25                     4      ``pad_window``, largest pad difference of a link
38:29                     10     ``time_window``, largest time difference (eighths)
398:390                   9      ``cluster_limit`` minus 1 (limit 1 to 512)
408:399                   10     ``hop_limit`` minus 1 (limit 1 to 1,024)
========================= ====== =====================================================

4.2 Defaults
------------

After reset the shift register, the shadow register and the working
configuration hold the values of the following table. At power-up this needs
the core reset to end after the ring reset has acted (Yambio-ZVT integration
notes, section 5.4).

================= ==========================
Field             Default
================= ==========================
``first_row``     16·k
``radius0``       256 + 128·k
``pitch``         8
``pad_window``    2
``time_window``   64
``cluster_limit`` 512
``hop_limit``     1,024
================= ==========================

4.3 Update handshake
--------------------

A ring update uses a four-phase handshake with a request level in the ring
domain and an acknowledge level in the core domain, both 0 after reset, each
synchronized by two flip-flops into the other domain.

#. ``ring_update`` sampled high while the request level is 0 and the synchronized
   acknowledge is 0: the shadow register takes ``ring[408:0]`` and the request
   rises. Otherwise ``ring_update`` is ignored and the ring's sticky
   ``update_ignored`` status is set. (It is cleared by a ring reset.)
#. The core sees the synchronized request high while its acknowledge is 0 and it is
   out of reset: it copies the shadow register into its working configuration
   and raises the acknowledge in the same edge.
#. The ring sees the synchronized acknowledge high: it drops the request.
#. The core sees the synchronized request low: it drops the acknowledge.

A request that meets a core reset waits and is served once the core leaves
reset. A core reset before step 3 clears the acknowledge, and the same shadow
is copied once more after the reset. After step 3 the working configuration
stays at its defaults. Near step 3 either can happen, and the loader's
``ring_update`` after every core reset (Yambio-ZVT integration notes, section
5.2) settles it. A ring reset clears the request and never causes a copy.

``update_ignored`` is read on ``ring_out`` between shifts (section 4.1).

4.4 Use of the configuration
----------------------------

The working configuration is copied into a frame's slot when the frame's first
word (a cluster or its end tag) leaves the input skid buffer. The search, the
walk and the fit of that frame use only the slot's copy, whatever later updates
do. An update acknowledged before a frame's first word is used by that frame.

The region of a row ``ρ`` is the highest index ``k`` with ``first_row[k] ≤ ρ``. If
no entry qualifies, the region is 0 and ``ρ`` is taken as ``first_row[0]``.

5 Search
========

5.1 Windows
-----------

For each kept cluster (the *probe*) the searched window is the group
immediately before the probe's group, if that group has the probe's side and a
row exactly one higher than the probe's row. Otherwise the window is empty: at a
row gap, at the change from side A to side C and at a group that makes an
order error no links are made, and none of these is an error apart from the
order error's flag. The window's *entries* are that group's clusters in
arrival order (0 to 47). All clusters of the probe's group use the same window.

5.2 Matches and ranking
-----------------------

With the region ``k`` of the probe's row, a window entry matches when::

    |pad_e - pad_p| <= pad_window[k]   and   |time_e - time_p| <= time_window[k]

Its distance is ``d = 8·|pad_e - pad_p| + |time_e - time_p|``. The matches are
ranked by ``d`` ascending, ties to the lower entry, and the first four form the
probe's links, rank 0 best. Fewer than four matches leave the rest invalid.

5.3 Link records
----------------

The link record of a cluster is 64 bits, held in its slot's link memory. It is
internal but the walk depends on it, so its content is given here for
reference.

====== ============ ============================================================
Bits   Field        Meaning
====== ============ ============================================================
8:0    ``target0``  cluster index of rank 0 link
9      ``valid0``   link 0 present
19:10  link 1       as 9:0
29:20  link 2       as 9:0
39:30  link 3       as 9:0
42:40  ``tblock``   bits 8:6 of the first index of the window group
45:43  ``nblock``   bits 8:6 of the first index of the group before the window group
63:46  --           0
====== ============ ============================================================

6 Walk
======

6.1 Order
---------

After the frame's end tag has been searched and its link records written, the
follower walks the frame. A claim bit per cluster is 0 at the start of the walk.
Walks start at each unclaimed cluster in descending index order: the first
start is the highest index, and each later start is the highest unclaimed index
below the previous start.

A walk from start ``c1`` visits ``c1`` and then, while the walk holds fewer
than eight clusters, moves to the best-ranked valid link of the current cluster
whose target is unclaimed. It ends at a cluster with no such link, or on
reaching eight clusters. Each step therefore moves one row up. A walk of three to
eight clusters becomes a segment and claims all its clusters. A shorter walk
claims nothing.

6.2 Hops and truncation
-----------------------

A walk of ``L`` clusters costs ``L + 1`` hops: one to start it and one to visit
each cluster. An empty frame costs none. The walk of a frame stops after
``hop_limit`` hops. If its walks would need more hops, the frame is
*truncated* (decision flag ``truncated``), and:

* if the last hop was a start, that walk is discarded;
* if the last hop visited the ``j``-th cluster of a walk, the walk ends there
  with ``j`` clusters and becomes a segment if ``j ≥ 3``.

A frame whose walks end with exactly ``hop_limit`` hops is not truncated.

A frame without failed walks needs at most ``4/3`` hops per cluster, and one
of 512 single clusters needs 1,024. A frame in which many walks of two clusters
fail can need more than 1,024 hops and is then truncated.

7 Fit
=====

7.1 Radius
----------

A cluster at row ``ρ`` in region ``k`` has radius::

    r = radius0[k] + pitch[k] · (ρ - first_row[k])

which is exact in 14 bits.

7.2 Intercept
-------------

For the ``n`` points ``(r_i, t_i)`` of a segment, with ``t`` the drift time in
eighths, the fitter forms the exact sums and::

    N = Σt · Σr² - Σr · Σrt
    D = n · Σr² - (Σr)²

The intercept is ``q = N / D`` rounded once to the nearest integer, ties away from
zero, in eighths. When ``D = 0``, or ``q < 0`` or ``q > 16,383``, the segment
casts no vote and adds one to the decision's ``vote_misses``. Otherwise it votes
for bin ``floor(q / 16)`` (0 to 1,023) of its side's histogram.

8 Segment stream
================

8.1 Words
---------

Each segment leaves as one word on ``seg_data`` with the fields of the
following table.

====== ============== ======================================================
Bits   Field          Meaning
====== ============== ======================================================
13:0   ``intercept``  ``q`` in eighths when ``voted``, else 0
14     ``voted``      the segment voted (section 7.2)
15     ``side``       side of its clusters
23:16  ``row_first``  row of the walk's first cluster
31:24  ``row_last``   row of the walk's last cluster
35:32  ``points``     number of clusters (3 to 8)
44:36  ``start``      index of the walk's first cluster
45     ``cut``        the hop limit ended the walk while it held fewer than
                      eight clusters and had an unclaimed link
47:46  ``frame``      bits 1:0 of the frame's decision sequence number
63:48  --             0
====== ============== ======================================================

8.2 Order and drops
-------------------

Segments leave in walk order, and all segments of a frame leave before any of
the next frame. The segment FIFO holds 16 words, the word on ``seg_data``
included. A segment that finds the FIFO full is dropped from the stream, still
votes, and adds one to the decision's ``segment_drops``. With ``seg_ready`` held high no segment is dropped.

9 Decision
==========

9.1 Histogram and peaks
-----------------------

Each side has 1,024 bins of 16-bit counts, cleared for each frame. A vote adds
one, saturating at 65,535. The side's strongest bin is the bin with the highest
count, ties to the lower bin.

In release 1.0 the strongest bin is the side's peak whenever the side cast a
vote, and only a side without votes has no peak. From release 1.1 (the
peak-votes ECO) the strongest bin is the side's peak only when it holds at
least two votes. A side whose strongest bin holds one vote then has no peak,
as a side without votes. Because the strongest bin is chosen as before, a bin
of one vote at a lower index does not hide a bin of two or more votes. The
following examples give the peak of one side for some sets of counts, with all
other bins at 0.

============================== =============== ===============
Counts of one side             Release 1.0     Release 1.1
============================== =============== ===============
no vote                        no peak         no peak
bin 300: 1                     300             no peak
bin 300: 1, bin 700: 1         300             no peak
bin 300: 1, bin 700: 2         700             700
bin 300: 2, bin 700: 2         300             300
bin 300: 2, bin 700: 1         300             300
============================== =============== ===============

9.2 Words
---------

The decision word has the fields of the following table. ``bin_a`` and ``bin_c``
are the peaks of sides A and C.

====== ================== ===========================================================
Bits   Field              Meaning
====== ================== ===========================================================
10:0   ``time``           ``bin_a + bin_c``, event time in half bins; 0 without two peaks
21:11  ``z``              ``bin_a - bin_c``, two's complement; 0 without two peaks
22     ``no_peak_a``      side A has no peak (section 9.1), which in release 1.0
                          means that it cast no vote and from release 1.1 that
                          its strongest bin holds fewer than two votes
23     ``no_peak_c``      as ``no_peak_a``, for side C
24     ``truncated``      the walk reached the hop limit (section 6.2)
25     ``order_error``    the frame had an order error (section 3.2)
26     ``discarded``      words were discarded after a core reset before this frame
32:27  ``cluster_drops``  clusters dropped (section 3.3), saturating at 63
38:33  ``segment_drops``  segments dropped from the stream, saturating at 63
44:39  ``vote_misses``    segments that cast no vote, saturating at 63
47:45  ``sequence``       decision number since the last core reset, modulo 8
====== ================== ===========================================================

9.3 Latency
-----------

If a frame's end tag is transferred at ``clk`` edge ``n``, its decision is
transferred (``dec_valid`` high) at edge ``n + 2304``, whatever the frame held,
for empty and truncated frames too. Decisions leave in frame order.

10 Contention
=============

Where two requests can meet on one address or resource, the outcome is as given
in the following table.

=================================================== =================================================
Case                                                Outcome
=================================================== =================================================
two votes to one histogram word in consecutive or   both counted; the second reads the first's result
close cycles of one frame
votes of two frames to one word                     the new frame reads the word as 0 (touched bits),
                                                    no count crosses the frame boundary
a frame's first word while its slot is held          the word waits; ``cl_ready`` falls
a claim and a claim lookup in the same cycle        the lookup sees claims made before the cycle;
                                                    no claim can target the row being looked up
ring update acknowledged and a frame's first        the order is settled by the core edge: an update
word at the same edge                               copied at that edge is used by the next frame
ring update in flight and a core reset              served after the reset (section 4.3)
a word while the admission limit holds              refused at the edge that section 3.4 gives
segment with the FIFO full                          dropped from the stream, counted, still votes
two frames on one SRAM (slot hand-over)             never: a slot is free only after its last read
=================================================== =================================================

11 Scan and test
================

``scan_en`` and ``test_mode`` are 0 in functional mode. In shift mode both are
1 and the block shifts eight chains (seven on ``clk``, one on ``ring_clk``) from
``scan_in[i]`` to ``scan_out[i]``. The scan flip-flops have only an inverted
output, so each chain inverts an odd or even number of times, as listed in
the Yambio-ZVT integration notes, section 8. Clock gates take ``scan_en`` on their test enable. The SRAM chip
enables are low in shift mode, so memory contents survive a scan shift.
Before scan insertion ``scan_out`` is driven low.

12 Throughput
=============

With windows of at most ``LANES`` entries and no slot or admission stall, the
block takes one word per cycle. A frame of ``m`` clusters then costs ``m + 1``
cycles with its end tag. Frames of 135 clusters or more, back to back, never
meet the admission limit, because at most 17 end tags then fall in any 2,304
cycles.

Over a long run of frames back to back the walk sets the rate: a frame of ``m``
clusters needs at least ``9m/8`` hops, one cycle each, and the next frame for
the same slot waits at its first word until that walk has ended.
