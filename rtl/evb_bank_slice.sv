// ----------------------------------------------------------------------------
// evb_bank_slice.sv : one ring bank with its slice of the bank mux
// ----------------------------------------------------------------------------

module evb_bank_slice
  import evb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              rd_valid,
  input  logic [ADDR_W-1:0] rd_addr,
  input  logic              wr_valid,
  input  logic [ROW_W-1:0]  wr_row,
  input  logic [63:0]       wr_data,
  input  logic [63:0]       mux_in,
  output logic [63:0]       mux_out
);

  logic             read_hit;
  logic             write_take;
  logic             access_take;
  logic             row_clk;
  logic             data_clk;
  logic             read_clk;
  logic             access_enable;
  logic             access_read;
  logic             access_write;
  logic [ROW_W-1:0] access_row;
  logic [63:0]      access_data;
  logic             macro_read;
  logic [63:0]      macro_data;
  logic             read_valid;
  logic [63:0]      read_data;

  // ------------------------------------------------------------------------
  // Read or write selection
  // ------------------------------------------------------------------------

  // A read always wins the bank, and the crossbar retries the write.
  assign read_hit    = rd_valid && (rd_addr[2:0] == BANK[2:0]);
  assign write_take  = wr_valid && !read_hit;
  assign access_take = read_hit || wr_valid;

  // ------------------------------------------------------------------------
  // Input register (edge 1)
  // ------------------------------------------------------------------------

  evb_clock_gate u_gate_row (
    .clk     (clk),
    .en      (access_take),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  evb_clock_gate u_gate_data (
    .clk     (clk),
    .en      (write_take),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
      access_read   <= 1'b0;
      access_write  <= 1'b0;
    end else begin
      access_enable <= access_take;
      access_read   <= read_hit;
      access_write  <= write_take;
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_row <= '0;
    end else if (read_hit) begin
      access_row <= rd_addr[ADDR_W-1:3];
    end else begin
      access_row <= wr_row;
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_data <= '0;
    end else begin
      access_data <= wr_data;
    end
  end

  // ------------------------------------------------------------------------
  // Macro access (edge 2)
  // ------------------------------------------------------------------------

  evb_sram u_sram (
    .clk  (clk),
    .men  (access_enable),
    .wen  (access_write),
    .ren  (access_read),
    .addr (access_row),
    .din  (access_data),
    .dout (macro_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= access_read;
    end
  end

  // ------------------------------------------------------------------------
  // Read register (edge 3)
  // ------------------------------------------------------------------------

  evb_clock_gate u_gate_read (
    .clk     (clk),
    .en      (macro_read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= macro_read;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

  // ------------------------------------------------------------------------
  // Bank mux slice
  // ------------------------------------------------------------------------

  // Only an AND-OR stage may sit here, because the chain and the wire to the
  // output buffer use the whole cycle.
  assign mux_out = mux_in | (read_data & {64{read_valid}});

endmodule
