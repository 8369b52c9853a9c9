// ----------------------------------------------------------------------------
// evb_scatter_lane.sv : packs one link's fragments into ring words
// ----------------------------------------------------------------------------

module evb_scatter_lane
  import evb_pkg::*;
  #(parameter  int LANE     = 0,
    localparam int ASSIGN_W = 1 + EVID_W + ADDR_W + COUNT_W)
  (input  logic                   clk,
   input  logic                   rst_n,
   input  logic                   scan_en,

   // Assignments
   input  logic                   assign_push,
   input  logic [ASSIGN_W-1:0]    assign_data,
   output logic                   assign_full,
   output logic                   idle,

   // Channel-word FIFO and decoder
   input  logic [1:0]             head_valid,
   input  logic [1:0][31:0]       head_data,
   input  logic [1:0][SEQ_W-1:0]  head_seq,
   output logic [1:0]             word_pop,
   input  logic                   frag_open,
   input  logic [SEQ_W-1:0]       frag_seq,
   input  logic                   flush,

   // Event headers, used by lane 0 only
   input  logic                   hdr_valid,
   input  logic [ADDR_W-1:0]      hdr_addr,
   input  logic [63:0]            hdr_data,
   output logic                   hdr_take,
   output logic                   hdr_done,

   // Completion
   output logic                   done_valid,
   output logic [EVID_W-1:0]      done_evid,
   output logic                   done_flag,

   // Crossbar
   output logic                   req_valid,
   output logic [2:0]             req_bank,
   input  logic                   accept,
   output logic                   out_valid,
   output logic [ADDR_W-1:0]      out_addr,
   output logic [63:0]            out_data);

  localparam bit HEADERS = (LANE == 0);

  // ---------------------------------------------------------------------------
  // Assignment queue
  // ---------------------------------------------------------------------------

  // The lane works on the assignment at the queue head, whose fields come
  // straight from flops. Only the words formed so far are counted here.
  logic                queue_valid;
  logic                queue_pop;
  logic [ASSIGN_W-1:0] queue_head;

  evb_queue #(.WIDTH(ASSIGN_W), .DEPTH(4)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (1'b0),
    .push      (assign_push),
    .push_data (assign_data),
    .pop       (queue_pop),
    .valid     (queue_valid),
    .head      (queue_head),
    .full      (assign_full)
  );

  // ---------------------------------------------------------------------------
  // Current assignment
  // ---------------------------------------------------------------------------

  logic               cur_discard;
  logic [EVID_W-1:0]  cur_evid;
  logic [ADDR_W-1:0]  cur_start;
  logic [COUNT_W-1:0] cur_count;
  logic [LEN_W-1:0]   cur_words;
  logic [LEN_W-1:0]   formed;
  logic [ADDR_W-1:0]  cur_addr;
  logic [COUNT_W-1:0] cur_need;
  logic               cur_last;
  logic               cur_ended;
  logic               cur_flag;
  logic [SEQ_W-1:0]   lane_seq;

  assign {cur_discard, cur_evid, cur_start, cur_count} = queue_head;

  assign cur_words = cur_count[COUNT_W-1:1] + LEN_W'(cur_count[0]);
  assign cur_addr  = cur_start + ADDR_W'(formed);
  assign cur_need  = cur_count - {formed, 1'b0};
  assign cur_last  = (formed + 1'b1) == cur_words;

  // FIFO head against this fragment
  logic match0;
  logic match1;
  logic open;
  logic stop0;
  logic stop1;

  assign match0 = head_valid[0] && (head_seq[0] == lane_seq);
  assign match1 = head_valid[1] && (head_seq[1] == lane_seq);
  assign open   = frag_open && (frag_seq == lane_seq);
  assign stop0  = !match0 && (head_valid[0] || !open);
  assign stop1  = match0 && !match1 && (head_valid[1] || !open);

  // Slots of the next word
  logic use0;
  logic use1;
  logic take0;
  logic take1;
  logic end0;
  logic end1;
  logic word_wait;

  assign use0      = (cur_need != '0) && !cur_ended;
  assign use1      = (cur_need[COUNT_W-1:1] != '0) && !cur_ended;
  assign take0     = use0 && match0;
  assign take1     = use1 && match0 && match1;
  assign end0      = use0 && stop0;
  assign end1      = use1 && stop1;
  assign word_wait = (use0 && !match0 && !stop0) || (use1 && match0 && !match1 && !stop1);

  // Output register control
  logic write_active;
  logic load_ok;
  logic take_header;
  logic form;
  logic discard_active;
  logic discard_end;
  logic finish;

  assign write_active   = queue_valid && !cur_discard && (cur_words != '0);
  assign load_ok        = !out_valid || accept;
  assign take_header    = HEADERS && hdr_valid && load_ok;
  assign form           = write_active && load_ok && !take_header && !word_wait;
  assign discard_active = queue_valid && cur_discard;
  assign discard_end    = discard_active && (stop0 || stop1);

  always_comb begin
    if (!queue_valid) begin
      finish = 1'b0;
    end else if (cur_discard) begin
      finish = discard_end;
    end else begin
      finish = (cur_words == '0) || (form && cur_last);
    end
  end

  assign queue_pop = finish;
  assign idle      = !queue_valid;

  // FIFO pops
  always_comb begin
    word_pop = 2'd0;
    if (form) begin
      word_pop = {1'b0, take0} + {1'b0, take1};
    end else if (discard_active) begin
      word_pop = {1'b0, match0} + {1'b0, match0 && match1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      formed    <= '0;
      cur_ended <= 1'b0;
      cur_flag  <= 1'b0;
    end else if (finish) begin
      formed    <= '0;
      cur_ended <= 1'b0;
      cur_flag  <= 1'b0;
    end else if (form) begin
      formed    <= formed + 1'b1;
      cur_ended <= cur_ended || end0 || end1;
      cur_flag  <= cur_flag || end0 || end1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_seq <= '0;
    end else if (flush) begin
      lane_seq <= '0;
    end else if (finish) begin
      lane_seq <= lane_seq + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  logic              out_last;
  logic              out_header;
  logic [EVID_W-1:0] out_evid;
  logic              out_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (take_header || form) begin
      out_valid <= 1'b1;
    end else if (accept) begin
      out_valid <= 1'b0;
    end
  end

  // Word contents carry no reset
  always_ff @(posedge clk) begin
    if (take_header) begin
      out_addr   <= hdr_addr;
      out_data   <= hdr_data;
      out_last   <= 1'b0;
      out_header <= 1'b1;
      out_evid   <= cur_evid;
      out_flag   <= 1'b0;
    end else if (form) begin
      out_addr   <= cur_addr;
      out_data   <= {take1 ? head_data[1] : 32'h0, take0 ? head_data[0] : 32'h0};
      out_last   <= cur_last;
      out_header <= 1'b0;
      out_evid   <= cur_evid;
      out_flag   <= cur_flag || end0 || end1;
    end
  end

  assign hdr_take   = take_header;
  assign hdr_done   = accept && out_header;
  assign done_valid = accept && out_last && !out_header;
  assign done_evid  = out_evid;
  assign done_flag  = out_flag;

  // ---------------------------------------------------------------------------
  // Bank request for the next cycle
  // ---------------------------------------------------------------------------

  // A word that a read held off asks for its bank again at once. Asking for
  // the next word instead would waste the grant that follows, and a readout
  // that trails lane 0 by one bank row would then hold it off at every try.
  always_comb begin
    req_valid = 1'b0;
    req_bank  = out_addr[2:0];
    if (out_valid && !accept) begin
      req_valid = 1'b1;
    end else if (HEADERS && hdr_valid) begin
      req_valid = 1'b1;
      req_bank  = hdr_addr[2:0];
    end else if (write_active) begin
      req_valid = 1'b1;
      req_bank  = cur_addr[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
    (word_pop != 2'd3) && ((word_pop == 2'd0) || head_valid[0]) && ((word_pop != 2'd2) || head_valid[1]));

  // The FIFO never holds a word of a fragment that the lane has finished.
  logic [SEQ_W-1:0] head_lead;

  assign head_lead = head_seq[0] - lane_seq;

  a_seq_order : assert property (@(posedge clk) disable iff (!rst_n)
    head_valid[0] && !flush |-> !head_lead[SEQ_W-1]);

  a_count_range : assert property (@(posedge clk) disable iff (!rst_n)
    queue_valid && !cur_discard |-> cur_count <= COUNT_W'(COUNT_MAX));

  a_formed_range : assert property (@(posedge clk) disable iff (!rst_n)
    queue_valid && !cur_discard && (cur_words != '0) |-> formed < cur_words);

  if (!HEADERS) begin : g_no_header
    a_header_lane : assert property (@(posedge clk) disable iff (!rst_n)
      !out_valid || !out_header);
  end

  a_accept_valid : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> out_valid);

endmodule
