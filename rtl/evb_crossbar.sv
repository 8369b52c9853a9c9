// ----------------------------------------------------------------------------
// evb_crossbar.sv : bank arbitration and lane-to-bank write select
// ----------------------------------------------------------------------------

module evb_crossbar
  import evb_pkg::*;
  (input  logic                                 clk,
   input  logic                                 rst_n,

   // Lanes
   input  logic [NUM_LINKS-1:0]                 req_valid,
   input  logic [NUM_LINKS-1:0][2:0]            req_bank,
   output logic [NUM_LINKS-1:0]                 accept,
   input  logic [NUM_LINKS-1:0]                 lane_valid,
   input  logic [NUM_LINKS-1:0][ADDR_W-1:0]     lane_addr,
   input  logic [NUM_LINKS-1:0][63:0]           lane_data,

   // Readout request register
   input  logic                                 rd_valid,
   input  logic [2:0]                           rd_bank,

   // Banks
   output logic [NUM_BANKS-1:0]                 bank_wr_valid,
   output logic [NUM_BANKS-1:0][ROW_W-1:0]      bank_wr_row,
   output logic [NUM_BANKS-1:0][63:0]           bank_wr_data);

  // ---------------------------------------------------------------------------
  // Round-robin grant per bank, one cycle ahead
  // ---------------------------------------------------------------------------

  // The owner is one-hot, so that the write select below is a plain AND-OR.
  // It keeps the last granted lane while the bank is idle and so also serves
  // as the round-robin pointer.
  logic [NUM_BANKS-1:0]                owner_valid;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0] owner;
  logic [NUM_BANKS-1:0]                next_valid;
  logic [NUM_BANKS-1:0][NUM_LINKS-1:0] next_owner;

  // Lanes above the owner come first, then the rest from lane 0 upwards
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [NUM_LINKS-1:0] request;
      logic [NUM_LINKS-1:0] upper;
      logic [NUM_LINKS-1:0] pick;
      logic [NUM_LINKS-1:0] below;

      below = '0;
      for (int i = 1; i < NUM_LINKS; i++) begin
        below[i] = below[i-1] || owner[b][i-1];
      end
      for (int i = 0; i < NUM_LINKS; i++) begin
        request[i] = req_valid[i] && (req_bank[i] == 3'(b));
        upper[i]   = request[i] && below[i];
      end
      pick = (upper != '0) ? upper : request;

      next_valid[b] = (request != '0);
      next_owner[b] = (pick != '0) ? (pick & (~pick + 1'b1)) : owner[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_valid <= '0;
      owner       <= {NUM_BANKS{NUM_LINKS'(1)}};
    end else begin
      owner_valid <= next_valid;
      owner       <= next_owner;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant seen from each lane
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:0]      grant;
  logic [NUM_LINKS-1:0][2:0] grant_bank;

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      grant[i]      = 1'b0;
      grant_bank[i] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (owner_valid[b] && owner[b][i]) begin
          grant[i]      = 1'b1;
          grant_bank[i] = grant_bank[i] | 3'(b);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      accept[i] = grant[i] && lane_valid[i] && (lane_addr[i][2:0] == grant_bank[i]) &&
                  !(rd_valid && (rd_bank == grant_bank[i]));
    end
  end

  // ---------------------------------------------------------------------------
  // Write select
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_wr_valid[b] = 1'b0;
      bank_wr_row[b]   = '0;
      bank_wr_data[b]  = '0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        bank_wr_valid[b] = bank_wr_valid[b] |
                           (owner_valid[b] && owner[b][i] && lane_valid[i] && (lane_addr[i][2:0] == 3'(b)));
        bank_wr_row[b]   = bank_wr_row[b] | (lane_addr[i][ADDR_W-1:3] & {ROW_W{owner[b][i]}});
        bank_wr_data[b]  = bank_wr_data[b] | (lane_data[i] & {64{owner[b][i]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_check
    logic [NUM_BANKS-1:0] owned;

    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        owned[b] = owner_valid[b] && owner[b][i];
      end
    end

    a_one_bank : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(owned));

    a_owner_onehot : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot(owner[i]));

    a_read_wins : assert property (@(posedge clk) disable iff (!rst_n)
      accept[i] |-> !rd_valid || (lane_addr[i][2:0] != rd_bank));
  end

endmodule
