===========================
Event Builder Design Review
===========================

1 Scope
=======

The architecture of the event builder was reviewed in two rounds against the
requirements, before design work. Each case was worked through the plan step
by step, covering ordinary operation, limits and errors, timing budgets and
the floorplan. Only faults that could be shown with a concrete case were kept.
The plan was then corrected, and the corrections stand in *Event Builder
Specification* and *Event Builder Interface*.

The changes to the specification that followed were reviewed in a third round
in the same way, against the requirements and the changed specification. Where
a later round changed an earlier fix, the later case gives the design as it
stands. A fourth round reviewed the corrected placed size and the planned reset
tree, sections 4.1 and 11.8 of the specification. A fifth round reviewed
the clock gates added for power to each link's pin data register and to the
configuration registers, sections 3.3, 5.1 and 10 of the specification. A
sixth round reviewed the ECR and the event counter of release 1.2 against the
requirements and the changed sections (*Event Builder Interface*, sections
4, 10 and 12, and *Event Builder Specification*, section 7.4). A seventh
round reviewed the spare-cell pool of release 1.3 against the requirements
and the new sections (*Event Builder Specification*, section 15, and *Event
Builder Integration Notes*, section 13), with sections 11 and 14 as context.
An eighth round reviewed the root gate of the spare clock tree, the spare
gates' new depth, the split of release 1.2's slow clock leaf and the new
cost of the pool (*Event Builder Specification*, sections 15.4 and 15.8)
against the requirements and section 15.

Rounds 9 to 13 reviewed the tag rules of release 2.0 (*Event Builder
Interface*, sections 7 and 9, and *Event Builder Specification*, sections
5.2, 7.3 and 8.1 to 8.3), each against the requirements and the changed
sections as they stood after the previous round, by a reviewer who had no
part in the change. The rules were changed after each of rounds 9 to 13 as
the cases below give. Round 13's fixes, and the backlog condition of the
late-head rule, which the bench made stricter after round 13 (*Run record*,
section 6.3), were not reviewed again.

Round 14 reviewed the tag rules of release 2.1 (*Event Builder Interface*,
section 7, and *Event Builder Specification*, section 5.2) in the same way:
the head register that takes the next header in the cycle of a pop, the
write of usable heads alone, and the confirmation of an early head by a
newer header up to one crossing past the window. The reviewer worked the
cases by hand. Each fault it reported was then run as a probe in simulation
of the mended RTL at ``FIFO_DEPTH`` 8 with one seed, outside the bench, and
the figures below come from those probes (*Run record*, section 7.3).

Round 15 reviewed the box that holds the reset synchronizers below
``rst_n`` during global placement (*Event Builder Specification*, section
11.4) against the requirements and the specification, by hand.

Round 16 reviewed the rule of a full header queue of release 2.2, in which
the decoders read only the part of the header pop that registers decide
(*Event Builder Interface*, section 6 and Table 10, and *Event Builder
Specification*, section 5.1), against the requirements and the two
documents, by hand. The wording was changed after the round as cases 16.1
and 16.2 give.

Round 17 reviewed the three tag rules of release 2.3 (*Event Builder
Interface*, sections 7.1 to 7.3, Tables 9 and 10, and *Event Builder
Specification*, sections 5.2 and 8.2) against the requirements and the two
documents, by hand: the check of a timed-out lane's head that was held
alone while early, the pressure condition on half of the waited-for lanes,
and the early condition. Cases 17.1 and 17.2 were then run as probes in
simulation of the reviewed RTL and of the RTL changed after the round, at
``FIFO_DEPTH`` 8 with one seed, outside the bench (*Run record*, section
9.1). The quiet lanes of sections 7.2 and 5.2 come from these two cases and
were not reviewed again. A first form of them, a count of each lane's
cycles without a head, was replaced by the last decision and the timer,
which cost 16 fewer registers (*Run record*, section 9.1).

Rounds 18 and 19 reviewed the two tag rules of release 2.4 (*Event Builder
Interface*, sections 7.1 to 7.3 and Table 9, and *Event Builder
Specification*, sections 5.2 and 8.2) against the requirements and the two
documents, each by a reviewer who had no part in the change. Both worked
their cases by hand, round 18 also in a small cycle model of the written
rules outside the project. Round 18 reviewed the early condition on two or
more lanes and a first form of the far-head rule, in which a lane whose far
head went with an event at two builds in a row timed out. That form was
replaced before any layout by the kept far heads, which round 19 reviewed
together with the early condition. The limit of 14 crossings on a kept
head was added after round 19 (case 19.1) and was not reviewed again.


2 Cases
=======

Table 1 lists every case with its severity, the fix or the reason for none,
and the testbench run (``+test=``) or flow run that covers it. Cases 1.1 to
1.11 come from the first round, cases 2.1 to 2.6 from the second round
against the corrected plan, cases 3.1 to 3.11 from the third round, cases
4.1 to 4.11 from the fourth, cases 5.1 to 5.4 from the fifth, cases 6.1
to 6.17 from the sixth, cases 7.1 to 7.18 from the seventh and cases 8.1 to
8.11 from the eighth, and cases 9.1 to 13.12 from the ninth to the
thirteenth, cases 14.1 to 14.11 from the fourteenth, cases 15.1 to 15.3 from the
fifteenth, cases 16.1 to 16.4 from the sixteenth, cases 17.1 to 17.5
from the seventeenth, cases 18.1 to 18.7 from the eighteenth and cases
19.1 to 19.10 from the nineteenth. Cases 14.1 to 14.3 are the faults that release 2.1
was asked to mend, and cases 14.4, 14.5 and 14.7 those of release 2.3, each
with its bench run. Round 9 worked its cases by hand and in a cycle model of the
written rules, the later rounds by hand. Cases 6.15 to
6.17 and 7.15 to 7.18 are the cases that each change was asked to cover,
each with its test or run. The seventh round worked the plan's text with
the arithmetic of its figures and without the layout, so its slews and
arrivals are estimates, and the runs named give the measured figures. So
did the eighth round, which had no delay figures for the clock gate or the
long wires.

.. list-table:: Table 1. Review cases
   :header-rows: 1
   :widths: 5 38 9 32 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1.1
     - The readout learned each event's length from its header, four cycles
       after the read. An event of L words took L + 3 cycles, and the
       workload needed 5.7 cycles per event against 3.0.
     - serious
     - Fixed. The readout reads every word of completed events, one a cycle,
       and learns where events end from completion.
     - ``workload``, ``stalls``
   * - 1.2
     - A registered ``out_ready`` moved the head on the previous cycle's
       ready, so a one-cycle stall lost or repeated a word.
     - serious
     - Fixed. ``out_ready`` drives the head load and pop directly, with a
       budget of its own.
     - ``stalls``, port budget at sign-off
   * - 1.3
     - With 4-entry header queues, a 30-word fragment on one link filled the
       other seven queues, and their next fragments were discarded whole.
     - serious
     - Fixed. The header queue holds 2 x ``FIFO_DEPTH`` headers, and the
       allocation timeout expires before another queue can fill.
     - ``bursts``
   * - 1.4
     - Eight equal fragments of 16 words all started in one bank, and the
       last lane held 12 words. At depth 8 it dropped three words per event.
     - serious
     - Fixed. The FIFO depth is derived from this case, and the block is
       built at depth 8, which passes aligned fragments of up to 14 words
       per link without loss (*Event Builder Specification*, section 8.1).
       Bank interleaving on the low address bits is kept.
     - ``bursts``
   * - 1.5
     - A link that stopped inside a fragment left its event incomplete for
       good, and the ring and queues filled until reset.
     - serious
     - Fixed. The lane closes a fragment that stops early, pads it to its
       reserved length and flags the link.
     - ``errors``
   * - 1.6
     - A single head outside the tag window (tag 4,000, an old queue after a
       re-enable, a link behind the rest) was never popped or passed.
     - serious
     - Fixed. Tags are compared modulo 3,564 and classed as late, early, far
       or error, each with a defined outcome.
     - ``tags``
   * - 1.7
     - The upper channel's read bus had no route to the output buffer except
       about 3.6 mm round the array, against 1.7 mm for one cycle.
     - serious
     - Fixed. A corridor of about 60 µm east of the array carries the bus,
       budgeted at 2.1 mm.
     - routed timing at the slow corner, routing check
   * - 1.8
     - The rectangular core ring ran about 1 mm through the keep-out.
     - serious
     - Fixed. The ring is notched around the keep-out, and straps end at its
       edge.
     - keep-out check on the final layout
   * - 1.9
     - The west strip held about 15,100 of 18,600 cells, and each channel
       mouth took 620 wires, 74 % of its tracks before straps.
     - serious
     - Fixed. The bit mask left the crossbar, the array moved east, and the
       southern lanes use the south band. Each mouth carries about 300 wires.
     - global-route overflow and congestion map
   * - 1.10
     - The area estimate was smaller than the plan's own registers.
     - minor
     - Fixed. The unit counts were redone from register widths.
     - cell and area count of the first synthesis
   * - 1.11
     - Writing 0xFE to ``LINK_ENABLE`` masked link 0, so the write that
       would enable it again was ignored.
     - minor
     - Fixed. Configuration words on link 0 and lane 0's header writes
       continue while link 0 is disabled.
     - ``config``
   * - 2.1
     - Nothing marked fragment boundaries in the FIFO. A fragment that
       stopped after two of four words took two words of the next, and every
       later event of that link was shifted.
     - serious
     - Fixed. Every FIFO word carries the sequence number of its fragment,
       and the lane pads at the first word of another fragment.
     - ``errors``, ``overflow``
   * - 2.2
     - The event header was written before a fragment was cut short, so an
       event left with padded data and a clear flag.
     - serious
     - Fixed. Flags are collected per event in flight, and the header is
       written last, after every lane is done.
     - ``errors``, ``overflow``
   * - 2.3
     - One silent enabled link held every event for the full timeout, one
       event per 64 cycles, and the other links lost most fragments.
     - serious
     - Fixed. A lane that times out is not waited for until it presents a
       matching or early head.
     - ``errors``, ``tags``
   * - 2.4
     - A 62-word fragment on one link, with one word per crossing on the
       others, needs 20 buffered words on each other link against 12, though
       the plan called this case lossless.
     - serious
     - Specification corrected. The lossless lag counts buffered channel
       words as well as headers. No design change, because the requirements
       bound the FIFO depth at 12.
     - ``bursts``
   * - 2.5
     - With a silent link and a tag restart, resynchronization was never
       taken. Treating an empty queue as outside built an event twice.
     - serious
     - Fixed. Heads are judged only when every waited-for lane has one or has
       timed out, and late heads count as outside.
     - ``tags``
   * - 2.6
     - A second read-back request while one was pending had no defined fate.
     - minor
     - Fixed. One request is pending, and a second is dropped and sets
       ``STATUS[1]``.
     - ``config``
   * - 3.1
     - One late head at the front of a lane's queue cut its link out for
       good. One late head was discarded per decision while the expected tag
       advanced by one, so a link quiet for 75 cycles that then sent its
       backlog (tags 101 to 125) stayed 23 crossings late.
     - serious
     - Fixed. A decision with a late, far or error head beside a usable one
       only discards the bad heads and builds no event. The expected tag
       stays, and the backlog drains at one head per cycle.
     - ``tags`` (backlog case)
   * - 3.2
     - The allocation timer cleared at every decision, so a lag that grew
       over several fragments never reached 64 cycles. Two 62-word fragments
       on link 3 queued 41 headers on the other links against 24 entries.
     - serious
     - Fixed. A header queue at 2 x ``FIFO_DEPTH`` - 2 entries times out the
       waited-for lanes that have no head.
     - ``bursts`` (long-fragment case)
   * - 3.3
     - Nothing held the end pointers of complete unread events. A stall of
       600 cycles with header-only events needed 200 of them.
     - serious
     - Fixed. The readout reads up to the end of the newest complete event
       and marks ``out_last`` from the lengths in each event header, so the
       ring can fill with complete events.
     - ``stalls``, ``overflow``
   * - 3.4
     - Clearing a disabled lane raced decisions in the allocator pipeline. An
       assignment pushed after the clear left the lane's sequence number one
       ahead for good.
     - serious
     - Fixed. A lane is cleared only while its enable bit is 0, its
       assignment queue is empty, the lane is idle and no allocator stage
       holds its head or assignment.
     - ``config`` (disable and enable again)
   * - 3.5
     - The aligned burst of 16 words per link had no margin at depth 12.
     - serious
     - Fixed. A lane loads its first word before its grant, and a full FIFO
       takes a push when an entry leaves in the same cycle. The lossless
       burst is measured for each depth and stated in the specification.
     - ``bursts``
   * - 3.6
     - A newly enabled lane was waited for while its link might be inside a
       fragment, which cost the healthy links their fragments.
     - serious
     - Fixed. A lane enabled again starts timed out and is waited for after
       its first usable head. Channel words before its first header are
       dropped without a status bit.
     - ``config``
   * - 3.7
     - The word loss given for a 62-word fragment with one word per crossing
       on the other links disagreed with the formula beside it (10 words, not
       about eight).
     - minor
     - Specification corrected, and recomputed for the depth that is set.
     - ``bursts``
   * - 3.8
     - A read-back record inserted at once had no slot while reads were in
       flight.
     - minor
     - Fixed. The record takes one issue slot and travels with the reads.
     - ``config``
   * - 3.9
     - The first decision measured the heads against tag 0, so tags 1,781
       and 1,782 chose the newer head.
     - minor
     - Fixed. The reference is the head of the lowest-numbered enabled lane.
     - ``tags``
   * - 3.10
     - The event rate of the workload was paced by its input, and a backlog
       at its end inflated the figure.
     - minor
     - Fixed. The workload ends with light crossings before the quiet tail.
     - ``workload``
   * - 3.11
     - The unit table undercounted the scatter lanes.
     - minor
     - Fixed. The unit table was recounted from the first synthesis.
     - cell count of the first synthesis
   * - 4.1
     - The planned size matched the layout only because its errors cancelled.
       Its clock, scan enable, tie and port lines were the layout's own
       figures, and it left out the logic that layout rebuilds.
     - serious
     - Fixed. The least trees are counted on the scan netlist (clock 1,523
       with the gated clocks, scan enable 1,571, reset 424, data 819), and
       repairs less rebuilt cells are one allowance with its source.
     - ``make cell-report``, r12
   * - 4.2
     - The 10 % for timing repair was stated without a source, and the
       layout needed 11 %.
     - serious
     - Fixed. The allowance is 15 % of the netlist, net of rebuilt cells,
       as the layout of r10 needed on the same netlist.
     - r10, r12
   * - 4.3
     - 1,432 of the 1,648 tie cells at the SRAM pins are not needed at a
       fanout of 8.
     - serious
     - None in this layout. The layout tool splits shared tie cells at SRAM
       pins again. Keeping repair off those nets is left to a later layout,
       and the cells stay listed in section 4.1.
     - ``make cell-report``
   * - 4.4
     - Section 1 still gave about 44,000 placed cells.
     - serious
     - Fixed. It now gives the planned 51,500.
     - none (text)
   * - 4.5
     - The reset tree had no recovery or removal budget.
     - serious
     - Fixed. Table 9 gives both, and sign-off times both at every corner.
     - sign-off slack, r12
   * - 4.6
     - The tree's fixed nets named no cell, and a long branch could break a
       slew or capacitance limit that repair could then not mend.
     - serious
     - Fixed. The cells are named by level, and sign-off's electrical check
       covers every net of the tree.
     - sign-off electrical, r12
   * - 4.7
     - The least scan enable tree was given as 1,570 where the same rule
       gives 1,571.
     - minor
     - Fixed. The figures use one rule, with the source driving the top
       level.
     - none (text)
   * - 4.8
     - 371, 47 and 6 buffers allow only one short group a level, which
       clustering at most eight a group would not guarantee.
     - minor
     - Fixed. The text says how the loads are cut: by halving into groups
       of eight with one smaller group.
     - ``make reset-report``
   * - 4.9
     - The ``bx_clk`` reset drives five clear pins, not seven.
     - minor
     - Fixed.
     - none (text)
   * - 4.10
     - Tables 6 and 7 disagreed on the scan enable tree, and the removed
       cells did not add up.
     - minor
     - Fixed. Table 6's row also holds the scan port buffers, and 3,151
       removed cells are accounted.
     - ``make cell-report``
   * - 4.11
     - Reset assertion passes through the synchronizer's clear and the tree,
       so a ``clk`` edge shortly after ``rst_n`` falls can still complete a
       transfer, where the interface said assertion takes effect at once.
     - minor
     - Fixed in *Event Builder Interface*, section 11: assertion takes effect
       within 5 ns. Not tested, because the RTL testbench has no delays.
     - none
   * - 5.1
     - The text said the configuration gate opens on a configuration word
       without saying at which stage. Opened by the word at the pin, it would
       close before the word reaches the registers two edges later, and the
       write would be lost. Nor did it say that the valid bits stay on the
       free clock; a gated pin valid bit would push a channel word again on
       every idle cycle.
     - serious (text)
     - Fixed. Section 3.3 names the cycle of each gate's opening and the
       registers that stay on the free clock. The RTL already did this.
     - ``+test=config``, ``+test=seeds``
   * - 5.2
     - The two new gate enables had no budget. ``link_valid`` reaches a gate
       whose clock is ahead of the registers, and the configuration gate's
       enable gathers status bits from every unit.
     - minor
     - Fixed. Table 9 gives both, and sign-off times clock gating checks.
     - sign-off slack
   * - 5.3
     - The figures of sections 4.1 and 10 and Tables 6, 7 and 10 came from
       runs without the new gates.
     - minor
     - Fixed. They come from the release 1.1 run.
     - none (text)
   * - 5.4
     - The pin data register has no reset and stays unknown until its link's
       first valid word, so link 0's decode register can be unknown when a
       status bit opens the configuration gate. The four-state test drove
       every link from the start and never reached that state.
     - minor
     - No fault: every use of the decode register is qualified by its valid
       bit. The four-state test now keeps link 0 silent while a cut header on
       link 3 sets a status bit.
     - ``make xcheck``

   * - 6.1
     - The plan named no register that tells a pending mark with no event
       ahead from no mark at all. After reset and without any ECR, the first
       header at distance 0 set the count to 1, and every later one again.
     - serious
     - Fixed in the text. The design holds ``mark_valid``, which is set when
       the marked event is built and cleared when its header enters the
       output buffer or an ECR arrives. Section 7.4 now names it.
     - ``stalls``, ``bcr``, wrap bench
   * - 6.2
     - A second ECR before the marked event entered the output buffer left
       the first mark in place until the next event was built. With no event
       built in between, the count restarted at the first mark, which the
       interface said it must not.
     - serious
     - Fixed. An ECR clears a pending mark. The first RTL of the change failed
       this case in the bench (the count read 2, the interface gives 16).
     - ``overflow``
   * - 6.3
     - The marked event was stated in decision cycles, which the ports do not
       show, so a bench could not bound it.
     - serious
     - Fixed in the text as for enables. The interface says that a bench
       bounds decisions from the cycles at which each event's headers reach
       the pins. The bench takes the window widened by its two cycles of
       slack and requires the count to restart at exactly one candidate.
     - ``stalls``, ``config``, ``overflow``
   * - 6.4
     - The ECR's set and the next event's clear of the waiting register could
       fall on one edge, with no priority given, and the interface said both
       that two ECRs mark the same event and that the window is free.
     - serious
     - Fixed. The set wins. ECRs at least four cycles before the next
       decision mark that event, and a closer one may move the mark (order
       free).
     - ``config``
   * - 6.5
     - The read-back value's path from the read-back address register is the
       layout's worst setup path (+0.821 ns), and the new input at 0x06 adds
       logic on it and on the output buffer's entry, with no budget.
     - serious
     - Measured. On the ECO's layout the read-back path keeps +0.751 ns and
       the worst path, into the counter, +0.686 ns at the slow corner (Run
       record, section 4.4). The count's path into the output buffer stays
       single-cycle, since a record can enter one cycle after a header.
     - sign-off slack of the ECO
   * - 6.6
     - Whether a later ECR moves the mark depends on when the marked header
       entered the output buffer, which the ports do not show under back
       pressure.
     - minor
     - Fixed in the text. A marked header that left the port by the later
       ECR's ``T`` + 1 has restarted the count, and a later one may have or
       not (order free).
     - ``overflow``
   * - 6.7
     - A marked event built in the cycle in which an earlier header enters
       the output buffer could be given one event too many ahead of it.
     - minor
     - No fault in the design, which loads ``in_flight`` less the entering
       header. Section 7.4 now gives the arithmetic.
     - ``stalls``
   * - 6.8
     - The plan gave no clock, reset or scan hookup for the new flip-flops,
       while the trees are nearly full.
     - minor
     - Fixed. New leaves at each tree's depth and a scan chain place
       (*Run record*, section 4). Since release 2.0 the flow places these
       flip-flops with the rest of the logic.
     - ``make reset-report``, ``make check-scan-chains``, sign-off clocks
   * - 6.9
     - The row for an ECR in the first used crossing after reset promised the
       count of no ECR, which fails when an event is built before that
       crossing.
     - minor
     - Fixed in the text. The general rule applies, and events built before
       ``T`` + 1 count from reset.
     - ``reset``
   * - 6.10
     - The bound of ``in_flight`` counted the in-flight table twice and left
       out the decisions waiting for ring space and the header reads in
       flight.
     - minor
     - Fixed. About 2,060, well under the 12-bit wrap, with an assertion at
       2,100 in every run.
     - every run (assertion)
   * - 6.11
     - The edge at which a header counts was not stated, so a record entering
       just after a header-only event could show the count without it.
     - minor
     - Fixed in the text. A header counts at its write into the output
       buffer, and a record entering at a later edge sees it.
     - ``stalls``, ``config``
   * - 6.12
     - "From the marked event of the last ECR on" was ambiguous when the last
       ECR's event is still behind the record.
     - minor
     - Fixed in the text: counted from the last marked event ahead of the
       record.
     - ``overflow``
   * - 6.13
     - No run covered the ECR or ``EVENT_COUNT``, and the wrap needs 65,536
       events.
     - minor
     - Fixed. Cases in the existing runs, and a wrap bench of its own.
     - ``bcr``, ``config``, ``reset``, ``stalls``, ``overflow``, wrap bench
   * - 6.14
     - The bunch counter was said to be 0 in the BCR's crossing, a cycle
       earlier than a record can see it.
     - minor
     - Fixed in the text. It is 0 from the edge after the BCR's sampling
       edge.
     - ``bcr``
   * - 6.15
     - The count must restart in build order, not at the output: a full ring
       under back pressure across an ECR.
     - none
     - Tested. 80 events of 25 words held in the ring across two ECRs, with
       reads ahead of both marks, between them and after the drain.
     - ``overflow``
   * - 6.16
     - The new flip-flops must stay within the fanout of 8 of the reset,
       scan-enable and clock trees.
     - none
     - Tested on the ECO's layout: the reset tree's shape check, the sign-off
       fanout limit on every net, and the clock report.
     - ``make reset-report``, sign-off electrical and clocks
   * - 6.17
     - The wrap from 65,535 to 0 needs 65,536 real events, more than the
       twelve runs can send.
     - none
     - Tested in a bench of its own on the patched RTL and the ECO's final
       netlist, with a fault case.
     - ``make eco1-wrap``, ``eco1-wrap-netlist``, ``eco1-wrap-fault``

   * - 7.1
     - The spare gates' tree was grouped by count: three branches at one
       upper net reached leaves up to 1,000 µm away, about 2 mm of wire
       each, so the leaves' inputs would see far over 150 ps at the slow
       corner.
     - serious
     - Fixed in part. The tree is cut by location in tiers down from depth
       3, branches stand at their parent's nearest pin, and the gates hang
       at the depth of the ungated leaves. The clock pins of the gates and
       spare flip-flops are held to the aim. Some inputs of the new tree
       buffers stay over it and are reported (open item).
     - ``make clock-slew`` on release 1.3
   * - 7.2
     - A load on an upper net moves every sink below it, and re-hanging
       release 1.2's leaves moves their flip-flops by an unbounded amount,
       through nets that the repair may not touch.
     - serious
     - Fixed in part. Only the split leaf is re-hung, from a net within
       300 µm; re-hanging ``eco1_clock_leaf_2`` moved its loads by 157 ps in
       a trial and was dropped. Every register whose fast-corner arrival
       moves by more than 1 ps opens its data nets to the repair, and the
       fix step repairs hold in sign-off's view. The arrival change is
       recorded, not bounded.
     - ``repair`` step's arrival report, run record
   * - 7.3
     - Each inserted run adds two shift paths between clock branches of
       unrelated arrival, with hold buffers beyond the repair allowance.
     - moderate
     - Fixed. The shift links are changed nets, repaired before routing and
       by the fix step; shift-mode hold is timed by sign-off, and the
       allowance is taken from the measured repair.
     - sign-off ``slack`` (shift mode), ``make check-scan-chains``
   * - 7.4
     - Section 15.5 kept the counts of 90 groups (360 spares, 740 or 741),
       and balance does not follow from placing runs by location alone.
     - moderate
     - Fixed. Each chain takes whole groups up to its share, nearest pairs
       first, and release 1.2's flip-flops fill the rest; counts restated for
       99 groups (742 or 743).
     - ``make spare-reach`` (chains), ``make check-scan-chains``
   * - 7.5
     - A ``sg13g2_buf_4`` behind the spare gate drives eight flip-flops over
       about 250 µm, near 160 to 190 ps at the slow corner.
     - moderate
     - Fixed. The gated buffer is ``sg13g2_buf_8``.
     - ``make clock-slew`` on release 1.3
   * - 7.6
     - Pairing by repeated halving leaves sets of three, and can pair a
       lower-channel group with the upper channel's across a macro strip.
     - moderate
     - Fixed. Groups pair nearest first within 260 µm and within their
       region; a group without a partner has a gate of its own.
     - ``make spare-reach`` (flops)
   * - 7.7
     - The reach was measured straight through the macro strips, so a cell
       in a channel counted a group below the strip 128 µm away that is
       430 µm away round the mouth.
     - moderate
     - Fixed. The reach goes round the strips through the mouths, channel
       cells are reported apart, and a fault case drops a channel group.
     - ``make spare-reach``, ``spare-reach-fault``
   * - 7.8
     - The tile rule did not say which tiles get a group, and a strip of
       rows beside the keep-out had no group while a later cell there was
       out of reach.
     - moderate
     - Fixed. Every tile that holds standard-cell rows outside the channels
       gets a group; 99 groups.
     - ``make spare-reach``
   * - 7.9
     - Section 15.2 tied the gate's enable while section 15.4 drove it from a
       flip-flop.
     - minor
     - Fixed in the text.
     - none
   * - 7.10
     - The count of new clock leaves did not match the gates.
     - minor
     - Fixed in the text from the layout's rule.
     - none
   * - 7.11
     - Six AOI22 and four inverters do not hold a tenth of the patch, which
       needs about 8.5 AOI22 equivalents and 5.6 inverters.
     - moderate
     - Fixed. A group holds 8 AOI22, 6 OAI21 and 7 inverters, 36 gates.
     - ``make spare-reach`` (groups)
   * - 7.12
     - Equivalence with 396 registers and 56 clock gates that the RTL lacks
       was not addressed.
     - moderate
     - Sign-off's equivalence passes with the spares in the netlist, since
       they reach no output in function mode. A metal-only change that uses
       a spare flip-flop must name the register it stands for.
     - sign-off ``equiv``
   * - 7.13
     - A spare buffer as a new clock leaf on an existing leaf's parent would
       break the no-load rule in a metal-only change.
     - minor
     - Fixed in the text. A spare buffer serves as a clock leaf only behind
       a spare clock gate.
     - none
   * - 7.14
     - The slew aim did not say which pins it binds, and existing pins near
       a new load could get worse unseen.
     - moderate
     - The aim binds the clock pins of registers, gates and SRAMs on and
       below the ECOs' clock cells; the ECOs' buffer inputs and every other
       pin are reported by class, and a comparison against release 1.2 can
       be asked for. Pins that got worse are not bound (open item).
     - ``make clock-slew``
   * - 7.15
     - Spare flip-flops on ungated leaves would take about 1 mW of the
       1.01 mW under the power goal.
     - serious
     - The spares sit behind spare gates that the reset shuts. Case worked:
       after reset, before reset (one cycle loads the tied 0), in shift and
       in capture.
     - sign-off ``power``, ``make spare-reach`` (flops)
   * - 7.16
     - A slice cell at the edge row midway between two channel groups is
       74.2 + 118 = 192.2 µm away; a cell by the mouth reaches outside only
       round the strip.
     - none
     - Holds with 8 µm of margin; the reach is measured round the strips.
     - ``make spare-reach``
   * - 7.17
     - New clock branches by wire length with the slew at the slow corner,
       and no load on an existing leaf's parent.
     - none
     - As cases 7.1 and 7.2.
     - ``make clock-slew``, arrival report of the ``repair`` step
   * - 7.18
     - Chain balance by restitching, not by the pool's size.
     - none
     - As case 7.4.
     - ``make check-scan-chains`` chain table
   * - 8.1
     - The text counted the root gate and its buffers as one level and the
       spare gate and its buffer as two, which would put the spare
       flip-flops one stage after the ungated ones, and no check measured
       their arrival. A late clock costs hold buffers on shift paths into
       the spares and skew for a later change that uses them.
     - serious
     - Text fixed: the root gate and its buffers stand for depths 4 and 5,
       and nine cells lead to every spare and ungated flip-flop. The
       arrival is not equal: at the fast corner the spares are clocked
       146 ps after the other registers' mean (section 15.4). No check
       bounds it; a later change repairs its own hold. Open.
     - run record section 5 (r20)
   * - 8.2
     - A metal-only change that opens a spare gate gets no clock, because
       the root gate stays shut, and the flip-flop that drives the root
       enable, if used as a register, shuts the root for good.
     - serious
     - Fixed in section 15.6: a change opens the root gate too, by a
       constant (the tree then draws about 1.6 mW) or by its own enable,
       and the enable flip-flops are not for use as registers.
     - ``make spare-reach`` (root gate, enable, scan enable)
   * - 8.3
     - The top branches' inputs see 387 ps at the slow corner (run r20),
       over the 150 ps aim, and the requirements ask for the slew at every pin of
       the clock tree.
     - serious
     - None. That clause of the requirements binds where the constraints
       limit the clock-path transition, which they do not. The aim of
       section 11.7 binds at clock pins of registers, gates and SRAMs on
       and below the ECOs' cells, which stay within it. Buffer inputs over
       it are reported and stand with release 1.1's tree in
       ``signoff/pending``.
     - ``make clock-slew`` (reports buffer inputs)
   * - 8.4
     - Table 20 and the goals still counted run r19's pool, without the
       root gate, and its power.
     - minor
     - Fixed: 5,703 cells and 76,552 µm² planned; goals of at most 6,273
       added cells and 1,120,927 µm².
     - sign-off goals of release 1.3
   * - 8.5
     - ``eco1_clock_leaf_1``'s eight loads spread over 300 µm, yet five of
       them over 500 µm.
     - minor
     - Fixed: both about 600 µm, x plus y.
     - none needed
   * - 8.6
     - The slew at ``eco1_clock_leaf_2``'s input (209 ps at the ECO's
       trees step, 229 ps on sign-off's parasitics in run r20) and the reason
       it keeps its parent had dropped out of the text.
     - minor
     - Restored.
     - ``make clock-slew`` report
   * - 8.7
     - Some rules gave no measure: which pin is nearest, how far the root
       buffers stand, the distance measure of the limits.
     - note
     - Fixed where named: the pin nearest to the middle of the top
       branches, the rows above the gate, x plus y.
     - none needed
   * - 8.8
     - The text did not say in which mode hold on the shift paths into the
       spares is repaired.
     - note
     - The flow's own view times shift paths in the function-mode
       constraints, with ``scan_en`` free, so the ``buffer`` and
       ``repair`` steps mend them. Sign-off times both modes.
     - sign-off slack, mode ``shift``
   * - 8.9
     - After a scan test without a reset, the root enable may hold 1 while
       its own gate holds 0, which leaves the spare tree running until the
       next reset.
     - note
     - The integration notes (section 13) ask for a reset after scan
       test. Taking the root enable from a flip-flop that also drives its
       own gate's enable would clear it by itself; not done in this
       release.
     - none
   * - 8.10
     - The top macro strip ends at 1,638.74 µm, above the core's last row
       at 1,636.74 µm.
     - note
     - None. The macros stand 2 µm above the last row, inside the die.
     - ``make check-floorplan`` macros
   * - 8.11
     - A reset leaf serves the flip-flops of a pair of groups, which can
       stand 260 µm apart, not close together.
     - note
     - None. The reset-noise check covers the new leaves.
     - ``make reset-noise``
   * - 9.1
     - A timed-out link sent its backlog of stale header-only fragments one
       a cycle, and each of its late heads took a decision that built
       nothing. No event was built for 63 cycles, and the other links lost
       whole fragments at full header queues.
     - serious
     - Fixed. Bad heads of timed-out lanes no longer stop a build. They are
       discarded as the event is built, and the lane's fragment is empty
       and flagged (*Event Builder Interface*, section 7.3).
     - none
   * - 9.2
     - The late head rule measured its reach against the expected tag,
       which trails the arrivals by up to 14 crossings after a pressure
       timeout. A link lagging a steady 16 crossings joined again and timed
       out 83 times in 180 crossings, and each other link dropped 90 words
       instead of about 10.
     - serious
     - Fixed. A late head lets a lane join again only while some waited-for
       lane has no queued header beyond its held heads, and its reach is
       held to ``ALLOC_TIMEOUT`` / 3 - 2 crossings (cases 10.4 and 10.6).
     - none
   * - 9.3
     - A header sent 16 crossings early on the only enabled link built 16
       empty events at once, and the link's real headers then moved the
       expected tag back, so tags were built twice. With eight links and two
       words per crossing, the early head's lane drained 16 late heads
       behind it and the others dropped words.
     - serious
     - Fixed. An early or far head whose link's next header is older is
       stray and discarded, and an early head counts only once the next
       header of its link confirms it (*Event Builder Interface*, section
       7.1).
     - ``tags`` (``early_head``)
   * - 9.4
     - Early heads neither ran the timer nor started a decision, so with the
       only waited-for lane silent and another link back early, or after
       reset with first tags 1 to 32, no decision was ever taken.
     - serious
     - Fixed. The timer runs on any head again. An unconfirmed early head
       counts as no head, and no head is stray or unconfirmed before the
       first decision.
     - none
   * - 9.5
     - A link backlogged by more than ``TAG_WINDOW`` at reset set the
       expected tag at the first decision, and the other seven links' heads
       were far and discarded at every decision.
     - serious
     - Fixed at the next decision. The first decision still follows the
       oldest head, but the seven far heads then outnumber the one usable
       head, and the expected tag follows them (case 11.6). The backlogged
       link's heads are then late, and it joins again as section 7.2 of
       *Event Builder Interface* gives.
     - none
   * - 9.6
     - A timed-out lane's late head could set the target of a move of the
       expected tag, so tags were built again with only that link's data.
     - minor
     - Fixed. The target is taken from the voting lanes only.
     - none
   * - 9.7
     - A decision with only error heads could move the expected tag to no
       tag, and a first decision with only error heads had no reference.
     - minor
     - Fixed. A move needs a late or far head of a voting lane, and a first
       decision with only error heads discards them and leaves the next
       decision as the first.
     - ``tags``
   * - 9.8
     - At ``FIFO_DEPTH`` 6 the pressure level of 10 entries broke the lags
       of Table 9, and the burst figure was 6 words.
     - minor
     - Fixed. ``FIFO_DEPTH`` is 8, 10 or 12, and the RTL refuses 6.
     - elaboration check
   * - 9.9
     - The eight words dropped behind a single 62-word fragment did not
       follow from the derivation, which left out the stop of the in-flight
       table.
     - minor
     - Fixed in the text. The figure is dropped, and the stop is derived
       (*Event Builder Specification*, section 8.2).
     - ``bursts``
   * - 9.10
     - Up to 33 fragments can lie between a decoder and its lane at depth
       12, not fewer than 32.
     - text
     - Fixed in *Event Builder Specification*, section 5.1.
     - none needed
   * - 10.1
     - A timed-out link's backlog of stale headers filled its own header
       queue, and the pressure condition then built each event as soon as
       the first links' heads arrived, timing out a healthy link that came
       a cycle later at every event.
     - serious
     - Fixed. The pressure condition counts only waited-for lanes.
     - none
   * - 10.2
     - With a dead waited-for lane, another link that came back with far or
       late tags had every head discarded, and no event was built again
       until software disabled the dead link.
     - serious
     - Fixed. The second decision in a row on the timer or the pressure
       condition that finds bad heads of voting lanes and no usable head
       times out the silent lanes. A lone stale header during a pause still
       costs only itself.
     - none
   * - 10.3
     - As case 9.5, and in normal running when seven links jump and one does
       not: the seven links' far heads are discarded beside the usable head
       of the eighth.
     - serious
     - Fixed (case 11.6).
     - none
   * - 10.4
     - While one link lagged three crossings, every other waited-for lane
       held queued headers, and a link back from a timeout one cycle behind
       the slowest never joined again.
     - serious
     - Fixed. The late head rule needs only some waited-for lane without
       queued headers.
     - none
   * - 10.5
     - With two links, a lane that joined again on a late head presented
       another late head beside a tag error of the other link, and the
       expected tag moved back, so two tags were built twice.
     - serious
     - Fixed. A lane that joined on a late head has no vote on a
       resynchronization until it presents a usable head.
     - none
   * - 10.6
     - With ``ALLOC_TIMEOUT`` = 18 and a link lagging 10 crossings, the link
       joined and timed out again in a loop, and the others stalled nine
       crossings each time. The 18 cycles of section 8.3 also left out
       link 0, which needs 15.
     - serious
     - Fixed. The reach is at most ``ALLOC_TIMEOUT`` / 3 - 2 crossings, and
       section 8.3 gives 15 cycles for link 0.
     - none
   * - 10.7
     - The text pushed an assignment into every lane's queue at every event,
       so a lane busy with a 62-word fragment would stop the builder after
       four events and cost the others headers at depths 8 and 12.
     - serious
     - Fixed in the text: only lanes with a head at the decision get an
       assignment, as the RTL does. The case of 62-word fragments in a row
       runs at depths 8 and 12.
     - ``long_depth`` at depths 8 and 12
   * - 10.8
     - A header replaced by a tag error left the next head early and
       unconfirmed for a crossing, which delayed the event by a crossing
       and, with two words per crossing, cost link 0 words.
     - minor
     - Fixed (case 11.7): the tag error is discarded as the event is
       built, and the next head then matches.
     - none
   * - 10.9
     - "Whatever its skew" did not hold beyond 39 cycles.
     - minor
     - Fixed in the text, which gives the reach.
     - none needed
   * - 10.10
     - Four text faults: the cycle from which a rejoined lane is waited
       for, a re-enabled link's late head, Table 10's row on usable and bad
       heads, and a tag-error second header behind a far head.
     - text
     - Fixed in *Event Builder Interface*, sections 7.1, 7.2, 7.4 and 12.
     - none needed
   * - 11.1
     - A timed-out link that sent 30 stale header-only fragments back to
       back filled its own header queue, lost one head per event and took
       three, and its correct headers then stayed beyond the reach for good.
     - serious
     - Fixed. In every cycle without a decision the bad heads of timed-out
       lanes are discarded, so the backlog drains as fast as it arrives.
     - none
   * - 11.2
     - A late 62-word fragment on a timed-out lane is discarded only as its
       words arrive, and four more discards fill the lane's assignment queue,
       which stops every decision for about 55 cycles. The other links then
       lose whole fragments, about 9 at depth 8 and 2 at depth 12.
     - serious
     - Not fixed in this release. The lane would have to drop a discarded
       fragment's words by sequence number and move on. The case of 62-word
       fragments in a row runs at depths 8 and 12, and its result stands in
       the open items.
     - ``long_depth`` at depths 8 and 12
   * - 11.3
     - With early heads left out of the pressure condition, links that came
       back early after a pause beside a dead waited-for link waited for the
       timer, and each lost about five whole fragments.
     - serious
     - Fixed. The pressure condition counts a confirmed early head again.
       A single early header is stray once its link's next header arrives,
       so it cannot fill its queue.
     - none
   * - 11.4
     - A timed-out link that came back far, 50 crossings after the only
       other link died, had every head discarded, and the dead lane never
       timed out.
     - serious
     - Fixed. The dead-lane rule also acts on two decisions in a row that
       judge no head of a waited-for lane.
     - none
   * - 11.5
     - A waited-for link that sent 60 stale header-only fragments back to
       back took every decision, and the timer never ran.
     - serious
     - Fixed. The timer also counts while a waited-for lane holds a late
       head, and once the wait has expired the event is built with the late
       heads discarded and their lanes timed out.
     - none
   * - 11.6
     - The first decision after reset followed a link 40 crossings behind,
       and pressure later timed out the seven other links for good.
     - serious
     - Fixed. When more voting lanes hold far heads than usable ones, the
       expected tag follows the far heads.
     - none
   * - 11.7
     - A header with a corrupted tag took a decision of its own, and the
       next head then waited for its confirmation, which delayed the event
       by two crossings.
     - minor
     - Fixed. Error, far and stray heads are discarded as the event is
       built.
     - none
   * - 11.8
     - A link that sent two stale headers during a pause of the others timed
       them out by the dead-lane rule, and each lost two fragments.
     - minor
     - None. Two bad headers in a row during a pause are what a link that
       came back alone sends, and the rule must act on two decisions.
     - none
   * - 11.9
     - With every waited-for lane rejoined on a late head, all of them
       voted, and one of them could move the expected tag back.
     - minor
     - Fixed. A lane that rejoined on a late head never votes until a
       usable head, and with no voting lane the expected tag stays.
     - none
   * - 11.10
     - The reach of ``ALLOC_TIMEOUT`` / 3 - 2 crossings was shorter than the
       wait that the timer allows.
     - minor
     - Fixed. The reach is (``ALLOC_TIMEOUT`` - 1) / 3 crossings.
     - none
   * - 11.11
     - Three text faults: heads judged before a decision, the bad heads of
       the first outcome against Table 10, and section 8.2's rejoin rule.
     - text
     - Fixed in *Event Builder Interface*, sections 7.2 and 7.3, and *Event
       Builder Specification*, section 8.2.
     - none needed
   * - 12.1
     - A link whose tags ran 16 crossings ahead (a bit-4 upset of its bunch
       counter) kept a confirmed early head, its queue reached the pressure
       level, and pressure built events without the seven correct links,
       which then stayed beyond the reach for good.
     - serious
     - Fixed. The pressure condition counts a lane only while its head
       matches the expected tag.
     - none
   * - 12.2
     - The dead-lane rule timed out seven paused links when one link sent
       two stale headers during the pause, and a third stale header could
       then move the expected tag back.
     - serious
     - Fixed. The rule needs at least as many bad heads as silent lanes at
       both decisions.
     - none
   * - 12.3
     - A single stale header from a dead, timed-out link brought its lane
       back into the wait, and the other links stalled until pressure and
       dropped about eight words each.
     - serious
     - Fixed. A late head lets its lane join again only with a newer header
       held behind it, and counts as no head until that header arrives.
     - none
   * - 12.4
     - A bogus early header was confirmed by any newer header behind it, or
       by a tag error: after a pause it held off the far-majority move, and
       on a single enabled link it stepped the expected tag through empty
       events and led to tags built twice.
     - serious
     - Fixed. Only a newer early header confirms an early head, and any
       other header behind it, a tag error included, makes it stray.
     - none
   * - 12.5
     - A waited-for lane whose late heads lay beyond the reach got a
       discard-only decision for each of them, and the others waited until
       pressure.
     - minor
     - Fixed. A late head beyond the reach is discarded as the event is
       built, and its lane times out.
     - none
   * - 12.6
     - A bad header sent just ahead of the link's correct header was
       discarded as the event was built, so the correct header came late and
       was lost as well.
     - minor
     - Fixed. An error, far or stray head with a second header held gets a
       discard-only decision, so the second header can still make the event.
     - none
   * - 12.7
     - Six text faults: heads discarded outside decisions, Table 10 against
       section 7.3, bad heads missing from Table 7 and section 7.5, the sweep
       of disabled links, the silent-link row of Table 9 after reset, and
       the bank of each fragment in a burst.
     - text
     - Fixed in *Event Builder Interface*, sections 7.1 to 7.5, 9 and 12,
       and *Event Builder Specification*, section 8.1.
     - none needed
   * - 13.1
     - With pressure only from matching heads, the timer alone ended some
       waits: after reset with link 7 unconnected each other link lost about
       four whole fragments, and a link that came back far beside a dead
       link lost about 24.
     - serious
     - Fixed. Before the first decision any waited-for lane's queue counts,
       and after it a lane whose head matches, or is late or far with a
       newer header behind it.
     - none
   * - 13.2
     - A link that repeated a header with a tag error every cycle got a
       discard-only decision for each, and the text timed out only lanes
       with late heads at the build that ended the wait.
     - serious
     - Fixed in the text. A build that ends the wait times out every lane
       whose head would have got a decision of its own, as the RTL does.
     - none
   * - 13.3
     - A single early header from a dead, timed-out link stayed unconfirmed
       until its tag came due, then matched, and the lane was waited for
       again until pressure.
     - serious
     - Fixed. A timed-out lane's early head that was never confirmed is
       stray once its tag comes due.
     - none
   * - 13.4
     - A header replaced by a late tag within the reach took a decision of
       its own, and the next head then waited a crossing for its
       confirmation, so the event came two crossings late.
     - serious
     - Fixed. A decision with a usable head builds the event without
       waiting for a confirmation, with the early link's fragment empty and
       flagged and its head kept.
     - none
   * - 13.5
     - With one link lagging four crossings and another sixteen, the second
       joined again through the first one's empty queue, stalled the others
       until pressure, and timed out again, about every 12 crossings.
     - serious
     - Not fixed in this release. The allocator sees only a queue's pressure
       level, not its fill, so it cannot bound the lag it takes on. Listed
       in the open items.
     - none
   * - 13.6
     - With two links, two stale headers during a long pause timed out the
       other link under the dead-lane rule.
     - minor
     - Fixed. The rule counts only bad heads with a newer header held
       behind them.
     - none
   * - 13.7
     - A stale header far behind, sent just ahead of the link's correct
       header, was discarded with the event and cost the correct fragment,
       and the text left open from which decision a joining lane counts.
     - minor
     - Fixed. Such a head gets a decision of its own when the next header
       is newer and not late, and a lane that joins is waited for from the
       next decision.
     - none
   * - 13.8
     - A late head can join only once the next header is held, so the join
       limit is 36 cycles, not 39.
     - text
     - Fixed in *Event Builder Interface*, section 7.2.
     - none needed
   * - 13.9
     - An early head at ``d`` = ``TAG_WINDOW`` always has a far header
       behind it and is stray, so a jump of exactly ``TAG_WINDOW`` costs
       every link one fragment.
     - minor
     - Fixed in release 2.1 (case 14.3).
     - ``window_jump``
   * - 13.10
     - The order of the sweep's discards against assignments of an event
       already decided was not given.
     - minor
     - None needed. The sweep's discards pass through the same in-order
       pipeline as the decisions, which the text now states.
     - none needed
   * - 13.11
     - Table 9's note claimed every case at every depth, but link 0's
       figures and the burst figure change with the depth.
     - text
     - Fixed: the note speaks of the cases that promise no loss.
     - none needed
   * - 13.12
     - With pressure only from matching heads, the dead-lane rule could
       never act on a pressure decision.
     - text
     - None needed after case 13.1.
     - none needed
   * - 14.1
     - A timed-out link that came back two cycles ahead of the others had
       a stray head that matched. The build both wrote and discarded it, its
       event waited for words that never came, and after crossing 60 no
       event left the block (59 of 120 tags never built).
     - serious
     - Fixed. Only usable heads are written, and a stray head is bad even
       when it matches (Table 8).
     - ``stray_match``
   * - 14.2
     - In the cycle after a head was taken from a full head register, the
       second entry was empty however long ago the next header had arrived.
       A tag error one cycle ahead of a link's correct header then cost the
       correct header as late, and beside a dead link seven far heads drew
       pressure decisions in pairs that never met the dead-lane rule (287
       of 300 tags lost).
     - serious
     - Fixed. The head register takes the next header of the header queue
       in the cycle in which its head is taken.
     - ``second_header``
   * - 14.3
     - As case 13.9: a jump of all links by exactly ``TAG_WINDOW`` cost each
       link its first fragment after the jump.
     - minor
     - Fixed. A newer second header up to ``TAG_WINDOW`` + 1 confirms an
       early head.
     - ``window_jump``
   * - 14.4
     - A timed-out link that comes back 3 or 4 cycles ahead of the last
       other link has each head early while it is held alone, and stray
       once it matches, so it never rejoins. Probe, header-only: 0 of 100
       fragments after its return with leads of 3 and 4 cycles, and with a
       lead of 2 beside one other link a cycle late. With one channel word
       per crossing the link came back (98 to 100 of 100), where the model
       of the written rules expects strays, because the text leaves the
       cycle of a decision free within its bounds.
     - serious
     - Fixed in release 2.3. Such a head is checked as an early head once
       it comes due and counts as no head until the link's second header
       is held (*Event Builder Interface*, section 7.1).
     - ``lead_rejoin``
   * - 14.5
     - A single link whose tags run 15 to ``TAG_WINDOW`` crossings ahead of
       the others keeps its early heads until they match, and its full
       header queue then meets the pressure condition before the other
       links' heads arrive. The other seven lanes time out and do not come
       back. Probe, header-only or one word per crossing, 120 crossings:
       104, 100, 89 and 88 fragments of each other link missing at 15, 20,
       31 and 32 crossings ahead, none at 33. Case 14.3's fix adds a lead of
       exactly ``TAG_WINDOW``, whose heads were stray before and cost only
       that link's fragments.
     - serious
     - Fixed in release 2.3. The pressure condition needs at least half of
       the waited-for lanes that are not quiet (*Event Builder Interface*,
       section 7.2).
     - ``lone_ahead``
   * - 14.6
     - A jump of all links by up to ``TAG_WINDOW`` builds the tags skipped
       as empty events, one a decision, while the words after the jump wait
       in the FIFOs. Probe, one word per crossing: none dropped at jumps of
       7 and 15, 5 to 7 per link at 31 and 32, each flagged, no fragment
       lost.
     - minor
     - None in the design. Table 9 gives the outcome.
     - ``window_jump``
   * - 14.7
     - Seven links jump while an eighth is dead and still waited for. Far
       ahead (64 crossings) each healthy link loses two tags and one flag
       before the dead-lane rule acts. Inside the window (16 and 32
       crossings) early heads do not count for the pressure condition, the
       timer ends the wait only after the header queues overflow, and each
       healthy link loses 12 and 17 fragments (``LINK_STATUS[5]``).
     - serious
     - Fixed in release 2.3 for jumps inside the window by the early
       condition (*Event Builder Interface*, section 7.2). The far jump's
       two tags a link stay as they were, since the dead-lane rule needs
       two decisions.
     - ``dead_jump``
   * - 14.8
     - A bogus early header one crossing before a link's correct header,
       when that header reaches its pin a cycle after the others', is
       counted as a head by the decision, and the correct header then
       comes late and is lost.
     - minor
     - None. A decision does not wait for a confirmation (case 13.4).
     - probe only
   * - 14.9
     - With one link enabled, a jump beyond the window costs the first
       fragment after the jump.
     - minor
     - None. A single voter moves the expected tag only at the second
       decision in a row, so that one stale header never moves it
       (*Event Builder Interface*, section 7.3).
     - probe only
   * - 14.10
     - Table 8 had no stray class, Table 10 left out the end of the wait by
       the timer or the pressure condition, the text did not say whether a
       lane with an unconfirmed early head times out, and the rejoin's
       backlog condition was unclear about the headers held at the
       allocator.
     - text
     - Fixed in *Event Builder Interface*, sections 7.1 and 7.2, Tables 8
       and 10.
     - none needed
   * - 14.11
     - The text did not say in which cycle a timed-out lane's head counts
       as having come early.
     - text
     - Fixed in *Event Builder Interface*, section 7.1.
     - none needed
   * - 15.1
     - The box only moves the repeaters between ``rst_n`` and the reset
       tree's root from the port's net to the synchronizer's output, so the
       assertion would gain only one clear-to-output arc, and the recovery
       path grows by the wire it takes over.
     - minor
     - None needed. The layout with the box measured about 1 ns less to the
       last register output (*Run record*, section 7.6), and the recovery
       slack is part of the sign-off's timing, which passed.
     - ``make reset-assertion``, sign-off
   * - 15.2
     - A box centred on a pin east of 755.76 µm would reach the west macro
       column's halo.
     - minor
     - None needed. ``rst_n`` lies at 738.72 µm, so the box ends at
       758.72 µm.
     - none
   * - 15.3
     - The assertion figures of section 11.8 come from run r20 and the tree
       counts from release 1.1.
     - text
     - Not changed. The text names the run of each figure, and the *Run
       record*, section 7.6, gives release 2.1's.
     - none needed
   * - 16.1
     - The head register holds two headers whenever the header queue holds
       one, so a full queue's head never leaves for a free entry, and the
       rule read as if a full queue could still take a header. It named
       only the decision's pop, while the sweep also takes heads.
     - minor
     - Fixed in *Event Builder Interface*, section 6 and Table 10, and
       *Event Builder Specification*, section 5.1: a full header queue
       takes no header, and a head that leaves it for a decision or the
       sweep frees an entry from the next cycle on.
     - ``queue_full``
   * - 16.2
     - In section 6 of the interface the FIFO's "otherwise" followed the
       header queue's sentences.
     - text
     - Fixed: the FIFO's sentences stand together, the header queue's in a
       paragraph of their own.
     - none needed
   * - 16.3
     - Whether a header that reaches a full queue is kept depends on the
       cycle of the decision that frees it, which the ports do not show.
       With every queue full behind a stalled readout, one cycle decides
       whether a tag is lost on all links. The rule of release 2.1 had the
       same dependence one cycle later.
     - minor
     - Not changed. The rule is exact in cycles. The bench's
       ``queue_full`` run derives the decision's cycle from the documented
       latencies, in a case that the allocation timer decides. No bound
       from port events is given.
     - none
   * - 16.4
     - The pressure condition counts no early head, so seven links that
       jump ahead within the window beside a silent waited-for link wait
       for the allocation timer, and about eight fragments a link are
       discarded at full header queues. This is case 14.7 again, outside
       the change.
     - minor
     - Fixed in release 2.3, as case 14.7.
     - ``dead_jump``
   * - 17.1
     - The early condition as reviewed timed out a link that was only a few
       cycles behind the others when all links jumped by 2 or 3 crossings.
       Its head was held alone while early, so it then counted as no head
       when it came due, and the link lost fragments with data. Probe, link
       7 five cycles behind, one word per crossing: 5 fragments lost at
       jumps of 2 and 3, none at 16, none in release 2.2.
     - serious
     - Fixed. Only quiet lanes may lack a head when the early condition
       holds. A lane without a head is quiet when it had none at the last
       decision either, or once the allocation timer has reached 6
       (*Event Builder Interface*, section 7.2). The probe then lost none.
     - ``slow_jump``
   * - 17.2
     - With the pressure condition on half of all waited-for lanes, three
       links sending beside five stopped ones could not meet it, and the
       timer ended the wait only after their queues had overflowed. Probe,
       header-only: each of the three links discarded fragments at its full
       header queue (``LINK_STATUS[5]``) with the five stopped after 10
       crossings and with the five silent from reset; release 2.2 lost none.
     - minor
     - Fixed. Quiet lanes do not count towards the half (*Event Builder
       Interface*, section 7.2). The probe then lost none.
     - ``quiet_links``
   * - 17.3
     - With two waited-for lanes, one link whose tags run ahead is half of
       them, and the pressure condition times out the other lane, so the
       text's claim that such a link costs only itself does not hold.
     - text
     - Fixed. The text limits the claim to three or more waited-for lanes
       and gives the case of two, which cannot be told apart from a lag.
     - none
   * - 17.4
     - The text did not say what becomes of a dead link's single early
       header that stays unconfirmed after it comes due.
     - text
     - Fixed. It stays unconfirmed while late within the reach, and the
       sweep then discards it as late (*Event Builder Interface*,
       section 7.1).
     - none
   * - 17.5
     - With the half rule, the pressure trigger of the lag case fires when
       the fourth-fullest queue reaches ``P``, so skew between the other
       links shortens the margin of two entries in *Event Builder
       Specification*, section 8.2.
     - minor
     - None. In that case the other links' queues fill alike, and a skew of
       a few cycles costs less than one entry.
     - none
   * - 18.1
     - The early condition on two lanes times out links that have only
       paused. Links 0 and 1 run 20 crossings ahead while links 2 to 7 send
       a 10-word fragment, so their next header comes 10 cycles late: links
       2 to 7 are quiet after 6 cycles, time out, and lose every later
       fragment while links 0 and 1 stay ahead. If those two come back to
       the correct tags, the expected tag moves back and 20 tags are built
       twice. The rule before needed the early lanes to outnumber the
       others and waited.
     - serious
     - None. A jump of up to 32 crossings beside four or more silent links
       is lossless only if the wait ends within about 15 cycles at
       ``FIFO_DEPTH`` 8, and a lane that has paused cannot be told from a
       dead one that soon. Open (the same as 19.3).
     - none
   * - 18.2
     - In the first form of the far-head rule, lanes timed out after two far
       heads before most links had jumped: links 0 and 1 jump by 100 at
       crossing 20, link 2 at 21 and links 3 and 4 at 22, and the five
       never come back, where the rule before followed them at crossing 22.
     - serious
     - Fixed. The timeout was replaced by the kept far heads, and a head
       more than 14 crossings ahead is never kept, so such jumps are
       followed as before. Not run.
     - none
   * - 18.3
     - A single link whose tags run ahead still ends a wait on the pressure
       condition while all other lanes are quiet, for example behind a
       10-word fragment on each of them, and they time out. The new text
       said that such a link waits for the timer. The rule dates from
       release 2.3.
     - serious
     - Text fixed (*Event Builder Interface*, section 7.2 gives the case).
       The rule is unchanged. Open (the same as 19.2).
     - none
   * - 18.4
     - In the first form, two far headers in a row from a link whose headers
       arrive one or two cycles after the others' cost four fragments.
     - minor
     - Replaced by the kept far heads, under which the same case costs
       three (case 19.7).
     - none
   * - 18.5
     - The new row of Table 9 gave outcomes that do not hold at the reset
       value of ``TAG_WINDOW``, for gaps longer than about 14 crossings, or
       with windows of 2 and 3, and it left out the channel words.
     - minor
     - Fixed in the text. The row covers gaps of up to 12 crossings, gives
       the channel words, and the bench runs windows of 0 to 5, 10, 11 and
       18 (gap_return).
     - ``gap_return``
   * - 18.6
     - "Two or more lanes" in the early condition did not say waited-for
       lanes.
     - text
     - Fixed (*Event Builder Interface*, section 7.2).
     - none
   * - 18.7
     - The text did not say whether an unconfirmed early head starts the
       allocation timer, on which the cycle of the early condition hangs.
     - text
     - None. An unconfirmed head counts as no head, and the timer counts
       only while some enabled lane has a head.
     - none
   * - 19.1
     - A link whose tags jump 40 crossings ahead alone and stay there had
       its next far head kept. Its header queue filled behind it, and once
       the head came due its queue alone met the pressure condition with
       two links enabled, or while the others paused, and timed out the
       links in step for good.
     - serious
     - Fixed. A far head is kept only up to 14 crossings ahead (*Event
       Builder Interface*, section 7.1). The lone_ahead run has link 4 33
       crossings ahead beside seven links. The case with two links has no
       run.
     - ``lone_ahead``
   * - 19.2
     - As case 18.3, with a lead of 16 and a pause of four crossings on the
       other seven links.
     - serious
     - As case 18.3. Open.
     - none
   * - 19.3
     - As case 18.1, with links 6 and 7 jumping by 16 while links 0 to 5
       pause for 15 cycles.
     - serious
     - As case 18.1. Open.
     - none
   * - 19.4
     - A kept far head counts as no head, so it keeps the far heads of most
       links from moving the expected tag: a jump by 40 spread over two
       crossings, or one far header before a pause of all links, was no
       longer followed.
     - serious
     - Fixed in part. Heads more than 14 crossings ahead are not kept, so
       both cases of the report are followed as before. A jump of most
       links by at most 14 crossings beyond a window below 14, spread over
       two crossings, is still held back while the first lanes keep their
       heads. Open for that case.
     - none
   * - 19.5
     - Five or more links back in step from a common gap longer than the
       window outvote the others, and the others' queued headers of the gap
       are discarded as late.
     - serious
     - None in this release. The rule of section 7.3 dates from release
       2.0. Open.
     - none
   * - 19.6
     - The outcome of the gap holds only for gaps up to about 14 crossings.
       Longer gaps meet the pressure condition first, and at the reset value
       of ``TAG_WINDOW`` no head is ever far after a gap.
     - minor
     - Fixed in the text (*Event Builder Interface*, section 7.1 and
       Table 9, and *Event Builder Specification*, section 8.2).
     - ``gap_return``
   * - 19.7
     - Two far headers in a row from a link whose headers arrive two cycles
       after the others' cost three fragments.
     - minor
     - None. Open.
     - none
   * - 19.8
     - A tag error behind a kept head makes it stray once it is early, so
       the correct fragment is lost too. The confirmation rule of early
       heads gives the same.
     - minor
     - None. Open.
     - none
   * - 19.9
     - The list of missing fragments in *Event Builder Interface*, section
       7.5, did not name a kept head.
     - text
     - Fixed.
     - none
   * - 19.10
     - The text left open whether a kept lane times out at a decision on the
       timer or the pressure condition, whether a timed-out lane keeps far
       heads, whether a kept head counts for the pressure condition or is
       discarded by a decision without a usable head, and whether reset
       clears the mark.
     - text
     - Fixed. A kept head is kept as an unconfirmed early head is, so its
       lane does not time out, only waited-for lanes keep heads, a kept head
       is not judged, and reset clears the mark (section 7.1).
     - none

The third round also recomputed the area and floorplan arithmetic, the pins
per edge, the port and path budgets, the reset release, the free space against
issued reads, the streaming of the output buffer, the range of the sequence
numbers and the event rate, and found no fault there.

The fifth round also worked a configuration write beside a hardware status
set, a status clear in the cycle of a set, a read while one is pending, a
read-back taken without a configuration word, the read-back values, long idle
stretches on a link, a disable or flush while idle, configuration on a
disabled link 0, scan shift and capture, and the reset, and found no
functional fault. Every gated register changes only in the cycles in which
its gate is open.

The fourth round also checked the sink counts against the rest of the
specification, the sum of the derivation, the fanout at every level of the
reset tree, the minimum reset length and the renumbered tables, and found no
fault there.

The sixth round also worked a read-back around the marked header with the
output stalled and free, a marked header at the count of 65,535, an ECR at
reset release and a reset with a mark pending, the ECR's path from the
``bx_clk`` capture into ``clk``, an ECR in the crossing after a BCR and an ECR
with the ring full for thousands of cycles, and found no other fault.

The seventh round also worked a metal-only change that opens a pair's gate
by a tie-high enable (the unused flip-flops load 0 and only add clock
power), the tie fanout, the group and goal arithmetic and the gate's enable
before reset and in capture, and found no other fault.

The eighth round also worked function mode after reset, scan shift and
capture, power-up before reset, a reset of one domain in traffic, the root
enable's timing, the tree counts, the pairing, the chain arithmetic, the
group contents, the tiling and a metal-only change that uses only gates,
buffers or diodes, and found no other fault.

Rounds 9 to 13 also worked, each on the rules as they then stood, a link
back from a timeout 1, 2, 3, 5 and 40 cycles behind, a link 20 crossings
behind, one stale, early, far or error header with eight, two and one links,
in steady traffic and during a pause, all links jumping forward or back, a
ring-full overflow, 62-word fragments at depths 8 and 12, disables and
enables during these, and the first decision after reset, and found no other
fault.

Round 14 also worked jumps of all links by ``TAG_WINDOW`` - 1 to
``TAG_WINDOW`` + 1 and by 2 x ``TAG_WINDOW`` at windows of 32 and 5, a
single link jumping just past the window, a bogus header at the end of the
window followed by the link's correct header or by a far jump, a timed-out
link back two cycles ahead beside aligned links, a tag error or far header
one to three cycles ahead of a correct header beside a link up to four
cycles late, back-to-back decisions after a lag of 13 crossings, one link
enabled, the first decision after reset, one event per crossing and the
lag rows of Table 9, and found no other fault.

Round 16 also worked the pressure level of 14 at each ``FIFO_DEPTH``, a
silent link after reset beside continuous traffic, a dead lane followed by
two discard decisions and a resynchronization, 62-word fragments in a row
with the in-flight table full, a timed-out link sending stale headers at one
a cycle, header-only fragments at one a cycle with a decision every cycle, a
full ring, in-flight table or assignment queue, flush and disable, the status
bits and the flag of the next event, the pressure count against the late
pop, and the figures of Tables 8 and 9 and sections 8.1 to 8.5 of the
specification. It found the loss bounded by one fragment a link for each
time a queue fills, against the rule of release 2.1, and no other fault.
The silent link after reset, whose queue reaches 16 one cycle before the
first pop in its estimate, has no bench run of its own.

Round 17 also worked a timed-out link back 1 to 6 cycles ahead of the
others and 1 to 6 behind, header-only and with channel words, one or two
links whose tags run 5, 15, 32 and 33 crossings ahead, the lag rows of
Table 9 with one, two and four links lagging and with two links enabled,
all links jumping with 0 to 3 cycles of skew, seven links jumping by 1, 16
and 32 beside a dead link and by 16 and 32 beside a slow one, the first
decision after reset, a disable and enable, one event per crossing and the
read latency, and found no other fault.

Round 18 also worked the issue's cases of a gap at windows of 0, 1, 5 and
10 and of jumps beside silent links, a single far header with the link's
headers up to two cycles late, far headers followed by a gap, two links
enabled, windows of 0 and 255, the first decision after reset, the sweep and
disabled links, and found no other fault. Round 19 also worked a single far
header 40 or 1,000 crossings ahead, in step and two cycles late, two far
headers in a row in step, a far header before a gap or a tag error, gaps
of up to 14 crossings in step and up to three cycles late, four links back
from a common gap, most links jumping beyond the window at one crossing,
the first decision after reset, two links enabled, disabled links, the
early condition with two, three and four links jumping by 1, 16 and 32
beside silent links, a single link jumping within the window beside
pausing links, and a link a few cycles behind a jump, and found no other
fault.

The cases marked none or probe only in the last column have no bench run of
their own. The bench runs the cases that each change was asked to cover
(``tags`` with ``early_head``, ``stale``, ``rejoin``, ``stray_match``,
``second_header``, ``window_jump``, ``lead_rejoin``, ``lone_ahead``,
``dead_jump``, ``slow_jump`` and ``quiet_links``, and ``long_depth``).
