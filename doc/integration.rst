=================================
Event Builder Integration Notes
=================================

1 Block
=======

The event builder ``evb`` is one hard block in IHP SG13G2. It holds eight
RM_IHPSG13_1P_256x64_c2_bm_bist macros, runs from one supply pair and two
clocks of one PLL, and is hardened with ``FIFO_DEPTH`` = 8. Its function and
ports are specified in *Event Builder Specification* and *Event Builder
Interface*.

The die is 2,491.68 by 1,663.20 µm. Every position in these notes is in µm
from the block's south-west corner. The south-east corner is kept free for the
chip's serializer PLL (section 2).

The serializer may drop ``out_ready`` in any cycle. The block keeps
``out_valid`` and the word until the word is taken, and never loses or
repeats one.

Release 2.3 changes the tag rules (*Event Builder Interface*, section 7)
and is laid out again from its RTL, with the spare pool of release 1.3
added to the new layout. Ports, pins, pin order, outline, supplies and
power grid are those of the earlier releases. Section 17 gives what changes
for the chip, and sections 16, 15 and 14 what releases 2.2, 2.1 and 2.0
changed.
Sections 12 and 13 give what releases 1.2 and 1.3 added, the event counter
and the spare pool, which later releases keep. The figures of sections 5 to
11 come from run r16, the layout of release 1.1, unless another run is
named, and show the scale of each quantity. Tables 14 to 17 give the
figures of releases 2.0 (run r24), 2.1 (run r27), 2.2 (run r28) and 2.3
(run r31), where they differ. The
layout figures are read from the final DEF, and the timing, drop and check
figures from the sign-off and the hand-off checks.


2 Outline and keep-out
======================

The keep-out is the layout's blockage at the south-east corner, from x =
1,868.64 to 2,491.68 and from y = 0 to 555.66 (623.04 by 555.66 µm). It is a
quarter of the width by a third of the height, rounded to whole sites and
rows. It covers every layer from Metal1 to TopMetal2 and every cut layer, and
holds no cell, macro, strap, pin or wire of the block. The core ring is
notched around it.

The abstract opens its obstructions over the keep-out on every layer. Its
``SIZE`` is still the whole rectangle, so the chip's floorplan must allow the
PLL inside the block's bounding box.


3 Pins
======

The signal pins are placed by script and fixed. Each pin is 0.30 µm wide and
reaches 1.0 µm into the block from its edge. Table 1 gives the groups by edge
in their order, with the centre positions along the edge.

.. table:: Table 1. Signal pins by edge

   =====  ======  ===================================================  ====================  ==========
   Edge   Layer   Pins, in order                                       Position (µm)         Pitch (µm)
   =====  ======  ===================================================  ====================  ==========
   west   Metal3  links 0 to 7 from north to south, each as            y 1,616.58 to 65.94   5.46
                  ``link_valid[i]`` followed by ``link_data[32i]`` up
                  to ``link_data[32i+31]`` (Table 2)
   east   Metal3  from north to south: ``out_ready``, ``out_valid``,   y 1,011.36 to 789.60  3.36
                  ``out_last``, then ``out_data[63]`` down to
                  ``out_data[0]``
   north  Metal2  from east to west: ``clk``, ``bx_clk``, ``rst_n``,   x 757.92 to 700.32    9.60
                  then ``fcmd[0]`` up to ``fcmd[3]``
   south  Metal2  from west to east: ``scan_in[i]`` and                x 45.12 to 1,835.04   54.24
                  ``scan_out[i]`` in pairs for chains 0 to 7,
                  ``scan_en``, ``scan_mode``, then the pairs for
                  chains 8 to 15
   =====  ======  ===================================================  ====================  ==========

The east group lies above the keep-out, beside the east mouth of the lower
macro channel. The north group lies west of the macro array, which begins at
x = 777.6. The south group ends west of the keep-out. Three empty pin places
separate neighbouring links on the west edge, so that the links are 196.56 µm
apart. Table 2 gives each link's span.

.. table:: Table 2. Link pins on the west edge

   ====  ===================  ======================  =====================
   Link  ``link_valid[i]``    ``link_data[32i]``      ``link_data[32i+31]``
   ====  ===================  ======================  =====================
   0     y 1,616.58           y 1,611.12              y 1,441.86
   1     y 1,420.02           y 1,414.56              y 1,245.30
   2     y 1,223.46           y 1,218.00              y 1,048.74
   3     y 1,026.90           y 1,021.44              y 852.18
   4     y 830.34             y 824.88                y 655.62
   5     y 633.78             y 628.32                y 459.06
   6     y 437.22             y 431.76                y 262.50
   7     y 240.66             y 235.20                y 65.94
   ====  ===================  ======================  =====================

The links follow link order so that the chip's deserializers can sit west of
the block in the same order.


4 Supplies and power grid
=========================

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!``. Its supply pins are its
TopMetal1 straps and the TopMetal1 sides of its core ring. TopMetal2 and
TopVia2 belong to the chip, and the block has no shape on them. Table 3 lists
the layers of the block's grid.

.. table:: Table 3. Power grid

   ==============  ===========  ===========  ========================  =================================
   Layer           Direction    Width (µm)   Pitch (µm)                Use
   ==============  ===========  ===========  ========================  =================================
   Metal1          east-west    0.44         3.78, one row             cell rails, joined to TopMetal1
                                                                       by via stacks of two cuts a
                                                                       layer
   Metal5          east-west    1.0          90.72 a net, VSS and VDD  core straps
                                             45.36 apart
   Metal5          east-west    2.0          20.0 a net                straps over each macro onto its
                                                                       Metal4 supply pins
   Metal5 and      ring         5.0          5.0 between the rings     core ring, notched around the
   TopMetal1                                                           keep-out
   TopMetal1       north-south  2.2          75.6 a net, VSS and VDD   supply pins
                                             37.8 apart
   ==============  ===========  ===========  ========================  =================================

The TopMetal1 straps are centred at x = 38.56 + 75.6k for ``VSS`` and at x =
76.36 + 75.6k for ``VDD`` (k = 0, 1, ...), up to x = 2,457.76 and 2,419.96.
West of x = 1,868.64 they run from y = 9.46 to 1,653.74, and east of it they
start above the keep-out, at y = 557.30. The corridor east of the macro array
has a pair of its own, ``VDD`` at x = 2,441.06 and ``VSS`` at x = 2,447.10.
The ``VDD`` strap of that pair runs from y = 649.53 to 1,636.96 and is broken
where it crosses the two macro channels. The ring's TopMetal1 sides lie at x =
7.96 to 12.96 and 2,478.72 to 2,483.72 for ``VDD`` and at x = 17.96 to 22.96
and 2,468.72 to 2,473.72 for ``VSS``.

The chip joins the block from its own TopMetal2 grid. Its straps must run
east-west across the block, so that every strap of a net crosses every
TopMetal1 strap of that net, with TopVia2 arrays that fit the 2.2 µm strap
width at each crossing. Where TopMetal2 lines wider than 5 µm run side by side
for more than 50 µm, the chip must keep them 5 µm apart (the kit's rule
TM2.bR). The share of the drop limit that this grid has is given in section 9.


5 Clocks
========

Table 4 gives the two clocks at the block's pins.

.. table:: Table 4. Clocks

   ==========  ==========  ==========================================================
   Clock       Period      Use
   ==========  ==========  ==========================================================
   ``clk``     8.333 ns    core logic, links, output, macros
   ``bx_clk``  24.999 ns   fast-command capture and the bunch toggle only
   ==========  ==========  ==========================================================

Both clocks come from the same PLL. The block assumes that every rising edge
of ``bx_clk`` reaches the ``bx_clk`` pin at the same time as a rising edge of
``clk`` reaches the ``clk`` pin, on every third ``clk`` edge (*Event Builder
Specification*, section 3.1). Its constraints create both clocks at the pins
with no offset and time the paths from ``bx_clk`` to ``clk`` as synchronous
paths, with no exception. The chip must deliver ``bx_clk`` in that phase. An
offset between the two pins is not covered by the block's sign-off, and only
flat timing of the netlist with its parasitics can cover it, because the
Liberty views hold no path inside the block. In scan shift both clocks run at
40 ns, in phase.

The clock tree starts at the north pins. Table 5 gives the insertion delay at
the register and macro clock pins, from the clock report of run r16
(``make clock-report``) on the final layout with the sign-off parasitics of
each corner. The insertion delay of a pin is the mean of its early and late
arrival, and skew is the spread over the registers. The figures hold at the
slow corner (1.08 V, 125 °C) and at the fast corner (1.32 V, -40 °C). The
report leaves out the typical corner, at which sign-off's own clock check
gives a mean arrival of 1.139 ns for ``clk`` and 0.927 ns for ``bx_clk``.

.. table:: Table 5. Clock insertion delay (run r16)

   ==========  ======  =========  ======  ========  =========  ========  =========
   Clock       Corner  Sinks      Count   Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
   ==========  ======  =========  ======  ========  =========  ========  =========
   ``clk``     slow    registers  10,699  1.621     1.727      1.903     0.282
   ``clk``     slow    macros     8       0.908     1.034      1.192     0.284
   ``bx_clk``  slow    registers  7       1.478     1.479      1.479     0.000
   ``clk``     fast    registers  10,699  0.731     0.803      0.903     0.172
   ``clk``     fast    macros     8       0.438     0.496      0.555     0.117
   ``bx_clk``  fast    registers  7       0.630     0.630      0.630     0.000
   ==========  ======  =========  ======  ========  =========  ========  =========

The macro clock pins are taken from an earlier point of the tree, aimed at
0.8 ns ahead of the registers (*Event Builder Specification*, section 11.7).
The lead, the register mean less each macro's insertion delay, is 0.535 to
0.818 ns at the slow corner and 0.247 to 0.365 ns at the fast corner. It is
the only intended skew. The ``bx_clk`` registers are clocked 0.248 ns before
the ``clk`` register mean at the slow corner and 0.173 ns before it at the
fast corner. Release 1.0 (run r13) had a register skew of 0.227 ns at the
slow corner, a macro lead of 0.460 to 0.509 ns, and its ``bx_clk`` registers
0.089 ns after the ``clk`` mean.


6 Reset
=======

``rst_n`` is asynchronous and active low, and resets both clock domains. It
clears every control flip-flop at once and is released through a two-stage
synchronizer in each domain, so the chip may drive it from any source and
release it at any time. Table 6 gives its timing, which *Event Builder
Interface*, section 11, specifies.

.. table:: Table 6. Reset timing

   ==========================  ==================================================
   Item                        Value
   ==========================  ==================================================
   Minimum assertion           12 ``clk`` cycles (four ``bx_clk`` periods), with
                               both clocks running
   ``clk`` domain release      second rising ``clk`` edge that samples ``rst_n``
                               high
   First link word accepted    on the third such ``clk`` edge
   ``bx_clk`` domain release   second rising ``bx_clk`` edge that samples
                               ``rst_n`` high
   First ``fcmd`` used         on the third such ``bx_clk`` edge
   ==========================  ==================================================

A release close to an edge may be taken one edge later. Assertion takes
effect within 5 ns at the slow corner, without a clock edge, so an event that
is leaving is cut short without ``out_last``, and the serializer must discard
it. ``make reset-assertion`` measures it on the final layout with sign-off's
slow parasitics. On release 1.3's layout from run r20 the last register
output falls 4.48 ns after ``rst_n`` and ``out_last`` 4.32 ns after it. Sign-off bounds the path
from the pin to the synchronizers to one ``clk`` period for recovery and does
not time removal, since a late release only moves the synchronizer's output
by one edge.

The synchronized ``clk`` reset reaches its 2,961 clear pins through a planned
buffer tree (*Event Builder Specification*, section 11.8), whose recovery
paths sign-off times. The ``bx_clk`` reset drives five clear pins. In scan
mode ``scan_mode`` bypasses both synchronizers, and ``rst_n`` reaches every
clear pin directly within one 40 ns shift period. The tester then holds it
high.


7 Port timing
=============

Table 7 gives the block's port budgets in each mode. Input delays apply to the
inputs and output delays to the outputs named, against the clock given, and
count from the mean clock arrival at the block's registers.

.. table:: Table 7. Port budgets by mode

   =========  =================================  ===========================================
   Mode       Clocks and case analysis           Port delays (maximum, minimum 0)
   =========  =================================  ===========================================
   ``func``   ``clk`` 8.333 ns,                  ``link_*`` input 3.3 ns on ``clk``,
              ``bx_clk`` 24.999 ns,              ``out_*`` output 3.75 ns on ``clk``,
              ``scan_en`` = 0,                   ``out_ready`` input 3.75 ns on ``clk``,
              ``scan_mode`` = 0                  ``fcmd`` input 12.5 ns on ``bx_clk``,
                                                 ``scan_*`` 4.17 ns on ``clk`` (12.5 ns on
                                                 ``bx_clk`` for chain 15)
   ``shift``  both clocks 40 ns,                 ``scan_*`` 20 ns on ``clk`` (``bx_clk`` for
              ``scan_en`` = 1,                   chain 15), the other ports as in ``func``
              ``scan_mode`` = 1
   =========  =================================  ===========================================

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes, with
derates of 5 % early and late. Every port is driven by ``sg13g2_buf_4`` and
every output loaded with 10 fF. The hand-off SDC (section 11) gives the same
budgets as numbers from the clock pins.


8 Scan
======

The block has full scan on 16 chains, stitched by placement. Table 8 gives the
chains of the final netlist of run r16. Within each 40 µm band of rows a
chain takes the flip-flops of one clock net after another.

.. table:: Table 8. Scan chains (run r16)

   ========  ==========  ========================================  ====================================
   Chains    Clock       Flip-flops                                Pins
   ========  ==========  ========================================  ====================================
   0 to 14   ``clk``     713 each, 714 on chains 4, 9 and 14       ``scan_in[i]`` to ``scan_out[i]``
   15        ``bx_clk``  6                                         ``scan_in[15]`` to ``scan_out[15]``
   Total                 10,704 of the block's 10,706
   ========  ==========  ========================================  ====================================

Both clocks shift at 25 MHz, in phase, with ``scan_en`` and ``scan_mode`` at
1 and ``rst_n`` held high. ``scan_en`` selects shift and opens every clock
gate. ``scan_mode`` bypasses the reset synchronizers, so that the tester
controls every flip-flop's clear. In operation the chip ties ``scan_en`` and
``scan_mode`` to 0.

The two flip-flops off the chains are the first stages of the two reset
synchronizers. The stitch finds them as the scan flip-flops whose data input
is tied high, leaves their scan input on its constant 0 and ties their scan
enable to the same constant. They therefore load their constant 1 in shift as
in operation, and no chain ends on them. The stitch stops the flow if it finds
any other number than two. The second stages are on the chains, one on a
``clk`` chain and one on chain 15. The first stages are neither controlled nor
observed by scan.

The shift simulation of the final netlist (``make check-scan-chains``)
shifts through every chain. In run r16 all 16 chains shifted their 10,704
flip-flops.


9 IR drop
=========

Sign-off checks the static drop of each rail at the power of the sustained
workload, 37.03 mW at the typical corner (1.20 V, 25 °C). It feeds each rail
as an ideal supply over all of its TopMetal1 pin shapes, along their whole
length. Table 9 gives the result.

.. table:: Table 9. Static IR drop (run r16)

   ====  =========  ========  ===================================
   Rail  Drop (mV)  Drop (%)  Worst point (µm)
   ====  =========  ========  ===================================
   VDD   1.66       0.139     x 27.08, y 779.00, a port buffer
   VSS   1.16       0.097     x 27.08, y 774.69, a port buffer
   ====  =========  ========  ===================================

Both worst points lie at the link pins of the west edge, between two
TopMetal1 straps. The rail via stacks of two cuts a layer raised the drop from
release 1.0's 1.19 mV at 50.57 mW. The specification's limit
of 3 % per rail holds for the whole path from the chip's supply to the block's
cells, because the drops of the chip and the block add. At 1.20 V the limit is
36 mV. The block takes 1.66 mV of it and leaves 34.3 mV (2.86 %) to the chip,
counted from the chip's supply to every point of the block's TopMetal1 straps.
The drop along those straps between the chip's TopVia2 arrays lies outside the
block's figure and falls in the chip's share.


10 Parasitics at the chip's corners
===================================

The hand-off SPEF is one nominal extraction, because the kit's extraction
rules hold one nominal model. Sign-off derives its corners from that
extraction by scaling the capacitance, and leaves the resistance as it is.
Table 10 gives the factors, which stand in the ``*C_UNIT`` line of each
sign-off SPEF.

.. table:: Table 10. Capacitance by corner

   ======================  ==========  ==============
   Corner                  Factor      ``*C_UNIT``
   ======================  ==========  ==============
   slow, 1.08 V, 125 °C    1.12        ``1.12 PF``
   typical, 1.20 V, 25 °C  1.0         ``1 PF``
   fast, 1.32 V, -40 °C    0.88        ``0.88 PF``
   ======================  ==========  ==============

The chip should scale the block's SPEF by the same factors at its corners, for
example by setting the ``*C_UNIT`` line, so that its timing of the block
matches the block's sign-off. Via resistances in the SPEF are the technology
LEF's.


11 Hand-off views
=================

``make handoff`` builds the views of release 2.0 from its final routed
database, with the spare pool, into ``build/eco2/handoff``. ``make
handoff-views`` builds those of the flow's layout before the spare steps into
``build/evb/handoff``. Table 11 lists them with the check that covers each.

.. table:: Table 11. Hand-off views

   ========  ===============================  =======================================  =====================================
   View      Files                            Content                                  Checked with
   ========  ===============================  =======================================  =====================================
   GDS       ``evb.gds``                      routed layout, with the cells' and       sign-off DRC with the kit's deck,
                                              macros' layouts merged                   LVS against the database
   Netlist   ``evb.v``                        routed netlist with the scan chains      sign-off equivalence, gate-level
                                              stitched                                 simulation and timing,
                                                                                       ``make check-scan-chains``
   SPEF      ``evb.spef``                     nominal parasitics (section 10)          not checked
   Liberty   ``evb_slow.lib``,                timing views, each written in a run of   ``make check-liberty``
             ``evb_typ.lib``,                 its own with that corner's libraries
             ``evb_fast.lib``                 alone
   LEF       ``evb.lef``                      abstract with the block's own pins,      ``make check-abstract``
                                              supply pins on TopMetal1, obstructions
                                              on Metal1 to TopMetal1 over the die
                                              less the keep-out
   SDC       ``evb_func_slow.sdc`` and so on  one file per mode and corner, port       ``make check-handoff-sdc``
             to ``evb_shift_fast.sdc``        delays as numbers against the
                                              propagated clock
   ========  ===============================  =======================================  =====================================

Sign-off timed the netlist with the sign-off parasitics in both modes at the
slow, typical and fast corners, and ran DRC and LVS on the GDS. Its
equivalence check holds ``scan_en`` and ``scan_mode`` at 0 and leaves the
``scan_out`` ports out, which the shift simulation covers. The macros are
black boxes to DRC and LVS, which leave their inside to the kit. The whole run
leaves out the kit's extra-rule decks and the density rules. In run r16 the
kit's DRC deck found no marker in 590 rules and every routing rule passed.
The extra-rule decks were run once on the same layout (*Run record*,
section 3.9).

The hand-off SDC is written for each mode and corner from the project's SDC.
In the project's SDC each port delay counts from the clock arrival at the
register nearest the mean of the tree. The hand-off SDC resolves it to a
number from the clock pin at that corner, on the sign-off parasitics, and sets
the clocks propagated, so that it stands alone. Sign-off's timer reads an
output delay's reference pin with the late arrival for ``-max`` and the early
arrival for ``-min``, on inputs and outputs alike, and the hand-off SDC
reproduces exactly that. For an output ``-max`` budget this is the optimistic
side of the derates, by the spread between the late and early arrival of the
reference register. In run r13 that spread is 0.176 ns for ``clk`` at the slow
corner and 0.076 ns at the fast corner.

``make check-handoff-sdc`` times the final netlist with the sign-off
parasitics of each corner twice, once with the project's SDC and once with
the hand-off SDC, on the timer that sign-off runs. It compares the setup and
hold slack of every port and passes when all agree within 0.002 ns. A copy
with one port delay 0.5 ns off must fail on that port
(``make check-handoff-sdc-fault``). Only port slacks are compared, because the
hand-off SDC keeps every other line of the project's SDC unchanged. In run r16
all six files passed over the 372 signal ports, with no difference above
0.0008 ns, and the copy with ``out_ready`` moved failed on that port by
0.5 ns.

``make check-abstract`` compares the abstract with the final DEF: the outline,
every pin's direction, use, layer and shapes, the edge and order of the
signal pins, the supply pins on TopMetal1 alone, the keep-out open on every
layer, the obstructions on Metal1 to TopMetal1, and no shape on TopVia2 or
TopMetal2. ``make check-abstract-fault`` plants a moved pin, a TopMetal2
obstruction, an obstruction in the keep-out and supply shapes on Metal5, which
it must find. In run r16 the abstract passed every item, and all four faults
were caught.

The Liberty views are written under the functional constraints, without a
driving cell at the inputs, each from sign-off's parasitics of its own corner,
so with the capacitance scaled as in section 10. They hold the paths at the
block's ports only, with delays that carry no derate, so the chip applies the
hand-off SDC's 5 % early and late derates to the block's arcs as to its own
cells.

``make check-liberty`` times, at each corner in a run of its own, the final
netlist on sign-off's parasitics and then the corner's view alone in a
wrapper, both under the hand-off SDC of functional mode. It compares every
port's arrival, required time and slack, late and early, and the clock pins'
period limit, pulse width and insertion delay, and fails beyond 25 ps, half
the hold uncertainty, which covers the view's table interpolation and its
pin capacitances in place of the RC nets. A copy of the slow view with two
ports' tables moved by 0.2 ns must fail on both
(``make check-liberty-fault``). In run r16 every quantity agreed within
3.9 ps at every corner (the port arrivals and required times within 3.2 ps),
and the fault case failed on both ports. The views hold ``rst_n`` as a
recovery arc to the clock pins that includes the synchronizers' clock
latency, so a bound that ignores clock latency, as the project's SDC sets it,
reads 0.6 to 1.4 ns more slack from a view than in flat timing (7.98 ns flat
against 9.38 ns from the slow view). The check lists that bound apart, and
the chip must check it in flat timing. ``scan_en`` and ``scan_mode`` carry no
arcs, and the views cover functional mode only, so scan shift must be timed
flat as well. The following are not checked:

- the antenna data of the abstract's pins, which the layout tool writes and
  no check compares with the layout,
- the hand-off SPEF against the sign-off parasitics.


12 Release 1.2
==============

Release 1.2 adds one register and one fast command. Ports, pins, pin order,
outline, supplies and every other behaviour are those of release 1.1.

.. table:: Table 12. Additions of release 1.2

   ========================  ==============================================================
   Item                      Function
   ========================  ==============================================================
   ``fcmd`` = ``4'h2``       ECR, event counter reset, sampled on ``bx_clk`` as BCR is
   ``EVENT_COUNT`` (0x06)    ``[15:0]``, read-only, reset 0: the event records that entered
                             the output buffer since reset or since the last restart,
                             wrapping from 65,535 to 0
   ========================  ==============================================================

The count restarts in build order. An ECR marks the first event built after
it, and the count is set to 1 when that event's header enters the output
buffer, so events built before the ECR count on the old count however long
back pressure holds them. A read-back record of ``EVENT_COUNT`` carries the
number of event records ahead of it in the output stream, from the last
marked event ahead of it, modulo 65,536. The serializer can therefore number
the event records that follow a read-back record and compare them with the
trigger's count after its ECR. The window in which the marked event is free,
the rules for two ECRs and the cases at reset are given in *Event Builder
Interface*, section 10.2 and Table 10. One mark is kept, so the trigger
should not send a second ECR while events built before the first can still
be in the ring (at most about 2,060 events).

The event counter's 43 flip-flops are on ``clk`` and the core reset, and the
flow places them and hooks them to the clock, reset and scan-enable trees and
the scan chains with the rest of the logic.

13 Spare pool
=============

The layout carries a pool of spare cells, added by the spare steps to the
flow's routed layout (*Event Builder Specification*, section 15). It came
with release 1.3, and release 2.0 adds it in the same way to its own layout.
The spare cells are static in function mode, since their inputs are tied low
and their clock gates stay closed after reset. A root clock gate
(``spare_gate_root``) at the top of their clock tree stops the whole tree in
function mode. After a scan test, ``rst_n`` must be asserted before
operation: shifted values can leave the root gate open until the next reset,
and the spare tree then draws about 1.6 mW (run r19, on release 1.3's
layout).

The pool consists of 99 groups of 54 cells, each with 36 gates and buffers,
two antenna diodes, four scan flip-flops and twelve ties. One group stands at
the centre of each 180 µm tile of the core, counted from the core's
lower-left corner at x = 24.96, y = 26.46, where that centre has room among
the placed cells. Other centres move to the nearest point of their tile
that has room, never into the keep-out or a macro channel. Each channel
holds eleven groups of its own on its middle row. Every standard cell lies
within 200 µm (x plus y, round the macro strips) of a group's centre. The
cells of a group are named ``spare_G_*`` with ``G`` the group number, and the
clock gate that two neighbouring groups share is ``spare_gate_P`` with its
buffer ``spare_gate_P_buf``. Their places are in the final DEF.

The final layout of release 2.0 is the base for every later change of the
block. Such a change is made in the metal and via layers alone (Metal1 to
TopMetal1, whose shapes the block owns), by rewiring spare cells. It keeps
the cells and their places, the filler cells included, and the ports, pins,
pin order and outline, and its sign-off checks that they are unchanged. The
chip can therefore take a later revision of the block with new metal and via
masks and the base layers of release 2.0. A change that needs a new port or
pin, a cell kind that no group holds, or more logic than the spare cells
within reach hold, is not a metal-only change. A change that uses a spare
flip-flop opens its clock gate and the root gate, by moving their enables
from the spare flip-flops that drive them to a constant high or to an
enable of its own. A constant on the root gate runs the spare tree. The
spare flip-flops are clocked later than the other registers at the fast
corner (146 ps after their mean in run r20, on release 1.3's layout),
which the change's hold repair must cover.

The spare flip-flops are on the ``clk`` chains, placed by location, so the
chain lengths change. The scan ports, their pins and their order do not.
Table 13 gives the chains.

.. table:: Table 13. Scan chains of release 2.0

   ========  ==========  ========================================  ====================================
   Chains    Clock       Flip-flops                                Pins
   ========  ==========  ========================================  ====================================
   0 to 14   ``clk``     742 to 747                                ``scan_in[i]`` to ``scan_out[i]``
   15        ``bx_clk``  6                                         ``scan_in[15]`` to ``scan_out[15]``
   ========  ==========  ========================================  ====================================

A load or unload takes 747 shift cycles. The spare flip-flops shift with
their chains, since ``scan_en`` opens their clock gates, and are cleared by
``rst_n`` like every control flip-flop.


14 Release 2.0
==============

Release 2.0 changes the tag rules of the event building and is laid out
again. Ports, pins, pin order, outline, supplies, the power grid, the
registers and the fast commands are those of release 1.3.

For the system, the rules change in these ways (*Event Builder Interface*,
section 7):

- A link that times out and comes back up to 36 cycles behind the others
  (at the reset values of ``ALLOC_TIMEOUT`` and ``FIFO_DEPTH``) is back in
  the events within three events, where release 1.3 left it out for good
  when it came back two or more cycles behind.
- A single stale, early, far or corrupted header costs only its own
  fragment, which is flagged, and the link's ``LINK_STATUS`` shows the
  class of the discard. It no longer times out other links, runs the
  builder ahead of the traffic or builds a tag twice.
- When most links jump beyond ``TAG_WINDOW`` together, the builder follows
  them at once. With one link enabled, a jump of its tags costs the first
  fragment after the jump.
- ``FIFO_DEPTH`` is 8 (as built), and a new synthesis may take 10 or 12.

The layout is new, so every cell may sit elsewhere and the base layers
differ from release 1.3's. The hand-off views of release 2.0 are made by
``make handoff`` with the checks of section 11. Table 14 gives what changes
for the chip from release 1.3.

.. table:: Table 14. Changes from release 1.3 (run r24 against r20)

   ===============================  ================================  ================================
   Item                             Release 2.0                       Release 1.3
   ===============================  ================================  ================================
   Tag rules                        *Event Builder Interface*,        as release 1.2
                                    section 7 (new)
   Ports, pins and pin order        unchanged                         as release 1.1
   Base layers                      new layout                        release 1.2's and the pool
   Setup slack, func, slow          +0.546 ns                         +0.618 ns
   Hold slack, fast                 +0.082 ns                         +0.082 ns
   Clock skew, insertion (slow)     0.583 ns, 1.829 ns                0.525 ns, 1.756 ns
   Power, sustained workload        38.07 mW                          37.73 mW
   IR drop, VDD                     0.127 %                           0.139 %
   Placed cells, cell area          56,840, 1,144,353 µm²             54,403, 1,120,178 µm²
   Flip-flops                       11,179                            11,145
   Scan chains 0 to 14              742 to 747 flip-flops             742 or 743
   Spare groups, clock gates        99 of 54 cells, 54 gates          99 of 54 cells, 56 gates
   Root gate of the spare tree      depth 2, ``clknet_1_1_0_clk``     depth 3
   ===============================  ================================  ================================

Run r24 gave SIGNOFF PASS on the release (30 checks) and on the flow's
layout before the spare steps (29 checks) (*Run record*, section 6.8).


15 Release 2.1
==============

Release 2.1 keeps release 2.0's ports, pins, registers and fast commands and
changes the tag rules in three places (*Event Builder Interface*, section
7.1):

- A stray head that matches is discarded as the event is built, with
  ``LINK_STATUS[0]``, and never written, so a timed-out link that comes back
  just ahead of the others no longer stops the builder.
- The second header of a link is held whenever its header queue has one,
  also in the cycle after a head is taken. A bad header just ahead of a
  correct one costs only itself, and a dead link beside links that jumped
  is timed out by the dead-lane rule.
- A jump of all links by exactly ``TAG_WINDOW`` crossings loses no
  fragment. The tags skipped are built as empty events with every link
  flagged, as for shorter jumps (Table 9).

The layout is new again, with the reset synchronizers beside ``rst_n`` at
the north edge. The hand-off views are made by ``make handoff`` with the
checks of section 11. Table 15 gives what changes for the chip from release
2.0.

.. table:: Table 15. Changes from release 2.0 (run r27 against r24)

   ===============================  ================================  ================================
   Item                             Release 2.1                       Release 2.0
   ===============================  ================================  ================================
   Tag rules                        *Event Builder Interface*,        release 2.0's
                                    section 7 (three changes)
   Ports, pins and pin order        unchanged                         as release 1.1
   Base layers                      new layout                        new layout
   Setup slack, func, slow          +0.665 ns                         +0.546 ns
   Hold slack, fast                 +0.083 ns                         +0.082 ns
   Clock skew, insertion (slow)     0.369 ns, 2.014 ns                0.583 ns, 1.829 ns
   Power, sustained workload        38.615 mW                         38.07 mW
   IR drop, VDD                     0.132 %                           0.127 %
   Placed cells, cell area          58,671, 1,158,899 µm²             56,840, 1,144,353 µm²
   Reset assertion, slow            5.145 ns (a spare flip-flop)      4.746 ns
   Scan chains 0 to 14              743 to 748 flip-flops             742 to 747 flip-flops
   ===============================  ================================  ================================

Run r27 gave SIGNOFF FAIL on the release and on the flow's layout, each on
one goal of the project's own (power 38.615 mW against 38.5 mW on the
release, cell area on the flow's layout), with every limit of the
specification met. The release's reset assertion reaches one spare
flip-flop's output at 5.145 ns, and every working register and port within
5 ns (*Run record*, section 7.6).


16 Release 2.2
==============

Release 2.2 keeps release 2.1's ports, pins, registers, fast commands and
tag rules. A full header queue now takes no header, and a head that leaves
it frees an entry from the next cycle on (*Event Builder Interface*,
section 6 and Table 10). Before, a header that arrived in the cycle in which
a decision took the queue's head was stored, and one a cycle later was
discarded. Now the first is discarded and the second stored, so a link
loses at most one more fragment each time its header queue fills.

The layout is new again. The routed repair and the spare steps add hold
buffers only where an end misses its margin, so the release holds about
1,100 fewer cells. Table 16 gives what changes for the chip from release
2.1.

.. table:: Table 16. Changes from release 2.1 (run r28 against r27)

   ===============================  ================================  ================================
   Item                             Release 2.2                       Release 2.1
   ===============================  ================================  ================================
   Header queue full                takes no header                   takes a header in the cycle a
                                                                      decision frees an entry
   Ports, pins and pin order        unchanged                         as release 1.1
   Base layers                      new layout                        new layout
   Setup slack, func, slow          +0.765 ns                         +0.665 ns
   Hold slack, fast                 +0.072 ns                         +0.083 ns
   Power, sustained workload        38.596 mW                         38.615 mW
   Placed cells, cell area          57,530, 1,151,872 µm²              58,671, 1,158,899 µm²
   Reset assertion, slow            4.611 ns                          5.145 ns (a spare flip-flop)
   ===============================  ================================  ================================

Run r28 gave SIGNOFF FAIL on the release on one goal of the project's own,
power (38.596 mW against 38.5 mW), with every limit of the specification
met. The reset assertion reaches the last register output at 4.611 ns and
the last port at 4.176 ns (*Run record*, section 8.3).


17 Release 2.3
==============

Release 2.3 keeps release 2.2's ports, pins, registers and fast commands and
changes the tag rules in three places (*Event Builder Interface*, sections
7.1 and 7.2):

- A timed-out link that comes back a few cycles ahead of the others joins
  again once its next header confirms a head that has come due.
- The pressure condition needs at least half of the waited-for lanes that
  are not quiet, so a single link whose tags run ahead costs only its own
  fragments while three or more links are enabled.
- Links that have jumped ahead within the window no longer wait for the
  timer beside a quiet lane, so their header queues do not overflow.

A chip that enables only two links sees the pressure condition act on
either link's queue, as in earlier releases. The layout is new again.
Table 17 gives what changes for the chip from release 2.2.

.. table:: Table 17. Changes from release 2.2 (run r31 against r28)

   ===============================  ================================  ================================
   Item                             Release 2.3                       Release 2.2
   ===============================  ================================  ================================
   Tag rules                        *Event Builder Interface*,        release 2.1's
                                    section 7 (three changes)
   Ports, pins and pin order        unchanged                         as release 1.1
   Base layers                      new layout                        new layout
   Setup slack, func, slow          +0.620 ns                         +0.765 ns
   Hold slack, fast                 +0.070 ns                         +0.072 ns
   Power, sustained workload        38.988 mW                         38.596 mW
   IR drop, VDD                     0.143 %                           0.114 %
   Placed cells, cell area          57,485, 1,153,361 µm²             57,530, 1,151,872 µm²
   Reset assertion, slow            4.974 ns                          4.611 ns
   ===============================  ================================  ================================

Run r31 gave SIGNOFF OPEN on the release and on the flow's layout, each on
the project's power goal alone (38.988 mW and 38.865 mW against 38.5 mW),
with every limit of the specification met (*Run record*, section 9.4).


18 Release 2.4
==============

Release 2.4 keeps release 2.3's ports, pins, registers and fast commands and
changes the tag rules in two places (*Event Builder Interface*, sections
7.1 and 7.2):

- A link that comes back in step after a gap of more than ``TAG_WINDOW``
  and up to 12 crossings loses only its first fragment after the gap, where
  release 2.3 left it out of every later event while the traffic went on.
- Links that jump ahead within the window together, two or more of them,
  no longer wait for the timer beside quiet lanes, however many, so their
  header queues do not overflow. Beside two such links, links that have
  paused for more than 6 cycles, for example behind a long fragment, are
  timed out (*Event Builder Design Review*, case 18.1).

The layout is new again. Table 18 gives what changes for the chip from
release 2.3.

.. table:: Table 18. Changes from release 2.3 (run r32 against r31)

   ===============================  ================================  ================================
   Item                             Release 2.4                       Release 2.3
   ===============================  ================================  ================================
   Tag rules                        *Event Builder Interface*,        release 2.3's
                                    section 7 (two changes)
   Ports, pins and pin order        unchanged                         as release 1.1
   Base layers                      new layout                        new layout
   Setup slack, func, slow          +0.647 ns                         +0.620 ns
   Hold slack, fast                 +0.071 ns                         +0.070 ns
   Power, sustained workload        38.858 mW                         38.988 mW
   IR drop, VDD                     0.175 %                           0.143 %
   Placed cells, cell area          57,957, 1,154,974 µm²             57,485, 1,153,361 µm²
   Reset assertion, slow            5.756 ns (a spare flip-flop)      4.974 ns
   ===============================  ================================  ================================

Run r32 gave SIGNOFF OPEN on the release and on the flow's layout, each on
the project's power goal alone (38.858 mW and 38.734 mW against 38.5 mW),
with every limit of the specification met. The release's reset assertion
reaches 36 spare flip-flops' outputs after 5 ns, the last at 5.756 ns, and
every working register and port within 5 ns. One reset net of the release
exceeds its noise margin at the fast corner by 0.008 of the supply (*Run
record*, section 10.4).
