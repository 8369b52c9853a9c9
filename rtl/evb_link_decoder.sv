// ----------------------------------------------------------------------------
// evb_link_decoder.sv : link input register, word decode and framing
// ----------------------------------------------------------------------------

module evb_link_decoder
  import evb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               link_valid,
  input  logic [31:0]        link_data,
  input  logic               enable,
  input  logic [COUNT_W-1:0] count_limit,
  input  logic [7:0]         frag_timeout,
  input  logic               flush,
  output logic               word_push,
  output logic [31:0]        word_data,
  output logic [SEQ_W-1:0]   word_seq,
  input  logic               word_full,
  input  logic [1:0]         word_pop,
  output logic               header_push,
  output logic [HDR_W-1:0]   header_entry,
  input  logic               header_full,
  input  logic               header_pop,
  output logic               frag_open,
  output logic [SEQ_W-1:0]   frag_seq,
  output logic               cfg_valid,
  output logic               cfg_write,
  output logic [4:0]         cfg_addr,
  output logic [15:0]        cfg_data,
  output logic [6:0]         status_set
);

  // --------------------------------------------------------------------------
  // Pin register (W0)
  // --------------------------------------------------------------------------

  logic        pin_valid;
  logic [31:0] pin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= link_valid;
    end
  end

  // The data register takes valid words only, so that the decode and the
  // FIFO inputs hold still on idle cycles.
  logic pin_clk;

  evb_clock_gate u_gate_pin (
    .clk     (clk),
    .en      (link_valid),
    .scan_en (scan_en),
    .gclk    (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= link_data;
  end

  // --------------------------------------------------------------------------
  // Decode (W1)
  // --------------------------------------------------------------------------

  logic [1:0]         word_type;
  logic               active;
  logic               is_header;
  logic               is_channel;
  logic               is_config;
  logic [TAG_W-1:0]   header_tag;
  logic [COUNT_W-1:0] header_count;
  logic               header_cut;
  logic [COUNT_W-1:0] header_kept;

  // A flush is treated as a disable so that nothing is pushed into the
  // queues on the cycle that empties them.
  assign active     = enable & ~flush;
  assign word_type  = pin_data[31:30];
  assign is_header  = pin_valid & active & (word_type == TYPE_HEADER);
  assign is_channel = pin_valid & active & (word_type == TYPE_CHANNEL);
  assign is_config  = pin_valid & (word_type == TYPE_CONFIG);

  assign header_tag   = pin_data[29:18];
  assign header_count = pin_data[17:12];
  assign header_cut   = header_count > count_limit;
  assign header_kept  = header_cut ? count_limit : header_count;

  // Queue writes
  logic prior_loss;
  logic word_drop;
  logic header_drop;

  // A full queue still takes a push when an entry leaves it in the same
  // cycle. The pops arrive late in the cycle, so they meet the full flags in
  // the last gate before the push.
  assign word_drop    = word_full & (word_pop == 2'd0);
  assign header_drop  = header_full & ~header_pop;

  assign header_push  = is_header & ~header_drop;
  assign header_entry = {header_tag, header_kept, header_cut, prior_loss};
  assign word_push    = is_channel & frag_open & ~word_drop;
  assign word_data    = pin_data;
  assign word_seq     = frag_seq;

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------

  logic               in_frag;
  logic               header_seen;
  logic [COUNT_W-1:0] remaining;
  logic [COUNT_W-1:0] keep;
  logic [7:0]         timer;

  logic               in_frag_next;
  logic               seen_next;
  logic [COUNT_W-1:0] remaining_next;
  logic [COUNT_W-1:0] keep_next;
  logic [7:0]         timer_next;
  logic               open_next;
  logic [SEQ_W-1:0]   seq_next;
  logic               loss_next;
  logic               early_close;

  // The timer reloads with every channel word and closes the fragment on
  // the idle cycle that finds it at 1, so a timeout of 0 waits 256 cycles.
  always_comb begin
    in_frag_next   = in_frag;
    seen_next      = header_seen;
    remaining_next = remaining;
    keep_next      = keep;
    timer_next     = timer;
    open_next      = frag_open;
    seq_next       = frag_seq;
    loss_next      = prior_loss;
    early_close    = 1'b0;

    if (!active) begin
      in_frag_next = 1'b0;
      seen_next    = 1'b0;
      open_next    = 1'b0;
      early_close  = in_frag;
    end else if (is_header) begin
      early_close    = in_frag;
      in_frag_next   = header_count != '0;
      seen_next      = 1'b1;
      remaining_next = header_count;
      keep_next      = header_kept;
      timer_next     = frag_timeout;
      open_next      = ~header_drop & (header_kept != '0);
      if (header_drop) begin
        loss_next = 1'b1;
      end else begin
        loss_next = 1'b0;
        seq_next  = frag_seq + 1'b1;
      end
    end else if (is_channel) begin
      if (in_frag) begin
        remaining_next = remaining - 1'b1;
        timer_next     = frag_timeout;
        if (remaining == 1) begin
          in_frag_next = 1'b0;
        end
        if (frag_open) begin
          keep_next = keep - 1'b1;
          if (keep == 1) begin
            open_next = 1'b0;
          end
        end
      end
    end else if (in_frag) begin
      if (timer == 8'd1) begin
        in_frag_next = 1'b0;
        open_next    = 1'b0;
        early_close  = 1'b1;
      end else begin
        timer_next = timer - 1'b1;
      end
    end

    // Flush restarts the sequence so that the lane and decoder agree
    if (flush) begin
      seq_next  = '1;
      loss_next = 1'b0;
    end
  end

  // Sequence starts at all ones so that the first fragment gets 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frag     <= 1'b0;
      header_seen <= 1'b0;
      remaining   <= '0;
      keep        <= '0;
      timer       <= '0;
      frag_open   <= 1'b0;
      frag_seq    <= '1;
      prior_loss  <= 1'b0;
    end else begin
      in_frag     <= in_frag_next;
      header_seen <= seen_next;
      remaining   <= remaining_next;
      keep        <= keep_next;
      timer       <= timer_next;
      frag_open   <= open_next;
      frag_seq    <= seq_next;
      prior_loss  <= loss_next;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration words and status
  // --------------------------------------------------------------------------

  logic       config_error;
  logic [6:3] status_next;
  logic [6:3] status_q;

  if (LINK == 0) begin : g_config

    logic config_accept;
    logic valid_q;
    logic write_q;
    logic [4:0]  addr_q;
    logic [15:0] data_q;

    // A disabled link 0 has no open fragment, so its configuration words
    // are always taken.
    assign config_accept = is_config & (~in_frag | ~active);
    assign config_error  = is_config & in_frag & active;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= config_accept;
      end
    end

    always_ff @(posedge clk) begin
      write_q <= pin_data[29];
      addr_q  <= pin_data[28:24];
      data_q  <= pin_data[15:0];
    end

    assign cfg_valid = valid_q;
    assign cfg_write = write_q;
    assign cfg_addr  = addr_q;
    assign cfg_data  = data_q;

  end else begin : g_no_config

    assign config_error = is_config & active;
    assign cfg_valid    = 1'b0;
    assign cfg_write    = 1'b0;
    assign cfg_addr     = '0;
    assign cfg_data     = '0;

  end

  assign status_next[3] = header_push & header_cut;
  assign status_next[4] = is_channel & frag_open & word_drop;
  assign status_next[5] = is_header & header_drop;
  // Channel words ahead of the first header after reset or an enable belong
  // to a fragment that began earlier, so they are dropped without an error.
  assign status_next[6] = early_close | (is_channel & ~in_frag & header_seen) | config_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= status_next;
    end
  end

  assign status_set = {status_q, 3'b000};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_open_in_frag : assert property (@(posedge clk) disable iff (!rst_n)
    frag_open |-> in_frag)
    else $error("open fragment outside framing");

  a_keep_bound : assert property (@(posedge clk) disable iff (!rst_n)
    frag_open |-> (keep != '0) && (keep <= remaining))
    else $error("kept words exceed the remaining count");

  a_word_room : assert property (@(posedge clk) disable iff (!rst_n)
    word_push |-> !word_full || (word_pop != 2'd0))
    else $error("channel word pushed into a full FIFO without a pop");

  a_header_room : assert property (@(posedge clk) disable iff (!rst_n)
    header_push |-> !header_full || header_pop)
    else $error("header pushed into a full header queue without a pop");

  a_seen_in_frag : assert property (@(posedge clk) disable iff (!rst_n)
    in_frag |-> header_seen)
    else $error("fragment open before the first header");

endmodule
