// ----------------------------------------------------------------------------
// old_bank.v : netlist that still names the withdrawn SRAM
// ----------------------------------------------------------------------------

module old_bank (
  input  wire        clk,
  input  wire [8:0]  addr,
  output wire [63:0] dout
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK  (clk),
    .A_ADDR (addr),
    .A_DOUT (dout)
  );

endmodule
