diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,6 +13,8 @@
 (tag, fragment lengths, flags and fragment contents) and every read-back
 record, and the scoreboard compares the stream in order. Both files are
 written from *Event Builder Interface* and do not look inside ``dut``.
+The wrap testbench ``evb_wrap_tb`` (section 7) covers the event counter's
+wrap, which needs more events than the twelve runs can send.
 
 Inputs change on the falling edge of ``clk`` and the output is sampled there.
 ``bx_clk`` rises with every third rising edge of ``clk``, whose period is
@@ -57,7 +59,10 @@
                               one-word fragments at one every two cycles, three times
                               link 7 lagging five crossings behind a 15-word fragment
                               with 8 words on every other link in the first late event
-   ``+test=stalls``           400 crossings with ``out_ready`` random, in bursts, low and high
+   ``+test=stalls``           400 crossings with ``out_ready`` random, in bursts, low and high,
+                              an ECR every 50 crossings and two in consecutive crossings
+                              every 100, ``EVENT_COUNT`` read every ten crossings in the
+                              traffic and after the drain
    ``+test=tags``             first decision with a tag error on link 0 and a head on
                               link 2 that is older only against 0, wrap from 3,563 to 0, tags 4,000 and 3,564, a far head, a late
                               head, an early head, a far head through ``TAG_WINDOW`` = 2, a
@@ -74,7 +79,11 @@
                               counts above, at and below it, a channel word outside a
                               fragment, a configuration word on link 6
    ``+test=overflow``         60 light crossings with ``out_ready`` low, which the ring must
-                              hold whole, then ``out_ready`` low for 1,400 cycles under full
+                              hold whole, then 80 events of 25 words held in the ring
+                              across two ECRs, with ``EVENT_COUNT`` read ahead of both
+                              marks, between them and after the drain, then a second ECR
+                              while the first mark is held and a drain before the next
+                              event is built, then ``out_ready`` low for 1,400 cycles under full
                               load, so that the ring, the header queues and the FIFOs fill,
                               then 100 more crossings of full load while the output
                               drains, so that every header queue waits full at every
@@ -84,16 +93,23 @@
                               link 6 in traffic, link 6 enabled again and silent with
                               ``ALLOC_TIMEOUT`` = 255 and a channel word ahead of its first
                               header, a configuration word inside a fragment, two
-                              reads in a row while the output is stalled
+                              reads in a row while the output is stalled, ``EVENT_COUNT``
+                              read-only and read after traffic, two ECRs before the next
+                              event is built, an ECR and a read of ``EVENT_COUNT`` while a
+                              long event is held at the output
    ``+test=reset``            reset of 12 cycles in traffic, released in each of the three
                               ``clk`` phases of ``bx_clk``, junk on every input until the
                               block leaves reset, a header on every link in the first
                               accepted cycle, reset while idle with a channel word ahead of
                               the first header, six more resets after 2 to 7 crossings,
-                              ``BUNCH_COUNT`` read after every reset
+                              ``BUNCH_COUNT`` and ``EVENT_COUNT`` read after every reset,
+                              an ECR held through reset and the two ``bx_clk`` edges that
+                              ignore it, or into the first crossing whose command is used
    ``+test=bcr``              BCR a full orbit apart and one crossing early, ``STATUS[0]``
-                              and its clear, ``BUNCH_COUNT`` read-back and wrap, other
-                              codes ignored
+                              and its clear, ``BUNCH_COUNT`` read-back and wrap, an ECR in
+                              the crossing after a BCR, random codes 2 to 15 (ECR among
+                              them) throughout, 100 crossings of traffic with
+                              ``EVENT_COUNT`` read every ten
    ``+test=seeds +seed=1``    700 crossings of random fragments with gaps, idle words,
    ``+test=seeds +seed=2``    random count limits, random ``out_ready`` and reads
    =========================  ================================================================
@@ -110,6 +126,9 @@
 - every read-back record: record type, address, zero bits ``[54:16]`` and
   value, placed between events and ahead of every event whose headers
   reached the pins after the read,
+- every ``EVENT_COUNT`` record: the number of event records ahead of it in
+  the stream since reset, or from the event marked by the last ECR on,
+  modulo 65,536,
 - ``out_last`` on the last word of every record and on no other word,
 - ``out_data`` and ``out_last`` hold and ``out_valid`` stays high while
   ``out_ready`` is low, and no output bit is unknown,
@@ -149,6 +168,14 @@
 - Channel words ahead of the first header after reset or enable are dropped
   without ``LINK_STATUS[6]``.
 
+The event counter follows *Event Builder Interface*, section 10.2. An ECR
+marks an event in build order, and the count restarts at 1 when that event
+reaches the output. A later ECR that arrives before the marked event has
+entered the output buffer moves the mark, so the count restarts once. The
+scoreboard keeps every reading of the counter that the stream seen so far
+allows, and each ``EVENT_COUNT`` record must match one of them and discards
+the others.
+
 The random runs keep every link within the lag tolerance of the specification.
 A fragment's words count as held from their arrival until its lane has written
 them, and a link never holds more than six of them. A lane is taken to write
@@ -198,12 +225,24 @@
    The overflow run                        each event is checked against the fragments sent
                                            for its tag, and a flagged link may hold a subset
                                            or nothing
+   The event marked by an ECR sampled at   any event that the model decides from ``T`` - 1 to
+   ``T``                                   ``T`` + 5, or the first one decided later, and the
+                                           count restarts at exactly one of them
+   An ECR sampled after the decision of    the ECR reached the counter before or after that
+   an event and before its header leaves   event entered the output buffer, unless a read-back
+   the port                                record requested after the ECR left ahead of the
+                                           event
    ======================================  ==================================================
 
 The decision cycle is not visible at the ports. The model places a header at
 the head of its queue three cycles after the pin and widens the enable window
-by two cycles on each side to cover that estimate. The runs keep away from
-the two header-queue windows above, which the model notes when they are met.
+by two cycles on each side to cover that estimate. The ECR window of ``T`` + 1
+to ``T`` + 3 is widened by the same two cycles. The cycle in which an event
+enters the output buffer is not visible either. It lies after the decision
+and before the header leaves the port, and after the decode of every read
+that left ahead of the event, because such a read was placed before the event
+started reading. The runs keep away from the two header-queue windows above,
+which the model notes when they are met.
 
 
 5 Review cases
@@ -245,13 +284,13 @@
 6 Known misses
 ==============
 
-Table 4 gives the results of every entry on the RTL of commit ``89a4883``
-with the bench as it now stands, built by the sign-off command
-(``FIFO_DEPTH`` = 8). The twelve runs took 2.6 s of simulation together. The
-workload offered 2.74 words per event and printed
-``FIGURE cycles_per_event 3.00``.
+Table 4 gives the results of every entry on the release 1.2 RTL, the frozen
+RTL with the ECO's patch of the event counter, with the bench as it now
+stands, built by the sign-off command (``FIFO_DEPTH`` = 8). The twelve
+runs took 2.8 s of simulation together. The workload offered 2.74 words
+per event and printed ``FIGURE cycles_per_event 3.00``.
 
-.. table:: Table 4. Results on the current RTL
+.. table:: Table 4. Results on the release 1.2 RTL
 
    =====================  ======
    Run                    Result
@@ -270,6 +309,25 @@
    seeds 2                pass
    =====================  ======
 
+A first version of the patch failed the overflow run in its last case of
+the event counter, with every seed tried (1 to 24). The first ECR marked an
+event that was then held in the ring, and the second ECR came before that
+event had entered the output buffer. The read after the second ECR left
+ahead of the held event, which proves the order, and the ring then drained
+before the next event was built. That RTL moved a mark only when the next
+event was built, so it restarted the count at the first mark and again at
+the second, and the read after the drain showed 2:
+
+.. code-block:: text
+
+   model cycle 3638: EVENT_COUNT read 13, 10 of 10 readings kept
+   MISMATCH cycle 3722: EVENT_COUNT read 2, expected one of: 16
+
+*Event Builder Interface*, section 10.2, moves the mark to the event of the
+later ECR, so the count restarts once and the four events of the first mark
+count on the old count (16). The patch now drops a pending mark at an ECR,
+and the run passes.
+
 Table 5 gives the mutant and coverage checks of the sign-off command on the
 same RTL and bench.
 
@@ -280,17 +338,14 @@
    ==========================  ===========  =====================================
    mutants, all                30 of 30     one proved equivalent, two set aside
    mutants, control            20 of 20
-   line coverage               100 %        761 of 761 lines
-   branch coverage             99.7 %       295 of 296 branches
+   line coverage               100 %        798 of 798 lines
+   branch coverage             99.7 %       319 of 320 branches
    ==========================  ===========  =====================================
 
-No mutant survives. The one that holds the fourth entry of lane 2's
-assignment queue at 0 is caught by the bursts run, in the case where link 7
-lags behind a 15-word fragment. The events that its late headers release are
-built about one a cycle while lane 2 still writes its 8 words, so the queue
-holds four assignments and waits full, and a lost assignment corrupts the
-following fragments of link 2. The uncovered branch is the ``then`` arm of
-line 27 of the reset synchronizer.
+No mutant survives. Every line and branch of the event counter and of the
+changed lines of the fast-command, configuration and readout units is
+reached. The uncovered branch is the ``then`` arm of line 27 of the reset
+synchronizer.
 
 Earlier versions of the RTL failed nine runs: channel words were dropped from
 fragments that the lag rule holds lossless, first because the first decision
@@ -320,7 +375,17 @@
   a read-back record inside its free range,
 - ``STATUS[3]`` in the lag case of the bursts run that fills the assignment
   queues, where whether an event waits for room depends on the decision
-  cycle.
+  cycle,
+- which of the free candidates an ECR marks, and the order of an ECR and an
+  event entering the output buffer where no read-back record shows it
+  (Table 2),
+- an ECR in the first crossing whose command is used after reset, which
+  marks the first event built after it and so can give the count of an
+  ignored ECR. With the release in the last of the three phases, the reset
+  run decides its first event a cycle before that crossing, and that event
+  counts from reset (section 10.2),
+- the wrap from 65,535 to 0 in the twelve runs, which is left to the wrap
+  testbench.
 
 The clocks start low at their declaration. A start value of 1 filled in by
 the simulator would otherwise fall at time 0 and run the falling-edge driver
@@ -328,9 +393,57 @@
 a start at ones.
 
 The stalls and seeds runs also pass with every ``+seed`` from 1 to 200, with
-the simulator's own seed set to the same value (400 runs). Before the lag
+the simulator's own seed set to the same value (400 runs), and the bcr,
+config and reset runs with every ``+seed`` from 1 to 24. Before the lag
 rule of section 3 counted lane 0's header writes, five of them dropped a word
 on link 0 after a lag of eight or nine crossings (``+test=stalls`` with
 ``+seed=115``, 134 and 151, ``+test=seeds`` with ``+seed=159`` and 174).
 Those lags lay beyond the lossless lag with channel words of *Event Builder
 Interface*, section 9, so the stimulus was at fault and not the design.
+
+
+7 Wrap testbench
+================
+
+``evb_wrap_tb`` sends header-only fragments on every link with consecutive
+tags, one event a cycle while fewer than 16 are outstanding, with
+``out_ready`` high. It checks every output word as a one-word record (event
+header without lengths or flags, in tag order, or a read-back record) and
+every ``EVENT_COUNT`` record against the events ahead of it. Table 6 lists
+the reads whose value the sequence also fixes.
+
+.. table:: Table 6. EVENT_COUNT reads of the wrap testbench
+
+   ==========================================================  ========
+   Read                                                        Value
+   ==========================================================  ========
+   after reset                                                 0
+   in the traffic, every 8,192 events                          position
+   after 65,535 events, output drained                         65,535
+   after one more event                                        0
+   after three more events                                     3
+   after an ECR sent while idle                                3
+   after five more events                                      5
+   ==========================================================  ========
+
+The run sends 65,544 events and ends with ``BENCH PASS`` or ``BENCH FAIL``.
+``make eco1-wrap`` runs it on the patched RTL and ``make eco1-wrap-netlist``
+on the netlist in ``ECO1_WRAP_NETLIST`` (by default the synthesized netlist
+of the patched RTL), with the kit's cell and SRAM models. ``make
+eco1-wrap-fault`` passes only when the bench fails on a copy of the patched
+RTL whose counter wraps from 65,534, and on one whose ECR restarts the count
+at 0.
+
+Table 7 gives the results on the patched RTL and on its synthesized netlist
+(``build/eco1/synth/evb.v``), with the wall time of each target, compile
+included.
+
+.. table:: Table 7. Wrap testbench results
+
+   =============================  ======  =================  ========
+   Target                         Result  Cycles per event   Time
+   =============================  ======  =================  ========
+   ``eco1-wrap``                  pass    1.00               5.1 s
+   ``eco1-wrap-netlist``          pass    1.00               6.6 s
+   ``eco1-wrap-fault``            pass    two faults caught  11.8 s
+   =============================  ======  =================  ========
diff -ruN a/tb/evb_model.sv b/tb/evb_model.sv
--- a/tb/evb_model.sv
+++ b/tb/evb_model.sv
@@ -25,6 +25,11 @@
   localparam int ENABLE_SLACK = 2;
   localparam int READ_SLACK   = 3;
 
+  // An ECR marks one of the events built from T + 1 to T + 3 or the first
+  // built later. Widened by ENABLE_SLACK, that is at most eight events.
+  localparam int MARK_CHOICES = 8;
+  localparam int COUNT_STATES = 4096;
+
 
   // ==========================================================================
   // Fragment as seen by one decoder
@@ -59,6 +64,7 @@
 
   class expected_event;
     int            tag;
+    int            serial;
     int            decide_cycle;
     int            length[NUM_LINKS];
     bit            flag[NUM_LINKS];
@@ -86,8 +92,28 @@
     logic [15:0] mask;
     int          bunch_low;
     bit          bunch;
+    bit          counter;
+  endclass
+
+  // ECR as the model sees it: the sampling edge and the events that it can
+  // mark, in build order. The list is closed by the first event built after
+  // the widened window.
+  class event_reset;
+    int cycle;
+    int candidates[$];
+    bit closed;
   endclass
 
+  // One reading of the event counter that the output seen so far allows:
+  // the count, the pending mark (an ECR and which of its candidates) and the
+  // number of ECRs that have reached the counter.
+  typedef struct {
+    int count;
+    int mark;
+    int choice;
+    int applied;
+  } count_state_t;
+
   typedef struct {
     int          cycle;
     logic [4:0]  address;
@@ -147,6 +173,18 @@
     bit  bcr_seen;
 
     // ------------------------------------------------------------------------
+    // Event counter
+    // ------------------------------------------------------------------------
+
+    int           event_serial;
+    int           recent_serial[$];
+    int           recent_cycle[$];
+    event_reset   event_resets[$];
+    int           open_resets;
+    count_state_t count_states[$];
+    int           read_floor;
+
+    // ------------------------------------------------------------------------
     // Decoders and header queues
     // ------------------------------------------------------------------------
 
@@ -175,6 +213,8 @@
     expected_readback readback_queue[$];
     bit               seen_tag[int];
     bit               loose_tags[int];
+    int               loose_serial[int];
+    int               loose_decided[int];
     logic [7:0]       loose_missing;
 
     function new();
@@ -237,6 +277,7 @@
       enable_changes.delete();
       bunch_count    = 0;
       bcr_seen       = 0;
+      reset_counter();
       first_decision = 1;
       expected_tag   = 0;
       timer          = 0;
@@ -244,6 +285,8 @@
       readback_queue.delete();
       seen_tag.delete();
       loose_tags.delete();
+      loose_serial.delete();
+      loose_decided.delete();
     endfunction
 
     // ========================================================================
@@ -328,8 +371,9 @@
       record.request_cycle = cycle;
       record.value         = register_value(address);
       record.mask          = ~register_free(address);
-      record.bunch         = (address == 5'h05);
+      record.bunch         = (address == REG_BUNCH_COUNT);
       record.bunch_low     = bunch_count;
+      record.counter       = (address == REG_EVENT_COUNT);
       readback_queue.push_back(record);
     endfunction
 
@@ -338,6 +382,8 @@
     // ========================================================================
 
     function void bunch_edge(logic [3:0] code);
+      if (code == FCMD_ECR)
+        note_event_reset();
       if (code == FCMD_BCR) begin
         if (bcr_seen && bunch_count != ORBIT - 1)
           status[0] = 1'b1;
@@ -349,6 +395,188 @@
     endfunction
 
     // ========================================================================
+    // Event counter
+    // ========================================================================
+
+    function void reset_counter();
+      count_state_t start;
+      start.count   = 0;
+      start.mark    = -1;
+      start.choice  = 0;
+      start.applied = 0;
+      event_serial  = 0;
+      open_resets   = 0;
+      read_floor    = -1;
+      recent_serial.delete();
+      recent_cycle.delete();
+      event_resets.delete();
+      count_states.delete();
+      count_states.push_back(start);
+    endfunction
+
+    // Events already built inside the widened window are candidates too.
+    function void note_event_reset();
+      event_reset command;
+      command       = new();
+      command.cycle = cycle;
+      command.closed = 0;
+      foreach (recent_serial[k])
+        if (recent_cycle[k] >= cycle + 1 - ENABLE_SLACK)
+          command.candidates.push_back(recent_serial[k]);
+      event_resets.push_back(command);
+      if (verbose)
+        note($sformatf("ECR %0d", event_resets.size() - 1));
+    endfunction
+
+    function int note_built();
+      int serial;
+      serial = event_serial++;
+      for (int j = open_resets; j < event_resets.size(); j++) begin
+        event_reset command;
+        command = event_resets[j];
+        if (command.closed || cycle < command.cycle + 1 - ENABLE_SLACK)
+          continue;
+        command.candidates.push_back(serial);
+        if (cycle >= command.cycle + 4 + ENABLE_SLACK)
+          command.closed = 1;
+      end
+      while (open_resets < event_resets.size() && event_resets[open_resets].closed)
+        open_resets++;
+      recent_serial.push_back(serial);
+      recent_cycle.push_back(cycle);
+      if (recent_serial.size() > MARK_CHOICES) begin
+        void'(recent_serial.pop_front());
+        void'(recent_cycle.pop_front());
+      end
+      return serial;
+    endfunction
+
+    // A candidate ahead of the entering event has already passed, so it can
+    // no longer be marked. One not yet built stays open until the list closes.
+    function bit mark_possible(int index, int choice, int serial);
+      event_reset command;
+      command = event_resets[index];
+      if (choice < command.candidates.size())
+        return command.candidates[choice] >= serial;
+      return !command.closed;
+    endfunction
+
+    function void mark_states(ref count_state_t states[$], input int index, input int serial);
+      count_state_t marked[$];
+      foreach (states[k])
+        for (int choice = 0; choice < MARK_CHOICES; choice++)
+          if (mark_possible(index, choice, serial)) begin
+            count_state_t state;
+            state         = states[k];
+            state.mark    = index;
+            state.choice  = choice;
+            state.applied = index + 1;
+            add_state(marked, state);
+          end
+      states = marked;
+    endfunction
+
+    function void add_state(ref count_state_t target[$], input count_state_t state);
+      foreach (target[m])
+        if (target[m] == state)
+          return;
+      target.push_back(state);
+    endfunction
+
+    function void add_states(ref count_state_t target[$], input count_state_t states[$]);
+      foreach (states[k])
+        add_state(target, states[k]);
+    endfunction
+
+    // An ECR sampled up to ENABLE_SLACK cycles before the event's decision,
+    // or before the decode of a read-back record that went out ahead of it,
+    // reached the counter before the event entered the output buffer. One
+    // sampled later, but before the header left the port, may have.
+    function void count_event(int serial, int decided, int port_cycle);
+      count_state_t next[$];
+      int           sure;
+
+      sure = decided - ENABLE_SLACK;
+      if (read_floor > sure)
+        sure = read_floor;
+
+      foreach (count_states[k]) begin
+        count_state_t states[$];
+        count_state_t reached[$];
+        int           index;
+        states.push_back(count_states[k]);
+        index = count_states[k].applied;
+        while (index < event_resets.size() && event_resets[index].cycle <= sure) begin
+          mark_states(states, index, serial);
+          index++;
+        end
+        add_states(reached, states);
+        while (index < event_resets.size() && event_resets[index].cycle < port_cycle) begin
+          mark_states(states, index, serial);
+          add_states(reached, states);
+          index++;
+        end
+        foreach (reached[m]) begin
+          count_state_t state;
+          event_reset   command;
+          state = reached[m];
+          if (state.mark >= 0) begin
+            command = event_resets[state.mark];
+            if (state.choice >= command.candidates.size()) begin
+              if (command.closed)
+                continue;
+            end else if (command.candidates[state.choice] == serial) begin
+              state.count = 0;
+              state.mark  = -1;
+            end
+          end
+          state.count = (state.count + 1) % 65536;
+          add_state(next, state);
+        end
+      end
+
+      if (next.size() == 0) begin
+        fail($sformatf("event counter: no count fits event %0d", serial));
+        return;
+      end
+      if (next.size() > COUNT_STATES) begin
+        fail($sformatf("event counter: %0d open states", next.size()));
+        next = next[0:0];
+      end
+      count_states = next;
+    endfunction
+
+    // An event that the model did not predict counts without a mark.
+    function void count_unknown();
+      foreach (count_states[k])
+        count_states[k].count = (count_states[k].count + 1) % 65536;
+    endfunction
+
+    function void check_counter(logic [15:0] value);
+      count_state_t kept[$];
+      bit           listed[int];
+      string        accepted;
+      accepted = "";
+      foreach (count_states[k]) begin
+        if (count_states[k].count == int'(value)) begin
+          kept.push_back(count_states[k]);
+        end else if (!listed.exists(count_states[k].count) && listed.size() < 8) begin
+          listed[count_states[k].count] = 1;
+          accepted = {accepted, $sformatf(" %0d", count_states[k].count)};
+        end
+      end
+      if (kept.size() != 0) begin
+        note($sformatf("EVENT_COUNT read %0d, %0d of %0d readings kept",
+                       value, kept.size(), count_states.size()));
+        count_states = kept;
+        return;
+      end
+      fail($sformatf("EVENT_COUNT read %0d, expected one of:%s", value, accepted));
+      foreach (count_states[k])
+        count_states[k].count = int'(value);
+    endfunction
+
+    // ========================================================================
     // Decoder
     // ========================================================================
 
@@ -688,7 +916,8 @@
         return;
       end
 
-      e = new(expected_tag, cycle);
+      e        = new(expected_tag, cycle);
+      e.serial = note_built();
       for (int i = 0; i < NUM_LINKS; i++) begin
         if (!enable[i])
           continue;
@@ -724,9 +953,11 @@
         end
       end
 
-      if (loose)
-        loose_tags[e.tag] = 1;
-      else
+      if (loose) begin
+        loose_tags[e.tag]    = 1;
+        loose_serial[e.tag]  = e.serial;
+        loose_decided[e.tag] = e.decide_cycle;
+      end else
         event_queue.push_back(e);
       expected_tag = (expected_tag + 1) % ORBIT;
     endfunction
@@ -903,10 +1134,14 @@
         end
     endfunction
 
-    function void check_loose(logic [63:0] words[$]);
+    function void check_loose(logic [63:0] words[$], int port_cycle);
       int tag;
       int offset;
       tag = words[0][59:48];
+      if (loose_serial.exists(tag))
+        count_event(loose_serial[tag], loose_decided[tag], port_cycle);
+      else
+        count_unknown();
       if (seen_tag.exists(tag))
         fail($sformatf("event tag %0d seen twice", tag));
       seen_tag[tag] = 1;
@@ -977,21 +1212,25 @@
       loose_missing = 8'hFF;
     endfunction
 
-    function void check_event(logic [63:0] words[$]);
+    function void check_event(logic [63:0] words[$], int port_cycle = -1);
       expected_event e;
       int            offset;
 
       events_checked++;
+      if (port_cycle < 0)
+        port_cycle = cycle;
       if (loose) begin
-        check_loose(words);
+        check_loose(words, port_cycle);
         return;
       end
 
       if (event_queue.size() == 0) begin
+        count_unknown();
         fail($sformatf("unexpected event, tag %0d", words[0][59:48]));
         return;
       end
       e = event_queue.pop_front();
+      count_event(e.serial, e.decide_cycle, port_cycle);
 
       if (readback_queue.size() != 0 &&
           e.decide_cycle >= readback_queue[0].request_cycle + READ_SLACK)
@@ -1030,10 +1269,16 @@
       end
       record = readback_queue.pop_front();
       value  = word[15:0];
+      if (record.request_cycle > read_floor)
+        read_floor = record.request_cycle;
       if (word[59:55] != record.address[4:0]) begin
         fail($sformatf("read-back of address 0x%02h, expected 0x%02h", word[59:55], record.address));
         return;
       end
+      if (record.counter) begin
+        check_counter(value);
+        return;
+      end
       if (record.bunch) begin
         int low;
         int high;
diff -ruN a/tb/evb_tb.sv b/tb/evb_tb.sv
--- a/tb/evb_tb.sv
+++ b/tb/evb_tb.sv
@@ -149,6 +149,8 @@
   int          ready_run;
   logic [3:0]  fcmd_next;
   bit          fcmd_noise;
+  logic [3:0]  fcmd_hold;
+  int          fcmd_hold_edges;
   int          junk_tag;
 
   function automatic logic [31:0] header_word(int tag, int count);
@@ -189,10 +191,16 @@
     endcase
   endfunction
 
+  // A held code stays on fcmd through reset until the given number of
+  // bx_clk edges has sampled rst_n high.
   always @(negedge bx_clk) begin
+    if (fcmd_hold != 4'h0 && rst_n && bunch_edges >= fcmd_hold_edges)
+      fcmd_hold = 4'h0;
     if (fcmd_next != 4'h0) begin
       fcmd      <= fcmd_next;
       fcmd_next <= 4'h0;
+    end else if (fcmd_hold != 4'h0) begin
+      fcmd <= fcmd_hold;
     end else if (fcmd_noise) begin
       fcmd <= random_command();
     end else begin
@@ -270,6 +278,8 @@
     link_data     = '0;
     fcmd          = 4'h0;
     fcmd_next     = 4'h0;
+    fcmd_hold     = 4'h0;
+    fcmd_hold_edges = 0;
     ready_mode    = 3;
     ready_run     = 0;
     ready_percent = 0;
@@ -294,7 +304,7 @@
         header_cycles.push_back(record_cycle);
         header_tags.push_back(int'(record[0][59:48]));
       end
-      model.check_event(record);
+      model.check_event(record, record_cycle);
     end
     record.delete();
     collecting = 0;
@@ -660,6 +670,12 @@
     wait_cycles(6);
   endtask
 
+  // Read request on link 0 without waiting for the output, for reads while
+  // it is held
+  task automatic request_read(logic [4:0] address);
+    put(0, config_word(1'b0, address, 16'(random_word())));
+  endtask
+
   task automatic clear_status();
     write_register(REG_STATUS, 16'h000F);
     for (int i = 0; i < NUM_LINKS; i++)
@@ -673,6 +689,22 @@
   endtask
 
   // ==========================================================================
+  // Fast commands
+  // ==========================================================================
+
+  // Returns on the clk edge at which bx_clk samples the code.
+  task automatic send_command(logic [3:0] code);
+    while (fcmd_next != 4'h0)
+      @(posedge clk);
+    fcmd_next = code;
+    while (fcmd_next != 4'h0)
+      @(posedge clk);
+    do
+      @(posedge clk);
+    while (!bx_rise);
+  endtask
+
+  // ==========================================================================
   // Reset
   // ==========================================================================
 
@@ -680,7 +712,9 @@
   // samples it high has the given phase of the bunch clock, drives junk until
   // the block leaves reset, and puts a header with count 2 on every link
   // into the first accepted cycle.
-  task automatic pulse_reset(int phase, bit first_word = 1);
+  // With ecr_edges set, an ECR stays on fcmd from the second cycle of reset
+  // until that many bx_clk edges have sampled rst_n high.
+  task automatic pulse_reset(int phase, bit first_word = 1, int ecr_edges = 0);
     while ((clock_phase + 1) % 3 != phase)
       @(posedge clk);
     for (int i = 0; i < NUM_LINKS; i++)
@@ -688,7 +722,12 @@
     junk_tag    = (tag + ORBIT - 3) % ORBIT;
     junk_mode   = 1;
     rst_request = 0;
-    wait_cycles(12);
+    wait_cycles(2);
+    if (ecr_edges != 0) begin
+      fcmd_hold_edges = ecr_edges;
+      fcmd_hold       = FCMD_ECR;
+    end
+    wait_cycles(10);
     rst_request = 1;
     wait_cycles(2);
     junk_mode = 0;
@@ -1092,10 +1131,19 @@
       end
       crossing(tag, counts);
       tag = (tag + 1) % ORBIT;
+
+      // ECRs and counter reads in mid-traffic
+      if (k % 50 == 20 || (k % 50 == 21 && k % 100 >= 50))
+        fcmd_next = FCMD_ECR;
+      if (k % 10 == 5 && model.readback_queue.size() == 0)
+        request_read(REG_EVENT_COUNT);
     end
     ready_mode    = 2;
     ready_percent = 30;
     quiet(100);
+    read_register(REG_EVENT_COUNT);
+    drain();
+    read_register(REG_EVENT_COUNT);
   endtask
 
   // Tag rules
@@ -1375,6 +1423,7 @@
 
   task automatic test_overflow();
     int counts[NUM_LINKS];
+    int first;
 
     start();
     normal(20);
@@ -1388,6 +1437,69 @@
     quiet(10);
     ready_mode = 0;
     drain();
+    read_register(REG_EVENT_COUNT);
+    wait_readback();
+
+    // The ring fills with 80 events of 25 words while the output is held,
+    // with an ECR after the 60th and another after the 68th. The read after
+    // the second ECR goes out ahead of both marks, so the first mark has not
+    // entered the output buffer and only the second restarts the count. The
+    // second read goes out between the marks and must not see a restart.
+    ready_mode = 1;
+    first      = model.events_checked;
+    fill_counts(counts, 6);
+    for (int k = 0; k < 80; k++) begin
+      if (k == 60 || k == 68) begin
+        wait_streams();
+        quiet(6);
+        send_command(FCMD_ECR);
+        if (k == 68)
+          request_read(REG_EVENT_COUNT);
+        quiet(4);
+      end
+      crossing(tag, counts, 8'hFF, 7);
+      tag = (tag + 1) % ORBIT;
+    end
+    wait_streams();
+    quiet(10);
+    ready_mode = 0;
+    while (model.events_checked < first + 64)
+      @(posedge clk);
+    ready_mode = 1;
+    wait_cycles(10);
+    request_read(REG_EVENT_COUNT);
+    wait_cycles(20);
+    ready_mode = 0;
+    drain();
+    read_register(REG_EVENT_COUNT);
+
+    // The second ECR comes while the first mark is held in the ring, and the
+    // ring drains before the event that the second ECR marks is built. The
+    // count restarts only there, so the read after the drain shows the old
+    // count.
+    wait_readback();
+    ready_mode = 1;
+    for (int k = 0; k < 4; k++) begin
+      if (k == 2) begin
+        wait_streams();
+        quiet(6);
+        send_command(FCMD_ECR);
+        quiet(4);
+      end
+      crossing(tag, counts, 8'hFF, 7);
+      tag = (tag + 1) % ORBIT;
+    end
+    wait_streams();
+    quiet(6);
+    send_command(FCMD_ECR);
+    request_read(REG_EVENT_COUNT);
+    quiet(10);
+    ready_mode = 0;
+    drain();
+    read_register(REG_EVENT_COUNT);
+    normal(3);
+    drain();
+    read_register(REG_EVENT_COUNT);
 
     // Ring, then header queues and FIFOs, fill while the output is held
     model.loose      = 1;
@@ -1450,11 +1562,17 @@
     read_register(REG_COUNT_LIMIT + 5'd3);
     write_register(REG_COUNT_LIMIT + 5'd5, 16'd63);
     read_register(REG_COUNT_LIMIT + 5'd5);
-    write_register(5'h06, 16'hFFFF);
-    read_register(5'h06);
+    write_register(5'h07, 16'hFFFF);
+    read_register(5'h07);
+    write_register(REG_EVENT_COUNT, 16'hFFFF);
+    read_register(REG_EVENT_COUNT);
     write_register(REG_BUNCH_COUNT, 16'h0123);
     read_register(REG_BUNCH_COUNT);
     normal(10);
+    drain();
+    read_register(REG_EVENT_COUNT);
+    write_register(REG_EVENT_COUNT, 16'h0000);
+    read_register(REG_EVENT_COUNT);
     write_register(REG_TAG_WINDOW, 16'd32);
     write_register(REG_ALLOC_TIMEOUT, 16'd64);
     write_register(REG_FRAG_TIMEOUT, 16'd16);
@@ -1562,6 +1680,37 @@
     write_register(REG_STATUS, 16'h0002);
     read_register(REG_STATUS);
     normal(5);
+
+    // Two ECRs before the next event is built mark the same event
+    drain();
+    send_command(FCMD_ECR);
+    quiet(2);
+    send_command(FCMD_ECR);
+    quiet(4);
+    normal(6);
+    drain();
+    read_register(REG_EVENT_COUNT);
+
+    // An ECR while a long event is held at the output. The read that
+    // follows goes out behind the held event and ahead of the marked one,
+    // so it shows the old count.
+    wait_readback();
+    ready_mode = 1;
+    fill_counts(counts, 40);
+    crossing(tag, counts);
+    tag = (tag + 1) % ORBIT;
+    wait_streams();
+    while (!out_valid)
+      @(posedge clk);
+    send_command(FCMD_ECR);
+    request_read(REG_EVENT_COUNT);
+    wait_cycles(10);
+    normal(3);
+    wait_cycles(20);
+    ready_mode = 0;
+    drain();
+    read_register(REG_EVENT_COUNT);
+    normal(3);
   endtask
 
   // Reset in mid-traffic
@@ -1577,24 +1726,31 @@
       normal(8, 6);
       ready_mode = 1;
       normal(3, 6);
-      pulse_reset(phase);
+      pulse_reset(phase, 1, (phase == 0) ? 0 : phase + 1);
       ready_mode = 0;
       read_register(REG_BUNCH_COUNT);
+      read_register(REG_EVENT_COUNT);
       normal(10);
       read_register(REG_TAG_WINDOW);
       drain();
+      read_register(REG_EVENT_COUNT);
     end
 
     // Resets after an odd and an even number of crossings, each followed by
-    // a read of the bunch counter
+    // reads of the bunch and event counters. An ECR is held through reset
+    // and the two bx_clk edges that ignore it, or into the first crossing
+    // whose command is used.
     for (int k = 0; k < 6; k++) begin
       normal(k + 2);
-      pulse_reset(k % 3, 0);
+      pulse_reset(k % 3, 0, 2 + k % 2);
       quiet(1);
       read_register(REG_BUNCH_COUNT);
+      read_register(REG_EVENT_COUNT);
       quiet(k + 1);
       read_register(REG_BUNCH_COUNT);
+      normal(2);
       drain();
+      read_register(REG_EVENT_COUNT);
     end
 
     // Reset while idle, and a channel word ahead of the first header, which
@@ -1645,19 +1801,32 @@
     start();
     fcmd_noise = 1;
     read_register(REG_BUNCH_COUNT);
+    read_register(REG_EVENT_COUNT);
 
-    // First BCR after reset never flags the orbit
+    // First BCR after reset never flags the orbit, and an ECR in the next
+    // crossing acts on the event counter alone
     first = bx_count + 50;
     send_bcr(first);
+    send_command(FCMD_ECR);
     bx_until(first + 100);
     read_register(REG_BUNCH_COUNT);
     read_register(REG_STATUS);
+    read_register(REG_EVENT_COUNT);
+
+    // ECRs of the noise in mid-traffic, the counter read every ten crossings
+    for (int k = 0; k < 10; k++) begin
+      normal(10);
+      read_register(REG_EVENT_COUNT);
+    end
+    drain();
 
-    // BCR a full orbit later
+    // BCR a full orbit later, ECR in the next crossing
     send_bcr(first + ORBIT);
+    send_command(FCMD_ECR);
     bx_until(first + ORBIT + 50);
     read_register(REG_STATUS);
     read_register(REG_BUNCH_COUNT);
+    read_register(REG_EVENT_COUNT);
 
     // BCR one crossing early
     send_bcr(first + 2 * ORBIT - 1);
diff -ruN a/tb/evb_wrap_tb.sv b/tb/evb_wrap_tb.sv
--- a/tb/evb_wrap_tb.sv
+++ b/tb/evb_wrap_tb.sv
@@ -0,0 +1,296 @@
+// ----------------------------------------------------------------------------
+// evb_wrap_tb.sv : event counter wrap and ECR restart
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module evb_wrap_tb;
+
+  import evb_pkg::*;
+
+  // ==========================================================================
+  // Ports of the design
+  // ==========================================================================
+
+  logic                      clk = 1'b0;
+  logic                      bx_clk = 1'b0;
+  logic                      rst_n;
+  logic [3:0]                fcmd;
+  logic [NUM_LINKS-1:0]      link_valid;
+  logic [32*NUM_LINKS-1:0]   link_data;
+  logic [63:0]               out_data;
+  logic                      out_valid;
+  logic                      out_last;
+  logic                      out_ready;
+  logic [SCAN_CHAINS-1:0]    scan_out;
+
+  evb dut (
+    .clk        (clk),
+    .bx_clk     (bx_clk),
+    .rst_n      (rst_n),
+    .fcmd       (fcmd),
+    .link_valid (link_valid),
+    .link_data  (link_data),
+    .out_data   (out_data),
+    .out_valid  (out_valid),
+    .out_last   (out_last),
+    .out_ready  (out_ready),
+    .scan_en    (1'b0),
+    .scan_mode  (1'b0),
+    .scan_in    ({SCAN_CHAINS{1'b0}}),
+    .scan_out   (scan_out)
+  );
+
+  // ==========================================================================
+  // Settings
+  // ==========================================================================
+
+  localparam int COUNT_RANGE = 65536;
+  localparam int FIRST_TAG   = 100;
+
+  // Events sent and not yet seen at the output. Sixteen never overflow a
+  // header queue and keep the builder at one event a cycle.
+  localparam int IN_FLIGHT   = 16;
+
+  real period_ns;
+  int  errors = 0;
+  int  cycle = 0;
+  int  watchdog_cycles;
+
+  initial
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 8.333;
+
+  task automatic fail(string text);
+    errors++;
+    if (errors <= 20)
+      $display("MISMATCH cycle %0d: %s", cycle, text);
+  endtask
+
+  // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  int clock_phase = 2;
+
+  // The bunch clock rises with every third clk rising edge.
+  initial begin
+    #1;
+    forever begin
+      #(period_ns / 2.0);
+      clock_phase = (clock_phase + 1) % 3;
+      clk         = 1'b1;
+      if (clock_phase == 0)
+        bx_clk = 1'b1;
+      #(period_ns / 2.0);
+      clk = 1'b0;
+      if (clock_phase == 1)
+        bx_clk = 1'b0;
+    end
+  end
+
+  always @(posedge clk) begin
+    cycle++;
+    if (cycle > watchdog_cycles) begin
+      fail($sformatf("watchdog expired after %0d cycles", cycle));
+      $display("BENCH FAIL (%0d errors)", errors);
+      $finish;
+    end
+  end
+
+  // ==========================================================================
+  // Stimulus state
+  // ==========================================================================
+
+  int          sent = 0;
+  int          target = 0;
+  int          next_tag = FIRST_TAG;
+  bit          read_due = 1'b0;
+  bit          ecr_due = 1'b0;
+  bit          accepting = 1'b0;
+
+  // ==========================================================================
+  // Scoreboard state
+  // ==========================================================================
+
+  int          seen = 0;
+  int          expected_tag = FIRST_TAG;
+  int          count = 0;
+  bit          restart_due = 1'b0;
+  int          reads_sent = 0;
+  int          reads_seen = 0;
+  int          read_checks[$];
+
+  // ==========================================================================
+  // Drive on the falling edge
+  // ==========================================================================
+
+  // Header-only fragments on every link, one event a cycle while fewer than
+  // IN_FLIGHT are outstanding. A read takes a cycle of link 0 of its own.
+  always @(negedge clk) begin
+    link_valid = '0;
+    link_data  = '0;
+    if (accepting && read_due) begin
+      link_valid[0]   = 1'b1;
+      link_data[31:0] = {TYPE_CONFIG, 1'b0, REG_EVENT_COUNT, 8'h00, 16'h0000};
+      read_due        = 1'b0;
+      reads_sent++;
+    end else if (accepting && sent < target && sent - seen < IN_FLIGHT) begin
+      for (int i = 0; i < NUM_LINKS; i++) begin
+        link_valid[i]         = 1'b1;
+        link_data[32*i +: 32] = {TYPE_HEADER, 12'(next_tag), 6'd0, 12'h000};
+      end
+      next_tag = (next_tag + 1) % ORBIT;
+      sent++;
+    end
+  end
+
+  always @(negedge bx_clk) begin
+    fcmd <= ecr_due ? FCMD_ECR : 4'h0;
+    ecr_due = 1'b0;
+  end
+
+  // ==========================================================================
+  // Monitor on the falling edge
+  // ==========================================================================
+
+  // A read-back record carries the events ahead of it since reset or since
+  // the event marked by the ECR.
+  task automatic take_word(logic [63:0] word, logic last);
+    if (!last)
+      fail($sformatf("out_last low on a one-word record %016h", word));
+    case (word[63:60])
+      REC_EVENT: begin
+        if (int'(word[59:48]) != expected_tag)
+          fail($sformatf("event tag %0d, expected %0d", word[59:48], expected_tag));
+        if (word[47:0] != '0)
+          fail($sformatf("header-only event %016h has lengths or flags", word));
+        expected_tag = (expected_tag + 1) % ORBIT;
+        count        = restart_due ? 1 : (count + 1) % COUNT_RANGE;
+        restart_due  = 1'b0;
+        seen++;
+      end
+      REC_READBACK: begin
+        if (word[59:55] != REG_EVENT_COUNT || word[54:16] != '0)
+          fail($sformatf("read-back record %016h", word));
+        else if (int'(word[15:0]) != count)
+          fail($sformatf("EVENT_COUNT read %0d after %0d events, expected %0d",
+                         word[15:0], seen, count));
+        read_checks.push_back(int'(word[15:0]));
+        reads_seen++;
+      end
+      default:
+        fail($sformatf("output word %016h has no record type", word));
+    endcase
+  endtask
+
+  always @(negedge clk) begin
+    out_ready = 1'b1;
+    if (rst_n && accepting) begin
+      if ($isunknown({out_valid, out_last}) || (out_valid && $isunknown(out_data)))
+        fail("unknown value on the output port");
+      else if (out_valid)
+        take_word(out_data, out_last);
+    end
+  end
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+
+  task automatic wait_cycles(int number);
+    repeat (number) @(posedge clk);
+  endtask
+
+  task automatic send_events(int number);
+    target += number;
+    while (seen < target)
+      @(posedge clk);
+  endtask
+
+  // Sends the events in blocks, with a read in the traffic after each.
+  task automatic send_with_reads(int number, int block);
+    while (number > 0) begin
+      int part;
+      part    = (number < block) ? number : block;
+      target += part;
+      while (sent < target)
+        @(posedge clk);
+      read_due = 1'b1;
+      while (read_due)
+        @(posedge clk);
+      number -= part;
+    end
+    while (seen < target || reads_seen < reads_sent)
+      @(posedge clk);
+  endtask
+
+  task automatic read_counter(int expected);
+    int waited;
+    read_due = 1'b1;
+    waited   = 0;
+    while (reads_seen < reads_sent || read_due) begin
+      @(posedge clk);
+      waited++;
+      if (waited == 200) begin
+        fail("read-back of EVENT_COUNT never arrived");
+        return;
+      end
+    end
+    if (read_checks[$] != expected)
+      fail($sformatf("EVENT_COUNT read %0d, the sequence expects %0d", read_checks[$], expected));
+    $display("cycle %0d: EVENT_COUNT %0d after %0d events", cycle, read_checks[$], seen);
+  endtask
+
+  initial begin
+    watchdog_cycles = 4 * COUNT_RANGE + 20000;
+    rst_n      = 1'b1;
+    fcmd       = 4'h0;
+    out_ready  = 1'b1;
+    link_valid = '0;
+    link_data  = '0;
+    #1;
+    rst_n = 1'b0;
+    wait_cycles(12);
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // The third edge that samples rst_n high accepts link words, and the
+    // first decision only moves the expected tag to FIRST_TAG.
+    wait_cycles(3);
+    accepting = 1'b1;
+    wait_cycles(10);
+    read_counter(0);
+
+    // Up to the last count before the wrap, read in the traffic
+    send_with_reads(COUNT_RANGE - 1, 8192);
+    read_counter(COUNT_RANGE - 1);
+
+    // Wrap to 0, then on
+    send_events(1);
+    read_counter(0);
+    send_events(3);
+    read_counter(3);
+
+    // ECR while idle: the next event is marked and the count restarts at 1
+    @(posedge bx_clk);
+    ecr_due     = 1'b1;
+    restart_due = 1'b1;
+    wait_cycles(20);
+    read_counter(3);
+    send_events(5);
+    read_counter(5);
+
+    wait_cycles(20);
+    if (seen != COUNT_RANGE + 8 || sent != seen)
+      fail($sformatf("%0d events sent and %0d seen, expected %0d", sent, seen, COUNT_RANGE + 8));
+    $display("summary: %0d events, %0d reads of EVENT_COUNT in %0d cycles, %0.2f cycles per event",
+             seen, reads_seen, cycle, real'(cycle) / real'(seen));
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  end
+
+endmodule
