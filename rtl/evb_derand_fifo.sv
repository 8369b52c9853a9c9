// ----------------------------------------------------------------------------
// evb_derand_fifo.sv : channel-word FIFO and header queue of a link
// ----------------------------------------------------------------------------

module evb_derand_fifo
  import evb_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  word_push,
  input  logic [31:0]           word_data,
  input  logic [SEQ_W-1:0]      word_seq,
  output logic                  word_full,
  output logic [1:0]            head_valid,
  output logic [1:0][31:0]      head_data,
  output logic [1:0][SEQ_W-1:0] head_seq,
  input  logic [1:0]            word_pop,
  input  logic                  header_push,
  input  logic [HDR_W-1:0]      header_entry,
  output logic                  header_full,
  output logic                  header_high,
  output logic                  header_valid,
  output logic [HDR_W-1:0]      header_head,
  input  logic                  header_pop
);

  localparam int HEADERS    = 2 * DEPTH;
  localparam int HALF       = DEPTH / 2;
  localparam int WORD_W     = SEQ_W + 32;
  localparam int HALF_W     = $clog2(HALF);
  localparam int WORD_CNT_W = $clog2(DEPTH + 1);
  localparam int HDR_PTR_W  = $clog2(HEADERS);
  localparam int HDR_CNT_W  = $clog2(HEADERS + 1);

  typedef logic [HALF_W-1:0]    half_t;
  typedef logic [HDR_PTR_W-1:0] header_ptr_t;

  // DEPTH must be even (6, 8, 10 or 12) because the two heads are read from
  // opposite banks of DEPTH/2 rows each.
  if (DEPTH % 2 != 0 || DEPTH < 6 || DEPTH > 12) begin : g_depth_check
    $error("evb_derand_fifo: DEPTH must be 6, 8, 10 or 12");
  end

  function automatic half_t half_step(input half_t ptr);
    half_step = (ptr == half_t'(HALF - 1)) ? '0 : ptr + 1'b1;
  endfunction

  function automatic header_ptr_t header_step(input header_ptr_t ptr);
    header_step = (ptr == header_ptr_t'(HEADERS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // Reads are AND-OR selects, so a pointer past the last entry gives 0
  // rather than a value left free.
  function automatic logic [WORD_W-1:0] word_read(
    input logic [WORD_W-1:0] mem [HALF],
    input half_t             ptr
  );
    word_read = '0;
    for (int i = 0; i < HALF; i++) begin
      word_read = word_read | (mem[i] & {WORD_W{ptr == half_t'(i)}});
    end
  endfunction

  function automatic logic [HDR_W-1:0] header_read(
    input logic [HDR_W-1:0] mem [HEADERS],
    input header_ptr_t      ptr
  );
    header_read = '0;
    for (int i = 0; i < HEADERS; i++) begin
      header_read = header_read | (mem[i] & {HDR_W{ptr == header_ptr_t'(i)}});
    end
  endfunction

  // ==========================================================================
  // Channel words
  // ==========================================================================

  // Entry 2h + b lies in bank b at row h. A pointer is kept as its row and
  // bank bit, with the row after the read row in a register of its own to
  // take the increment out of the read path.
  half_t                 word_wr_half;
  logic                  word_wr_odd;
  half_t                 word_rd_half;
  half_t                 word_rd_half_1;
  logic                  word_rd_odd;
  logic [WORD_CNT_W-1:0] word_count;
  logic [WORD_W-1:0]     even_mem [HALF];
  logic [WORD_W-1:0]     odd_mem  [HALF];

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  // Only the entry being written receives a clock edge. A push into a full
  // FIFO lands on the oldest entry at the edge that pops it, so the lane
  // still reads the old word during that cycle.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic              entry_clk;
    logic [WORD_W-1:0] entry;

    evb_clock_gate u_gate (
      .clk     (clk),
      .en      (word_push && (word_wr_odd == 1'(i % 2)) && (word_wr_half == half_t'(i / 2))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {word_seq, word_data};
    end

    if (i % 2 == 0) begin : g_even
      assign even_mem[i / 2] = entry;
    end else begin : g_odd
      assign odd_mem[i / 2] = entry;
    end
  end

  // Oldest two entries
  half_t             even_row;
  logic [WORD_W-1:0] even_word;
  logic [WORD_W-1:0] odd_word;

  assign even_row  = word_rd_odd ? word_rd_half_1 : word_rd_half;
  assign even_word = word_read(even_mem, even_row);
  assign odd_word  = word_read(odd_mem, word_rd_half);

  assign head_valid[0] = word_count != '0;
  assign head_valid[1] = word_count > WORD_CNT_W'(1);
  assign {head_seq[0], head_data[0]} = word_rd_odd ? odd_word : even_word;
  assign {head_seq[1], head_data[1]} = word_rd_odd ? even_word : odd_word;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  half_t                 word_rd_half_next;
  half_t                 word_rd_half_1_next;
  logic                  word_rd_odd_next;
  logic [WORD_CNT_W-1:0] word_count_next;

  always_comb begin
    word_rd_half_next   = word_rd_half;
    word_rd_half_1_next = word_rd_half_1;
    word_rd_odd_next    = word_rd_odd;
    if (word_pop == 2'd2 || (word_pop == 2'd1 && word_rd_odd)) begin
      word_rd_half_next   = word_rd_half_1;
      word_rd_half_1_next = half_step(word_rd_half_1);
    end
    if (word_pop == 2'd1) begin
      word_rd_odd_next = ~word_rd_odd;
    end
  end

  assign word_count_next = word_count + WORD_CNT_W'(word_push) - WORD_CNT_W'(word_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_wr_half   <= '0;
      word_wr_odd    <= 1'b0;
      word_rd_half   <= '0;
      word_rd_half_1 <= half_t'(1);
      word_rd_odd    <= 1'b0;
      word_count     <= '0;
      word_full      <= 1'b0;
    end else if (flush) begin
      word_wr_half   <= '0;
      word_wr_odd    <= 1'b0;
      word_rd_half   <= '0;
      word_rd_half_1 <= half_t'(1);
      word_rd_odd    <= 1'b0;
      word_count     <= '0;
      word_full      <= 1'b0;
    end else begin
      if (word_push) begin
        word_wr_odd <= ~word_wr_odd;
        if (word_wr_odd) begin
          word_wr_half <= half_step(word_wr_half);
        end
      end
      word_rd_half   <= word_rd_half_next;
      word_rd_half_1 <= word_rd_half_1_next;
      word_rd_odd    <= word_rd_odd_next;
      word_count     <= word_count_next;
      word_full      <= word_count_next == WORD_CNT_W'(DEPTH);
    end
  end

  // ==========================================================================
  // Headers
  // ==========================================================================

  header_ptr_t          header_wr_ptr;
  header_ptr_t          header_rd_ptr;
  logic [HDR_CNT_W-1:0] header_count;
  logic [HDR_CNT_W-1:0] header_count_next;
  logic [HDR_W-1:0]     header_mem [HEADERS];

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < HEADERS; i++) begin : g_header
    logic             entry_clk;
    logic [HDR_W-1:0] entry;

    evb_clock_gate u_gate (
      .clk     (clk),
      .en      (header_push && (header_wr_ptr == header_ptr_t'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= header_entry;
    end

    assign header_mem[i] = entry;
  end

  assign header_valid = header_count != '0;
  assign header_head  = header_read(header_mem, header_rd_ptr);

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  assign header_count_next = header_count + HDR_CNT_W'(header_push) - HDR_CNT_W'(header_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_wr_ptr <= '0;
      header_rd_ptr <= '0;
      header_count  <= '0;
      header_full   <= 1'b0;
      header_high   <= 1'b0;
    end else if (flush) begin
      header_wr_ptr <= '0;
      header_rd_ptr <= '0;
      header_count  <= '0;
      header_full   <= 1'b0;
      header_high   <= 1'b0;
    end else begin
      if (header_push) begin
        header_wr_ptr <= header_step(header_wr_ptr);
      end
      if (header_pop) begin
        header_rd_ptr <= header_step(header_rd_ptr);
      end
      header_count <= header_count_next;
      header_full  <= header_count_next == HDR_CNT_W'(HEADERS);
      header_high  <= header_count_next >= HDR_CNT_W'(HEADERS - 2);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  a_word_push_room : assert property (@(posedge clk) disable iff (!rst_n)
    word_push |-> !word_full || (word_pop != 2'd0))
    else $error("push into a full channel-word FIFO without a pop");

  a_word_pop_count : assert property (@(posedge clk) disable iff (!rst_n)
    !flush |-> (word_pop != 2'd3) && (WORD_CNT_W'(word_pop) <= word_count))
    else $error("pop of %0d words with %0d stored", word_pop, word_count);

  a_word_full_flag : assert property (@(posedge clk) disable iff (!rst_n)
    word_full == (word_count == WORD_CNT_W'(DEPTH)))
    else $error("channel-word full flag out of step with the count");

  a_header_push_room : assert property (@(posedge clk) disable iff (!rst_n)
    header_push |-> !header_full || header_pop)
    else $error("push into a full header queue without a pop");

  a_header_pop_valid : assert property (@(posedge clk) disable iff (!rst_n)
    (header_pop && !flush) |-> header_valid)
    else $error("pop from an empty header queue");

  a_header_full_flag : assert property (@(posedge clk) disable iff (!rst_n)
    header_full == (header_count == HDR_CNT_W'(HEADERS)))
    else $error("header full flag out of step with the count");

  a_header_high_flag : assert property (@(posedge clk) disable iff (!rst_n)
    header_high == (header_count >= HDR_CNT_W'(HEADERS - 2)))
    else $error("header high flag out of step with the count");

endmodule
