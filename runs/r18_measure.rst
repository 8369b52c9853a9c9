..
   ----------------------------------------------------------------------------
   r18_measure.rst : read latency and event rate of release 1.2
   ----------------------------------------------------------------------------

==========================================================
r18: read latency and event rate of the ECO, sustained run
==========================================================

1 Measurement
=============

The read latency is counted from the readout's request register to the
output port. A word is requested in the cycle in which the register loaded at
edge 0 of the read pipeline (*Event Builder Specification*, section 6) holds a
ring read or a read-back slot. The stream leaves in the order of its reads, so
requests and output words are paired in order. Every signal is sampled once a
cycle, 0.1 ns after the falling edge of ``clk``. Three latencies are kept for
each word, as Table 1 defines them.

.. table:: Table 1. Latency figures

   ===========  ================================================================
   Figure       Counted from the request to
   ===========  ================================================================
   offered      the first cycle in which the word stands on ``out_data`` with
                ``out_valid`` high
   taken        the cycle in which the word is transferred (``out_valid`` and
                ``out_ready`` high)
   clear        as offered, for the words requested while no older word was in
                flight or in the output buffer
   ===========  ================================================================

With ``out_ready`` high the offered and taken latencies are the same. Under
stalls the offered latency also counts the cycles that a word waits behind
older words held at the port by ``out_ready``, and the taken latency adds the
word's own wait for the serializer. The clear latency is the case to which the
specification's limit of five cycles applies, and it does not depend on
``out_ready``. The offered latency is also split into event headers and data
words.

The event rate is the number of cycles from the first to the last event header
taken at the port, divided by the events between them, as section 12.2 of the
specification defines it. The report checks it against the testbench's own
``FIGURE cycles_per_event``.

The workload is the patched testbench's sustained run (``+test=workload``,
seed 1), with 3,300 crossings of one event each and 2.744 output words per event, and
the reference model checks every word. The measurement bench
(``tests/measure/evb_measure_tb.sv``) contains the testbench unchanged and
makes two runs on each view. In the first ``out_ready`` stays high. In the
second the bench forces ``out_ready`` low in 10 % of the cycles, each cycle
drawn independently by its own generator with seed 1, so the link stimulus is
the same in both runs.

2 Views and command
===================

Table 2 lists the two views. The flat netlist keeps both request registers
under their RTL names, as the outputs of the scan flip-flops that replaced
them, so the same monitor runs on it and no part of the measurement falls back
to the ports alone.

.. table:: Table 2. Views

   =============  ===============================  ==========================================
   View           Source                           Watched
   =============  ===============================  ==========================================
   RTL            commit ``44400fd`` with the      ``u_readout.stage_read[0]``,
                  ECO's patch                      ``u_readout.stage_record[0]``, the ports
   final netlist  ``build/eco1/final/evb.v`` of    nets ``\u_readout.stage_read[0]`` and
                  run r18                          ``\u_readout.stage_record[0]``, the ports
   =============  ===============================  ==========================================

The netlist file has the SHA-256 sum
``1a83bf60c437d1435b34f8adf08dd37f9ff7e1d3c708b979e11f1c9a22557191``. It
runs with the kit's cell and SRAM models and without delays, so it shows
cycle behaviour only. The runs were made with the simulator given in
``tools/``, on four threads, by ``make signoff`` of run r18, whose ECO part
(``make eco1-signoff``) calls::

   make measure measure-netlist measure-fault MEASURE_RTL=<patched sources>
     MEASURE_TB=<patched bench> MEASURE_NETLIST=build/eco1/final/evb.v
     MEASURE_PACKAGE=build/eco1/src/rtl/evb_pkg.sv MEASURE_DIR=build/eco1/measure

Both reports end in ``MEASURE PASS``.

3 Results
=========

The patched RTL and the ECO's final netlist gave the same figures on every
line of the report, and the same as release 1.1's (run r16): the event
counter changes no cycle at the ports of this workload. Table 3 gives the
read latency in cycles.

.. table:: Table 3. Read latency, RTL and final netlist

   =============  ========  ======  ===  =====  ===
   ``out_ready``  Figure    Words   Min  Mean   Max
   =============  ========  ======  ===  =====  ===
   always high    offered   9,055   5    5.000  5
   always high    taken     9,055   5    5.000  5
   always high    clear     34      5    5.000  5
   always high    header    3,300   5    5.000  5
   always high    data      5,755   5    5.000  5
   10 % low       offered   9,055   5    5.668  10
   10 % low       taken     9,055   5    5.780  10
   10 % low       clear     4       5    5.000  5
   10 % low       header    3,300   5    5.681  10
   10 % low       data      5,755   5    5.661  10
   =============  ========  ======  ===  =====  ===

Table 4 gives the histogram of the stalled run. In the run with ``out_ready``
high all 9,055 words take five cycles.

.. table:: Table 4. Words by latency, out_ready low in 10 % of the cycles

   ======  =======  =====
   Cycles  Offered  Taken
   ======  =======  =====
   5       4,742    4,231
   6       2,977    3,173
   7       997      1,180
   8       282      368
   9       50       89
   10      7        14
   ======  =======  =====

Table 5 gives the event rate.

.. table:: Table 5. Event rate

   =============  ======  ==============  =================  ===================
   ``out_ready``  Events  Headers taken,  Cycles per event   Testbench figure
                          first to last
   =============  ======  ==============  =================  ===================
   always high    3,300   62 to 9,957     2.999              3.00
   10 % low       3,300   62 to 10,156    3.060              3.06
   =============  ======  ==============  =================  ===================

Every word of the unstalled run takes five cycles, data words included. A data
word reaches the port in four cycles only when the buffer is empty, and in this
workload each data word follows its own event header, which is held a cycle
while its length is summed. The words that found the read path empty are all
headers, at the limit of five cycles. In the stalled run the serializer takes
0.9 words per cycle, and 2.744 words per event then need 3.05 cycles, so the
rate of 3.060 is set by the serializer and not by the builder.

4 Checks and open items
=======================

The report fails a run unless the testbench passed, every request reached the
port, the histograms agree with their minimum, mean and maximum, the event
count and rate agree with the testbench's, and the clear latency meets the
limit. With ``out_ready`` high it also holds every offered latency to the
limit and the rate to 3.0 cycles per event. ``make measure-fault`` shows that
it fails on bad input:

.. code-block:: text

   MEASURE FAIL late.log: offered latency 6 cycles against the limit of 5
   MEASURE FAIL missing.log: missing report lines (rate,cycles_per_event)

The first case feeds the monitor every port sample one cycle late, and the
second removes the rate line from a passing log.

The four-cycle path of a data word on an empty buffer and the read-back record
are not exercised by the sustained workload, which sends no read-back. Timing
of the netlist is not part of this measurement. A first netlist run in
Verilator with the kit's cell models gave no output at all, because the kit's
sequential primitives do not operate there, and it was not used.
