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


2 Cases
=======

Table 1 lists every case with its severity, the fix or the reason for none,
and the testbench run (``+test=``) or flow run that covers it. Cases 1.1 to
1.11 come from the first round, and cases 2.1 to 2.6 from the second round
against the corrected plan.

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
     - Fixed. The FIFO depth is derived from this case (12). Bank
       interleaving on the low address bits is kept.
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
