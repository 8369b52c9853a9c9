..
   ----------------------------------------------------------------------------
   README.rst : table of layout runs of the evb event builder
   ----------------------------------------------------------------------------

==========
Run record
==========

Each row is one run of the flow on the full design, slow corner, ideal clocks
before the clock tree. Overflow is the global router's total over Metal2 to
Metal5 with the flow's layer adjustments, read from ``make congestion-place``.
A record of each run that decided something follows the table.

1. Runs
=======

The table lists every run that reached placement.

=====  ========  ===========  ======  ========  ===========  ======  ========  =========================
Run    RTL       Stage        WNS     TNS       Hold WNS     Over-   DRC       Area
       commit    reached      (ns)    (ns)      (ns)         flow    count
=====  ========  ===========  ======  ========  ===========  ======  ========  =========================
r01    pre-      place        -2.229  -390.2    -0.706       67,811  not run   die 2624.64 x 1750.14 um,
       9ffd3c2                                                                 FIFO_DEPTH 12
r02    pre-      place        +0.938  0         -0.706       17,553  not run   as r01
       9ffd3c2
r03    9ffd3c2   place        +0.954  0         -0.702       18,031  not run   die 2482.56 x 1655.64 um,
                                                                               FIFO_DEPTH 8, 45,467
                                                                               instances
=====  ========  ===========  ======  ========  ===========  ======  ========  =========================

2. Records
==========

2.1 r01 and r02: power grid and channel mouths
----------------------------------------------

The first grid wired every Metal1 rail to the Metal5 strap above it. The
stacked vias formed continuous walls on Metal2 to Metal4 across the die, and
global routing reported 67,811 tracks of overflow, with 396 % of capacity at
the tightest spot. The rails are now joined through TopMetal1 only, with
narrow Metal5 straps between rows, which took the overflow to 19,127. A
placement density limit of 50 % at the west mouths of the two macro channels
(review finding 9) took it to 17,553. Holding the bank-slice cells inside
their channels made it worse (82,026) and was taken back.

Timing repair was added to the placement stage after r01, whose worst paths
were weak gates driving long wires (-2.229 ns). r02 met setup by 0.938 ns.
The hold misses of about -0.7 ns are all at the SRAM inputs, whose Liberty
hold is up to 1.05 ns. The plan covers them with the early macro clock and
hold buffers after the clock tree, which no run has reached yet.

2.2 FIFO depth from the first synthesis
---------------------------------------

The first full synthesis, slow corner, counted the design at three depths.

==========  ===========  ===========  ===========================
FIFO_DEPTH  Std cells    Flip-flops   Cell area, flops as scan
==========  ===========  ===========  ===========================
6           35,958       9,432        847,087 um2
8           37,303       10,663       926,092 um2
12          43,269       13,232       1,128,548 um2
==========  ===========  ===========  ===========================

Every depth is well over the planned 29,000 placed cells, because the write
side and the FIFO read multiplexers came to about twice their estimates.
Depth 6 is nearest the plan but lost fragments in ordinary aligned random
traffic in the write-side unit bench, so depth 8 is set. The cell count stays
an open item.

2.3 r03: depth 8
----------------

The die follows the synthesized area at 46.6 % starting utilization. Setup
meets by 0.954 ns after placement repair, and the worst paths lie in the
allocator's tag alignment. Global routing shows 18,031 tracks of overflow,
4.1 % of the die above capacity, with the tightest spot (136 %) in the lower
macro channel at the gap between the two macro columns, where the crossbar's
write data to banks 5 and 7 crosses the read bus. Detailed routing has not
been started, since the overflow is far from zero.

In the same run the placed netlist was proved equivalent to the RTL with
scan_en held at 0, the early sign-off passed lock, sdc, constrained and
exceptions in both modes, and the floorplan and scan-chain checks passed with
every planted fault caught.
