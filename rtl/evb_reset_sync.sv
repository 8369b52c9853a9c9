// ----------------------------------------------------------------------------
// evb_reset_sync.sv : two-stage reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module evb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan mode the tester drives the reset of every flip-flop directly.
  assign rst_n_sync = scan_mode ? rst_n : stage2;

endmodule
