// ----------------------------------------------------------------------------
// check_scan.sv : scan shift testbench and clock gate models
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module check_scan_tb;

  localparam int  CHAINS  = 16;
  localparam int  WINDOW  = 256;
  localparam real HALF_NS = 20.0;

  logic          clk        = 1'b0;
  logic          bx_clk     = 1'b0;
  logic          rst_n      = 1'b1;
  logic [3:0]    fcmd       = '0;
  logic [7:0]    link_valid = '0;
  logic [255:0]  link_data  = '0;
  logic          out_ready  = 1'b0;
  logic          scan_en    = 1'b1;
  logic          scan_mode  = 1'b1;
  logic [15:0]   scan_in    = '0;
  logic [63:0]   out_data;
  logic          out_valid;
  logic          out_last;
  logic [15:0]   scan_out;

  evb dut (.*);

  int                flops;
  int                cycles;
  int                total;
  int                failed;
  int                plain;
  int                inverted;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  // Lag of chain c that explains every sample after it, -1 if none
  function automatic int lag(int c, logic invert);
    int t;
    for (int d = 0; d + WINDOW <= cycles; d++) begin
      t = d;
      while (t < cycles && (seen[t][c] ^ invert) == sent[t - d][c])
        t++;
      if (t == cycles)
        return d;
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops))
      $fatal(1, "FAIL scan: +flops=N is missing");
    cycles = flops + WINDOW;
    sent   = new[cycles];
    seen   = new[cycles];
    foreach (sent[t])
      sent[t] = CHAINS'($urandom);

    // Shift both clocks together at 25 MHz
    for (int t = 0; t < cycles; t++) begin
      scan_in = sent[t];
      #(HALF_NS) {clk, bx_clk} = 2'b11;
      #(HALF_NS) {clk, bx_clk} = 2'b00;
      seen[t] = scan_out;
    end

    // A chain of n flops shows what went in n - 1 samples earlier
    total  = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      plain    = lag(c, 1'b0);
      inverted = lag(c, 1'b1);
      if (plain >= 0) begin
        $display("PASS chain %0d: %0d flops", c, plain + 1);
        total += plain + 1;
      end else if (inverted >= 0) begin
        $display("PASS chain %0d: %0d flops, inverting", c, inverted + 1);
        total += inverted + 1;
      end else begin
        $display("FAIL chain %0d: scan_out[%0d] does not follow scan_in[%0d] after %0d cycles",
                 c, c, c, cycles);
        failed++;
      end
    end

    if (failed == 0 && total != flops) begin
      $display("FAIL chains: %0d flops shifted, the netlist holds %0d scan flops", total, flops);
      failed++;
    end
    if (failed != 0)
      $fatal(1, "FAIL scan: %0d of %0d chains or counts wrong", failed, CHAINS);
    $display("PASS scan: %0d chains shift %0d flops", CHAINS, total);
    $finish;
  end

endmodule

// The kit's clock gates have no function that Liberty readers can model.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  logic CLK,
  input  logic GATE,
  output logic GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;

endmodule
