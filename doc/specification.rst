=============================
Event Builder Specification
=============================

1 Design
========

The event builder ``evb`` merges the zero-suppressed fragments of eight
front-end links into whole events and streams them to the uplink serializer of
the calorimeter readout concentrator. Every link delivers one fragment per
bunch crossing, a header word followed by up to 62 kept channel words. The
builder checks each fragment's bunch-crossing tag, buffers its channel words,
reserves a contiguous region of a 2,048-word ring buffer for each event and
writes the fragments there in link order behind a one-word event header. The
readout streams complete events in order over a valid/ready interface, one
64-bit word per cycle.

The block sustains one event per bunch crossing, which is three core cycles.
It accepts one word per link per cycle and drains one 64-bit word per cycle.
Configuration arrives in band on link 0, and read-back records return in the
output stream.

The block is implemented in IHP SG13G2 with the kit's standard cells and eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, at 120 MHz. It is one flat level. The
requirements plan about 29,000 standard cells as placed, and the design places
about 51,500 (section 4.1). A hardened partition at this size would add abstract
views and port budgets without shortening a run, so no level other than
``evb`` exists and no timing step across levels is needed.

Table 1 gives the names that the constraints, the sign-off configuration and
the scripts share.

.. table:: Table 1. Shared names

   ==================================  ==============================================
   Item                                Name
   ==================================  ==============================================
   Level and top module                ``evb``
   Clocks (constraint name = port)     ``clk``, ``bx_clk``
   Modes                               ``func``, ``shift``
   Port prefixes                       ``link_``, ``fcmd``, ``out_``, ``scan_``
   Scalar ports                        ``clk``, ``bx_clk``, ``rst_n``
   Sizing parameter                    ``FIFO_DEPTH`` = 8 (8, 10 or 12)
   ==================================  ==============================================


2 Ports
=======

Table 2 summarizes the ports by group. The full port table, the word formats
and the register map are given in *Event Builder Interface*, sections 1 to 4.

.. table:: Table 2. Port groups

   ===============  ==================================================  =====
   Group            Ports                                               Edge
   ===============  ==================================================  =====
   Clocks, reset    ``clk``, ``bx_clk``, ``rst_n``                      north
   Fast commands    ``fcmd[3:0]``                                       north
   Links            ``link_valid[7:0]``, ``link_data[255:0]``           west
   Output           ``out_data[63:0]``, ``out_valid``, ``out_last``,    east
                    ``out_ready``
   Scan             ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,      south
                    ``scan_out[15:0]``
   ===============  ==================================================  =====

Every input except ``rst_n``, ``out_ready`` and the scan controls is sampled
by a register placed at its pin, and every output comes from a register.
``out_ready`` drives the output buffer's head load and pop directly, because a
registered ready would either lose or repeat a word whenever the serializer
stalls. No combinational path leads from ``out_ready`` to an output.


3 Clocks, resets and modes
==========================

3.1 Clocks
----------

``clk`` runs at 120 MHz with a period of 8.333 ns. ``bx_clk`` is the bunch
clock from the same PLL. Its period is 24.999 ns, exactly three ``clk``
periods, so every rising edge of ``bx_clk`` coincides with a rising edge of
``clk`` and the timer finds a common period. Paths between the two clocks are
timed as synchronous paths with no exception and no synchronizer. There are no
asynchronous domains.

The ``bx_clk`` domain holds only the fast-command capture register and a
toggle bit that changes on every ``bx_clk`` edge. The ``clk`` domain detects
the change of the toggle, counts the crossing and uses the captured command in
the same bunch crossing.

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in every mode.
Derates are 5 % early and late on cells and nets. The kit gives the macro
slow, typical and fast views, so no instance takes the 10 % derate of a
typical-only view.

3.2 Reset
---------

``rst_n`` is the only reset. It is asserted asynchronously and released
through a two-stage synchronizer in each clock domain, inside the reset
synchronizer wrapper. Every control flip-flop has an asynchronous clear. Both
domains take their reset from the one pin, so no domain is ever reset alone.

The ``bx_clk`` domain leaves reset on its own second edge, one to five ``clk``
cycles after the ``clk`` domain. In that interval the toggle does not change,
so the ``clk`` domain counts no crossing and sees no fast command. The effect
of a reset, its minimum length and the first accepted cycle are specified in
*Event Builder Interface*, section 11.

3.3 Modes
---------

Table 3 lists the two modes.

.. table:: Table 3. Modes

   =========  ==============================  ===========  =============
   Mode       Clocks                          ``scan_en``  ``scan_mode``
   =========  ==============================  ===========  =============
   ``func``   ``clk`` 8.333 ns,               0            0
              ``bx_clk`` 24.999 ns
   ``shift``  both at 40 ns (25 MHz)          1            1
   =========  ==============================  ===========  =============

Scan is full. Every flip-flop except the first stages of the reset
synchronizers is on one of 16 chains. The ``bx_clk`` flip-flops form chain 15
on their own, so no chain mixes clocks. Chains are stitched by location after
the first global placement. Within each 40 µm band of rows a chain takes the
flip-flops of one clock net after another, so that few shift paths cross
between branches of the clock tree, whose skew would need hold buffers. The
scan enable reaches every flip-flop and clock gate through a planned tree of
fanout 8 with ``sg13g2_buf_1`` leaves, which suits the 40 ns shift clock. In ``shift`` mode ``scan_mode`` is 1, the
synchronizer outputs follow ``rst_n``, and the tester holds ``rst_n`` high.

Clock gates are the kit's ``sg13g2_slgcp_1`` inside the clock-gate wrapper,
with the test input on ``scan_en``. They gate the FIFO and queue entries, the
in-flight table entries, each bank's input and read registers, the output
buffer entries, the register that takes an event header's lengths, each
link's pin data register and the configuration unit's registers. The pin data
gate is open in the cycle in which ``link_valid`` is high at the pin. The
configuration gate is open during reset, in the cycle in which link 0's
decode register holds an accepted configuration word, in the cycle in which
the readout takes the pending read-back record, and in any cycle in which a
registered status set signal is high. The bunch counter, the pin valid bits
and the decode valid bit stay on the free clock.


4 Units
=======

``FIFO_DEPTH`` is 8. The channel-word FIFO of each link then holds 8 words,
its header queue 16 headers, and the allocator holds up to two more popped
heads per link. The depth must be even, because the FIFO keeps its words in
two halves of ``FIFO_DEPTH`` / 2 entries so that the two oldest words can be
read in one cycle.

Table 4 lists the units with their cell counts from the first synthesis at
``FIFO_DEPTH`` = 8. Each module is one file. The FIFO entries include the 6-bit
fragment sequence number of section 5.1.

.. table:: Table 4. Units and cell counts at FIFO_DEPTH = 8 (first synthesis)

   ====================================  =======  ============================================  =======
   Unit                                  Inst     Function                                      Cells
   ====================================  =======  ============================================  =======
   Decoder, configuration, fast command  8, 1, 1  pin register, type decode, framing, count     3,500
                                                  limit, sequence number, fragment timeout,
                                                  registers, status, read-back request,
                                                  ``bx_clk`` capture, bunch counter
   De-randomizing FIFO                   8        ``FIFO_DEPTH`` words of 38 bits, one write    12,000
                                                  and two reads a cycle, header queue of
                                                  2 x ``FIFO_DEPTH`` entries of 20 bits
   Input side                                                                                   15,500
   Allocator                             1        tag decision, pressure trigger, timed-out     2,950
                                                  lanes, reservation, flush
   Occupancy accumulator                 1        fragment lengths, prefix sums, event length   1,300
   Event table                           1        eight events in flight, flags, completion,    1,830
                                                  header build
   Queues                                16       assignment queue of each lane (4 entries),    2,860
                                                  head registers of each link (2 entries)
   Scatter lane                          8        packing, padding, address count, requests     3,780
   Crossbar                              1        round-robin grant per bank, 8:1 selection     4,590
   Write side                                     units above and the write path around them    18,700
   Bank slices, readout, resets, gates   8, 1     input and read registers, macro wrappers,     3,100
                                                  bank mux, read limit, output buffer
                                                  (7 words), ``out_last``, read-back insertion
   Total                                                                                        37,303
   ====================================  =======  ============================================  =======

A FIFO takes about 1,500 cells at depth 8 and about 2,150 at depth 12, so the
input side grows to about 20,700 cells at depth 12. The write side holds about
3,000 flip-flops. The read side's count is the remainder of the total.

Table 5 gives the first synthesis at the slow corner for three depths. The
area counts every flip-flop as the scan flip-flop that replaces it. The eight
macros add 745,444 µm² at every depth.

.. table:: Table 5. First synthesis by FIFO depth

   ============  ==============  ===========  =====================
   FIFO_DEPTH    Standard cells  Flip-flops   Cell area (µm²)
   ============  ==============  ===========  =====================
   6             35,958          9,432        847,087
   8             37,303          10,663       926,092
   12            43,269          13,232       1,128,548
   ============  ==============  ===========  =====================

Depth 6 comes nearest the planned count, but it loses channel words in
ordinary traffic. On the write side's unit testbench, 1,000 aligned events of
random length lost 191 channel words at depth 6. ``FIFO_DEPTH`` is therefore
set to 8, which is also the depth that the requirements plan.

4.1 Placed size
---------------

The requirements estimate about 29,000 standard cells as placed. The frozen
netlist of release 1.0 alone holds 38,300 cells, 10,706 of them flip-flops,
and no logic is added or taken out to reach a size, so the estimate is
corrected here from that netlist and the kit's rules.

Layout adds the cells that the kit forces. Every cell of the library has a
fanout limit of 8, so each net with more loads needs a buffer tree, and in
release 1.0 the layout tool kept a tie cell for every parked SRAM pin. The
least trees are
counted on the scan netlist, with every sink at the same depth and the source
driving the top level. The repairs beyond them (slew, load and coupled noise
on long nets, setup and hold), less the synthesized cells that layout
rebuilds or replaces, are an allowance of 15 % of the netlist, which is what
the layout of run r10 needed on the same netlist::

   synthesized netlist                                  38,300
   clock, 273 nets of clk, bx_clk and gated clocks      +1,523
   scan enable, 10,986 pins                             +1,571
   reset, 2,961 clear pins                                +424
   data, 346 nets over eight loads                        +819
   tie cells, 1,648 at parked SRAM pins, 1,090 others   +2,738
   port buffers                                           +368
   repair allowance, 15 % of the netlist                +5,745
   planned                                             ~51,500

The planned size is therefore about 51,500 placed cells, which release 1.0
met with 50,485. Release 1.1 keeps the netlist's logic and outline and
removes what the kit does not force: the scan enable and the parked SRAM pins
get planned trees and shared ties of fanout 8, repair buffers in series after
the route stage's repair go, the gated clocks' roots are of size 4, and the
scan chains keep to one clock net within each 40 µm band of rows, which
spares most hold buffers on shift paths between clock branches. Its goal is
48,600 placed cells and 1,050,000 µm² of cell area.

Release 2.0 adds the event counter (section 14) and the tag rules of *Event
Builder Interface*, section 7, and is laid out again. Its synthesized
netlist holds 40,989 cells of 967,053 µm² with the flip-flops counted as scan
flip-flops, against release 1.1's 38,390 cells of 939,273 µm². Its goals are
release 1.1's scaled by that growth: 51,890 placed cells and 1,081,055 µm² of
cell area for the flow's layout, before the spare pool of section 15.

Table 6 gives the placed cells of the final layout by unit, and Table 7 what
layout adds by kind, both from the cell report (``make cell-report``) of the
final database of run r22 (release 2.0), with run r16's (release 1.1)
beside them. The layout of run r22 holds 51,128 placed cells of
1,067,557 µm². Run r24's routed repair, which puts more wire capacitance on
the paths near the target, gives 51,108 placed cells of 1,067,509 µm², within
the goals of 51,890 cells and 1,081,055 µm². Only the routed repair's
cells differ between the two layouts. Release 2.4's synthesized netlist
holds 42,043 cells, and its flow's layout (run r32) 52,230 placed cells of
1,078,563 µm². The area is within its goal, and the cell count is 340 over
the goal of 51,890. The kept far heads of the tag rules (section 5.2) add
436 cells to the netlist against release 2.3's 41,607.

.. table:: Table 6. Placed cells by unit (runs r22 and r16)

   ====================================  ===========  ========  ========  =============  ========
   Unit                                  Synthesized  Placed    Added     Area (µm²)     Placed,
                                         r22          r22       r22       r22            r16
   ====================================  ===========  ========  ========  =============  ========
   Decoder, configuration, fast command  3,254        4,807     1,676     83,769         4,177
   De-randomizing FIFO                   11,556       12,339    1,437     400,429        12,449
   Allocator                             4,937        5,091     719       64,542         3,389
   Occupancy accumulator                 1,538        1,749     290       30,861         1,760
   Event table                           1,682        1,823     218       51,814         1,864
   Queues                                3,953        4,288     550       93,950         3,918
   Scatter lane                          4,341        4,578     572       82,846         4,535
   Crossbar                              5,706        6,117     1,932     59,946         5,857
   Bank slices, readout, resets, gates   4,006        6,189     2,489     148,855        6,244
   Clock tree                            0            2,104     2,104     32,543         2,007
   Reset tree                            0            435       435       4,766          425
   Scan enable tree and chains           16           1,608     1,608     13,236         1,590
   Total                                 40,989       51,128    14,030    1,067,557      48,215
   ====================================  ===========  ========  ========  =============  ========

Cells of synthesis are given to a unit by their names where they keep them
(flip-flops, clock gates, macros), and otherwise to the unit whose registers
alone feed them, the select logic ahead of the bank input registers to the
crossbar, and else to the nearest unit that they feed. The split of unnamed
logic between units is therefore an estimate. The event counter is counted
with the first row. Of the 2,599 cells that the synthesized netlist of
release 2.0 holds beyond release 1.1's, 1,665 fall to the allocator and 370
to the first row.

.. table:: Table 7. Cells added by layout (runs r22 and r16)

   ==========================================  ======  ===========  ======  ===========
   Kind                                        Cells   Area (µm²)   Cells   Area (µm²)
                                               r22     r22          r16     r16
   ==========================================  ======  ===========  ======  ===========
   Clock tree and SRAM clock buffers           2,104   32,543       2,007   31,732
   Scan enable tree                            1,583   12,942       1,573   12,862
   Reset tree                                  435     4,766        425     4,661
   Tie cells                                   1,305   9,471        1,292   9,377
   Port buffers                                368     4,509        368     5,211
   Fanout and slew repair of data nets         3,454   27,744       3,316   26,467
   Setup repair, buffers                       3,031   19,708       2,848   18,592
   Setup repair, rebuilt logic                 738     7,385        184     1,784
   Hold buffers                                1,011   9,282        847     8,109
   Antenna diodes                              1       5            1       5
   ==========================================  ======  ===========  ======  ===========

The scan enable tree of run r22 has 1,384, 173, 22 and 3 buffers of
``sg13g2_buf_1``, ``sg13g2_buf_4`` at the branches and one ``sg13g2_buf_8``
root at the port, one buffer over the least tree, whose top level the port
would drive. The 216 tie cells at the SRAMs serve one to eight neighbouring
pins of one value each, 1,648 pins in all, and their nets are fixed, since
the layout tool would split them again. The bunch clock reaches its seven
registers through two buffers and two delay cells, as in release 1.1. The
cell report still finds 23 buffers in series that could go (27 in run
r16), 13 of them from setup repair and 10 from fanout and slew repair.


5 Write pipeline
================

5.1 Decoders and FIFOs
----------------------

A link word is registered at the pin (W0) and decoded (W1). The pin data
register loads only when ``link_valid`` is high, so that the decode and the
inputs of the FIFO entries hold still on idle cycles, whose data the decoder
never uses. The pin valid bit and link 0's decode valid bit take every clock
edge. The decoder gives every header that it pushes into the header queue the
next 6-bit fragment sequence number, and stores each kept channel word in the
FIFO together with the sequence number of its fragment. A header queue entry holds the tag, the
count already cut to the link's limit, a cut bit and a prior-loss bit, 20 bits
in all. The decoder also publishes which sequence number is open, on the same
edge as the FIFO push, so that a lane sees the FIFO and the decoder in a
consistent state.

The sequence numbers mark the fragment boundaries in the FIFO. Without them a
fragment that stopped short, or lost a word at a full FIFO, would take the
next fragment's words, and every later event of that link would be shifted.
At most 2 x ``FIFO_DEPTH`` + 9 fragments can lie between a decoder and its
lane (the queued headers, the two held heads, three allocator stages and
four assignments), 33 at depth 12, so the 6-bit number never wraps onto a
fragment still in use.

A full FIFO still takes a push in a cycle in which a word leaves it. A full
header queue takes no header, and a head that leaves it frees an entry from
the next cycle on. The head register holds two headers whenever the queue
has one, so a full queue's head leaves only when a decision or the sweep
takes the register's head, late in the cycle. The decoders therefore read
only the part of the pop that registers decide, and the late pop reaches the
header queue's count and flags but not the decoder's framing. Channel words that arrive before the first header after reset, an
enable or a flush belong to a fragment that began earlier and are dropped
without a status bit. A fragment whose header finds the header queue full is
still framed by its count, and its channel words are dropped without a further
status bit.

5.2 Allocator
-------------

The allocator registers up to two heads of each header queue and takes one
decision at a time on them, following the tag rules of *Event Builder
Interface*, section 7. A decision that builds an event forms the fragment
lengths and their prefix sums in two stages, and reserves the event in the
third stage, the allocation loop. The loop adds the event length to the
12-bit write base and compares the result with the free space. It then pushes
one assignment into the queue of each lane that had a head at the decision,
and records the event in an in-flight table of eight entries (base, length,
tag and one flag per link).
Back-to-back reservations in consecutive cycles are possible.

Every popped head produces exactly one assignment on its lane, a write
(possibly of no words) or a discard, so the lane's sequence count follows the
decoder's.

The decision waits until every waited-for lane has a head, the allocation
timer expires, the header queues come under pressure, or two or more
waited-for lanes hold early heads while every other one is quiet. Judging
earlier would treat an empty queue as a vote, which either moves the
expected tag back to a late header and builds an event twice, or discards
the other links' fragments while one silent link has no head.

An early or far head is checked against the second header held for its link,
which the two-entry head register shows beside the head. The register takes
the link's next header in the cycle in which its head is taken, so a
decision in the next cycle already sees the new head's successor. An early
head needs a newer header behind it that is early or one crossing past the
window, so a head at the window's end is confirmed by its successor, and
anything else behind it marks it as stray. A far head is stray when the
header behind it is older. A stray head is discarded at the next decision
and is never written, even when it matches. An early head with no second
header behind it waits for one and counts as no head meanwhile, and so does
a timed-out lane's late head within the reach. The decision does not wait
for that confirmation, though: it builds the event with the early link's
fragment empty and flagged, and keeps the head, so that a corrupted header
does not delay the event by a crossing. A timed-out lane's head that was
early while held alone still needs that confirmation once its tag comes
due, so a single early header from a dead link does not bring its lane
back. A link that comes back from a timeout a few cycles ahead of the
others holds each head alone for a while, since its next header is a
crossing away, and is waited for again once its second header confirms a
head that has come due. A single header sent
ahead of its time therefore costs only itself: it can neither step the
expected tag forward through empty events nor hold its link's later
fragments behind it.

A decision that builds an event on the timer or the trigger times out the
waited-for lanes without a head. A decision that only discards times out no
lane, so a lone stale header during a pause of the other links costs only
itself. The one exception is a second such decision in a row on the timer or
the trigger that finds at least as many bad heads with a newer header behind
them as silent lanes: it times out the silent lanes, since otherwise a dead link would keep the others from
resynchronizing for good. Restarting the timer for every event would
otherwise hold the event rate at one event per timeout while a link is dead,
and fill the other links' header queues.

A lane that timed out is not waited for again until it presents a head that
matches or is early, or a late head within the reach, at most ``P`` - 1
crossings behind the expected tag, where ``P`` is the pressure level below,
with a newer header behind it. The late head rule lets a link that comes
back a few cycles behind the others join again: its first head after the
timeout is late, and from the next decision on the lane is waited for. The
newer header behind it shows that the link is sending again, so a single
stale header from a dead link does not make the others wait for it. It applies only while some
waited-for lane has no head or an empty header queue.
When every lane has a backlog the expected tag trails the arrivals, a link
many crossings behind looks near, and waiting for it would start the
trigger's timeout again at every event. The reach is also held to
(``ALLOC_TIMEOUT`` - 1) / 3 crossings, since a link further behind than the
timer lets a wait last would be timed out again at once. A link further
behind than the reach stays out until it catches up. A lane that joined on
a late head does not vote on a resynchronization until it shows a usable
head, because its next heads may still be late, and together with one stale
header on another link they would move the expected tag back. A lane is also
marked timed out at each decision while its link is disabled, so a link that
is enabled again joins with a usable head rather than in the middle of a
fragment.

A decision in which a waited-for lane has a late head within the reach while
another head matches or is early only discards the bad heads. It builds no event and
leaves the expected tag, the timer and the timed-out marks alone, and the
event is built at a later decision. Discarding one late head per event
instead would leave a link with a backlog of late headers late at every
decision, because the expected tag would advance as fast as its backlog
drains. With this rule the backlog drains at one head per cycle, three times
the rate at which headers arrive in steady traffic. A link that sends stale
headers back to back, one a cycle, would take every decision, so the timer
also counts while a waited-for lane holds a late head, and once the wait has
expired the event is built, the late heads go with it and their lanes time
out. A late head beyond the reach cannot catch up within a wait, so it is
discarded with the event and its lane times out, unless the link's next
header is already held and is not late, which marks it as a single stale
header. Error, far and stray heads get a decision of their own only when the
link's next header is already held, so that this header can still make the
event. Otherwise they are discarded with the event, as empty and flagged
fragments, so that a corrupted header does not delay the event. Once a
waited-for lane has lost a far head that way, or at a decision of its own,
its next far head is kept as an unconfirmed early head is, unless the header
behind it is older or it lies more than 14 crossings ahead. The decision
waits for a link that has fallen silent, so when the link comes back in step
after a gap longer than the window, its headers arrive far. Discarding each
of them would leave the builder waiting for the next one, behind the links
for as long as they send. A single far header still costs only itself,
because the link's next head is not far. The limit of 14 crossings keeps a
link whose tags jump far ahead alone from filling its header queue behind a
kept head, whose backlog would then meet the pressure condition once due. A
gap of about 15 crossings or more meets the pressure condition before the
link comes back.

Bad heads of timed-out lanes do not stop a build either. They are discarded
with the event, and in every cycle without a decision, so that a timed-out
link that sends its backlog of stale headers back to back does not take
decisions from the other links and its backlog drains as fast as it arrives.

The timer clears at every decision except one that only discards late heads
beside usable ones, so a lag that grows over several fragments never reaches
it. The pressure trigger covers that case. When at least half of the
waited-for lanes that are not quiet each have ``P`` or more entries in their
header queues and a head that matches, or is late or far with a newer header
behind it, a decision is taken without waiting, and if it builds an event
the waited-for lanes without a head time out. ``P`` is
2 x ``FIFO_DEPTH`` - 2, held at 14 for deeper queues (section 8.2). Other
queues are left out: a timed-out lane's stale headers would time out the
healthy lanes that arrive last, and a link whose tags run ahead would hand
the builder to itself. The half keeps out such a link once its heads come
due. Its queue has filled behind its early heads, and a trigger on that
queue alone would time out the other lanes at every decision before their
headers of the tag arrive, after which they would trail its backlog beyond
the reach. A lag of one or a few links fills the queues of all the others,
which the half still catches. A lane without a head that had none at the
last decision either, or once the wait has lasted 6 cycles, is quiet and
does not count, so that links that have stopped do not keep the others'
queues from the trigger. A link that keeps its crossing cadence is never
without a head for that long. Before the first decision no head can match,
so any waited-for lane's queue counts.

Early heads are kept through the events of the tags that their links
skipped, so waiting for a silent lane beside them only fills their queues,
and the catch-up after a jump needs most of the queue (section 8.2). When
every waited-for lane with a head holds an early head that is not stray,
every waited-for lane without one is quiet, and two or more lanes hold such
heads, the decision is therefore taken without waiting, as on the trigger,
and the quiet lanes time out, however many there are. A single link whose
tags run ahead never meets this condition, since the others may only have
paused, and a link that is only a few cycles behind the others' jump is not
quiet, so it is waited for. There is no trigger on the level of the
channel-word FIFOs, and the loss of channel words under lag is given in
section 8.2.

A resynchronization moves the expected tag only when every voting lane
presents a bad head, and prefers the nearest far head to the oldest late one.
A single bad head beside silent lanes is discarded and leaves the expected
tag where it is, so a stale header never builds an event a second time and a
far one never makes the other links late. When a single lane votes, as with
one link enabled, its bad head moves the expected tag only at the second
decision in a row without a usable head, so a lone stale header on that link
is discarded too. When more voting lanes hold far heads than usable ones,
the expected tag follows the far heads at once, so that links which jump
ahead together are not discarded beside one that stays behind. A one-bit
register remembers the first of the decisions without a usable head, and a
register that follows the expected tag by the reach gives the late head rule
with one compare per lane. The expected tag first takes the head of the
lowest-numbered followed lane. When every followed head carries that tag, as
in aligned traffic, the resynchronization ends in the next cycle and an event
can be built two cycles after it began. Otherwise a registered three-level
minimum tree finds the oldest head, and the resynchronization takes five
cycles. No decision is taken meanwhile. The first decision after reset measures the heads against the head
of the lowest-numbered enabled lane, so that two heads on either side of half
an orbit are ordered correctly.

5.3 Scatter lanes, crossbar and banks
-------------------------------------

A scatter lane packs two channel words into one 64-bit word, the first in
bits 31 to 0, and requests bank ``address[2:0]``. For a fragment of ``n``
kept words written into ``ceil(n/2)`` ring words, slot ``k`` takes the next
FIFO word whose sequence number matches the fragment. The fragment ends when
the FIFO head carries another sequence number, or when the FIFO is empty and
the decoder no longer holds the fragment open. The remaining slots are written
as idle words, and the link's flag is set if fewer than ``n`` words were
written. A discard assignment pops the fragment's words and writes nothing.
A lane loads its first ring word into its request register as soon as the
assignment reaches the head of its queue, before any grant.

The crossbar grants one lane per bank in round-robin order, with the grant
registered a cycle ahead. The bank slice registers the selected row and data
at the macro pins, and the macro writes on the next edge. A read always beats
a write on its bank. The write is not accepted in that cycle and retries in
the next.

5.4 Header last and completion
------------------------------

A lane reports an event done when its last write for it is accepted. Lanes
with no words in an event are done at allocation. When all eight lanes are
done, the allocator builds the event header from the tag, the lengths and the
flags collected in the in-flight entry, and lane 0 writes it at the event's
base, ahead of its own data words. The event is complete when that write is
accepted, and its in-flight entry is freed then, not when the event is read.
The header is written last because a fragment can still be cut short, padded
or lose a word after the event is reserved, and its flag must appear in the
header. Events complete in allocation order.


6 Read pipeline
===============

Each completed event moves the read limit of the readout to its end (base plus
length). Events complete in ring order, so the newest end covers every older
one, and the readout keeps no list of event ends. It reads every word below
the read limit, one word a cycle, while the output buffer has room for every
read in flight. The ring can therefore fill with complete events that have not
been read. ``out_last`` is marked at the input of the output buffer by a word
counter, loaded from the length fields of each event header as it returns from
the ring (``L = 1 + sum(len_i)``).

The read pipeline counts clock edges from the request, as follows:

- edge 0 registers the read of ring address ``a`` in the readout,
- edge 1 registers row ``a[10:3]`` in the input register of bank ``a[2:0]``,
- edge 2 starts the macro's read,
- edge 3 captures the data in the bank's read register,
- edge 4 loads the bank mux output into the output buffer,
- edge 5, for an event header only, releases it after its length is summed.

The output buffer's head register drives ``out_data``. With the buffer empty
and ``out_ready`` high, a data word or read-back record reaches the output
port four cycles after its request, and an event header five. The length
fields are taken straight from the bank mux into a register and summed in the
next cycle, to keep logic out of the mux stage, and the header waits in the
buffer for that cycle. The limit of the specification is five cycles, which a
header meets with no margin. An assertion in the readout holds the limit.

The read pointer that the allocator sees counts the words whose read has been
issued. A read-back record takes one issue slot in the read pipeline and
travels with the reads, so it lands in order between two events. The slot is
taken where the readout stands between events, either caught up with the read
limit or on the next header, whose position is known once the previous header
has returned. While a record is pending and that position is not yet known,
reads pause until it is. The register value is taken when the record enters
the output buffer. At most one read-back request is pending. A request that
arrives while one is pending is dropped and sets ``STATUS[1]``, because the
configuration unit holds one address and the link has no ready signal to hold
the sender back.


7 Event buffer rules
====================

7.1 Ring
--------

The ring holds 2,048 words. Address ``a`` lies in bank ``a[2:0]`` at row
``a[10:3]``, so consecutive words fall in consecutive banks. Pointers are 12
bits, the eleven address bits and a wrap bit. The layout of an event in the
ring and in the output stream is given in *Event Builder Interface*,
section 3. Every write is a whole 64-bit word, so the macros' bit masks are
tied high.

7.2 Allocation
--------------

An event of length ``L`` is reserved only if it fits the free space, with
12-bit pointers::

   L <= 2048 - ((wr_base - rd_ptr) mod 4096)

It also needs a free in-flight entry and room in every lane's assignment
queue. While any of these is missing the allocator waits, the header queues
fill, and a decoder whose header queue is full discards the whole arriving
fragment and flags its link. The allocator never drops an event.

Counting issued reads as freed is safe. A read reaches its macro two cycles
after it is issued. The earliest write into a word reserved from the space
that the read freed passes the allocator's registered free space, the
assignment queue, the lane's request and the registered grant, and reaches
the macro no earlier than five cycles after the read was issued. A read also
beats a write on the same bank in any case.

7.3 Fragments, tags and flags
-----------------------------

The decoder rules, the tag classes, the decision rule, the two timeouts, the
pressure trigger and the per-link flags are port-visible and are specified in
*Event Builder Interface*, sections 6 and 7. The lane closes a fragment that
stops early, whether from a header that arrives before the count is reached,
the fragment timeout, a disable or words dropped at a full FIFO. It writes
idle words for the rest of the reserved length, because the length reserved
for a fragment never changes after allocation.

A disabled link contributes nothing and is not waited for. Its FIFO, header
queue, held heads, pending flag and sequence counters are cleared (flushed)
while its enable bit is 0, once a decision has been taken while it is
disabled, its assignment queue is empty, its lane is idle and no allocator
stage holds a head or assignment of it. A flush that
came earlier would race a decision already in the allocator's pipeline, and
the lane's sequence count would stay one ahead of the decoder's. A rising
enable bit ends the flush at once, so that no header accepted by the decoder
is lost. Lane 0 writes every event header whether link 0 is enabled or not,
and configuration words on link 0 are decoded while it is disabled, so the
link can always be enabled again.

7.4 Fast commands
-----------------

Two fast commands are acted on. BCR restarts the bunch counter at zero. The
counter is checked against the orbit of 3,564 crossings, and a miss sets a
status bit. ECR, added in release 1.2, restarts the event counter. The codes,
the check and the counter's rules are given in *Event Builder Interface*,
section 10.

Both commands are decoded from the ``bx_clk`` capture register in the first
``clk`` cycle of the crossing, as a timed path between the related clocks.
The event counter (``evb_event_count``, 43 flip-flops) keeps the ECR in build
order with these registers beside the 16-bit count:

- ``built`` registers the allocator's strobe of a decision that builds an
  event (``event_built``), which comes late in its cycle. A header needs far
  more than one cycle from its decision to the output buffer, so the delay
  keeps the order of builds and headers.
- ``in_flight`` (12 bits) counts the events built whose headers have not
  entered the output buffer: ``in_flight`` + ``built`` - ``header_enter``.
  ``header_enter`` is the readout's write of a header into the output buffer,
  taken from the length fields' OR rather than their sum. The count is at
  most about 2,060: 2,048 one-word events in the ring, the decisions that wait
  in the allocator for space, and the header reads in flight. The in-flight
  table's events hold ring words already. An assertion holds it under 2,100.
- ``reset_wait`` is set by the ECR, and cleared by the next event built. The
  set wins when both fall on one edge.
- ``mark_valid`` and ``mark_ahead`` (12 bits) hold the marked event. When an
  event is built while ``reset_wait`` is set, ``mark_ahead`` is loaded with
  ``in_flight`` - ``header_enter``, the events still ahead of it, and
  ``mark_valid`` is set. Each header that enters the output buffer lowers
  ``mark_ahead``. The header that enters while ``mark_valid`` is set and
  ``mark_ahead`` is 0 sets the count to 1 and clears ``mark_valid``. An ECR
  clears ``mark_valid``, so one mark is kept and a later ECR moves it.

The ECR sets ``reset_wait`` at ``T`` + 1, and ``built`` follows the decision by
one edge, so the first event built by a decision at ``T`` + 2 or later is
marked. The interface leaves ``T`` + 1 to ``T`` + 3 free, as for enables. The
count reaches the read-back multiplexer as one more 16-bit input at address
0x06. Its flip-flops join the clock, reset and scan-enable trees and the scan
chains with the rest of the logic.


8 Sizes and margins
===================

8.1 FIFO depth and bursts
-------------------------

The worst ordinary burst sets the FIFO depth. When all eight links carry ``n``
channel words for one tag with their headers in the same cycle, every
fragment has the same length of ``ceil(n/2)`` ring words. When that length
is a multiple of eight, every fragment starts in the same bank (``n`` of 15,
16, 31, 32, 47 or 48). The lanes then want the same bank in the same cycle,
and the round-robin grant
starts the last lane up to seven cycles after the first. Until its first
grant the last lane's FIFO fills at one word a cycle, and afterwards it drains
at two words a cycle while the lanes walk the banks in step. A lane loads its
first ring word before its grant, and a full FIFO takes a push in a cycle with
a pop, which both shorten the time that words wait in the FIFO.

Table 8 gives the largest ``n`` that passes without loss on an idle ring,
measured at the ports of the block. At 14 words, seven ring words, the eight
fragments start in eight different banks, and 15 words is the first length
at which they all start in one bank.

.. table:: Table 8. Lossless aligned burst

   ============  =================================================
   FIFO_DEPTH    Largest ``n`` without loss
   ============  =================================================
   8             14
   12            24 or more
   ============  =================================================

Longer fragments lose words at their start. Each crossing by which a
link lags the others during such a burst adds about three words to the lane
that waits. A read of an earlier event, or the header write of an earlier
event on lane 0, takes a bank for a cycle and can delay the last lane by that
cycle. Every lost word is flagged in its event and in ``LINK_STATUS[4]``.

8.2 Header queue and link lag
-----------------------------

A link lags when its header for a tag reaches the builder later than the
others' headers for that tag, for example behind a long fragment of its own.
Until its header arrives, no event from that tag on can be reserved, so every
other lane must hold all headers and channel words that its link delivers in
the meantime, plus about two crossings for the decode and allocation pipeline.
For a lag of ``L`` crossings, with ``w`` channel words per crossing on the
other links, a lane holds ``L + 2`` headers and ``w(L + 2)`` channel words.
Two of the headers are held at the allocator, and ``L`` stand in the header
queue. A lag of one link fills every other lane's queue alike, and the
pressure trigger fires when half the waited-for lanes' queues hold ``P``
entries, so the lag is lossless only when::

   L         <= P - 1      = 13
   w (L + 2) <= FIFO_DEPTH = 8

With no channel words on the other links the lossless lag is 13 crossings.
The channel words bind much earlier. With one word per crossing on the other
links the lossless lag is 6 crossings, and words are lost from about 7
crossings on. With two words per crossing it is 2 crossings. Link 0 holds
one crossing less, 5 and 1 crossings, because after a lag lane 0 writes the
header of every event built in the catch-up ahead of its own words. At depth
12 the words allow 10 and 4 crossings (9 and 3 on link 0).

The two crossings of pipeline are a rounded figure, and the lagging header
passes the same decode stages as the others, so in practice the pressure
trigger spares a lag of up to about 15 crossings. From about 16 crossings it times out the lagging lane,
about two entries before a header queue fills. The other links lose no
header, and the lagging link's fragments that arrive after their events were
built are discarded as late and flagged. The link joins again with its first
header that matches or is early and is confirmed by the next, or with a
late header within the reach of section 5.2 while some other lane has
drained its queue, after which its lane is waited for.

A jump of all links ahead within the window works the other way round. The
tags skipped are built as empty events, one a decision, while every link's
early head stays and its queue takes the headers that arrive meanwhile. At
a jump of ``TAG_WINDOW`` crossings the catch-up takes most of the header
queue, so the links that jumped cannot also wait for a silent lane first,
and the decision goes ahead without it (section 5.2).

A link that falls silent for a few crossings holds the builder back like a
lag, and the other lanes hold the headers of the gap meanwhile. When it
comes back in step within ``TAG_WINDOW`` crossings, its head is early, the
events of the gap are built without it, and its head then matches. After a
longer gap of up to 12 crossings its first head is far and is discarded, and
the next one is kept while the builder catches up with the other lanes'
queued headers (section 5.2), so the link loses one fragment besides those
of the gap. A longer gap meets the pressure condition, and the lane times
out as a lagging one does.

A 62-word fragment holds its link for 63 cycles, so its next header lags the
other links' next headers by 20 crossings. At depth 8 this is beyond the
lossless lag, and the trigger times out the lagging lane after about 15
crossings (section 8.3). If the other seven links carry one word per crossing
meanwhile, each must hold about 16 channel words in 8 entries and drops the
rest, more than eight of them, since the in-flight table can stop the
decisions for a while after the timeout (below). Each loss is flagged in its event and in ``LINK_STATUS[4]``.

The in-flight table sets the upper limit of ``P``. Events complete in the
order they were reserved, and a 62-word fragment keeps its event incomplete
for 63 cycles, about 21 crossings. Seven more events can be reserved behind
it, and then decisions stop while the other links' headers keep arriving. A
lagging link whose 62-word fragment is built only after a long wait therefore
adds this stop to the lag that its header queue already holds. At depth 8 the
trigger times such a link out about 15 crossings into the wait, before its
next long fragment arrives, and no header is lost. With 2 x ``FIFO_DEPTH`` - 2
= 22 entries at depth 12 the trigger would fire only after the second
fragment of a run of 62-word fragments had been built, and the stop behind
it would overflow the other links' 24-entry queues. ``P`` is therefore
2 x ``FIFO_DEPTH`` - 2 at depth 8 and held at 14 above, so deeper queues add
margin rather than lag. Below depth 8 the trigger would fire before the
lags of *Event Builder Interface*, section 9, so the depth is 8, 10 or 12. The tolerances that
verification checks are listed in *Event Builder Interface*, section 9.

8.3 Allocation timeout and pressure
-----------------------------------

The allocation timer bounds a single wait for a lane without a head. It
clears at nearly every decision (section 5.2), so it never sees a lag that
grows over several fragments. Two 62-word fragments in a row on one link lag
it by about 40 crossings, while no single wait reaches 64 cycles. The pressure
trigger replaces the timer there, because it acts on the level of the header
queues, whatever the number of decisions. With a header in every crossing on
the other links, a lane that began the wait with one head holds 14 queued and
2 held headers after about ``P`` + 1 = 15 crossings, and the trigger fires.
The timer ends a wait first only if::

   ALLOC_TIMEOUT < 3 x (P + 1) = 45 cycles

The reset value of 64 cycles lies above this bound at depth 8. With steady
traffic the trigger therefore ends the wait for a silent or lagging link, and
the timer ends the waits in which the other links deliver fewer headers, for
example a silent link during a pause in the traffic.

At the reset value neither mechanism protects the other links' channel
words. To keep them, the
timeout must satisfy the second condition of section 8.2, which gives at
most 3 x (``FIFO_DEPTH`` / w - 2) cycles, 18 cycles at one word per crossing,
and 3 x (``FIFO_DEPTH`` / w - 3) = 15 cycles for link 0.
A shorter timeout costs the lagging link its own fragments sooner, so the
reset value favours links with long fragments. Software can lower the
register where the other links carry words in every crossing.

8.4 Read latency and output buffer
----------------------------------

The read pipeline of section 6 takes four cycles from request to output port
for a data word and five for an event header, against the specification's
limit of five. The wider bank mux of eight banks fits the single stage between
the bank read registers and the output buffer, so the latency does not grow
with the number of banks.

The output buffer holds seven words. The readout decides on a read from the
registered count of buffer entries and reads in flight, without the pop of
the current cycle, which keeps ``out_ready`` off the request path. A stream
without headers then needs the four reads in flight, the word at the head and
that pop, six entries. A header is held one more cycle while its length is
summed, which keeps one more word in flight, so seven entries let the buffer
drain one word every cycle without a gap while ``out_ready`` is high.

8.5 Event rate
--------------

One event per crossing is three cycles per event, and the output drains one
word per cycle. The builder therefore keeps up with any sequence whose average
event length is at most three words, the header included. Longer events are
absorbed by the 2,048-word ring, and a full ring holds the header queues back
as described in section 7.2. The sustained workload of section 12.2 runs at an
average of 2.7 words per event.


9 Memories
==========

The ring consists of eight RM_IHPSG13_1P_256x64_c2_bm_bist macros, each
784.48 by 118.78 µm (93,181 µm²), 745,444 µm² in all. Each macro sits in a
wrapper that ties ``A_BIST_EN`` and the other BIST inputs low, the bit mask
``A_BM`` high and ``A_DLY`` high as the macro's datasheet requires. The wrapper
is the only place where the macro's name appears in the RTL. All pins of the
macro lie on one long edge.

From the kit's slow view the macro gives read data 5.15 to 5.45 ns after its
clock. It needs up to about 0.85 ns of setup and 1.05 ns of hold on its
inputs at ordinary slews. Each macro therefore has its input and read
registers in the channel at its pins.

The withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist must be absent from the library
list and the netlist. The set-up step removes its views from the installed kit
at build time and changes nothing else.


10 Timing budgets
=================

Table 9 gives the budget of each critical path at the slow corner. The macro
clock is taken from an earlier point of the tree, about 0.8 ns ahead of the
registers (section 11.7), which the table counts.

.. table:: Table 9. Path budgets at the slow corner

   ======================================  ================================================  ================
   Path                                    Arithmetic                                        Budget
   ======================================  ================================================  ================
   Link pin to input register              8.333 - 3.3 input delay - 0.25                    4.78 ns
   Output register to ``out_*`` pin        8.333 - 3.75 output delay - 0.25                  4.33 ns
   ``out_ready`` pin to buffer head and    8.333 - 3.75 - 0.25 - register setup              4.2 ns
   pointers
   ``fcmd`` pin to ``bx_clk`` register     24.999 - 12.5 input delay - 0.25                  12.25 ns
   Macro read data to read register        8.333 - 0.25 - 5.45 x 1.05 derate                 2.2 ns of wire,
                                           - register setup, + 0.8 early macro clock         3.0 ns with the
                                                                                             early clock
   Bank input register to macro pins       8.333 - 0.25 - 0.85 macro setup - 0.8             6.4 ns, hold
                                           early macro clock                                 1.05 ns less 0.8
   Lane register, crossbar, bank input     one cycle, about 1.6 mm of wire,                  8.08 ns
   register                                grant registered a cycle ahead
   Read register, bank mux, output buffer  one cycle, about 2.1 mm of wire through the       8.08 ns
                                           east corridor
   Allocation loop                         12-bit add and free-space compare,                8.08 ns
                                           about 2.5 ns of logic
   Head registers, decision, header pop    the decision's logic, then the wire to the        8.08 ns
                                           link's header queue, whose count and flags are
                                           formed ahead and selected by the pop
   ``link_valid`` pin to pin data gate     8.333 - 3.3 input delay - 0.25 - gate setup,      4.2 ns with the
                                           less the gate's clock ahead of the registers      gate beside the
                                           (about 0.35 ns)                                   link's pins
   Status set registers, configuration     one cycle from the unit registers, less two       6.8 ns
   word, read-back taken to the            buffer levels below a 146-sink gate
   configuration gate                      (about 1 ns)
   Core reset synchronizer to clear pins   8.333 - 0.25 - recovery time, launched by the     8.08 ns less
   (recovery)                              synchronizer's second stage, at most 3.05 ns      recovery time
                                           of tree and repeaters (r16)
   Core reset synchronizer to clear pins   tree delay against 0.05 + removal time + skew,    about 0.8 ns of
   (removal, fast corner)                  at least 0.86 ns of tree at the fast corner       tree to spare
                                           (r16)
   ======================================  ================================================  ================

The requirements give ``out_ready`` no budget of its own. It is given the
serializer interface's 3.75 ns. The rest of the macro input hold, about
0.3 ns with the hold uncertainty, is covered by hold buffers on the macro
inputs (339 in run r16).


11 Floorplan
============

11.1 Outline
------------

The outline is a 3:2 rectangle, wider than tall. Starting utilization is the
cell area of the floorplanned netlist, scan cells included, plus the macro
area, over the core area less the keep-out. It starts at 47 %, because the
crossbar is bound by wires rather than cells. The keep-out takes a quarter of
the width by a third of the height, 1/12 of the core. With the depth-8 areas
of Table 5 the areas in mm² follow as::

   usable = (0.926 + 0.745) / 0.47 = 3.56
   core   = 12/11 x usable         = 3.88

A 3:2 core of 3.88 mm² is about 2.41 by 1.61 mm.

The RTL is frozen at the RTL of commit ``89a4883``, and the outline is fixed
from its synthesized netlist. Table 10 gives the measured areas and the
outline that 47 % starting utilization gives. Later RTL changes need a reason
from a report, a review or a failing test.

.. table:: Table 10. Outline at RTL freeze

   ====================================  ==============================
   Quantity                              Value
   ====================================  ==============================
   Standard cells, synthesized           38,300 cells, 0.7833 mm²
   Standard cells, flops as scan flops   0.9387 mm² (10,706 flops)
   Macros, eight 256x64                  0.7454 mm²
   Die, width by height                  2,491.68 by 1,663.20 µm
   Core less keep-out                    3.6162 mm²
   Starting utilization                  46.6 %
   ====================================  ==============================

11.2 Keep-out
-------------

The keep-out covers the south-east corner, a quarter of the width by a third
of the height (about 0.62 by 0.55 mm of that die), for the chip's serializer
PLL. It holds no rows, cells, macros, straps or routing on any layer, and the
core ring is notched around it.


11.3 Macro array and channels
-----------------------------

The macros form a two-by-four array in the north-east, above the keep-out,
with a corridor of about 60 µm between the east column and the east core
edge. In each column the strips face each other in pairs across a horizontal
channel. From the top, the first strip is placed R0 with its pins down, the
second MX with its pins up, then a 20 µm gap, and the third and fourth repeat
the pair. The array is about 1.61 mm wide (two macros of 784.48 µm and about
40 µm between the columns) and 0.90 mm high (four macros of 118.78 µm, two
channels of about 200 µm and the gap).

The channels hold the bank slices bit-aligned under the macro pins, with bit
``i`` at its pin's x position. The read bus is a distributed AND-OR bank mux
running east along each channel, so 64 wires per channel leave at its east
end. The macros block Metal1 to Metal4 and Metal5 runs horizontally, so no
wire crosses a strip vertically. The corridor carries the upper channel's
read bus down to the output buffer, which sits at the corridor's foot beside
the lower channel's east mouth, above the keep-out, with the ``out_*`` pins
beside it.

11.4 Logic placement
--------------------

The lanes lie along the west edge in link order, in a strip about 0.6 mm
wide, and the southern lanes extend into the south band under the array. The
crossbar sits between the lanes and the west mouths of the channels. Each
mouth carries four banks' inputs, about 300 wires. The allocator,
configuration and fast-command logic take the rest of the south band and the
north-west corner.

The write select of each channel is held during global placement in a region
west of its mouth, 480 µm wide and 60 µm clear of the array. About 750 nets,
most of them lane bits, cross the inner edge of each region. At 420 µm the
vertical tracks along that edge were full, and at 40 µm the gap to the array
was full with the wires between the allocator and the lanes.

The four flip-flops of the two reset synchronizers are held during global
placement in a box 40 µm wide and 20 µm high at the core's north edge,
centred on ``rst_n``. Left free, the placer pulled them about 1 mm towards
their loads, and the repeaters from the pin then cost the assertion time of
section 11.8 about 1.4 ns.

11.5 Pins
---------

Pins are placed by script. The west edge carries the links in link order,
link 0 northmost, each link's valid bit beside its 32 data bits. The east edge
carries the output interface above the keep-out. The north edge carries
``clk``, ``bx_clk``, ``rst_n`` and ``fcmd`` west of the macro array. The south
edge carries the scan ports west of the keep-out. Pins use Metal3 on the west
and east edges and Metal2 on the north and south edges. The order within each
edge is given in *Event Builder Integration Notes*, section 3.

11.6 Power grid
---------------

The grid uses Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which end at the keep-out, with a core ring on the same two layers.
The rails reach the TopMetal1 straps through via stacks of two cuts a layer,
so that a stack takes about two vertical tracks on Metal2 and Metal4 rather
than the strap's width.
Metal5 straps cross each macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``,
``VSS!``). TopMetal1 carries the block's supply pins. TopMetal2 belongs to the
chip and holds no shape of the block. Signals route on Metal2 to Metal5. The
static IR drop limit is 3 % per rail.

11.7 Clock tree
---------------

The clock enters from the north. The tree keeps to the Liberty fanout limit of
8, with leaf buffers of size 4 and a slew aim of 150 ps at the slow corner,
about 110 ps at the typical one, inside sign-off's 150 ps there. The macro
clock pins are taken from an earlier point of the tree, aimed at about 0.8 ns
ahead of the registers, which lengthens the macro read path's budget and
covers most of the macro input hold. With the lead of 0.5 ns of release 1.0,
a layout of this release took 533 hold buffers at the macro inputs while
their setup had 5.7 ns to spare (*Run record*, section 3.3). The larger lead
moves part of the hold work to the read registers, and needs fewer hold
buffers in all. This is the only intended skew.

The bunch clock's seven registers are held back by the tree builder to the
arrival of the ``clk`` registers, so that the paths between the two clocks
keep their hold. The builder does this with a string of buffers (17 in
release 1.0). The flow replaces the string between the port buffer and the
buffer that drives the registers by the number of delay cells
(``sg13g2_dlygate4sd3_1``) that comes nearest to the same arrival.

11.8 Reset tree
---------------

The synchronized ``clk`` reset reaches 2,961 clear pins (the control
flip-flops). It is distributed by a planned tree of fanout 8 with every clear
pin at the same depth: 371 leaf buffers (``sg13g2_buf_2``) near their pins,
47 and 6 branch buffers (``sg13g2_buf_8``) above them, and one root buffer
(``sg13g2_buf_16``). At each level the loads are cut by location, by
repeated halving along the longer side, into groups of eight with one smaller
group, and each group's buffer sits at its middle. The tree's nets are fixed
against later repair and routed at twice the spacing, because the branches
run for hundreds of microns beside switching wires. Its buffers keep their
sizes, and design repair buffers the wire from the synchronizer to the root. Sign-off checks slew, capacitance and fanout on every net of the tree.
The recovery and removal budgets are in Table 9. The tree is balanced by
depth, not by delay. The ``bx_clk`` reset drives five clear pins and needs
no tree.

Assertion needs no clock edge. The falling edge of ``rst_n`` clears the
synchronizers' second stage, whose output passes the scan bypass, the repair
buffers to the root and the four levels of the tree to every clear pin, and
each register's output then falls by its clear arc. At the slow corner this
must end within 5 ns at every register output and every output port that it
reaches, ``out_valid`` and ``out_last`` among them, which is the assertion
time that *Event Builder Interface*, section 11, gives. On the layout of
release 1.3 from run r20 the clear pins see
the edge after at most 3.50 ns, about 1.9 ns of it up to the output of the
tree's root buffer. A heavily loaded register output falls at 4.48 ns, and
``out_last`` at 4.32 ns.
Every clear pin that the edge does not reach must be tied high.


12 Verification
===============

12.1 Testbench
--------------

This specification and a SystemVerilog reference model come before the RTL.
The top-level testbench is self-checking against the model and is written from
this specification and *Event Builder Interface*. Table 11 lists its runs.

.. table:: Table 11. Testbench runs

   ===================  ==========================================================
   Run                  Content
   ===================  ==========================================================
   ``+test=smoke``      a few events on every link, read-back of every register
   ``+test=workload``   the sustained workload of section 12.2
   ``+test=bursts``     the largest lossless aligned burst of section 8.1, equal
                        fragments of 16, 32 and 48 words on all links, link lag
                        at the tolerances and beyond them, two 62-word
                        fragments in a row on one link
   ``+test=stalls``     random ``out_ready``, long stalls, header-only events
                        leaving one per cycle after a stall
   ``+test=tags``       late, early, far and invalid tags, tag wrap at 3,563,
                        resynchronization with a silent link, a backlog of late
                        headers on one link, a first decision on tags 1,781
                        and 1,782
   ``+test=errors``     short fragments, early headers, stopped links, silent
                        enabled links, disables inside a fragment
   ``+test=overflow``   full FIFO, full header queue, a ring full of complete
                        events
   ``+test=config``     every register, enable changes at event boundaries,
                        link 0 disabled and enabled again, a link disabled and
                        enabled again in traffic, a second read-back with the
                        output stalled, read-back while events are read
   ``+test=reset``      reset in mid-traffic, at minimum length, from a random
                        state, in each cycle of a crossing, access in the first
                        accepted cycle
   ``+test=bcr``        BCR at the orbit, early and late, bunch counter wrap
   ``+test=seeds``      random traffic and configuration over several seeds
   ===================  ==========================================================

The runs stay within twelve and 40 s in all. Release 1.2 adds its cases
of the ECR and ``EVENT_COUNT`` to the ``stalls``, ``overflow``, ``config``,
``reset`` and ``bcr`` runs through the ECO's patch of the testbench. The wrap
of the count from 65,535 to 0 needs 65,536 events, more than the runs can
send, so a wrap testbench of its own (``evb_wrap_tb``) sends 65,544
header-only events, one a cycle, and runs on the patched RTL and on the ECO's
final netlist.

12.2 Sustained workload
-----------------------

The workload offers one event per bunch crossing for at least 3,000 crossings
at an average of at least 2.7 output words per event, with bursts. It starts
with quiet crossings, and ends with a few crossings of light events before a
quiet tail, so that a backlog of input does not inflate the measured rate and
the pipeline latency is the same at both ends. It prints
``FIGURE cycles_per_event``, the cycles between the first and the last event
header at the output divided by the events between them, whose goal is at
most 3.0. It also gives the activity for power. A monitor measures the read
latency on the same run.

12.3 Protocol model
-------------------

A small Murphi model checks the ring protocol (reservation, lane completion
out of order, header written last, readout in order, read priority on a bank,
and wrap) at a ring of eight words with two lanes. A second, cycle-level
model covers the allocator, which reads the read pointer and writes the base.
They check ownership of ring words, data, order and deadlock. They run outside
continuous integration, and every counterexample becomes a testbench case.
What they find, and anything that a model leaves out to finish within five
minutes, is added to this section once they have run.

12.4 Reset tests
----------------

There is one reset, so "alone" and "together" are the same case. The reset
run applies it at the minimum length, in mid-traffic, from a random start
state, and in each of the three ``clk`` cycles of a crossing, and makes an
access in the first accepted cycle after each release.


13 Sign-off
===========

The block is signed off with the installed sign-off command. Setup is judged
at the slow corner (1.08 V, 125 °C) with OCV at 120 MHz, and hold at the slow
and fast corners, with the uncertainties of section 3.1 and the port delays of
Table 9. The other targets are the read latency of section 6, the event rate
of section 12.2, the drop limit of section 11.6 and the absence of the
withdrawn shape (section 9). No target is relaxed, and every timing exception
has a written reason.

The project's own scripts check what the command does not: a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, utilization, keep-out emptiness, pin sides and
order, macro orientation, routing layers, the absence of TopMetal2 shapes,
clock skew and insertion delay, the read latency and event rate of the
sustained run, and the withdrawn shape's absence. A check that cannot run
fails.

Continuous integration runs the lock, design and bench checks, the flow
through global placement with the early sign-off check, and an equivalence
proof of the last netlist of that flow against the RTL. The full sign-off
rebuilds the block from a clean checkout to GDS and runs the command and the
scripts. Each miss stands on the pending list with its figure until it is
closed.


14 Event counter
================

The ECR and ``EVENT_COUNT`` (section 7.4) were added in release 1.2 as an ECO
on the routed database of release 1.1. Since release 2.0 the block is laid
out again from its RTL, so the event counter is placed and routed with the
rest of the logic by the flow of section 11, and the ECO's steps are no longer
part of the build. Its logic patch, layout steps and size are recorded in
*Run record*, section 4, and its scripts in ``eco/`` still run at the commit
that section names.

The RTL, the testbench and the model of the current release stand as the
frozen sources of release 1.1 with patches (``eco/rtl.patch``,
``eco/tb.patch`` and ``eco/design.patch``), which make applies to a copy
under ``build/src``. The flow reads that copy.


15 Spare cells
==============

The layout carries a pool of spare cells, so that later logic changes can be
made in the metal and via layers alone. The pool is added by a sequence of
layout steps on the flow's final database, in ``build/eco2``, and the result
of these steps is the released layout. The pool was first added in release
1.3 to release 1.2's routed database, and release 2.0 adds it in the same way
to its new layout.

15.1 Purpose and freeze
-----------------------

A change that is found after the base layers are made can only rewire cells
that the layout already holds. The pool places groups of unused gates,
buffers, diodes and flip-flops over the whole core, with their inputs tied
and their outputs open, so that such a change takes its cells from the
nearest group and connects them in metal.

The spare steps are a placement ECO on the flow's final database. No cell of
that database moves. The spare cells are legalized around their planned
points with every kept cell locked, the fill is placed again, and the new
nets and the changed tree and chain nets of sections 15.4 and 15.5 are routed
incrementally.

The final database of the released layout is the base of every later
metal-only change. The sign-off configuration of such a change starts from
that database and keeps its base layers (``base_layers`` in the ``keep``
list of its ``[frozen]`` table), that is the same cells in the same places,
the fill cells included.

15.2 Group contents
-------------------

A group holds what a tenth of release 1.2's event counter patch needed. That
patch had 304 gates and 43 flip-flops (*Run record*, section 4), so a tenth
is about 30 gates and 4
flip-flops. Its kinds, counted as the group's cells can build them, give the
mix. A tenth of the patch has 5.3 OAI21, 4.8 AOI22, 2.5 AOI21 and 0.5 AOI221
(an AOI22 with one input pair joined or tied builds an AOI21), 4.4
inverters, 3.9 NAND and 3.3 NOR gates of two to four inputs, 1.5 XOR and
XNOR, and 1.2 AO21 and about 1 OR and AND, each of which an AOI or a NAND
takes with an inverter. That makes 8 AOI22, 6 OAI21 and 7 inverters, with 5
NAND2, 4 NOR2 and 2 XOR2. Two multiplexers stand for the select logic of the
control units. Two buffers of size 4, the size of the clock tree's leaf
buffers (section 11.7), can drive a long wire or serve as a new clock leaf
under a spare clock gate, and two antenna diodes can protect the gate inputs
on the long new nets of a change. Table 17 gives the cells of one group.

.. table:: Table 17. Cells of one spare group

   ===========  ====================  =====  ====================
   Kind         Cell                  Count  Instance name
   ===========  ====================  =====  ====================
   Inverter     ``sg13g2_inv_1``      7      ``spare_G_inv_K``
   NAND2        ``sg13g2_nand2_1``    5      ``spare_G_nand_K``
   NOR2         ``sg13g2_nor2_1``     4      ``spare_G_nor_K``
   AOI22        ``sg13g2_a22oi_1``    8      ``spare_G_aoi_K``
   OAI21        ``sg13g2_o21ai_1``    6      ``spare_G_oai_K``
   MUX2         ``sg13g2_mux2_1``     2      ``spare_G_mux_K``
   XOR2         ``sg13g2_xor2_1``     2      ``spare_G_xor_K``
   Buffer       ``sg13g2_buf_4``      2      ``spare_G_buf_K``
   Diode        ``sg13g2_antennanp``  2      ``spare_G_diode_K``
   Flip-flop    ``sg13g2_sdfrbpq_1``  4      ``spare_G_flop_K``
   Tie low      ``sg13g2_tielo``      12     ``spare_G_tie_K``
   Total                              54
   ===========  ====================  =====  ====================

``G`` is the group number from 0 and ``K`` the index within the kind. The
87 inputs of the 36 spare gates and buffers and the data inputs of the four
spare flip-flops are tied low. A tie serves at most eight neighbouring pins,
as the ties at the SRAMs do (section 4.1), so a group has twelve. The output
of every spare gate is then constant. Gate outputs and the pins of the
diodes are left open.

A spare flip-flop is the design's scan flip-flop with reset. Its clear
(``RESET_B``) is on a new leaf of the reset tree and its scan enable
(``SCE``) on a new leaf of the scan-enable tree, its scan input and output
are in a scan chain, its data input is tied low, and its clock comes from a
spare clock gate (section 15.4). A reset therefore clears it like the
control flip-flops, and scan controls and observes it.

The cell area of a group is 691.3 µm² from the cell sizes of the kit,
254.0 µm² of it in the four flip-flops.

Near the outline, at the macro edges and in the channels many cells reach
only one group (section 15.3), and a change there must take all of its
cells from that group. Each group therefore holds the whole tenth of the
patch.

15.3 Placement
--------------

Table 18 gives the areas that decide where groups are placed, from the
final DEF of run r22, whose groups stand where run r24's do.

.. table:: Table 18. Areas for the spare groups

   ===============  =====================  ==================================  ===========================
   Area             x (µm)                 y (µm)                              Groups
   ===============  =====================  ==================================  ===========================
   Core             24.96 to 2,466.72      26.46 to 1,636.74                   one per 180 µm tile
   Keep-out         1,868.64 and above     555.66 and below                    none
   Macro bands      775.76 to 2,408.72     659.62 to 782.40,                   none
                                           1,018.40 to 1,279.96,
                                           1,515.96 to 1,638.74
   Lower channel    775.76 to 2,408.72     782.40 to 1,018.40                  11 on the middle row
   Upper channel    775.76 to 2,408.72     1,279.96 to 1,515.96                11 on the middle row
   ===============  =====================  ==================================  ===========================

Every standard cell of the core must lie within 200 µm, measured along x
plus y, of a group. A cell of a square tile of side ``p`` is at most ``p``
from the tile's centre by that measure, at the tile's corners. The cells of
a group spread around its point when they are legalized, and some points
move off their centres (below), so the tile keeps a margin of 20 µm::

   p = 200 - 20 = 180 µm

The core is cut into tiles of 180 by 180 µm from its lower-left corner, 14
columns by 9 rows, with a last column 101.76 µm wide and a last row
170.28 µm high, and each tile gets one group.

A group needs room for its 54 cells, 691.3 µm² of them, among the kept
cells. A point has room when the free site area in the 60 by 60 µm window
around it is at least 1,300 µm², about twice the group. A tile centre on
standard-cell rows with room takes a group there. A centre without room (in
a macro band, in the keep-out, outside the core or among dense logic) moves
to the nearest point of its tile that has room, or else to the nearest free
point of the tile, if the tile holds standard-cell rows outside the
channels. A tile that holds only a strip of rows beside the keep-out or a
macro therefore gets a group too, so that a cell placed there later is in
reach.
The channel interiors are left to the channel groups. The rows beside the
keep-out end at x = 1,843.68 below y = 578.34, so no group lies in the
keep-out.

Each channel is 236 µm high, and its bank slices sit up to about 118 µm from
its middle row. A line of groups on that row at a pitch ``p`` reaches every
slice cell when ``p`` / 2 + 118 is at most 200 µm, which bounds the pitch.
The groups are spread over the width of the macro columns, 1,629.28 µm from
x = 777.60 µm::

   p <= 2 x (200 - 118)          = 164 µm
   ten groups over 1,629.28 µm   = 162.93 µm
   eleven groups                 = 148.12 µm

Ten groups would leave about 0.5 µm of reach for slice cells beyond the
estimate of 118 µm, so each channel takes eleven, the first half a pitch
(74.06 µm) east of the macros' west edge. In runs r22 and r24 the rule gives 39
groups at tile centres, 38 at moved centres and 22 in the channels, on the
rows at y = 899.64 µm and y = 1,398.60 µm, 99 groups in all with 5,346 cells
of 68,437 µm².

The planned point of a group is its tile centre, its moved centre or its
point on a channel's middle row. Its cells are legalized around that point
with the kept cells locked, so they spread over some tens of microns. In run
r24 they moved by 7.3 µm on average and by at most 104.6 µm
(``spare_40_mux_0``), where no nearer place was free. The reach is judged
from a group's centre, the mean of its cells' centres, on the final layout,
along a path that goes round the macro strips through the channel mouths.

15.4 Clock gates and trees
--------------------------

Groups of one region (the open area or one channel) are paired, nearest
pairs first, where their centres lie within 260 µm, and each pair shares one
spare clock gate (``sg13g2_slgcp_1``, ``spare_gate_P``, with ``P`` the gate
number). A group without a partner in reach has a gate of its own. In run
r22 the 99 groups make 45 pairs and 9 single groups, 54 gates in all. The
gate's test enable (``SCE``) is on the scan-enable tree, and its enable
(``GATE``) is the output of the first spare flip-flop behind it. The reset
clears that flip-flop, so in function mode the gate stays closed and the
spare flip-flops hold 0. In shift mode ``scan_en`` opens the gate, and they
shift with their chains. An enable tied low would be a constant in timing
analysis, so the spare flip-flops would have no clock in function mode and
their pins would be unconstrained endpoints.

The gate drives one ``sg13g2_buf_8`` (``spare_gate_P_buf``), which drives
the flip-flops behind it, at most eight. At the slow corner the gate's
output reaches a slew of 163 ps at 23 fF, and eight clock pins alone are
22 fF, before up to 260 µm of wire between the two groups. The gate
therefore cannot drive them within the aim of 150 ps.

A spare gate and its buffer take the place of an ungated clock leaf and the
branch above it: the gates' clock pins hang one level above the leaves'
inputs, at depth 7 counted in buffers from the port, so that a spare
flip-flop is clocked at the depth of the ungated flip-flops. On release
2.0's layout the ungated leaves take their clock at depth 8 (322 leaves in
run r24). No new load goes on the parent of an existing leaf. It would move
the fast-corner arrival of that leaf's sinks, and hold on paths through nets
that the ECO leaves unchanged would lose margin, which the ECO's repair
cannot restore because it touches only new and changed nets. An upper net
may take a new load only if it has a free place, a driver of size 8 or 16
and only branch buffers as loads, and its loads see at most 120 ps at the
slow corner. A weaker driver would move its whole subtree with the load.

The spare gates' tree is cut by location. A new branch (``sg13g2_buf_16``,
``eco2_clock_T_N`` with ``T`` the tier and ``N`` the index) takes up to four
loads and stands at their middle. The branches that drive the gates are cut
again in halves until no gate lies more than 250 µm from the middle, since
300 µm gave ``spare_gate_27`` 151.8 ps at the slow corner in a trial on an
earlier layout of release 2.0. A root gate (``spare_gate_root``,
``sg13g2_slgcp_1``) joins the tree at the pin, nearest to the middle of the
top branches, of an upper net at depth 3 that takes a load. Its buffers
(``sg13g2_buf_16``, ``spare_gate_root_buf_N``) stand in the rows above it
and drive the top branches, up to four each. The root gate and its buffers
stand for the branch levels at depths 4 and 5, so that nine cells lead from
the port to every spare flip-flop, as to every ungated one. Where no net at
depth 3 takes a load, the root gate joins a net one or two levels higher, and
the tree gets a tier of branches more for each level, so the depth stays the
same. Its enable is the output of the spare flip-flop nearest to it, and its
test enable is on the scan-enable tree, like those of the spare gates.

On release 2.0's layout neither net at depth 3 takes a load: one drives a
leaf, and the loads of the other see 217.7 ps at the slow corner. The root
gate joins ``clknet_1_1_0_clk`` at depth 2, 556 µm from the middle of its
loads, and the tree has 25 gate branches, 7 branches above them and 2 top
branches (run r24). In run r20, on release 1.3's layout, it joined at depth
3, and the tree had 23 gate branches, 6 top branches and two root buffers.

The root gate stops the whole spare tree in function mode. Without it the
tree's buffers and the spare gates' clock pins toggle every cycle: run r19
(release 1.3 before the root gate) read 1.6 mW in them, and 39.4 mW in all
against the goal of 38.5 mW. In shift mode ``scan_en`` opens the root gate
and the spare gates alike.

The equal depth does not give an equal arrival. In run r20, on release 1.3's
layout, the top branches stand up to 1,250 µm (x plus y) from the root
buffers, whose loads see up to 387 ps at the slow corner, and the gates are
slower than buffers. At the fast corner the spare flip-flops are clocked
146 ps after the mean of the other registers on average, and 0.91 to
1.10 ns against 0.66 to 0.96 ns (sign-off's fast parasitics, function
mode). A later
change that uses a spare flip-flop must therefore repair hold on its paths
into it, and count the skew against setup on paths out of it. The 387 ps lie
at buffer inputs, outside the aim of section 11.7 like the tree buffer
inputs of release 1.1 (up to 255 ps), and the clock pins below them stay
within it. The constraints set no transition limit on clock paths.

Release 2.0's layout holds no clock leaf of the event counter's ECO
(``eco1_clock_leaf_*``), since the flow now places that logic with the rest
(section 14), so the trees step has no earlier leaf to split.

The reset and scan-enable trees get new leaves at their leaf depth,
``sg13g2_buf_2`` for the clears and ``sg13g2_buf_1`` for the scan enables.
A leaf serves the spare flip-flops behind one spare gate, which stand close
together, and the gates' scan enables get leaves of eight by location.
Leaves that find no branch with a free place within 300 µm are grouped
again one level up, so both trees keep their
depth. The new branches are ``sg13g2_buf_16`` with at most four loads, or as
many as the level above has free places for, and stand at their parent's
nearest pin, since the spares spread over the whole core. The new buffers
continue the trees' names (``reset_tree_0_L_N``, ``scan_tree_L_N``). The new
reset nets keep the reset tree's double spacing and are fixed like the rest
of the tree (section 11.8).

At the slow corner the slew must stay within 150 ps in both modes at every
clock pin on and below the spare clock cells, that is at the clock pins of
the spare clock gates and flip-flops. The inputs of the new tree buffers
are reported beside them. On the parasitics of run r20 the tree of release
1.1, which releases 1.2 and 1.3 keep, misses this aim at the inputs of some
of its own buffers and at four clock gates of the banks, which is listed as
an open item.

15.5 Scan chains
----------------

The flow's stitch spreads every flip-flop of the design, the event
counter's included, over chains 0 to 14 by location. The spare steps add the
spare flip-flops to those chains. Each group goes whole to the nearest chain
with room, nearest pairs of group and chain first, and a chain takes its
share of the spares in whole groups, rounded up. Placing groups one flip-flop
at a time to even the chains exactly sent them to the few chains left with
room, up to 1.3 mm away. A chain's groups go in as one run, from the group
nearest to a flip-flop of the chain to the nearest group left, and so on,
ahead of that flip-flop. Each entry from an original flip-flop into the
later-clocked spares needs hold buffers in shift mode. With a run for each
group, 99 entries took 110 hold buffers in a trial, against 25 with one run a
chain. A run joins its chain at the head of the string of buffers that
serves the next flip-flop's scan input alone, so that no functional load
moves. The lengths of chains 0 to 14 differ by at most one group and one
flip-flop, since the flow's chains differ by one. Chain 15
keeps its six ``bx_clk`` flip-flops. The scan ports and their order do not
change.

15.6 Metal-only changes
-----------------------

A change after release 1.3 is made in the metal and via layers of release
1.3's database, with the cells of the groups within reach of the logic that
it changes. A change can:

- use spare gates and buffers, with their inputs taken off the ties and
  wired to the change's nets and their outputs wired to the loads,
- put a spare diode on a new net that needs one for its antenna ratio,
- use a spare flip-flop, with its data input and output wired and both
  its clock gate and the root gate opened, by moving their enables from
  the spare flip-flops that drive them to a constant high (a spare
  inverter whose input stays tied low gives one) or to an enable of the
  change's own.

The flip-flop keeps its reset leaf and its place in the scan chain. Its
instance name stays ``spare_G_flop_K``, so the change's equivalence setup
must map it to the register of the changed RTL that it stands for. Note that
an open clock gate clocks all flip-flops behind it, at most eight. The
unused ones load their tied-low data and stay at 0, and add only clock
power. An open root gate runs the whole spare tree again, about 1.6 mW,
unless its enable is the change's own. The flip-flops that drive the gates'
enables (the first of each gate's groups, and ``spare_81_flop_1`` for the
root gate on release 2.0's layout) are not for use as registers: once one
captures a 0, its gate closes and it is never clocked again in function
mode.

A metal-only change cannot add a macro pin or a port of the block, use a cell
kind that no group holds, drive a load beyond a spare cell's drive, or be
larger than the groups within reach of its logic. Where a cell reaches only
one group, that is a tenth of the patch of release 1.2. Besides the base
layers (section 15.1), the ``[frozen]`` table of a metal-only change
therefore keeps the ports, pins, pin order and outline.

15.7 Layout steps
-----------------

Table 19 gives the steps of the ECO. Each saves its database under
``build/eco2``.

.. table:: Table 19. Steps of the spare-cell ECO

   ==========  ==========================================================================
   Step        Work
   ==========  ==========================================================================
   ``spares``  extracts the start and records its clock arrivals, finds the channels and
               the free area, places the groups on the grid, ties their inputs, and
               legalizes them with every kept cell locked, fill placed again
   ``trees``   spare clock gates and their tree, reset and scan-enable leaves, the scan
               chains, legalized
   ``buffer``  design and timing repair of the new nets, every other cell and net held
   ``route``   incremental global route and detailed route of the new and changed nets
   ``repair``  bridges of same-net gaps, the clock arrival of every register against
               the start, timing and hold repair of the changed nets and the data nets of
               the registers whose arrival moved, in the flow's view
   ``fix``     hold repair of the same nets in sign-off's view of the fast corner
               (sign-off's parasitics and constraints of the repaired layout), and a
               new route of the nets that sign-off found open
   ``final``   final database, DEF, netlist and GDS
   ==========  ==========================================================================

Sign-off takes as the reference of the port budgets the register whose clock
arrival lies nearest the mean, and the new registers and the moved clocks
change that pick. In a trial on release 1.2's layout (*Run record*,
section 5.2), the new pick arrived 31 ps before the mean at the fast corner, and
five input paths of link 0 and link 6 missed hold by up to 26 ps in sign-off
while the flow's own view gave them +102 ps. The ``fix`` step therefore
repairs hold from sign-off's own timing of the repaired layout, with a
margin of 0.07 ns, above the release's hold goal of 0.05 ns. It runs only
where sign-off's worst hold slack is under that margin.

15.8 Cost
---------

The cost of the pool follows from the rules above and the cell sizes of
the kit. On release 1.2's layout they give release 1.3's pool of 99 groups
of Table 17, 56 clock gates with their buffers, the root gate with its two
buffers, and the new buffers of the three trees. The repair of the new and
changed nets (about 2,400 there) is allowed 1,500 µm², about one buffer of
11 µm² for one net in eighteen. Table 20 gives that plan, which run r20
built.

.. table:: Table 20. Planned cost of the spare pool (release 1.3, run r20)

   ==========================================  ======  ===========  ====================================
   Part                                        Cells   Area (µm²)   Power, sustained workload
   ==========================================  ======  ===========  ====================================
   Spare groups, 99 of 54 cells                5,346   68,437       leakage only, inputs tied and clocks
                                                                    stopped
   Clock gates and their buffers, root gate    115     3,170        clock pin of the root gate
   New clock branches, leaves of release 1.2   33      1,383        leaves of release 1.2 only
   New reset and scan-enable buffers           209     3,562        none in function mode
   Pool                                        5,703   76,552       under 0.1 mW
   Repair allowance                                    1,500
   ==========================================  ======  ===========  ====================================

The clock branches count the 23 gate branches, 6 top branches, the three
split leaves of release 1.2 and their branch. In function mode only the
root gate's clock pin and its stub toggle, besides the pool's leakage.
Release 1.2 drew 37.49 mW on the sustained workload (run r18), so release
1.3 was planned at about 37.6 mW against the power goal of 38.5 mW. The
measured figures of release 1.3 are given in *Run record*, section 5.

On release 2.0's layout, run r24 places the same 99 groups (5,346 cells,
68,437 µm²) and 54 spare clock gates with their buffers (108 cells,
2,939 µm²), two gates fewer than release 1.3. With its trees, chains and repair the
spare steps add 5,534 cells in sign-off's count, and the release holds
1,144,353 µm², 76,844 µm² over the flow's layout, and draws 38.07 mW on the
sustained workload against 37.96 mW (run r24).

The goals of release 2.0 with its pool allow no moved cell, at most 6,273
added cells (1.1 times release 1.3's pool), a cell area of at most
1,081,055 + 76,552 + 1,500 = 1,159,107 µm² (the goal of the base layout in
section 4.1, release 1.3's pool and the repair allowance), and a setup and
hold slack of at least 0.50 and 0.05 ns.
