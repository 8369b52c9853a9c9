// ----------------------------------------------------------------------------
// evb_fast_cmd.sv : fast-command capture and bunch counter
// ----------------------------------------------------------------------------

module evb_fast_cmd
  import evb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bx_clk,
  input  logic             bx_rst_n,
  input  logic [3:0]       fcmd,
  output logic [TAG_W-1:0] bunch_count,
  output logic             orbit_error
);

  // --------------------------------------------------------------------------
  // Bunch clock capture
  // --------------------------------------------------------------------------

  logic [3:0] command;
  logic       toggle;

  always_ff @(posedge bx_clk or negedge bx_rst_n) begin
    if (!bx_rst_n) begin
      command <= 4'h0;
      toggle  <= 1'b0;
    end else begin
      command <= fcmd;
      toggle  <= ~toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Crossing detect
  // --------------------------------------------------------------------------

  // The clocks come from one PLL with aligned edges, so command and toggle
  // are read directly as timed paths. The change is seen in the first clk
  // cycle of each crossing.
  logic toggle_seen;
  logic crossing;
  logic bunch_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle;
    end
  end

  assign crossing    = toggle ^ toggle_seen;
  assign bunch_reset = crossing & (command == FCMD_BCR);

  // --------------------------------------------------------------------------
  // Bunch counter and orbit check
  // --------------------------------------------------------------------------

  logic bcr_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_count <= '0;
      bcr_seen    <= 1'b0;
      orbit_error <= 1'b0;
    end else begin
      orbit_error <= bunch_reset & bcr_seen & (bunch_count != TAG_W'(ORBIT - 1));
      if (bunch_reset) begin
        bunch_count <= '0;
        bcr_seen    <= 1'b1;
      end else if (crossing) begin
        bunch_count <= bunch_count + 1'b1;
      end
    end
  end

endmodule
