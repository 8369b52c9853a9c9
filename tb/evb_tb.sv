// ----------------------------------------------------------------------------
// evb_tb.sv : self-checking top-level testbench of the event builder
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module evb_tb;

  import evb_pkg::*;
  import evb_model::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  // The clocks start low at their declaration, because a fall from a filled
  // start value at time 0 would run the falling-edge driver early.
  logic                      clk = 1'b0;
  logic                      bx_clk = 1'b0;
  logic                      rst_n;
  logic [3:0]                fcmd;
  logic [NUM_LINKS-1:0]      link_valid;
  logic [32*NUM_LINKS-1:0]   link_data;
  logic [63:0]               out_data;
  logic                      out_valid;
  logic                      out_last;
  logic                      out_ready;
  logic                      scan_en;
  logic                      scan_mode;
  logic [SCAN_CHAINS-1:0]    scan_in;
  logic [SCAN_CHAINS-1:0]    scan_out;

  evb dut (
    .clk        (clk),
    .bx_clk     (bx_clk),
    .rst_n      (rst_n),
    .fcmd       (fcmd),
    .link_valid (link_valid),
    .link_data  (link_data),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  assign scan_en   = 1'b0;
  assign scan_mode = 1'b0;
  assign scan_in   = '0;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string        test_name;
  int           seed;
  real          period_ns;
  evb_predictor model;
  int           watchdog_cycles = 0;

  // Largest aligned fragment that the specification holds lossless at this
  // FIFO depth
  localparam int BURST_STRICT = FIFO_DEPTH;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    model = new();
    model.verbose = $test$plusargs("verbose");
    void'($value$plusargs("reports=%d", model.report_limit));
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A local generator keeps the stimulus identical in every simulator.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Fast-command noise has a generator of its own, because its process
  // shares clock edges with the link driver.
  logic [31:0] command_state = 32'h1F12_3BB5;

  function automatic logic [3:0] random_command();
    command_state ^= command_state << 13;
    command_state ^= command_state >> 17;
    command_state ^= command_state << 5;
    return 4'(2 + command_state % 14);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int cycle = 0;
  int clock_phase;
  bit bx_rise = 1'b0;

  // The bunch clock rises with every third clk rising edge.
  initial begin
    clock_phase = 2;
    #1;
    forever begin
      #(period_ns / 2.0);
      clock_phase = (clock_phase + 1) % 3;
      bx_rise     = clock_phase == 0;
      clk         = 1'b1;
      if (clock_phase == 0)
        bx_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (clock_phase == 1)
        bx_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Link streams and fast commands
  // ==========================================================================

  logic [32:0] stream[NUM_LINKS][$];
  bit          junk_mode;
  bit          idle_noise;
  bit          rst_request;
  int          ready_mode;
  int          ready_percent;
  int          ready_run;
  logic [3:0]  fcmd_next;
  bit          fcmd_noise;
  int          junk_tag;

  function automatic logic [31:0] header_word(int tag, int count);
    return {TYPE_HEADER, tag[11:0], count[5:0], random_word()[11:0]};
  endfunction

  function automatic logic [31:0] channel_word(int link, int tag, int index);
    return {TYPE_CHANNEL, link[2:0], tag[11:0], index[5:0], random_word()[8:0]};
  endfunction

  function automatic logic [31:0] config_word(bit write, logic [4:0] address, logic [15:0] data);
    return {TYPE_CONFIG, write, address, random_word()[7:0], data};
  endfunction

  function automatic logic [32:0] junk_word(int link);
    case (random_range(0, 4))
      0:       return {1'b1, header_word(junk_tag, random_range(0, 3))};
      1:       return {1'b1, channel_word(link, junk_tag, 0)};
      2:       return {1'b1, config_word(1'b1, REG_LINK_ENABLE, 16'h0000)};
      3:       return {1'b1, config_word(1'b1, REG_TAG_WINDOW, 16'h0001)};
      default: return {1'b0, random_word()};
    endcase
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return chance(ready_percent);
      default: begin
        if (ready_run == 0) begin
          ready_run     = random_range(1, 40);
          ready_percent = random_range(0, 3) * 33;
        end
        ready_run--;
        return chance(ready_percent);
      end
    endcase
  endfunction

  always @(negedge bx_clk) begin
    if (fcmd_next != 4'h0) begin
      fcmd      <= fcmd_next;
      fcmd_next <= 4'h0;
    end else if (fcmd_noise) begin
      fcmd <= random_command();
    end else begin
      fcmd <= 4'h0;
    end
  end

  // ==========================================================================
  // Edge bookkeeping and the model
  // ==========================================================================

  int high_edges;
  int bunch_edges;
  bit reset_seen;
  bit accepted;
  bit bunch_used;

  // Link words are accepted from the third clk edge that samples rst_n high,
  // fcmd from the third such bx_clk edge.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      high_edges  = 0;
      bunch_edges = 0;
      reset_seen  = 1;
      model.reset();
    end else begin
      if (high_edges < 3)
        high_edges++;
      if (bx_rise && bunch_edges < 3)
        bunch_edges++;
    end
    accepted   = reset_seen && rst_n && high_edges >= 3;
    bunch_used = bx_rise && bunch_edges >= 3;
    model.step(accepted, link_valid, link_data, bunch_used, fcmd);
    if (watchdog_cycles != 0 && cycle > watchdog_cycles) begin
      model.fail($sformatf("watchdog expired after %0d cycles", cycle));
      $display("BENCH FAIL (%0d errors)", model.errors);
      $finish;
    end
  end

  // ==========================================================================
  // Drive and monitor on the falling edge
  // ==========================================================================

  logic [63:0] record[$];
  int          remaining;
  bit          collecting;
  bit          stalled;
  logic [63:0] stalled_data;
  logic        stalled_last;
  int          header_cycles[$];
  int          header_tags[$];
  bit          log_headers;

  // Every bench variable starts from a stated value, because the simulator
  // may fill the others with ones or random bits.
  // rst_n falls at 1 ns, ahead of the first clock edge, because before the
  // first reset the state is whatever the simulator filled in and no output or
  // assertion means anything. The fall clears the synchronizers at once.
  initial begin
    #1;
    rst_n = 1'b0;
  end

  initial begin
    rst_n         = 1'b1;
    rst_request   = 1'b0;
    junk_mode     = 1'b1;
    idle_noise    = 1'b0;
    fcmd_noise    = 1'b0;
    out_ready     = 1'b1;
    link_valid    = '0;
    link_data     = '0;
    fcmd          = 4'h0;
    fcmd_next     = 4'h0;
    ready_mode    = 3;
    ready_run     = 0;
    ready_percent = 0;
    junk_tag      = 100;
    high_edges    = 0;
    bunch_edges   = 0;
    reset_seen    = 1'b0;
    accepted      = 1'b0;
    collecting    = 1'b0;
    stalled       = 1'b0;
    remaining     = 0;
    log_headers   = 1'b0;
  end

  int          record_cycle = 0;

  task automatic finish_record(int transfer_cycle);
    if (record[0][63:60] == REC_READBACK) begin
      model.check_readback(record[0]);
    end else begin
      if (log_headers) begin
        header_cycles.push_back(record_cycle);
        header_tags.push_back(int'(record[0][59:48]));
      end
      model.check_event(record);
    end
    record.delete();
    collecting = 0;
  endtask

  task automatic take_word(logic [63:0] data, logic last, int transfer_cycle);
    if (!collecting) begin
      record.delete();
      record.push_back(data);
      record_cycle = transfer_cycle;
      case (data[63:60])
        REC_EVENT: begin
          remaining = 0;
          for (int i = 0; i < NUM_LINKS; i++)
            remaining += int'(data[8 + 5*i +: 5]);
          collecting = remaining != 0;
        end
        REC_READBACK: begin
          remaining  = 0;
          collecting = 0;
        end
        default: begin
          model.fail($sformatf("output word %016h has no record type", data));
          record.delete();
          return;
        end
      endcase
      if (last != (remaining == 0))
        model.fail($sformatf("out_last %0d on the first word of record %016h", last, data));
      if (remaining == 0)
        finish_record(transfer_cycle);
      return;
    end
    record.push_back(data);
    remaining--;
    if (last != (remaining == 0))
      model.fail($sformatf("out_last %0d with %0d words of the event left", last, remaining));
    if (remaining == 0)
      finish_record(transfer_cycle);
  endtask

  always @(negedge clk) begin
    bit reset_edge;

    // Reset
    reset_edge = rst_n && !rst_request;
    rst_n      = rst_request;

    // Links
    for (int i = 0; i < NUM_LINKS; i++) begin
      logic [32:0] word;
      if (junk_mode)
        word = junk_word(i);
      else if (stream[i].size() != 0)
        word = stream[i].pop_front();
      else if (idle_noise && chance(20))
        word = {1'b1, TYPE_IDLE, random_word()[29:0]};
      else
        word = {1'b0, random_word()};
      link_valid[i]         = word[32];
      link_data[32*i +: 32] = word[31:0];
    end

    // Output
    out_ready = next_ready();

    if (!reset_seen || reset_edge) begin
      stalled    = 0;
      collecting = 0;
      record.delete();
    end else if (!rst_n || high_edges < 3) begin
      if (out_valid !== 1'b0)
        model.fail("out_valid is not low during reset");
      stalled    = 0;
      collecting = 0;
      record.delete();
    end else begin
      if ($isunknown({out_valid, out_last}) || (out_valid && $isunknown(out_data)))
        model.fail("unknown value on the output port");
      if (stalled) begin
        if (!out_valid)
          model.fail("out_valid fell without a transfer");
        else if (out_data !== stalled_data || out_last !== stalled_last)
          model.fail("out_data or out_last changed while stalled");
      end
      stalled      = out_valid && !out_ready;
      stalled_data = out_data;
      stalled_last = out_last;
      if (out_valid && out_ready) begin
        if (model.verbose)
          $display("output cycle %0d: %016h last %0d", cycle + 1, out_data, out_last);
        take_word(out_data, out_last, cycle + 1);
      end
    end
  end

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  int tag;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic put(int link, logic [31:0] data, bit valid = 1'b1);
    stream[link].push_back({valid, data});
  endtask

  task automatic gap(int link, int length);
    repeat (length) stream[link].push_back({1'b0, random_word()});
  endtask

  // Header and channel words; sent < count leaves the fragment open, and
  // a gap puts idle cycles after the first gap_after words.
  task automatic send_fragment(int link, int tag_value, int count, int sent = -1,
                               int gap_after = -1, int gap_length = 0, bit jitter = 0);
    if (sent < 0)
      sent = count;
    note_words(link, tag_value, sent);
    put(link, header_word(tag_value, count));
    for (int k = 0; k < sent; k++) begin
      if (k == gap_after)
        gap(link, gap_length);
      if (jitter && chance(10))
        gap(link, random_range(1, 2));
      put(link, channel_word(link, tag_value, k));
    end
  endtask

  task automatic crossing(int tag_value, int counts[NUM_LINKS],
                          logic [7:0] mask = 8'hFF, int spacing = 3);
    for (int i = 0; i < NUM_LINKS; i++)
      if (mask[i])
        send_fragment(i, tag_value, counts[i]);
    wait_cycles(spacing);
  endtask

  // One crossing in which the links of lead_mask send a cycle ahead of the rest.
  task automatic crossing_lead(int tag_value, int counts[NUM_LINKS], logic [7:0] lead_mask,
                               logic [7:0] mask = 8'hFF);
    for (int i = 0; i < NUM_LINKS; i++)
      if (mask[i] && lead_mask[i])
        send_fragment(i, tag_value, counts[i]);
    wait_cycles(1);
    for (int i = 0; i < NUM_LINKS; i++)
      if (mask[i] && !lead_mask[i])
        send_fragment(i, tag_value, counts[i]);
    wait_cycles(2);
  endtask

  // ==========================================================================
  // Random traffic within the lag tolerance
  // ==========================================================================

  // A lane holds the words of a fragment until the header of its tag has
  // reached the slowest link, plus about three crossings of decision and
  // write. The random runs keep the words so held below FIFO_DEPTH, with two
  // words in hand for jitter, so that every loss in them is a fault.
  localparam int SPAN_WORDS    = FIFO_DEPTH - 2;
  localparam int DRAIN_CYCLES  = 9;
  localparam int CHAIN_TAGS    = 40;
  localparam int HEADER_CYCLES = 2;

  int arrival_words[NUM_LINKS][$];
  int arrival_tag[NUM_LINKS][$];
  int last_header[int];
  int settle_cycle = 0;

  function automatic int backlog();
    int most;
    most = 0;
    for (int i = 0; i < NUM_LINKS; i++)
      if (stream[i].size() > most)
        most = stream[i].size();
    return most;
  endfunction

  function automatic void note_words(int link, int tag_value, int words);
    int arrival;
    arrival = cycle + stream[link].size();
    arrival_words[link].push_back(words);
    arrival_tag[link].push_back(tag_value);
    if (!last_header.exists(tag_value) || last_header[tag_value] < arrival)
      last_header[tag_value] = arrival;
    if (arrival > cycle + 2 && arrival + (arrival - cycle) / 3 + DRAIN_CYCLES > settle_cycle)
      settle_cycle = arrival + (arrival - cycle) / 3 + DRAIN_CYCLES;
    while (arrival_words[link].size() > 64) begin
      void'(arrival_words[link].pop_front());
      void'(arrival_tag[link].pop_front());
    end
  endfunction

  // Distance from a recent tag back to the tag now being sent, or -1
  function automatic int tags_back(int tag_value);
    int back;
    if (tag_value >= ORBIT)
      return -1;
    back = (tag - tag_value + ORBIT) % ORBIT;
    return (back <= CHAIN_TAGS) ? back : -1;
  endfunction

  // Ring words of the recent tags on one link, by distance back
  function automatic void ring_words(int link, output int words[CHAIN_TAGS+1]);
    foreach (words[back])
      words[back] = 0;
    foreach (arrival_words[link][k]) begin
      int back;
      back = tags_back(arrival_tag[link][k]);
      if (back >= 0)
        words[back] += (arrival_words[link][k] + 1) / 2;
    end
  endfunction

  // Cycle by which the lane of a link has written its words of each recent
  // tag, by distance back from the tag now being sent. After a lag the held
  // events are built about one a cycle, but lane 0 writes the header of each
  // of them ahead of its own words, and a read or another lane on the same
  // bank can hold such a write off for a cycle. Two cycles an event plus the
  // ring words of link 0 are allowed for that. No event is built while lane
  // 0's assignment queue is full, so every lane keeps that pace after a lag,
  // or its own pace of one ring word a cycle where that is slower.
  function automatic void written_cycles(int link, output int written[CHAIN_TAGS+1]);
    int header_lane[CHAIN_TAGS+1];
    int own[CHAIN_TAGS+1];
    int done;
    bit started;
    ring_words(0, header_lane);
    ring_words(link, own);
    done    = 0;
    started = 0;
    for (int back = CHAIN_TAGS; back >= 0; back--) begin
      int earlier;
      int cost;
      written[back] = 0;
      earlier       = (tag + ORBIT - back) % ORBIT;
      if (!last_header.exists(earlier))
        continue;
      cost = HEADER_CYCLES + header_lane[back];
      if (own[back] > cost)
        cost = own[back];
      if (!started || last_header[earlier] + DRAIN_CYCLES > done + cost)
        done = last_header[earlier] + DRAIN_CYCLES;
      else
        done += cost;
      started       = 1;
      written[back] = done;
    end
  endfunction

  // The span is measured from the arrival of the new header back to every
  // fragment that its lane has not yet written, because a lag keeps those
  // words in the FIFO however long ago they arrived.
  function automatic int capped(int link, int count);
    int arrival;
    int sum;
    int written[CHAIN_TAGS+1];
    arrival = cycle + stream[link].size();
    sum     = 0;
    written_cycles(link, written);
    foreach (arrival_words[link][k]) begin
      int back;
      int held;
      back = tags_back(arrival_tag[link][k]);
      held = (back >= 0) ? written[back] : last_header[arrival_tag[link][k]] + DRAIN_CYCLES;
      if (held > arrival)
        sum += arrival_words[link][k];
    end
    if (sum + count <= SPAN_WORDS)
      return count;
    return (sum < SPAN_WORDS) ? SPAN_WORDS - sum : 0;
  endfunction

  // A long fragment goes out only while no link lags and the events held up
  // by the last lag have been built and written, so that its lane is
  // assigned at once and drains faster than it fills. Lane 0, which writes
  // the event headers, is the last to catch up.
  function automatic bit long_allowed();
    int written[CHAIN_TAGS+1];
    if (backlog() > 2 || cycle < settle_cycle)
      return 0;
    written_cycles(0, written);
    return written[1] <= cycle + DRAIN_CYCLES;
  endfunction

  function automatic void fill_counts(output int counts[NUM_LINKS], input int value);
    for (int i = 0; i < NUM_LINKS; i++)
      counts[i] = value;
  endfunction

  // Small random fragments, kept short on a link whose stream lags.
  function automatic void random_counts(output int counts[NUM_LINKS], input int zero_percent,
                                        input int high);
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (chance(zero_percent))
        counts[i] = 0;
      else
        counts[i] = capped(i, random_range(1, high));
    end
  endfunction

  task automatic normal(int crossings, int high = 4, logic [7:0] mask = 8'hFF);
    int counts[NUM_LINKS];
    repeat (crossings) begin
      random_counts(counts, 40, high);
      crossing(tag, counts, mask);
      tag = (tag + 1) % ORBIT;
    end
  endtask

  task automatic header_only(int crossings, logic [7:0] mask = 8'hFF);
    int counts[NUM_LINKS];
    fill_counts(counts, 0);
    repeat (crossings) begin
      crossing(tag, counts, mask);
      tag = (tag + 1) % ORBIT;
    end
  endtask

  task automatic quiet(int crossings);
    wait_cycles(3 * crossings);
  endtask

  task automatic wait_streams();
    int limit;
    limit = 0;
    for (int i = 0; i < NUM_LINKS; i++)
      while (stream[i].size() != 0 && limit < 20000) begin
        @(posedge clk);
        limit++;
      end
  endtask

  // ==========================================================================
  // Configuration access on link 0
  // ==========================================================================

  task automatic wait_readback();
    int limit;
    limit = 0;
    while (model.readback_queue.size() != 0 && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    if (limit == 5000)
      model.fail($sformatf("read-back of 0x%02h never arrived", model.readback_queue[0].address));
  endtask

  // A pending read-back takes its value when it is inserted, so a write
  // waits until every earlier read has been seen.
  task automatic write_register(logic [4:0] address, logic [15:0] data);
    wait_readback();
    wait_streams();
    put(0, config_word(1'b1, address, data));
    wait_cycles(6);
  endtask

  task automatic read_register(logic [4:0] address);
    wait_readback();
    wait_streams();
    put(0, config_word(1'b0, address, 16'(random_word())));
    wait_cycles(6);
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, 16'h000F);
    for (int i = 0; i < NUM_LINKS; i++)
      write_register(REG_LINK_STATUS + 5'(i), 16'h007F);
  endtask

  task automatic read_status();
    read_register(REG_STATUS);
    for (int i = 0; i < NUM_LINKS; i++)
      read_register(REG_LINK_STATUS + 5'(i));
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Asserts rst_n for the minimum of 12 cycles so that the first edge that
  // samples it high has the given phase of the bunch clock, drives junk until
  // the block leaves reset, and puts a header with count 2 on every link
  // into the first accepted cycle.
  task automatic pulse_reset(int phase, bit first_word = 1);
    while ((clock_phase + 1) % 3 != phase)
      @(posedge clk);
    for (int i = 0; i < NUM_LINKS; i++)
      stream[i].delete();
    junk_tag    = (tag + ORBIT - 3) % ORBIT;
    junk_mode   = 1;
    rst_request = 0;
    wait_cycles(12);
    rst_request = 1;
    wait_cycles(2);
    junk_mode = 0;
    if (first_word) begin
      int counts[NUM_LINKS];
      fill_counts(counts, 2);
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
    end
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = collecting || model.event_queue.size() != 0 || model.readback_queue.size() != 0;
      for (int i = 0; i < NUM_LINKS; i++)
        busy |= stream[i].size() != 0;
      if (!busy)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited == limit)
      model.fail($sformatf("output did not drain: %0d events and %0d read-backs outstanding",
                           model.event_queue.size(), model.readback_queue.size()));
  endtask

  task automatic finish_run();
    ready_mode = 0;
    drain();
    wait_cycles(300);
    for (int i = 0; i < NUM_LINKS; i++)
      if (model.header_queue[i].size() != 0)
        $display("note: link %0d holds %0d undecided headers", i, model.header_queue[i].size());
    if (model.event_queue.size() != 0)
      model.fail($sformatf("%0d predicted events never appeared", model.event_queue.size()));
    $display("summary: test %s, %0d events, %0d read-backs, %0d flagged fragments, %0d words lost",
             test_name, model.events_checked, model.readbacks_checked,
             model.flagged_fragments, model.dropped_words);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic start(int random_cycles = 8);
    ready_mode = 3;
    fcmd_noise = 1;
    wait_cycles(random_cycles);
    fcmd_noise = 0;
    tag        = random_range(0, ORBIT - 1);
    pulse_reset(random_range(0, 2), 0);
    ready_mode = 0;
    quiet(4);
  endtask

  // Smoke
  // --------------------------------------------------------------------------

  task automatic test_smoke();
    start();
    read_register(REG_LINK_ENABLE);
    normal(20);
    read_register(REG_TAG_WINDOW);
    normal(20);
    quiet(10);
  endtask

  // Sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int   counts[NUM_LINKS];
    int   words;
    int   events;
    int   first;
    int   last;
    real  figure;

    start();
    quiet(10);
    words       = 0;
    events      = 3300;
    log_headers = 1;
    // The last crossings are light, then header-only, so that no backlog
    // is left to stretch the figure when the quiet tail starts.
    for (int k = 0; k < events; k++) begin
      bit taper;
      bit tail;
      taper = k >= events - 300;
      tail  = k >= events - 100;
      for (int i = 0; i < NUM_LINKS; i++) begin
        int pick;
        pick = random_range(0, 99);
        if (tail)
          counts[i] = 0;
        else if (pick < (taper ? 10 : 16))
          counts[i] = capped(i, random_range(1, 2));
        else if (pick < (taper ? 10 : 18))
          counts[i] = capped(i, random_range(3, 4));
        else
          counts[i] = 0;
      end
      if (!taper && k % 20 == 10 && long_allowed())
        counts[random_range(0, 7)] = random_range(8, 16);
      for (int i = 0; i < NUM_LINKS; i++)
        words += (counts[i] + 1) / 2;
      words++;
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
    end
    quiet(30);
    drain();
    log_headers = 0;

    $display("workload: %0d events, %0.3f output words per event", events, real'(words) / events);
    if (real'(words) / events < 2.7)
      model.fail("workload offers fewer than 2.7 words per event");
    if (header_cycles.size() < 2) begin
      model.fail("workload saw no events");
      return;
    end
    first  = header_cycles[0];
    last   = header_cycles[$];
    figure = real'(last - first) / real'(header_cycles.size() - 1);
    $display("FIGURE cycles_per_event %0.2f", figure);
  endtask

  // Bursts
  // --------------------------------------------------------------------------

  task automatic test_bursts();
    int counts[NUM_LINKS];
    int lost;
    int sizes[5] = '{2, 4, 6, 7, BURST_STRICT};
    real rate;

    start();

    // Aligned fragments on an idle ring, lossless up to BURST_STRICT words
    foreach (sizes[k]) begin
      fill_counts(counts, sizes[k]);
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
      wait_streams();
      quiet(10);
      drain();
    end

    // Longer aligned fragments, three crossings in a row. Words may be
    // dropped here and every loss must be flagged.
    lost             = model.dropped_words;
    model.allow_drop = 8'hFF;
    for (int size = 16; size <= 48; size += 16) begin
      fill_counts(counts, size);
      repeat (3) begin
        crossing(tag, counts);
        tag = (tag + 1) % ORBIT;
      end
      wait_streams();
      quiet(10);
      drain();
    end
    model.allow_drop = 8'h00;
    $display("bursts: %0d channel words lost in aligned bursts of 16 to 48 words",
             model.dropped_words - lost);
    normal(5);
    drain();

    // Link 0 lags 10 crossings behind a 30-word fragment, the others send
    // headers only
    fill_counts(counts, 0);
    counts[0] = 30;
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    header_only(14);
    wait_streams();
    quiet(4);
    drain();

    // Link 0 lags 5 crossings behind a 14-word fragment, the others send one
    // word a crossing
    fill_counts(counts, 1);
    counts[0] = 14;
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    counts[0] = 0;
    repeat (8) begin
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
    end
    wait_streams();
    quiet(4);
    drain();

    // Link 0 lags 21 crossings behind a 62-word fragment, one word a crossing
    // on the others. Its lane times out on the pressure of the other queues,
    // and the event at which it joins again hangs on the decision cycle, so
    // events are matched by tag and only link 0 may miss a fragment.
    lost                = model.dropped_words;
    model.loose         = 1;
    model.loose_missing = 8'h01;
    model.allow_drop    = 8'hFE;
    fill_counts(counts, 1);
    counts[0] = 62;
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    counts[0] = 0;
    repeat (24) begin
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
    end
    wait_streams();
    quiet(10);
    wait_cycles(600);
    model.allow_drop = 8'h00;
    model.loose_end(1);
    normal(5);
    drain();
    $display("bursts: %0d channel words lost while link 0 lagged by 21 crossings",
             model.dropped_words - lost);

    // Link 2 lags behind a 62-word fragment with a short allocation
    // timeout, so that the events built without it queue up on its lane
    write_register(REG_ALLOC_TIMEOUT, 16'd16);
    lost                = model.dropped_words;
    model.loose         = 1;
    model.loose_missing = 8'h04;
    model.allow_drop    = 8'hFB;
    fill_counts(counts, 1);
    counts[2] = 62;
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    counts[2] = 0;
    repeat (24) begin
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
    end
    wait_streams();
    quiet(10);
    wait_cycles(600);
    model.allow_drop = 8'h00;
    model.loose_end(1);
    write_register(REG_ALLOC_TIMEOUT, 16'd64);
    normal(5);
    drain();
    $display("bursts: %0d channel words lost while link 2 lagged with a short timeout",
             model.dropped_words - lost);
    clear_status();

    // Link 0 silent beyond the allocation timeout
    fill_counts(counts, 0);
    counts[0] = 62;
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    header_only(40, 8'hFE);
    fill_counts(counts, 1);
    crossing_lead(tag, counts, 8'h01);
    tag = (tag + 1) % ORBIT;
    normal(5);
    drain();
    clear_status();

    // Link 0 silent with the timer out of reach: the pressure of the other
    // header queues alone must time it out before they discard
    write_register(REG_ALLOC_TIMEOUT, 16'd255);
    header_only(30, 8'hFE);
    fill_counts(counts, 1);
    crossing_lead(tag, counts, 8'h01);
    tag = (tag + 1) % ORBIT;
    normal(5);
    drain();
    read_register(REG_LINK_STATUS + 5'd1);
    read_register(REG_LINK_STATUS);
    write_register(REG_ALLOC_TIMEOUT, 16'd64);
    clear_status();

    // Equal fragments with link 7 a crossing behind
    lost             = model.dropped_words;
    model.allow_drop = 8'hFF;
    for (int i = 0; i < 7; i++)
      send_fragment(i, tag, BURST_STRICT);
    wait_cycles(3);
    send_fragment(7, tag, BURST_STRICT);
    tag = (tag + 1) % ORBIT;
    wait_streams();
    quiet(10);
    model.allow_drop = 8'h00;
    normal(3);
    drain();
    $display("bursts: %0d channel words lost with link 7 one crossing behind",
             model.dropped_words - lost);

    // Header-only events, one a cycle
    header_cycles.delete();
    log_headers = 1;
    for (int k = 0; k < 40; k++) begin
      for (int i = 0; i < NUM_LINKS; i++)
        put(i, header_word(tag, 0));
      tag = (tag + 1) % ORBIT;
      wait_cycles(1);
    end
    quiet(10);
    drain();
    log_headers = 0;
    if (header_cycles.size() != 40) begin
      model.fail($sformatf("%0d of 40 header-only events seen", header_cycles.size()));
    end else begin
      rate = real'(header_cycles[$] - header_cycles[0]) / 39.0;
      $display("bursts: header-only events leave at %0.2f cycles per event", rate);
      if (rate > 2.0)
        model.fail("header-only events leave slower than two cycles per event");
    end
    normal(5);
    drain();

    // One-word fragments on every link, one event every two cycles, so that
    // assignments queue up in every lane
    lost             = model.dropped_words;
    model.allow_drop = 8'hFF;
    for (int k = 0; k < 24; k++) begin
      for (int i = 0; i < NUM_LINKS; i++)
        send_fragment(i, tag, 1);
      tag = (tag + 1) % ORBIT;
      wait_cycles(2);
    end
    wait_streams();
    quiet(10);
    model.allow_drop = 8'h00;
    normal(5);
    drain();
    $display("bursts: %0d channel words lost at one event every two cycles",
             model.dropped_words - lost);
    normal(5);
    drain();

    // Link 7 lags five crossings behind a 15-word fragment while every
    // other link holds eight words of the first late event. The late
    // headers release the held events at about one a cycle, faster than the
    // lanes write those words, so the assignment queues fill up. Lane 2
    // shares its banks with lanes 0, 4 and 6 and waits for some of them. An
    // event may wait for room in a queue here, which sets STATUS[3].
    model.status_free[3] = 1'b1;
    repeat (3) begin
      fill_counts(counts, 0);
      counts[7] = 15;
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
      fill_counts(counts, BURST_STRICT);
      counts[7] = 0;
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
      header_only(8);
      wait_streams();
      quiet(4);
      fill_counts(counts, 2);
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
      drain();
    end
    clear_status();
    normal(5);
  endtask

  // Output stalls
  // --------------------------------------------------------------------------

  task automatic test_stalls();
    int counts[NUM_LINKS];
    bit long_due;
    start();
    long_due = 0;
    for (int k = 0; k < 400; k++) begin
      if (k % 100 == 0)
        ready_mode = 3;
      if (k % 100 == 50) begin
        ready_mode    = 2;
        ready_percent = 50;
      end
      if (k % 100 == 80)
        ready_mode = 1;
      if (k % 100 == 90)
        ready_mode = 0;
      random_counts(counts, 85, 6);
      if (k % 37 == 0)
        long_due = 1;
      if (long_due && long_allowed()) begin
        counts[random_range(0, 7)] = random_range(20, 30);
        long_due = 0;
      end
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
    end
    ready_mode    = 2;
    ready_percent = 30;
    quiet(100);
  endtask

  // Tag rules
  // --------------------------------------------------------------------------

  task automatic odd_crossing(int link, int odd_tag, int odd_count = 3);
    int counts[NUM_LINKS];
    random_counts(counts, 30, 3);
    for (int i = 0; i < NUM_LINKS; i++)
      send_fragment(i, i == link ? odd_tag : tag, i == link ? odd_count : counts[i]);
    wait_cycles(3);
    tag = (tag + 1) % ORBIT;
  endtask

  task automatic test_tags();
    int counts[NUM_LINKS];
    int back;
    int far_tag;

    start();

    // First decision after reset: link 0 carries a tag error, so link 1 is
    // the reference, and 1900 lies ahead of it although it is older against 0
    put(0, header_word(4000, 0));
    for (int i = 1; i < NUM_LINKS; i++)
      send_fragment(i, i == 2 ? 1900 : 1700, 2);
    wait_cycles(3);
    tag = 1701;
    normal(3);
    drain();
    read_status();
    clear_status();

    // Wrap from 3563 to 0
    tag = 3550;
    normal(20);

    // Tag of 3564 or more
    odd_crossing(2, 4000);
    normal(3);
    odd_crossing(1, 3564);
    normal(3);

    // Far head
    odd_crossing(5, (tag + 100) % ORBIT);
    normal(3);

    // Late head: a stale header behind the fragment, and the next tag skipped
    random_counts(counts, 30, 3);
    crossing(tag, counts);
    send_fragment(4, tag, 2);
    tag = (tag + 1) % ORBIT;
    normal(1, 4, 8'hEF);
    normal(3);

    // Early head: link 6 skips one tag
    normal(1, 4, 8'hBF);
    normal(3);

    // Far head through a narrow tag window
    write_register(REG_TAG_WINDOW, 16'd2);
    normal(2);
    odd_crossing(3, (tag + 3) % ORBIT, 2);
    normal(3);
    write_register(REG_TAG_WINDOW, 16'd32);
    normal(2);
    drain();
    read_status();
    clear_status();

    // Silent enabled link and the allocation timeout
    header_only(30, 8'h7F);
    normal(10, 2, 8'h7F);
    fill_counts(counts, 1);
    crossing_lead(tag, counts, 8'h80);
    tag = (tag + 1) % ORBIT;
    normal(5);
    drain();
    read_register(REG_LINK_STATUS + 5'd7);

    // Late heads of a timed-out lane while the other links pause
    header_only(30, 8'hFE);
    for (int k = 30; k > 27; k--)
      put(0, header_word((tag + ORBIT - k) % ORBIT, 0));
    quiet(100);
    normal(5);
    drain();
    read_register(REG_LINK_STATUS);
    read_register(REG_STATUS);
    clear_status();

    // Every link jumps ahead, then back
    tag = (tag + 500) % ORBIT;
    normal(5);
    tag = (tag + ORBIT - 1000) % ORBIT;
    normal(5);
    drain();
    read_register(REG_STATUS);
    clear_status();

    // Every link falls back, link 7 furthest, so that its head is the
    // oldest late head and sets the expected tag
    back = (tag + ORBIT - 100) % ORBIT;
    for (int k = 5; k > 0; k--)
      put(7, header_word((back + ORBIT - k) % ORBIT, 0));
    tag = back;
    normal(8);
    drain();
    read_status();
    clear_status();

    // Far heads beside a tag error whose raw distance looks far. The tag
    // error is discarded and the far heads alone move the expected tag.
    tag = 3530;
    normal(10);
    drain();
    far_tag = (tag + 100) % ORBIT;
    for (int i = 0; i < NUM_LINKS; i++)
      send_fragment(i, i == 5 ? tag + 40 : far_tag, 2);
    wait_cycles(3);
    tag = (far_tag + 1) % ORBIT;
    normal(5);
    drain();
    read_status();
    clear_status();

    // Late heads beside a tag error whose raw distance looks far, with
    // link 7 silent. The late heads are discarded and the expected tag stays.
    tag = 3530;
    normal(10);
    drain();
    for (int i = 0; i < 7; i++)
      send_fragment(i, i == 5 ? tag + 40 : tag - 10, 1);
    quiet(40);
    normal(5, 3, 8'h7F);
    fill_counts(counts, 1);
    crossing_lead(tag, counts, 8'h80);
    tag = (tag + 1) % ORBIT;
    normal(5);
    drain();
    read_status();
    clear_status();

    // Jump while link 7 is silent
    header_only(30, 8'h7F);
    tag = (tag + 1564) % ORBIT;
    normal(5, 3, 8'h7F);
    fill_counts(counts, 1);
    crossing_lead(tag, counts, 8'h80);
    tag = (tag + 1) % ORBIT;
    normal(5);
    drain();
    read_status();
  endtask

  // Fragment errors
  // --------------------------------------------------------------------------

  task automatic test_errors();
    int counts[NUM_LINKS];

    start();
    normal(5);

    // Link 3 stops inside a fragment
    random_counts(counts, 30, 3);
    send_fragment(3, tag, 20, 6);
    crossing(tag, counts, 8'hF7);
    tag = (tag + 1) % ORBIT;
    header_only(30, 8'hF7);
    fill_counts(counts, 1);
    crossing_lead(tag, counts, 8'h08);
    tag = (tag + 1) % ORBIT;
    normal(5);
    drain();
    read_register(REG_LINK_STATUS + 5'd3);
    clear_status();

    // Header before the count is reached
    random_counts(counts, 30, 3);
    send_fragment(3, tag, 20, 6);
    crossing(tag, counts, 8'hF7);
    tag = (tag + 1) % ORBIT;
    normal(5);

    // Disable during a fragment
    random_counts(counts, 30, 2);
    send_fragment(5, tag, 20, 6);
    crossing(tag, counts, 8'hDF);
    tag = (tag + 1) % ORBIT;
    wait_cycles(6);
    write_register(REG_LINK_ENABLE, 16'h00DF);
    header_only(30, 8'hDF);
    normal(5, 3, 8'hDF);
    drain();
    quiet(10);
    write_register(REG_LINK_ENABLE, 16'h00FF);
    quiet(4);
    normal(5);
    drain();
    read_status();
    clear_status();

    // Fragment timeout, below and above the register value. Link 2 lags
    // about ten crossings behind its gap, so the other links carry headers
    // only meanwhile and stay inside the lossless lag.
    write_register(REG_FRAG_TIMEOUT, 16'd40);
    random_counts(counts, 30, 2);
    send_fragment(2, tag, 10, 10, 4, 25);
    crossing(tag, counts, 8'hFB);
    tag = (tag + 1) % ORBIT;
    header_only(12);
    drain();
    write_register(REG_FRAG_TIMEOUT, 16'd16);
    random_counts(counts, 30, 2);
    send_fragment(2, tag, 10, 10, 4, 25);
    crossing(tag, counts, 8'hFB);
    tag = (tag + 1) % ORBIT;
    header_only(12);
    drain();
    read_register(REG_LINK_STATUS + 5'd2);
    clear_status();

    // Count above the limit
    write_register(REG_COUNT_LIMIT + 5'd4, 16'd5);
    fill_counts(counts, 2);
    counts[4] = 9;
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    counts[4] = 5;
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    counts[4] = 6;
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    normal(3);
    drain();
    read_register(REG_COUNT_LIMIT + 5'd4);
    read_register(REG_LINK_STATUS + 5'd4);
    write_register(REG_COUNT_LIMIT + 5'd4, 16'd62);
    clear_status();

    // Count limits on every link, each with other low bits, cut, met and
    // not reached
    for (int i = 0; i < NUM_LINKS; i++)
      write_register(REG_COUNT_LIMIT + 5'(i), 16'((3 * i) % 8 + 1));
    for (int extra = 3; extra >= -1; extra -= 2) begin
      for (int i = 0; i < NUM_LINKS; i++)
        counts[i] = (3 * i) % 8 + 1 + extra;
      crossing(tag, counts);
      tag = (tag + 1) % ORBIT;
      wait_streams();
      quiet(4);
    end
    normal(3);
    drain();
    for (int i = 0; i < NUM_LINKS; i++)
      read_register(REG_COUNT_LIMIT + 5'(i));
    read_status();
    for (int i = 0; i < NUM_LINKS; i++)
      write_register(REG_COUNT_LIMIT + 5'(i), 16'd62);
    clear_status();

    // Protocol errors: a channel word outside a fragment, a configuration
    // word on link 6
    put(2, channel_word(2, tag, 0));
    put(6, config_word(1'b1, REG_TAG_WINDOW, 16'd3));
    quiet(2);
    normal(3);
    drain();
    read_register(REG_TAG_WINDOW);
    read_status();
  endtask

  // FIFO, header queue and ring overflow
  // --------------------------------------------------------------------------

  task automatic test_overflow();
    int counts[NUM_LINKS];

    start();
    normal(20);
    drain();

    // Light events while the output is held. The ring takes every one of
    // them, because an in-flight entry is freed when its event completes.
    ready_mode = 1;
    normal(60, 3);
    wait_streams();
    quiet(10);
    ready_mode = 0;
    drain();

    // Ring, then header queues and FIFOs, fill while the output is held
    model.loose      = 1;
    model.allow_drop = 8'hFF;
    ready_mode       = 1;
    fill_counts(counts, 6);
    repeat (200) begin
      crossing(tag, counts, 8'hFF, 7);
      tag = (tag + 1) % ORBIT;
    end
    // The full load goes on while the output drains, so that every header
    // queue fills again after each event and waits full at every position
    // of its pointers.
    ready_mode = 0;
    repeat (100) begin
      crossing(tag, counts, 8'hFF, 7);
      tag = (tag + 1) % ORBIT;
    end
    normal(100);
    quiet(30);
    wait_streams();
    wait_cycles(3000);

    // Ring full and a header queue discard on every link must have been seen.
    model.status_free    = 4'hF;
    model.status[3]      = 1'b1;
    model.status_free[3] = 1'b0;
    // Every link carries the same headers in the same cycles, so no head
    // can be late, far or a tag error, and no count is cut.
    for (int i = 0; i < NUM_LINKS; i++) begin
      model.link_status[i][5]   = 1'b1;
      model.link_status_free[i] = 7'h54;
    end
    read_status();
    if (model.flagged_fragments == 0)
      model.fail("no flagged fragment seen during the overflow");
  endtask

  // Configuration and read-back
  // --------------------------------------------------------------------------

  task automatic test_config();
    int counts[NUM_LINKS];
    int start_cycle;

    start();

    // Reset values, and unused addresses
    for (int a = 0; a < 32; a++)
      read_register(5'(a));

    // Writes and read-backs
    write_register(REG_TAG_WINDOW, 16'h01A5);
    read_register(REG_TAG_WINDOW);
    write_register(REG_ALLOC_TIMEOUT, 16'h0080);
    read_register(REG_ALLOC_TIMEOUT);
    write_register(REG_FRAG_TIMEOUT, 16'h0030);
    read_register(REG_FRAG_TIMEOUT);
    write_register(REG_COUNT_LIMIT + 5'd3, 16'd17);
    read_register(REG_COUNT_LIMIT + 5'd3);
    write_register(REG_COUNT_LIMIT + 5'd5, 16'd63);
    read_register(REG_COUNT_LIMIT + 5'd5);
    write_register(5'h06, 16'hFFFF);
    read_register(5'h06);
    write_register(REG_BUNCH_COUNT, 16'h0123);
    read_register(REG_BUNCH_COUNT);
    normal(10);
    write_register(REG_TAG_WINDOW, 16'd32);
    write_register(REG_ALLOC_TIMEOUT, 16'd64);
    write_register(REG_FRAG_TIMEOUT, 16'd16);
    write_register(REG_COUNT_LIMIT + 5'd3, 16'd62);
    write_register(REG_COUNT_LIMIT + 5'd5, 16'd62);

    // Write-one-to-clear
    put(1, config_word(1'b1, REG_TAG_WINDOW, 16'd9));
    put(2, channel_word(2, tag, 0));
    quiet(2);
    read_register(REG_LINK_STATUS + 5'd1);
    read_register(REG_LINK_STATUS + 5'd2);
    write_register(REG_LINK_STATUS + 5'd1, 16'h0000);
    read_register(REG_LINK_STATUS + 5'd1);
    write_register(REG_LINK_STATUS + 5'd1, 16'h0040);
    read_register(REG_LINK_STATUS + 5'd1);
    write_register(REG_LINK_STATUS + 5'd2, 16'h003F);
    read_register(REG_LINK_STATUS + 5'd2);
    write_register(REG_LINK_STATUS + 5'd2, 16'h007F);
    read_register(REG_LINK_STATUS + 5'd2);
    read_register(REG_TAG_WINDOW);

    // Link 0 disabled and enabled again over its own link
    write_register(REG_LINK_ENABLE, 16'h00FE);
    quiet(2);
    normal(10);
    drain();
    read_register(REG_LINK_ENABLE);
    write_register(REG_LINK_ENABLE, 16'h00FF);
    quiet(2);
    normal(10);
    read_register(REG_LINK_ENABLE);

    // Link 6 disabled while its fragments keep coming
    // The write lands a cycle after the headers, so that the next header
    // of link 6 comes two cycles after it and the one after that five.
    for (int k = 0; k < 20; k++) begin
      random_counts(counts, 40, 3);
      counts[6] = 1;
      if (k == 10)
        counts[0] = 0;
      for (int i = 0; i < NUM_LINKS; i++)
        send_fragment(i, tag, counts[i]);
      if (k == 10)
        put(0, config_word(1'b1, REG_LINK_ENABLE, 16'h00BF));
      wait_cycles(3);
      tag = (tag + 1) % ORBIT;
    end
    drain();
    quiet(10);
    write_register(REG_LINK_ENABLE, 16'h00FF);
    quiet(4);
    clear_status();

    // Re-enabled link 6 is not waited for while it stays silent, and a
    // channel word ahead of its first header is dropped without an error
    write_register(REG_ALLOC_TIMEOUT, 16'd255);
    put(6, channel_word(6, tag, 0));
    quiet(2);
    header_cycles.delete();
    log_headers = 1;
    start_cycle = cycle;
    normal(3, 4, 8'hBF);
    drain();
    log_headers = 0;
    if (header_cycles.size() == 0 || header_cycles[0] - start_cycle > 60)
      model.fail("the first event after link 6 was enabled again waited for link 6");
    normal(5);
    drain();
    read_register(REG_LINK_STATUS + 5'd6);
    write_register(REG_ALLOC_TIMEOUT, 16'd64);
    clear_status();

    // Configuration word inside a fragment on link 0
    random_counts(counts, 40, 3);
    crossing(tag, counts, 8'hFE);
    put(0, header_word(tag, 4));
    put(0, channel_word(0, tag, 0));
    put(0, channel_word(0, tag, 1));
    put(0, config_word(1'b1, REG_TAG_WINDOW, 16'd7));
    put(0, channel_word(0, tag, 2));
    put(0, channel_word(0, tag, 3));
    tag = (tag + 1) % ORBIT;
    normal(3);
    drain();
    read_register(REG_TAG_WINDOW);
    read_register(REG_LINK_STATUS);
    clear_status();

    // Two reads in a row while a long event is stalled at the output
    ready_mode = 1;
    fill_counts(counts, 40);
    crossing(tag, counts);
    tag = (tag + 1) % ORBIT;
    wait_streams();
    while (!out_valid)
      @(posedge clk);
    wait_cycles(20);
    put(0, config_word(1'b0, REG_TAG_WINDOW, 16'h0));
    put(0, config_word(1'b0, REG_FRAG_TIMEOUT, 16'h0));
    wait_cycles(30);
    ready_mode = 0;
    drain();
    read_register(REG_STATUS);
    write_register(REG_STATUS, 16'h0002);
    read_register(REG_STATUS);
    normal(5);
  endtask

  // Reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_reset();
    start(40);
    write_register(REG_TAG_WINDOW, 16'd5);
    normal(10);
    for (int phase = 0; phase < 3; phase++) begin
      ready_mode    = 2;
      ready_percent = 70;
      normal(8, 6);
      ready_mode = 1;
      normal(3, 6);
      pulse_reset(phase);
      ready_mode = 0;
      read_register(REG_BUNCH_COUNT);
      normal(10);
      read_register(REG_TAG_WINDOW);
      drain();
    end

    // Resets after an odd and an even number of crossings, each followed by
    // a read of the bunch counter
    for (int k = 0; k < 6; k++) begin
      normal(k + 2);
      pulse_reset(k % 3, 0);
      quiet(1);
      read_register(REG_BUNCH_COUNT);
      quiet(k + 1);
      read_register(REG_BUNCH_COUNT);
      drain();
    end

    // Reset while idle, and a channel word ahead of the first header, which
    // is dropped without an error
    pulse_reset(1, 0);
    put(3, channel_word(3, tag, 0));
    quiet(4);
    read_register(REG_LINK_ENABLE);
    normal(10);
    drain();
    read_register(REG_LINK_STATUS + 5'd3);
  endtask

  // Fast commands and the bunch counter
  // --------------------------------------------------------------------------

  int bx_count = 0;

  always @(posedge clk)
    if (bx_rise)
      bx_count++;

  // Light traffic until the bunch-clock edge before the given one.
  task automatic bx_until(int bx_edge);
    int counts[NUM_LINKS];
    while (bx_count < bx_edge - 1) begin
      @(posedge clk);
      if (bx_rise && bx_count % 97 == 5) begin
        random_counts(counts, 50, 3);
        for (int i = 0; i < NUM_LINKS; i++)
          send_fragment(i, tag, counts[i]);
        tag = (tag + 1) % ORBIT;
      end
    end
  endtask

  // BCR sampled on the given bunch-clock edge
  task automatic send_bcr(int bx_edge);
    bx_until(bx_edge);
    while (!bx_rise || bx_count != bx_edge - 1)
      @(posedge clk);
    fcmd_next = FCMD_BCR;
  endtask

  task automatic test_bcr();
    int first;

    start();
    fcmd_noise = 1;
    read_register(REG_BUNCH_COUNT);

    // First BCR after reset never flags the orbit
    first = bx_count + 50;
    send_bcr(first);
    bx_until(first + 100);
    read_register(REG_BUNCH_COUNT);
    read_register(REG_STATUS);

    // BCR a full orbit later
    send_bcr(first + ORBIT);
    bx_until(first + ORBIT + 50);
    read_register(REG_STATUS);
    read_register(REG_BUNCH_COUNT);

    // BCR one crossing early
    send_bcr(first + 2 * ORBIT - 1);
    bx_until(first + 2 * ORBIT + 20);
    read_register(REG_STATUS);
    write_register(REG_STATUS, 16'h0001);
    read_register(REG_STATUS);

    // Counter wraps without BCR
    bx_until(first + 2 * ORBIT + 4100);
    read_register(REG_BUNCH_COUNT);
    fcmd_noise = 0;
  endtask

  // Random traffic
  // --------------------------------------------------------------------------

  task automatic test_seeds();
    int counts[NUM_LINKS];
    start();
    for (int i = 0; i < 3; i++)
      write_register(REG_COUNT_LIMIT + 5'(random_range(0, 7)), 16'(random_range(8, 62)));
    idle_noise    = 1;
    ready_mode    = 2;
    ready_percent = 90;
    for (int k = 0; k < 700; k++) begin
      if (chance(5)) begin
        quiet(random_range(1, 4));
        continue;
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (chance(1) && long_allowed())
          counts[i] = random_range(10, 24);
        else if (chance(92))
          counts[i] = 0;
        else
          counts[i] = capped(i, random_range(1, 3));
        send_fragment(i, tag, counts[i], -1, -1, 0, 1);
      end
      wait_cycles(3);
      tag = (tag + 1) % ORBIT;
      if (k % 50 == 49)
        read_register(5'(random_range(0, 3)));
    end
    idle_noise = 0;
    quiet(20);
    read_status();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    #2;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'(random_word());
    watchdog_cycles = 60000;
    case (test_name)
      "smoke":    test_smoke();
      "workload": test_workload();
      "bursts":   test_bursts();
      "stalls":   test_stalls();
      "tags":     test_tags();
      "errors":   test_errors();
      "overflow": test_overflow();
      "config":   test_config();
      "reset":    test_reset();
      "bcr":      begin
        watchdog_cycles = 120000;
        test_bcr();
      end
      "seeds":    test_seeds();
      default:    model.fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
