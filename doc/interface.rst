=========================
Event Builder Interface
=========================

The event builder ``evb`` takes one 32-bit word per cycle from each of eight
front-end links and gives whole events, one 64-bit word per cycle, to the
uplink serializer. All link, output and register timing is on ``clk``. Cycle
counts are in ``clk`` cycles unless stated otherwise. ``FIFO_DEPTH`` is 8, so
each link has a FIFO of 8 channel words and a header queue of 16 headers
(*Event Builder Specification*, section 4).


1 Ports
=======

Table 1 lists the ports of the top module ``evb``. Pin edges and order are
given in *Event Builder Integration Notes*, section 3.

.. table:: Table 1. Ports

   ===============  ===  =====  ==========  ================================================
   Port             Dir  Width  Clock       Function
   ===============  ===  =====  ==========  ================================================
   ``clk``          in   1                  core clock, 120 MHz
   ``bx_clk``       in   1                  bunch clock, 40 MHz, same PLL as ``clk``
   ``rst_n``        in   1      async       reset, active low
   ``fcmd``         in   4      ``bx_clk``  fast-command code, one per bunch crossing
   ``link_valid``   in   8      ``clk``     bit ``i`` qualifies link ``i``
   ``link_data``    in   256    ``clk``     link ``i`` on bits ``32i+31`` to ``32i``
   ``out_data``     out  64     ``clk``     output word
   ``out_valid``    out  1      ``clk``     output word valid
   ``out_last``     out  1      ``clk``     last word of an event or read-back record
   ``out_ready``    in   1      ``clk``     serializer ready
   ``scan_en``      in   1                  scan shift enable, 0 in operation
   ``scan_mode``    in   1                  test mode, 0 in operation
   ``scan_in``      in   16                 scan chain inputs
   ``scan_out``     out  16                 scan chain outputs
   ===============  ===  =====  ==========  ================================================

A link carries no ready signal, so the builder can never hold a link back.
Each link word is sampled on the rising edge of ``clk`` when its
``link_valid`` bit is 1. A cycle with the bit at 0 carries nothing.


2 Link words
============

The two top bits of a link word give its type, as Table 2 shows.

.. table:: Table 2. Link word types

   ===========  ====================  =====================================================
   ``[31:30]``  Type                  Content
   ===========  ====================  =====================================================
   ``00``       idle                  nothing
   ``01``       fragment header       ``[29:18]`` tag, ``[17:12]`` count, ``[11:0]`` ignored
   ``10``       channel word          the whole word is data, stored unchanged
   ``11``       configuration word    ``[29]`` write (1) or read (0), ``[28:24]`` register
                                      address, ``[23:16]`` ignored, ``[15:0]`` write data
   ===========  ====================  =====================================================

A fragment is a header followed by ``count`` channel words (0 to 63). The tag
is the bunch crossing of the fragment, valid from 0 to 3,563. A channel word
keeps its type bits in the ring and in the output, so a consumer can tell data
(``10``) from an idle pad (``00``).


3 Output stream
===============

3.1 Handshake
-------------

A word is transferred on a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both 1. While ``out_valid`` is 1 and ``out_ready`` is 0,
``out_data``, ``out_valid`` and ``out_last`` hold their values. Apart from
reset, ``out_valid`` never falls without a transfer. ``out_ready`` may change
in any cycle and may be high while ``out_valid`` is 0. No output depends
combinationally on ``out_ready``.

The stream carries events and read-back records. Every record ends with
``out_last`` = 1. Events leave in the order in which they were built.
Read-back records are placed between events only.

3.2 Event record
----------------

An event consists of its header word followed by the fragments of links 0
to 7 in link order. Fragment ``i`` is ``len_i = ceil(n_i / 2)`` words long,
where ``n_i`` is the number of channel words that the decoder keeps for it
(section 6), or 0 for a link that contributes an empty fragment. The event is
``L = 1 + sum(len_i)`` words long, at most 249. ``out_last`` marks its last
word, which is the header itself when ``L`` = 1.

Within a fragment, word ``k`` holds slot ``2k`` in bits ``[31:0]`` and slot
``2k+1`` in bits ``[63:32]``. The stored channel words fill the slots in the
order in which they arrived. Every slot after them holds an idle word
(``32'h0000_0000``). A fragment with an odd ``n_i`` therefore ends with an
idle half-word without a flag. A fragment that received fewer than ``n_i``
words is padded the same way and its link is flagged.

Table 3 gives the event header.

.. table:: Table 3. Event header word

   ===============================  ==================================================
   Bits                             Field
   ===============================  ==================================================
   ``[63:60]``                      record type, ``4'h1``
   ``[59:48]``                      tag of the event
   ``[8+5i+4:8+5i]``, i = 0 to 7    ``len_i`` of link ``i`` in 64-bit words (0 to 31),
                                    covering bits ``[47:8]``
   ``[7:0]``                        bit ``i`` is the error flag of link ``i``
                                    (section 7.5)
   ===============================  ==================================================

3.3 Read-back record
--------------------

Table 4 gives the read-back record, which is one word with ``out_last`` = 1.

.. table:: Table 4. Read-back record word

   ===========  ==========================================
   Bits         Field
   ===========  ==========================================
   ``[63:60]``  record type, ``4'h2``
   ``[59:55]``  register address
   ``[54:16]``  zero
   ``[15:0]``   register value, zero-extended
   ===========  ==========================================


4 Registers
===========

Table 5 gives the register map. Addresses are 5 bits. Addresses not listed
read 0 and ignore writes.

.. table:: Table 5. Registers

   ========  =================  ==========  ======  =====  =====================================
   Address   Name               Bits        Access  Reset  Function
   ========  =================  ==========  ======  =====  =====================================
   0x00      ``LINK_ENABLE``    ``[7:0]``   rw      0xFF   bit ``i`` enables link ``i``
   0x01      ``TAG_WINDOW``     ``[7:0]``   rw      32     early window in crossings
   0x02      ``ALLOC_TIMEOUT``  ``[7:0]``   rw      64     allocation timeout in ``clk`` cycles
   0x03      ``FRAG_TIMEOUT``   ``[7:0]``   rw      16     fragment timeout in ``clk`` cycles
   0x04      ``STATUS``         ``[3:0]``   rw1c    0      block status (Table 6)
   0x05      ``BUNCH_COUNT``    ``[11:0]``  ro      0      bunch counter (section 10.1)
   0x06      ``EVENT_COUNT``    ``[15:0]``  ro      0      event counter (section 10.2), from
                                                           release 1.2
   0x08 + i  ``COUNT_LIMIT``    ``[5:0]``   rw      62     channel-word limit of link ``i``
   0x10 + i  ``LINK_STATUS``    ``[6:0]``   rw1c    0      sticky errors of link ``i`` (Table 7)
   ========  =================  ==========  ======  =====  =====================================

A write to ``COUNT_LIMIT`` stores bits [5:0] of the write data, with 63
stored as 62. Bits above a register's width
read 0. A write to an ``rw1c`` register clears the bits that are 1 in the
write data. When a hardware set and a clear of one bit fall in the same cycle,
the set wins and the bit stays 1. ``ALLOC_TIMEOUT`` and ``FRAG_TIMEOUT`` must
not be written with 0, and the behaviour with 0 is not specified.

Table 6 gives the bits of ``STATUS``.

.. table:: Table 6. STATUS bits

   ===  ======================  =====================================================
   Bit  Name                    Set when
   ===  ======================  =====================================================
   0    orbit error             a BCR arrives off the orbit (section 10.1)
   1    read-back lost          a read request arrives while one is pending
   2    resynchronized          a decision moves the expected tag (section 7.3)
   3    ring full seen          an event waits for ring space (section 8)
   ===  ======================  =====================================================

Table 7 gives the bits of each ``LINK_STATUS`` register.

.. table:: Table 7. LINK_STATUS bits

   ===  ============================================================================
   Bit  Set when
   ===  ============================================================================
   0    a head is discarded as far or as a tag error (tag of 3,564 or more)
   1    a head is discarded as late
   2    the link contributes a missing fragment (no head, an early head, or a
        bad head discarded as the event is built)
   3    a header that enters the header queue has a count above ``COUNT_LIMIT``
        and is cut
   4    a channel word is dropped at a full FIFO
   5    a whole fragment is discarded at a full header queue
   6    a fragment is closed early (early header, fragment timeout, disable), or a
        protocol error occurs (a channel word outside a fragment after the
        link's first header, a configuration word on an enabled link 1 to 7 or
        inside a fragment on link 0)
   ===  ============================================================================


5 Configuration and read-back
=============================

Configuration words are decoded on link 0 only, between fragments, whether
link 0 is enabled or not. Inside an open fragment on link 0, or on an enabled
link 1 to 7, they are ignored and set ``LINK_STATUS[6]`` of their link. A
disabled link 1 to 7 ignores them without a status bit. Every decoded
configuration word is acted on. A write is never dropped.

A write passes three registers: the pin register, the decode register and the
target register. Counting the edge that samples the word at the pin as the
first, the register holds the new value from the third edge on. How a change
meets an event decision or a header is given in section 12.

A read becomes a pending read-back request. At most one request is pending,
from the cycle it is decoded until its record enters the output buffer. A read
that arrives while one is pending is dropped and sets ``STATUS[1]``. A read
decoded in the cycle in which the pending record enters the output buffer
becomes the next pending request.

The pending request becomes one read-back record, which takes one slot in the
read sequence at the next boundary between events. It follows the event being
read when the request is decoded and goes ahead of the next event that has
not started reading. When no event is being read, it takes the next slot. A
record enters the output buffer at an edge, and the cycle in which it enters
is the one that ends at that edge. The record carries the register's value at
that cycle. When no event is being read and the output buffer is empty, the
record enters it five cycles after its decode.

Software gets one record per read when it waits for each record before it
sends the next read. A record needs at least five cycles from its decode to
the output buffer, so of two reads in consecutive cycles the second is always
dropped.


6 Fragments
===========

A header opens a fragment that expects ``count`` channel words. The decoder
keeps the first ``n = min(count, COUNT_LIMIT)`` of them and drops the rest,
which still count for framing. A count above the limit sets ``LINK_STATUS[3]``
and flags the link in the fragment's event.

A fragment closes normally after its last channel word. It closes early in
three cases, each of which sets ``LINK_STATUS[6]``:

- a header arrives before the count is reached (the new header is then
  processed normally),
- no channel word arrives for ``FRAG_TIMEOUT`` consecutive cycles after the
  header or the last channel word,
- the link is disabled, from the link word that reaches its pin two cycles
  after the configuration word.

A full FIFO still takes a word in a cycle in which a word leaves it. A
channel word that finds the FIFO full otherwise is dropped and sets
``LINK_STATUS[4]``. Later words of the same fragment are stored if there is
room.

A full header queue takes no header. A head that leaves it, for a decision
or the sweep (section 7.1), frees an entry from the next cycle on. A header
meets its queue in the cycle after it reaches its pin. One that finds the
header queue full is discarded with its whole fragment and sets
``LINK_STATUS[5]``. The fragment is still framed by its count, and its
channel words are dropped without a further status bit. The
next header that the link delivers flags the link in its event.

A channel word with no open fragment is dropped and sets ``LINK_STATUS[6]``.
Channel words that arrive before the link's first header after reset or after
its enable bit rises are dropped without a status bit, because they belong to
a fragment that began earlier.

The length reserved for a fragment is fixed when its event is built. A
fragment that closes early, or loses words, is padded with idle words to that
length (section 3.2). A disabled link's decoder ignores every word except
configuration words on link 0.


7 Event building
================

7.1 Tag classes
---------------

Each event is built for one expected tag. Up to two headers of each link are
held at the allocator ahead of its header queue, and the older of them is
the link's head. The next header of the header queue joins them in the same
cycle in which a head is taken, so the second header is held whenever the
header queue has one. A head is judged by ``d``, the difference between its
tag and the expected tag modulo 3,564, taken in the range -1,782 to 1,781.
Table 8 gives the classes.

.. table:: Table 8. Head classes

   =========  ===============================  ================================================
   Class      Condition                        Outcome
   =========  ===============================  ================================================
   match      ``d`` = 0                        popped and written when an event is built
   early      0 < ``d`` <= ``TAG_WINDOW``      kept, empty fragment with flag and
                                               ``LINK_STATUS[2]`` when an event is built
   late       ``d`` < 0                        discarded, ``LINK_STATUS[1]``, unless it moves
                                               the expected tag (section 7.3)
   far        ``d`` > ``TAG_WINDOW``           discarded, ``LINK_STATUS[0]``, unless it moves
                                               the expected tag (section 7.3) or is kept
                                               (below)
   error      tag of 3,564 or more             discarded, ``LINK_STATUS[0]``
   stray      match, early or far head that    discarded as far, ``LINK_STATUS[0]``, never
              fails the check of its second    written
              header (below)
   =========  ===============================  ================================================

Match and early heads that are not stray are usable. Late, far, error and
stray heads are bad heads. A discarded head sets the pending flag of its
link, which flags the link in the next event that is built while the link is
enabled and is then cleared. A flush of the link also clears it. A head
discarded as an event is built flags its link in that event and sets no
pending flag.

After the first decision, an early or far head is checked against the second
header held for its link. An early head is confirmed by a second header that
is newer (its ``d`` above that of the head) and has ``d`` of at most
``TAG_WINDOW`` + 1, so a head at the end of the window is confirmed by its
successor. Any other second header, a tag error included, makes it stray. A
far head is stray when its second header is older (``d`` at most that of the
head), and a tag error behind it leaves it as it is. An early head whose
link holds no second header yet is unconfirmed and counts as no head, so a
header sent ahead of its time is judged only together with the next header
of its link. So does a late head within the reach of a timed-out lane
(section 7.2). A timed-out lane's head that was early in any cycle in which
it was held without a second header is checked as an early head once its
``d`` reaches 0: it counts as no head until the link's second header is
held, and it is stray unless that header would confirm an early head. A
single early header from a dead link therefore never brings its lane back.
It stays as an unconfirmed head while it is late within the reach, and the
sweep then discards it as late. A waited-for lane whose head is an
unconfirmed early head still counts as having a head when the decision waits
for every waited-for lane: an event built then has an empty, flagged
fragment of that link, its head is kept, and its lane is not timed out.

A waited-for lane whose far head is discarded as an event is built, or by a
decision that only discards bad heads (section 7.3), is marked. While it is
marked, its far head that is not stray and has ``d`` of at most 14 is kept
in the same way as an unconfirmed early head, whether a second header is
held or not, until it matches or is early. A kept head gets no decision of
its own and does not count for the pressure condition, a lane with one keeps
the early condition from holding, and a voting lane with one counts as a
lane without a head in section 7.3. The mark ends at the next event built
while the lane has no far head that is not stray and no kept head, at every
decision that judges no usable head or follows far heads to a new expected
tag (section 7.3), and at reset. A link that comes back in step after a gap
of more than ``TAG_WINDOW`` and at most 12 crossings, which the builder
waited for, thus loses only its first fragment after the gap as far, while a
single far header between correct ones is still discarded alone. From a gap
of about 15 crossings the pressure condition times the lane out first, as
for a lag (section 7.2).

7.2 Decisions and timeouts
--------------------------

A lane is waited for when its link is enabled and the lane is not timed out.
A decision is taken when at least one enabled lane has a head and one of the
following holds:

- every waited-for lane has a head,
- the allocation timer has reached ``ALLOC_TIMEOUT``,
- at least half of the waited-for lanes that are not quiet each hold ``P``
  or more entries in their header queues and a head that matches, or is
  late or far with a newer header held behind it (the pressure condition).
  Before the first decision a head of any class counts,
- after the first decision, every waited-for lane that has a head holds an
  early head that is not stray, confirmed or not, every waited-for lane
  without a head is quiet, and two or more waited-for lanes hold such heads
  (the early condition).

A waited-for lane without a head, not even an unconfirmed one, is quiet
when it also had none at the last decision of any kind, or once the
allocation timer has reached 6. Before the first decision only the timer
makes a lane quiet. A link that sends a header in every crossing is never
without a head for that long.

``P`` is 2 x ``FIFO_DEPTH`` - 2, and at most 14, so ``P`` = 14 at
``FIFO_DEPTH`` = 8. The pressure and early conditions are taken from the
heads and queues of the cycle before, and the early condition does not hold
in the cycle after a decision. With three or more waited-for lanes, a link
whose own tags run ahead of the others meets neither condition on its own
while the others keep sending, so it costs only its own fragments. With two,
it is half of them, and a decision on the pressure condition times out the
other lane as it would a lagging one. Links that have jumped ahead within
the window do not wait for quiet lanes beside them, however many. A single
link whose tags run ahead never meets the early condition, but once its
heads come due its own queue can meet the pressure condition while all the
other waited-for lanes are quiet, and the decision then times them out.
Heads are classed as they arrive. Apart from the sweep at the end of this
section, none is used or discarded before a decision. At a decision the
heads of all enabled lanes are judged, those of timed-out lanes included. A
decision comes at the earliest three cycles after the last header that it
judges reaches its pin.

The allocation timer counts ``clk`` cycles in which some enabled lane has a
head and either some waited-for lane has none or a waited-for lane holds a
head that gets a decision of its own (section 7.3). It clears at every
decision except such a discard-only decision. When a decision that builds an
event is taken on the timer, the pressure condition or the early condition,
every waited-for lane without a head, and every waited-for lane whose head
would have got a decision of its own and is discarded with the event,
becomes timed out. A waited-for lane whose late head lies beyond the reach
and gets no decision of its own is timed out by any decision that builds an
event. Every waited-for lane without a head also becomes timed out at the
second of two decisions in a row that are taken on the timer or the pressure
condition, judge no usable head, and each judge at least as many bad heads
with a newer header held behind them as there are waited-for lanes without a
head. A dead lane therefore cannot hold off a resynchronization. Any other
decision times out no lane, so a lone bad header during a pause of the other
links costs only itself.

A timed-out lane is not waited for. It is waited for again from the next
decision on, once a decision judges a usable head of it. It is also waited
for again once it presents a late head within the reach with a newer header
held behind it, while some waited-for lane has no head or an empty header
queue (the headers held at the allocator do not count). That late head is
still discarded, and a lane that joins at a decision is waited for from the
next decision on. The reach is ``P`` - 1 crossings, and at most
(``ALLOC_TIMEOUT`` - 1) / 3 crossings rounded down, so 13 crossings at the
reset values: the head must have ``d`` of minus the reach or more. A link
that trails the others after a timeout by up to 36 cycles at the reset
values (the reach less one crossing, since its next header must be held)
thus joins again within three events, while a link further behind stays out
until it catches up. A lane that joined again on a late head does not vote
(section 7.3) until a decision judges a usable head of it. A lane is also
marked timed out at every decision at which its link is disabled, so a link
that is enabled again is waited for once it presents a usable head or a late
head within the reach. When every enabled lane is timed out, all of them are
waited for again. Reset clears the marks, so after reset every enabled lane
is waited for.

In a cycle without a decision, after the first decision, the bad heads of
the timed-out lanes of enabled links are discarded (the sweep), each with the
status bit of Table 8, and a late head within the reach lets its lane join
again as at a decision. These discards follow the decisions before them in
order, so a lane's fragments are always taken in the order they arrived. A
timed-out link's backlog of stale headers therefore drains at one header a
cycle without taking decisions from the other links.

7.3 Outcome of a decision
-------------------------

A decision has one of four outcomes, which depend on the judged heads. The
voting lanes are the waited-for lanes that did not join again on a late head
(section 7.2).

If two or more lanes vote, every voting lane has a head, and more voting
lanes hold far heads than hold usable heads, the expected tag moves to the
tag of the far head of a voting lane with the smallest ``d``. No event is
built, error and stray heads are discarded, and the other heads stay for the
next decision.

Otherwise, if some judged head is usable and a waited-for lane has a head
that gets a decision of its own, and the wait has not ended on the timer,
the pressure condition or the early condition, all bad heads are discarded,
each with the status bit of Table 8. A head gets a decision of its own when
it is a late head within the reach, a late head beyond the reach with a
newer header behind it that is not late, or an error, far or stray head with
a second header held behind it, so that the second header can still make the
event. A kept far head (section 7.1) gets none. No event is built, and the expected tag, the allocation timer and the
timed-out marks stay as they are, except that a lane joins again as section
7.2 gives. The event is built at a later decision.

If some judged head is usable in any other case, an event is built for the
expected tag with the outcomes of Table 8, and the expected tag advances by
one modulo 3,564. An enabled lane with no head contributes an empty
fragment, flagged missing, and sets ``LINK_STATUS[2]``. So does a lane with a
bad head, which is discarded with the status bit of Table 8 as the event is
built.

If no judged head is usable, no event is built, and error and stray heads
are discarded. The expected tag moves when every voting lane has a head, some
voting lane has a late or far head, and two or more lanes vote. When a single
lane votes, it moves only at the second decision in a row at which that lane
has a head and no head is usable. It then becomes the tag of the far head of
a voting lane with the smallest ``d`` if there is one, and otherwise the tag
of the oldest late head of a voting lane (the smallest ``d``). The heads that
it does not follow stay for the next decision. In every other case the late
and far heads are discarded, each with the status bit of Table 8, and the
expected tag stays. A lane whose head is an error counts as having a head.
When no lane votes, the expected tag does not move.

``STATUS[2]`` is set whenever the expected tag moves, and a later decision
builds that event. A bad head on one link therefore never moves the expected
tag, forward or back, and no tag is built twice by a lone stale header. When
a single lane votes, a jump of its link to new tags costs the first head
after the jump, which is discarded and flagged as late or far. When most
links jump ahead beyond ``TAG_WINDOW`` and the others stay, the expected tag
follows the jump. When all links jump ahead by ``TAG_WINDOW`` crossings or
less, their heads are early, and the tags skipped are built as events with
every fragment empty and flagged, one a decision.

The first decision after reset resynchronizes in its own way. Its reference is
the head of the lowest-numbered enabled lane with a tag below 3,564, and error
heads are discarded. The expected tag becomes the tag of the oldest head, the
one with the smallest ``d`` against the reference. The decision builds no
event and sets ``STATUS[2]``. A first decision that judges only error heads
discards them, and the next decision is again the first.

7.4 Enables
-----------

Enables take effect at decisions. A decision at least 4 cycles after the
configuration word reaches the pin uses the new value, and an earlier one uses
either value. A link disabled at a decision contributes an empty fragment
without a flag and is not waited for. Once a decision has been taken while
it is disabled and nothing of it remains in flight, its FIFO, header queue,
held heads and pending flag are cleared, and they stay clear while it is
disabled. Every event still carries a header, whether link 0 is
enabled or not. A link that is enabled again is waited for once it presents
a usable head, or a late head within the reach (section 7.2).

7.5 Error flags
---------------

The error flag of link ``i`` in an event header is set when any of the
following applies to that link in that event:

- the fragment is missing (no head, an early or kept head, or a bad head
  discarded as the event is built),
- its count was cut to the limit,
- a fragment of the link was discarded at a full header queue before it,
- the link's pending flag is set, because a head of the link was discarded
  as late, far or error at an earlier decision,
- its lane padded the fragment because fewer than ``n`` words were stored.

A disabled link's flag is 0. The kind of error is told apart by the sticky
bits of ``LINK_STATUS``.


8 Ring and flow control
=======================

An event needs ``L`` words of the 2,048-word ring, a free entry of the eight
events in flight, and room in every lane's assignment queue. It waits for
them after its decision, and one more event can be decided behind it before
decisions stop, so an ECR during a wait marks an event decided after the
waiting ones (section 10.2). An in-flight
entry is freed when its event is complete in the ring, before the event is
read. While one of these is missing the builder waits. A wait for ring space
sets ``STATUS[3]``, while a wait for an in-flight entry or for room in an
assignment queue sets no status bit. Events are never dropped. While the builder waits the header queues fill, and
a full header queue discards arriving fragments whole (section 6). The output
drains one word per cycle while ``out_ready`` is high, so a stalled serializer
fills the ring with complete events and then causes these discards.


9 Tolerances
============

The builder absorbs bursts and link lag in its FIFOs and header queues. The
derivations are given in *Event Builder Specification*, section 8. A link lags
by ``L`` crossings when its header for a tag arrives ``L`` crossings after the
other links' headers for that tag. Table 9 gives the tolerances at
``FIFO_DEPTH`` = 8, with the reset values of the registers.

.. table:: Table 9. Tolerances at FIFO_DEPTH = 8

   ==============================================  ==============================================
   Case                                            Outcome
   ==============================================  ==============================================
   Eight equal fragments of ``n`` channel words,   no loss up to ``n`` = 14
   headers in the same cycle, ring idle
   The same burst with 16, 32 or 48 words, with    channel words can be dropped, each flagged
   lag between links, or while earlier events      and in ``LINK_STATUS[4]``
   are read or completed
   One link lags up to 13 crossings, the others    no loss
   carry no channel words
   One link lags up to 6 crossings, the others     no loss, except that link 0 as one of the
   carry one channel word per crossing             others drops words from a lag of 6
   One link lags up to 2 crossings, the others     no loss, except that link 0 as one of the
   carry two channel words per crossing            others drops words from a lag of 2
   One link lags more than 13 crossings, the       the pressure condition can time out the
   others send a header every crossing             lagging lane, and does so from a lag of about
                                                   16 crossings, its late fragments are then
                                                   discarded and flagged (``LINK_STATUS[1]``)
                                                   until it presents a usable head or a late head
                                                   within 13 crossings (section 7.2), no header of
                                                   another link is lost
   One link sends a 62-word fragment, the others   as the previous case, and channel words
   carry one channel word per crossing             dropped on each other link, each flagged and
                                                   in ``LINK_STATUS[4]``
   One link sends 62-word fragments in a row       as the previous cases, no header of another
                                                   link is lost
   All links jump ahead by up to ``TAG_WINDOW``    no fragment is lost, the tags skipped are built
   crossings, one channel word per crossing        as empty events with every link flagged, and
                                                   channel words can be dropped while they are
                                                   built, each flagged and in ``LINK_STATUS[4]``
   The same jump of two or more links, while the   as the previous case for the links that jump,
   others stay silent                              and the silent links' lanes time out at the
                                                   first decision after the jump
   One link's tags run ahead of the others' by     no fragment of another link is lost, the early
   up to ``TAG_WINDOW`` crossings, one channel     link's fragments are empty and flagged until
   word per crossing                               its heads come due, and its header queue
                                                   discards fragments once full
                                                   (``LINK_STATUS[5]``)
   One link silent for up to 12 crossings, then    the link's fragments of the gap are missing
   in step with the others again, one channel      and flagged (``LINK_STATUS[2]``), after a gap
   word per crossing                               of more than ``TAG_WINDOW`` crossings its first
                                                   fragment after it is discarded as far
                                                   (``LINK_STATUS[0]``), and it is in every later
                                                   event, no link loses a header, and channel
                                                   words drop, each flagged, as for a lag of the
                                                   gap, on the returning link too
   One link stays silent while the others send a   its lane times out after ``ALLOC_TIMEOUT``
   few headers and pause                           cycles (after two, right after reset, whose
                                                   first decision builds no event), and its
                                                   missing fragments are flagged
                                                   (``LINK_STATUS[2]``)
   ==============================================  ==============================================

The lossless lag is bounded by the channel words buffered on the other links
as well as by their headers, so a lag that the header queues take can still
cost the other links channel words. Link 0 tolerates one crossing less than
the other links, because after a lag lane 0 writes the header of every event
built in the catch-up ahead of its own words. With a header in every
crossing, the pressure condition ends the wait before ``ALLOC_TIMEOUT`` at its
reset value expires. At another ``FIFO_DEPTH`` the lags follow the derivation
(``P`` stays 14 from depth 8 up, and the channel-word bounds grow with the
depth), so every case of the table that promises no loss holds at every
allowed depth, with more margin at 10 and 12.


10 Fast commands
================

``fcmd`` is sampled on every rising edge of ``bx_clk``. Code ``4'h1`` is BCR
(bunch counter reset) and code ``4'h2`` is ECR (event counter reset). Every
other code is ignored. ECR and the event counter were added in release 1.2.

10.1 Bunch counter
------------------

The 12-bit bunch counter advances by one every crossing and wraps from 4,095
to 0 when no BCR arrives. A BCR sets it to 0 at the ``clk`` edge after the one
at which ``bx_clk`` samples it, so a read-back record that enters the output
buffer at a later edge reads the new value. If a BCR arrives
when a BCR has been seen since reset and the counter does not read 3,563, then
``STATUS[0]`` is set. A regular orbit therefore gives a BCR every 3,564
crossings and no error. After reset the counter reads 1 from the ``clk``
edge after the third ``bx_clk`` edge that samples ``rst_n`` high.
``BUNCH_COUNT`` reads the counter.

10.2 Event counter
------------------

The 16-bit event counter counts the event records that enter the output
buffer, and wraps from 65,535 to 0. An event record enters the output buffer
with its header word. Read-back records are not counted. ``EVENT_COUNT``
reads the counter, and like every register it shows the count at the cycle in
which the read-back record enters the output buffer (section 5).

An ECR restarts the count in build order, not at the output. Let ``T`` be the
rising edge of ``clk`` at which ``bx_clk`` samples the ECR. The ECR marks the
first event built by a decision at ``T`` + 4 or later. An event built by a
decision from ``T`` + 1 to ``T`` + 3 can be marked instead, in which case it
is the first event built from that decision on (the order is free there, as
for enables in section 7.4). Decisions are not seen at the ports, so a bench
bounds them from the cycles at which the headers of each event reach the pins,
as it does for enables. When the header of the marked event enters the output
buffer, the counter is set to 1. A header enters the output buffer at the edge
at which it is written there, and a record that enters at a later edge sees
the new count. Events built before the marked event count on the old count,
however long back pressure holds them in the ring.

A read-back record of ``EVENT_COUNT`` therefore carries the number of event
records ahead of it in the output stream, counted from the last marked event
ahead of it and modulo 65,536, whatever ``out_ready`` did. With no marked event
ahead of it since reset, it carries the number of event records since reset.

One mark is kept. A later ECR drops a mark whose event has not entered the
output buffer, and marks the event that the later ECR marks, so the count
restarts once, at the later mark, and the events between the two count on the
old count. A marked event whose header has left on ``out_data`` by the later
ECR's edge ``T`` + 1 has restarted the count. One whose header leaves later may
have restarted it or not (the order is free). ECRs sampled at least four
cycles before the next decision that builds an event all mark that event. An
ECR sampled closer to that decision may move the mark to the following event
(the order is free).

Fast commands are ignored in reset (section 11), so an ECR sampled before the
third ``bx_clk`` edge that samples ``rst_n`` high has no effect, and the
counter reads 0 after reset.


11 Reset
========

``rst_n`` resets both clock domains. It is asserted asynchronously and
released through a two-stage synchronizer in each domain. No domain can be
reset alone. The minimum assertion is 12 ``clk`` cycles (four ``bx_clk``
periods), which lets each domain see at least three of its own edges in
reset.

While ``rst_n`` is low and until its release has passed the synchronizers:

- ``out_valid`` is 0, and ``out_ready`` has no effect,
- link words and fast commands are ignored,
- every register returns to its reset value, and the status bits are 0,
- the FIFOs, header queues, ring and pending read-back request are emptied.

Assertion takes effect within 5 ns of the falling edge of ``rst_n``, the
delay of the synchronizer's clear and the reset tree at the slow corner
(*Event Builder Specification*, section 11.8). A ``clk`` edge inside that
time may still complete a transfer on either side. After it, a word on the
output is withdrawn without a transfer, and an event that was leaving is cut
short without ``out_last``. The
serializer must discard such a partial event. Events and fragments inside the
builder are lost.

The ``clk`` domain leaves reset on the second rising ``clk`` edge that samples
``rst_n`` high. Link words sampled on the third such edge and later are
accepted. The ``bx_clk`` domain leaves reset on the second rising ``bx_clk``
edge that samples ``rst_n`` high, and ``fcmd`` is used from the third such
edge on. If ``rst_n`` rises close to an edge, that edge may not yet sample it
high, so each release can come one edge later. After reset every enabled lane
is waited for, channel words before each link's first header are dropped
without a status bit, and the first decision resynchronizes (section 7.3).


12 Contention
=============

Table 10 gives the outcome wherever requests meet on one address or resource.

.. table:: Table 10. Contention outcomes

   ======================================  =====================================================
   Requests that meet                      Outcome
   ======================================  =====================================================
   A read and a write on one bank in one   the read wins and the write retries the next cycle,
   cycle                                   invisible at the ports (they never share an address)
   Two or more lanes on one bank           round-robin grant, losers retry, the order of
                                           writes to different words is free
   Lane 0's header write and its data      the header write goes first
   Usable and bad heads in one decision    a waited-for lane's head that gets a decision of
                                           its own (section 7.3) is discarded first and the
                                           event is built at a later decision, unless the
                                           timer, the pressure or the early condition has
                                           ended the wait, and other bad heads are
                                           discarded as the event is built
   A ``LINK_ENABLE`` write and an event    a decision at least 4 cycles after the word reaches
   decision                                the pin uses the new value, an earlier one uses
                                           either value (the order is free)
   A disable and assignments of the link   the link is cleared only once its lane has finished
   still in flight                         them and no decision in progress holds its head
   An enable and a clear of the link in    the clear ends at once, the link's first header is
   progress                                kept
   A write to another register and its     used from the fourth cycle after the word reaches
   use                                     the pin, either value before that (order free);
                                           for ``COUNT_LIMIT``, a header that reaches its pin
                                           in the cycle of the configuration word or earlier
                                           uses the old value, one four or more cycles later
                                           the new value, and one in between either
   A hardware set and an ``rw1c`` clear    the set wins
   of one bit
   A read-back of a register and a write   the record shows the value when it enters the output
   to it                                   buffer
   A read request while one is pending     the new request is dropped, ``STATUS[1]`` is set
   A read request and the pending record   the new request becomes the pending one
   entering the output buffer
   A read-back record and an event being   the record follows that event and goes ahead of the
   read                                    next
   An ECR and a decision that builds an    a decision from ``T`` + 1 to ``T`` + 3 may build the
   event, ``T`` the edge that samples the  marked event or not (order free), the first event
   ECR                                     built at ``T`` + 4 or later is marked otherwise
   An ECR and a read-back of               the record shows the count when it enters the
   ``EVENT_COUNT``                         output buffer, restarted only if the marked event's
                                           header entered before it (section 10.2)
   Two ECRs before the marked event        the later ECR drops the earlier mark, the count
   enters the output buffer                restarts once, at the event that the later ECR
                                           marks, a marked header that left by ``T`` + 1 of
                                           the later ECR has restarted it (order free after)
   Two ECRs before the next event is       both mark that event if sampled at least four cycles
   built                                   before its decision, a closer one may move the
                                           mark to the following event (order free)
   An ECR in the crossing after a BCR      each acts as it would alone, the BCR on the bunch
                                           counter and the ECR on the event counter
   An ECR while ``rst_n`` is low, or       ignored, the counter reads 0 after reset
   before the third ``bx_clk`` edge that
   samples ``rst_n`` high
   An ECR in the first crossing whose      as any ECR, events built before ``T`` + 1 count
   command is used after reset             from reset, the first event built at ``T`` + 4 or
                                           later is marked
   A channel word and a full FIFO          the word is stored if a word leaves in the same
                                           cycle, otherwise dropped, later words are kept if
                                           there is room, the fragment is padded and flagged
   A header and a full header queue        the whole fragment is discarded and the next event
                                           the link joins is flagged, a head that leaves the
                                           queue frees an entry from the next cycle on
   An event and a full ring, in-flight     the event waits and no event is dropped,
   table or assignment queue               ``STATUS[3]`` is set for a full ring
   A read and a full output buffer         the read is not issued until there is room
   A word and ``out_ready`` low            the word holds on the port
   A configuration word and an open        the word is ignored, ``LINK_STATUS[6]`` is set
   fragment on link 0
   A disable and an open fragment          the fragment closes, is padded and flagged,
                                           ``LINK_STATUS[6]`` is set
   A header and an open fragment           the open fragment closes early, the new header opens
                                           the next
   Reset and traffic                       section 11
   ======================================  =====================================================
