// ----------------------------------------------------------------------------
// evb_pkg.sv : shared widths and codes of the event builder
// ----------------------------------------------------------------------------

package evb_pkg;

  // Sizes
  localparam int NUM_LINKS = 8;
  localparam int NUM_BANKS = 8;
  localparam int ADDR_W    = 11;
  localparam int PTR_W     = 12;
  localparam int ROW_W     = 8;
  localparam int TAG_W     = 12;
  localparam int COUNT_W   = 6;
  localparam int LEN_W     = 5;
  localparam int SEQ_W     = 6;
  localparam int EVID_W    = 3;
  localparam int HDR_W     = 20;
  localparam int SCAN_CHAINS = 16;

  // Orbit and limits
  localparam int ORBIT       = 3564;
  localparam int COUNT_MAX   = 62;
  localparam int OUT_ENTRIES = 7;

  // Link word types
  localparam logic [1:0] TYPE_IDLE    = 2'b00;
  localparam logic [1:0] TYPE_HEADER  = 2'b01;
  localparam logic [1:0] TYPE_CHANNEL = 2'b10;
  localparam logic [1:0] TYPE_CONFIG  = 2'b11;

  // Output record types
  localparam logic [3:0] REC_EVENT    = 4'h1;
  localparam logic [3:0] REC_READBACK = 4'h2;

  // Register addresses
  localparam logic [4:0] REG_LINK_ENABLE   = 5'h00;
  localparam logic [4:0] REG_TAG_WINDOW    = 5'h01;
  localparam logic [4:0] REG_ALLOC_TIMEOUT = 5'h02;
  localparam logic [4:0] REG_FRAG_TIMEOUT  = 5'h03;
  localparam logic [4:0] REG_STATUS        = 5'h04;
  localparam logic [4:0] REG_BUNCH_COUNT   = 5'h05;
  localparam logic [4:0] REG_COUNT_LIMIT   = 5'h08;
  localparam logic [4:0] REG_LINK_STATUS   = 5'h10;

  // Fast commands
  localparam logic [3:0] FCMD_BCR = 4'h1;

endpackage
