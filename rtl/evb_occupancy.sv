// ----------------------------------------------------------------------------
// evb_occupancy.sv : fragment lengths, offsets and event length
// ----------------------------------------------------------------------------

module evb_occupancy
  import evb_pkg::*;
  #(localparam int SUM_W = 8)
  (input  logic                               clk,
   input  logic                               rst_n,

   // Decision
   input  logic                               in_valid,
   output logic                               in_ready,
   input  logic                               in_event,
   input  logic [TAG_W-1:0]                   in_tag,
   input  logic [NUM_LINKS-1:0]               in_write,
   input  logic [NUM_LINKS-1:0]               in_discard,
   input  logic [NUM_LINKS-1:0]               in_flag,
   input  logic [NUM_LINKS-1:0][COUNT_W-1:0]  in_count,
   input  logic [NUM_LINKS-1:0]               in_length_mask,

   // Reservation stage
   output logic                               out_valid,
   input  logic                               out_ready,
   output logic                               out_event,
   output logic [TAG_W-1:0]                   out_tag,
   output logic [NUM_LINKS-1:0]               out_write,
   output logic [NUM_LINKS-1:0]               out_discard,
   output logic [NUM_LINKS-1:0]               out_flag,
   output logic [NUM_LINKS-1:0][COUNT_W-1:0]  out_count,
   output logic [NUM_LINKS-1:0][SUM_W-1:0]    out_offset,
   output logic [SUM_W-1:0]                   out_total,

   // Lanes held by the sum stage
   output logic [NUM_LINKS-1:0]               busy);

  // ---------------------------------------------------------------------------
  // Fragment lengths in ring words
  // ---------------------------------------------------------------------------

  // The lengths are masked with in_length_mask, which equals in_write in
  // every event but comes from the tag compares alone, ahead of the decision.
  logic [NUM_LINKS-1:0][LEN_W-1:0] len;

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (in_length_mask[i]) begin
        len[i] = in_count[i][COUNT_W-1:1] + LEN_W'(in_count[i][0]);
      end else begin
        len[i] = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partial sums, two adder levels
  // ---------------------------------------------------------------------------

  logic [SUM_W-1:0] sum01;
  logic [SUM_W-1:0] sum23;
  logic [SUM_W-1:0] sum45;
  logic [SUM_W-1:0] sum67;
  logic [SUM_W-1:0] sum012;
  logic [SUM_W-1:0] sum0123;
  logic [SUM_W-1:0] sum456;
  logic [SUM_W-1:0] sum4567;

  assign sum01   = SUM_W'(len[0]) + SUM_W'(len[1]);
  assign sum23   = SUM_W'(len[2]) + SUM_W'(len[3]);
  assign sum45   = SUM_W'(len[4]) + SUM_W'(len[5]);
  assign sum67   = SUM_W'(len[6]) + SUM_W'(len[7]);
  assign sum012  = sum01 + SUM_W'(len[2]);
  assign sum0123 = sum01 + sum23;
  assign sum456  = sum45 + SUM_W'(len[6]);
  assign sum4567 = sum45 + sum67;

  // ---------------------------------------------------------------------------
  // Sum stage register
  // ---------------------------------------------------------------------------

  logic                              sum_valid;
  logic                              sum_ready;
  logic                              sum_event;
  logic [TAG_W-1:0]                  sum_tag;
  logic [NUM_LINKS-1:0]              sum_write;
  logic [NUM_LINKS-1:0]              sum_discard;
  logic [NUM_LINKS-1:0]              sum_flag;
  logic [NUM_LINKS-1:0][COUNT_W-1:0] sum_count;
  logic [LEN_W-1:0]                  part0;
  logic [SUM_W-1:0]                  part01;
  logic [SUM_W-1:0]                  part012;
  logic [SUM_W-1:0]                  part0123;
  logic [LEN_W-1:0]                  part4;
  logic [SUM_W-1:0]                  part45;
  logic [SUM_W-1:0]                  part456;
  logic [SUM_W-1:0]                  part4567;

  assign sum_ready = !out_valid || out_ready;
  assign in_ready  = !sum_valid || sum_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      sum_event   <= 1'b0;
      sum_write   <= '0;
      sum_discard <= '0;
    end else if (in_ready) begin
      sum_valid   <= in_valid;
      sum_event   <= in_event;
      sum_write   <= in_write & {NUM_LINKS{in_valid}};
      sum_discard <= in_discard & {NUM_LINKS{in_valid}};
    end
  end

  // Fields qualified by the valid bits carry no reset
  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      sum_tag   <= in_tag;
      sum_flag  <= in_flag;
      sum_count <= in_count;
      part0     <= len[0];
      part01    <= sum01;
      part012   <= sum012;
      part0123  <= sum0123;
      part4     <= len[4];
      part45    <= sum45;
      part456   <= sum456;
      part4567  <= sum4567;
    end
  end

  assign busy = sum_write | sum_discard;

  // ---------------------------------------------------------------------------
  // Offsets and event length, one adder level
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:1][SUM_W-1:0] offset;
  logic [SUM_W-1:0]                total;

  assign offset[1] = SUM_W'(part0);
  assign offset[2] = part01;
  assign offset[3] = part012;
  assign offset[4] = part0123;
  assign offset[5] = part0123 + SUM_W'(part4);
  assign offset[6] = part0123 + part45;
  assign offset[7] = part0123 + part456;
  assign total     = part0123 + part4567 + 1'b1;

  // ---------------------------------------------------------------------------
  // Reservation stage register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_event   <= 1'b0;
      out_write   <= '0;
      out_discard <= '0;
    end else if (sum_ready) begin
      out_valid   <= sum_valid;
      out_event   <= sum_event;
      out_write   <= sum_write;
      out_discard <= sum_discard;
    end
  end

  logic [NUM_LINKS-1:1][SUM_W-1:0] offset_stored;

  always_ff @(posedge clk) begin
    if (sum_ready && sum_valid) begin
      out_tag       <= sum_tag;
      out_flag      <= sum_flag;
      out_count     <= sum_count;
      offset_stored <= offset;
      out_total     <= total;
    end
  end

  assign out_offset = {offset_stored, SUM_W'(0)};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The staged sums must equal a direct sum of the lengths
  logic [SUM_W-1:0] direct_total;
  logic [SUM_W-1:0] direct_offset7;

  always_comb begin
    direct_total = SUM_W'(1);
    for (int i = 0; i < NUM_LINKS; i++) begin
      if (i == NUM_LINKS - 1) begin
        direct_offset7 = direct_total - 1'b1;
      end
      if (out_write[i]) begin
        direct_total = direct_total + SUM_W'(out_count[i][COUNT_W-1:1]) + SUM_W'(out_count[i][0]);
      end
    end
  end

  a_length_mask : assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && in_event |-> in_length_mask == in_write);

  a_total : assert property (@(posedge clk) disable iff (!rst_n)
    out_valid && out_event |-> (out_total == direct_total) && (out_offset[NUM_LINKS-1] == direct_offset7));

endmodule
