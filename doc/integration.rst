=================================
Event Builder Integration Notes
=================================

1 Block
=======

The event builder ``evb`` is delivered as one hard block in IHP SG13G2, with
eight RM_IHPSG13_1P_256x64_c2_bm_bist macros inside. It is a 3:2 rectangle,
wider than tall, with the south-east corner kept free for the chip's
serializer PLL. The outline is set at RTL freeze from the synthesized area,
and the core derived from the first synthesis is about 2.41 by 1.61 mm
(*Event Builder Specification*, section 11.1). Its function and ports are
specified in *Event Builder Specification* and *Event Builder Interface*.

The block is hardened with ``FIFO_DEPTH`` = 8, and every hand-off view holds
that setting. The depth sets how much burst and link lag the block takes
without loss, and cannot be changed at the chip level.

The output interface is a valid/ready stream with a seven-word buffer behind
``out_data``. A data word reaches the port four cycles after the readout
requests it from the ring, and an event header five, within the read latency
limit of five cycles. The serializer may drop ``out_ready`` in any cycle
without losing or repeating a word, and the block keeps ``out_valid`` high
until the word is taken.

Every measured figure of the block (outline, area, cell count, timing, drop,
read latency, event rate) comes from a run recorded in the repository's run
records, which name the run that made each figure. A figure that rests on an
estimate is marked as one.


2 Hand-off views
================

``make handoff`` builds the hand-off views from the final routed database
into ``build/evb/handoff``. Table 1 lists them.

.. table:: Table 1. Hand-off views

   ===========  ===============================================================
   View         Content
   ===========  ===============================================================
   GDS          routed layout, with the macros' layouts merged
   LEF          abstract with the block's pins, supply pins on TopMetal1,
                obstructions on Metal1 to TopMetal1 over the whole die except
                the keep-out, and nothing on TopMetal2
   Liberty      timing views at the slow, typical and fast corners
   Netlist      routed Verilog netlist with scan chains stitched
   SPEF         parasitics extracted with the kit's single nominal model
   SDC          constraints for the ``func`` and ``shift`` modes
   ===========  ===============================================================

The kit's extraction rules hold one nominal model. Sign-off times the slow
corner at 1.12 times its capacitance and the fast corner at 0.88 times, so the
chip should apply the same factors to the block's SPEF. The Liberty views are
written with the nominal parasitics and without a driving cell at the inputs.
The opening of the abstract over the keep-out is the flow's keep-out blockage,
623.04 by 555.66 µm, slightly larger than the quarter by third of the die.

Each Liberty view is written from its own corner alone, so that a fast view
never carries slow clock-to-output delays. The macros' fast view is
characterized at 1.32 V and -55 °C and is used at the block's fast corner of
1.32 V and -40 °C. The withdrawn RM_IHPSG13_1P_512x64_c2_bm_bist appears in no
view, library list or netlist.


3 Pins
======

Table 2 gives the pin edges and their order. Pins are placed by script and are
fixed in the abstract.

.. table:: Table 2. Pin edges and order

   =====  =======  ===================================================================
   Edge   Layer    Pins, in order
   =====  =======  ===================================================================
   west   Metal3   links 0 to 7 from north to south, each as ``link_valid[i]``
                   followed by ``link_data[32i]`` up to ``link_data[32i+31]``, with
                   a few empty tracks between links
   east   Metal3   above the keep-out, centred on the lower channel, from north to
                   south: ``out_ready``, ``out_valid``, ``out_last``, then
                   ``out_data[63]`` down to ``out_data[0]``
   north  Metal2   west of the macro array, from east to west: ``clk``,
                   ``bx_clk``, ``rst_n``, ``fcmd[0]`` up to ``fcmd[3]``
   south  Metal2   west of the keep-out, from west to east: ``scan_in[i]`` and
                   ``scan_out[i]`` in pairs for chains 0 to 7, ``scan_en``,
                   ``scan_mode``, then the pairs for chains 8 to 15
   =====  =======  ===================================================================

The link pins follow link order so that the chip's deserializers can sit west
of the block in the same order.


4 Supplies
==========

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the
macros' ``VDD!``, ``VDDARRAY!`` and ``VSS!``. The supply pins are the block's
vertical TopMetal1 straps. TopMetal2 is left to the chip, and the block holds
no shape on it. The chip joins the block from its own TopMetal2 grid by vias
onto the TopMetal1 straps. Where TopMetal2 lines wider than 5 µm run side by
side for more than 50 µm, the chip must keep them 5 µm apart (the kit's rule
TM2.bR).

The block is signed off at 3 % static IR drop per rail, measured from its
TopMetal1 pins. The chip's own drop to those pins adds to it, so the chip's
budget for the whole path must leave the block its share.


5 Keep-out
==========

The keep-out is the south-east corner of the block, a quarter of its width by
a third of its height. It holds no cell, macro, strap, pin or wire of the
block on any layer, and the block's core ring is notched around it. The chip's
serializer PLL is placed there, and the chip may route over it on any layer.
The abstract shows the block's L-shaped outline so that the chip's placer
accepts the PLL in the corner.


6 Clocks
========

Table 3 gives the two clocks at the block's pins.

.. table:: Table 3. Clocks

   ==========  ==========  ==========================================================
   Clock       Period      Use
   ==========  ==========  ==========================================================
   ``clk``     8.333 ns    core logic, links, output, macros
   ``bx_clk``  24.999 ns   fast-command capture only
   ==========  ==========  ==========================================================

Both clocks come from the same PLL. The block's constraints place a rising edge
of ``bx_clk`` on every third rising edge of ``clk`` at the pins, and time the
paths from ``bx_clk`` to ``clk`` as synchronous paths. The chip must deliver
``bx_clk`` as a clock, in that phase. An offset between the two clocks at the
pins is not covered by the block's constraints and must be timed at the chip
with the block's Liberty views. The clock tree starts at the north pins, and
its insertion delay is given in the run records and in the Liberty views.


7 Reset
=======

``rst_n`` is asynchronous and active low. It is synchronized inside the block
for each clock, so the chip may drive it from any source. Its minimum
assertion, its effect and the first accepted cycle after release are given in
*Event Builder Interface*, section 11. During scan shift the tester holds it
high.


8 Scan
======

The block has full scan on 16 chains. Chains 0 to 14 hold the ``clk``
flip-flops and chain 15 holds the ``bx_clk`` flip-flops, so no chain mixes
clocks. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The chain
lengths are fixed when the chains are stitched and are given in the run
records.

In test mode ``scan_mode`` is 1, which bypasses the reset synchronizers so that
the tester controls every flip-flop's reset directly. ``scan_en`` selects
shift and also enables every clock gate. Both clocks shift at 25 MHz. In
operation the chip ties ``scan_en`` and ``scan_mode`` to 0.


9 Constraints by mode
=====================

Table 4 summarizes the constraints of each mode. Input delays apply to the
inputs and output delays to the outputs named, against the clock given.

.. table:: Table 4. Constraints by mode

   =========  =================================  ===========================================
   Mode       Clocks and case analysis           Port delays
   =========  =================================  ===========================================
   ``func``   ``clk`` 8.333 ns,                  ``link_*`` input 3.3 ns on ``clk``,
              ``bx_clk`` 24.999 ns,              ``out_*`` output 3.75 ns on ``clk``,
              ``scan_en`` = 0,                   ``out_ready`` input 3.75 ns on ``clk``,
              ``scan_mode`` = 0                  ``fcmd`` input 12.5 ns on ``bx_clk``
   ``shift``  both clocks 40 ns,                 ``scan_in`` input and ``scan_out`` output
              ``scan_en`` = 1,                   20 ns on ``clk`` (``bx_clk`` for
              ``scan_mode`` = 1                  chain 15)
   =========  =================================  ===========================================

In ``func`` the scan ports are also timed, at half the ``clk`` period. The
``shift`` mode keeps the functional port delays of ``func`` as well, which lie
far inside its period. ``rst_n`` reaches the flip-flops' clear pins directly
in ``shift`` and is bounded there to one shift period.

Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns in both modes. Port
delays count from the mean clock arrival at the block's registers. Capture
during test runs at the shift frequency with ``scan_en`` at 0, which the
``func`` constraints cover with their shorter period. The block's constraints
hold no false path between its clocks, and every exception carries its reason
beside it.
