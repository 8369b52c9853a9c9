// ----------------------------------------------------------------------------
// evb_readout.sv : in-order event readout and output buffer
// ----------------------------------------------------------------------------

module evb_readout
  import evb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              retire_valid,
  input  logic [PTR_W-1:0]  retire_end,
  output logic [PTR_W-1:0]  rd_ptr,
  output logic              rd_valid,
  output logic [ADDR_W-1:0] rd_addr,
  input  logic [63:0]       bank_data,
  input  logic              rb_pending,
  input  logic [4:0]        rb_addr,
  input  logic [15:0]       rb_value,
  output logic              rb_taken,
  output logic [63:0]       out_data,
  output logic              out_valid,
  output logic              out_last,
  input  logic              out_ready
);

  localparam int STAGES  = 4;
  localparam int SUM_W   = 8;

  // A header waits one cycle in the buffer while its length is summed. At one
  // word a cycle that keeps one more word in flight, so the buffer holds seven
  // words, one more than a four-cycle pipeline needs.
  localparam int ENTRIES = OUT_ENTRIES;
  localparam int FILL_W  = $clog2(ENTRIES + 1);

  // Read limit and issue
  logic [PTR_W-1:0]            read_limit;
  logic [PTR_W-1:0]            next_distance;
  logic                        words_waiting;
  logic                        at_boundary;
  logic                        boundary_ahead;
  logic                        record_wait;
  logic                        room;
  logic                        read_issue;
  logic                        record_issue;
  logic [FILL_W-1:0]           reserved;

  // Read pipeline, stage 0 is the request register
  logic [STAGES-1:0]           stage_read;
  logic [STAGES-1:0]           stage_record;

  // Event framing at the buffer input
  logic                        read_arrive;
  logic                        record_arrive;
  logic                        header_clk;
  logic                        header_fresh;
  logic [NUM_LINKS*LEN_W-1:0]  header_lengths;
  logic [SUM_W-1:0]            length_sum;
  logic [SUM_W-1:0]            remaining;
  logic [SUM_W-1:0]            words_left;
  logic                        word_header;
  logic                        header_single;
  logic [PTR_W-1:0]            event_next;

  // Output buffer, entry 0 is the head
  logic [ENTRIES-1:0][63:0]    entry_data;
  logic [ENTRIES-1:0]          entry_held;
  logic [ENTRIES-1:0]          entry_last;
  logic [ENTRIES-1:0]          entry_pending;
  logic [ENTRIES-1:0]          last_now;
  logic [ENTRIES-1:0]          held_next;
  logic [ENTRIES-1:0]          last_next;
  logic [ENTRIES-1:0]          pending_next;
  logic [ENTRIES-1:0]          kept;
  logic [ENTRIES-1:0]          shift_in;
  logic [ENTRIES-1:0]          write_in;
  logic                        head_valid;
  logic                        pop;
  logic                        arrive;
  logic [63:0]                 arrive_data;
  logic                        arrive_last;
  logic [63:0]                 record_word;

  // ------------------------------------------------------------------------
  // Read limit
  // ------------------------------------------------------------------------

  // Events complete in ring order, so the newest end covers every older one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_limit <= '0;
    end else if (retire_valid) begin
      read_limit <= retire_end;
    end
  end

  // ------------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------------

  // The issue side is between events when it has caught up with the read
  // limit, or when it stands on the next header that the framing logic has
  // located. While a header's length is being summed, event_next still holds
  // the address of that header, which the issue side has already passed.
  assign words_waiting  = (rd_ptr != read_limit);
  assign next_distance  = event_next - rd_ptr;
  assign at_boundary    = !words_waiting || (next_distance == '0);
  assign boundary_ahead = (next_distance != '0) && !next_distance[PTR_W-1];

  // A pending read-back lets reads go on only up to a boundary that is known.
  // Otherwise issue pauses until the words in flight have arrived and the
  // next header has been located.
  assign record_wait  = rb_pending && !(|stage_record);
  assign room         = (reserved < FILL_W'(ENTRIES));
  assign record_issue = record_wait && at_boundary && room;
  assign read_issue   = words_waiting && room && !(record_wait && !boundary_ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr  <= '0;
      rd_addr <= '0;
    end else if (read_issue) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_addr <= rd_ptr[ADDR_W-1:0];
    end
  end

  // reserved counts buffer entries plus reads in flight. Issue waits for a
  // free place without counting this cycle's pop, which keeps out_ready off
  // the request path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + FILL_W'(read_issue || record_issue) - FILL_W'(pop);
    end
  end

  // ------------------------------------------------------------------------
  // Read pipeline flags (edges 0 to 3)
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_read   <= '0;
      stage_record <= '0;
    end else begin
      stage_read   <= {stage_read[STAGES-2:0], read_issue};
      stage_record <= {stage_record[STAGES-2:0], record_issue};
    end
  end

  assign rd_valid = stage_read[0];
  assign rb_taken = stage_record[STAGES-1];

  // ------------------------------------------------------------------------
  // Arriving word (edge 4)
  // ------------------------------------------------------------------------

  // The read-back record takes a slot in which no bank drives the mux, so it
  // joins the bank data as one more OR term.
  assign read_arrive   = stage_read[STAGES-1];
  assign record_arrive = stage_record[STAGES-1];
  assign record_word   = {REC_READBACK, rb_addr, 39'd0, rb_value} & {64{record_arrive}};
  assign arrive        = read_arrive || record_arrive;
  assign arrive_data   = bank_data | record_word;

  // ------------------------------------------------------------------------
  // Event framing
  // ------------------------------------------------------------------------

  // Header length
  always_comb begin
    length_sum = '0;
    for (int link = 0; link < NUM_LINKS; link++) begin
      length_sum = length_sum + SUM_W'(header_lengths[LEN_W*link +: LEN_W]);
    end
  end

  assign words_left    = header_fresh ? length_sum : remaining;
  assign word_header   = (words_left == '0);
  assign header_single = (length_sum == '0);
  assign arrive_last   = record_arrive || (read_arrive && (words_left == SUM_W'(1)));

  // The length fields are taken straight from the bank mux through a gated
  // clock and summed in the next cycle, to keep the mux stage free of logic.
  evb_clock_gate u_gate_header (
    .clk     (clk),
    .en      (read_arrive && word_header),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_lengths <= '0;
    end else begin
      header_lengths <= bank_data[8 +: NUM_LINKS*LEN_W];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_fresh <= 1'b0;
      remaining    <= '0;
      event_next   <= '0;
    end else begin
      header_fresh <= read_arrive && word_header;
      remaining    <= words_left - SUM_W'(read_arrive && !word_header);
      if (header_fresh) begin
        event_next <= event_next + PTR_W'(length_sum) + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------------

  // out_ready is not registered. It pops the head and shifts the entries in
  // the same cycle, within its own input budget.
  assign pop  = out_ready && head_valid;
  assign kept = pop ? {1'b0, entry_held[ENTRIES-1:1]} : entry_held;

  // A header is held back from the port until its out_last is known
  assign last_now = (entry_pending & {ENTRIES{header_single}}) | (entry_last & ~entry_pending);

  for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
    logic        slot_clk;
    logic [63:0] slot_data;

    if (slot == ENTRIES - 1) begin : g_tail
      assign shift_in[slot] = 1'b0;
      assign write_in[slot] = arrive && !kept[slot] && kept[slot-1];
    end else if (slot == 0) begin : g_head
      assign shift_in[slot] = pop && entry_held[slot+1];
      assign write_in[slot] = arrive && !kept[slot];
    end else begin : g_middle
      assign shift_in[slot] = pop && entry_held[slot+1];
      assign write_in[slot] = arrive && !kept[slot] && kept[slot-1];
    end

    // Flags
    if (slot == ENTRIES - 1) begin : g_flag_tail
      assign last_next[slot] = write_in[slot] ? arrive_last : last_now[slot];
    end else begin : g_flag
      assign last_next[slot] = shift_in[slot] ? last_now[slot+1] :
                               write_in[slot] ? arrive_last      :
                                                last_now[slot];
    end

    assign held_next[slot]    = kept[slot] || write_in[slot];
    assign pending_next[slot] = write_in[slot] && read_arrive && word_header;

    // Data
    evb_clock_gate u_gate (
      .clk     (clk),
      .en      (shift_in[slot] || write_in[slot]),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    if (slot == ENTRIES - 1) begin : g_load_tail
      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_data <= '0;
        end else begin
          slot_data <= arrive_data;
        end
      end
    end else begin : g_load
      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_data <= '0;
        end else if (shift_in[slot]) begin
          slot_data <= entry_data[slot+1];
        end else begin
          slot_data <= arrive_data;
        end
      end
    end

    assign entry_data[slot] = slot_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_held    <= '0;
      entry_last    <= '0;
      entry_pending <= '0;
      head_valid    <= 1'b0;
    end else begin
      entry_held    <= held_next;
      entry_last    <= last_next;
      entry_pending <= pending_next;
      head_valid    <= held_next[0] && !pending_next[0];
    end
  end

  assign out_data  = entry_data[0];
  assign out_last  = entry_last[0];
  assign out_valid = head_valid;

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------

  // A read with nothing older in flight or held reaches the port within the
  // five-cycle limit, a header included.
  read_latency: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rd_valid && !(|entry_held) && !(|(stage_read[STAGES-1:1] | stage_record[STAGES-1:1])), 5)
    |-> (out_valid || $past(out_valid, 1) || $past(out_valid, 2) || $past(out_valid, 3) || $past(out_valid, 4))
  );

  buffer_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    arrive |-> !kept[ENTRIES-1]
  );

  header_type: assert property (
    @(posedge clk) disable iff (!rst_n)
    (read_arrive && word_header) |-> (bank_data[63:60] == REC_EVENT)
  );

  limit_order: assert property (
    @(posedge clk) disable iff (!rst_n)
    (read_limit - rd_ptr) <= PTR_W'(2048)
  );

  record_between: assert property (
    @(posedge clk) disable iff (!rst_n)
    record_arrive |-> word_header
  );

endmodule
