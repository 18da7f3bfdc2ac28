.. ============================================================================
.. design_review.rst -- Yambio-ZVT design review findings and their cover
.. ============================================================================

========================
Yambio-ZVT design review
========================

The plan of the block was reviewed against its requirements before design
work. Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults shown by a failing case were kept. The plan was
then fixed, and the fixed plan was reviewed a second time in the same way.

1 Findings
==========

The findings are listed in the following table. Rows R1 to R12 come from the
first review and rows S1 to S4 from the second. Row H1 records a change made
during design. Section numbers refer to the Yambio-ZVT interface reference
unless the Yambio-ZVT block specification is named.

======= ============================================ ======== ============================================== ==================================
Finding Failing case                                 Severity Fix or reason for none                         Covered by
======= ============================================ ======== ============================================== ==================================
R1      At the change from side A, ending at row 4,  high     A searched window counts only when it holds    ``test=two_sided``
        to side C, starting at row 151, the row-4             the side of the probe and the row one above
        window is searched for row 151 and a C                it. Otherwise it is empty, which is no error
        cluster links to an A cluster on the next             (section 5.1).
        pad. A row gap (90, then 88) links rows two
        apart.
R2      Row 41 holds 30 candidates, so the last      high     Adds and swaps happen in the probe stage in    ``test=dense``, RTL assertion that
        probe of row 40 takes three cycles. The               cluster order, after the last set of the       no link targets the group of its
        first cluster of row 39, accepted behind it,          previous probe (block specification, section   probe
        swaps the windows. The probe then meets its           2.1).
        own row, links to itself at distance 0, and
        the walk gives a zero fit denominator.
R3      A frame of 301 clusters leaves record 300    medium   An odd last record is written as a half word,  ``test=odd_even``, RTL assertion
        without a partner, and the first hop reads a          the walk starts on the frame-written flag, and of one access per SRAM per cycle
        link word not yet written. When the slot              the slot frees after the last lagged read and
        frees at the end of the walk, the lagged              the last fit point (section 3.4).
        cluster read meets the first write of the
        next frame on one macro.
R4      With one radius per region, rows 60, 59 and  medium   The ring loads the first row, its radius and   ``test=fit_regions``
        58 of one region share radius R, and the fit          the row pitch of each region, and the radius
        denominator 9R² − 9R² is 0.                           is computed per row (section 7.1).
R5      Frames of 127 clusters end every 128 cycles. medium   The queue was enlarged, and admission counts   ``test=short_frames``
        With eight queue entries the ninth end tag            end tags still in the skid buffer. The queue
        waits 1,280 cycles, and the rate falls to             now has 20 entries with admission up to 18
        0.44 cluster per cycle, which a figure taken          outstanding end tags (S2). The workload prints
        within frames does not show.                          a sustained figure beside the within-frame
                                                              one.
R6      After one update both toggles are 1. A core  high     Toggles set equal on leaving reset were        ``test=ring_reset`` after odd and
        reset clears the acknowledge and causes a             planned first. The toggle handshake was then   even numbers of updates,
        second copy, and a ring reset clears the              replaced by the four-phase one of S1 (section  ``test=core_reset``
        request and copies the default shadow. The            4.3).
        outcome depends on whether the number of
        past updates is odd or even.
R7      Frame N arrives while frame N−1 is walked.   high     A pending update takes effect at the first     ``test=ring_update``
        An update applied at the boundary of N                word of a frame, and each slot keeps its own
        changes the radii of N−1 during its fits,             copy of the configuration (section 4.4).
        and a new hop limit of 300 truncates N−1 at
        once with its counter at 500.
R8      A core reset at cluster 200 of 400. The      high     After a core reset the input discards words up ``test=core_reset``
        merger, not reset, sends clusters 201 to 400          to and including the next end tag, and the
        and the end tag, and the block answers them           next decision carries the discarded flag
        as a frame.                                           (section 2.3).
R9      An empty frame, or one without a walk of     high     An end-of-frame token forms the decision       ``test=odd_even`` (empty frames,
        three rows, has no last vote, so no decision          whatever the votes, resets the peaks and       one-sided frames, votes of
        is formed. A side without votes keeps its             clears the touched bits. Votes of one side     consecutive frames to one word)
        old peak, and a forward across the frame              come at least four cycles apart, after the
        boundary carries a count of frame N into              write of the one before, so no forwarding
        frame N+1.                                            exists to cross a frame boundary (asserted in
                                                              the RTL). Each side has a no-peak bit
                                                              (section 9).
R10     The hop loop has 941 − 240 − 55 − 28 = 618   high     Claim blocks are prefetched at the block       runs/trial.rst (placed, -101 ps in
        ps, or 589 ps of library delay under the 5%           fields of the link record, so each lookup is   LVT, +7 ps with SLVT);
        derate. With 512:1 claim lookups it takes             64:1 plus 2:1. The loop may use SLVT, hold     runs/release.rst (T14, routed):
        about 645 ps in LVT, and hold buffers on its          delay goes ahead of the address mux, and the   the loop from ``u_link0`` into the
        address net would add 50 to 80 ps.                    link SRAM clocks are balanced (block           claim registers missed by 8.7 ps
                                                              specification, sections 5.1 and 5.2).          after routing; the ECO round's
                                                                                                             delay on their clock gate gave
                                                                                                             +10.2 ps at SS in sign-off
R11     Fed at its own M9 pins, the block sees only  medium   The block is designed for at most 1.5% of its  runs/release.rst (T14): own drop
        its own drop, while the chip grid adds 1.3            own drop, with M8 straps at 10 um or less over 1.06% (7.42 mV) on VDD and 1.10%
        to 2.7% at 3.6 W/mm². Link SRAM current in            the SRAMs. The Yambio-ZVT integration notes,   (7.67 mV) on VSS, within the 1.5%
                                                                                                             share
        M5 between M8 straps at a 20 um pitch drops           section 7, give the chip the rest. The
        9.8 mV.                                               sign-off limit stays 3%.
R12     Each SRAM clock pin is 25 fF. Hung after     medium   Each SRAM gets its own clock buffer beside its runs/release.rst (T14, routed):
        clock tree synthesis on a BUFx4 leaf already          pin, hung on a branch, and skew is timed again SRAM clock pins 28 to 32 ps of
        driving 20 fF, the leaf slews 92 ps against           afterwards.                                    slew at SS, -3 to +47 ps from
        the 60 ps limit, and its flops see the clock                                                         the registers' mean of 364 ps
        19 ps late.                                                                                          (``make clock-final``); sign-off
                                                                                                             clocks PASS, slew 49.9 ps at TT,
                                                                                                             port registers within 24.9 ps
S1      With the toggle handshake, a configuration   high     A four-phase handshake whose request and       ``test=core_reset``,
        update requested during a core reset is               acknowledge levels reset to 0. A request that  ``test=ring_reset``
        taken as acknowledged when the core leaves            meets a core reset is served after it (section
        reset, and it is never applied.                       4.3).
S2      A registered cl_ready cannot know in time    high     The release queue has 20 entries, and the      ``test=short_frames``
        that the next word is an end tag. It cannot           admission limit refuses words once 18 end
        refuse a 17th end tag while still taking              tags are outstanding (section 3.4).
        clusters, and a 16-entry queue overflows.
S3      An asynchronous reset assertion reaches the  high     Three-flop reset synchronizers with both edges ``test=core_reset``
        synchronously reset registers at any point            synchronous. The second stage closes the ports
        in the cycle and can tear a decision on its           one cycle before the third resets the logic
        way out.                                              (section 2.2).
S4      The mapping from intercept to histogram bin  medium   The intercept is rounded once to eighths, the  ``test=fit_regions``
        was undefined, out-of-range intercepts                bin is floor(q/16), and an intercept out of
        included, so the model and the RTL could              range casts no vote and is counted (section
        disagree.                                             7.2).
H1      The claim blocks for the first targets of a  medium   A walk of L clusters costs L + 1 hops (section ``test=truncation``
        walk start cannot be fetched within the hop           6.2). Frames in which many two-cluster walks
        loop, so a start cannot share its hop with            fail can exceed 1,024 hops and are truncated
        the first visit as the plan counted.                  with the flag set. The latency budget still
                                                              holds because the follower spends one cycle
                                                              per hop. Frames back to back are then paced by
                                                              the walk (block specification, section 5.5).
======= ============================================ ======== ============================================== ==================================

2 Checked without fault
=======================

The first review also recomputed the latency budget at 8 lanes, the region
widths of the floorplan, the pin pitch on the north edge, the histogram
read-modify-write path (about 680 ps) and the registered ports, and found no
fault in them.
