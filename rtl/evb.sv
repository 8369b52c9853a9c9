// ----------------------------------------------------------------------------
// evb.sv : event builder top level
// ----------------------------------------------------------------------------

module evb
  import evb_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   bx_clk,
  input  logic                   rst_n,
  input  logic [3:0]             fcmd,
  input  logic [NUM_LINKS-1:0]   link_valid,
  input  logic [32*NUM_LINKS-1:0] link_data,
  output logic [63:0]            out_data,
  output logic                   out_valid,
  output logic                   out_last,
  input  logic                   out_ready,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic                                 core_rst_n;
  logic                                 bx_rst_n;

  // Decoder to FIFO
  logic [NUM_LINKS-1:0]                 word_push;
  logic [NUM_LINKS-1:0][31:0]           word_data;
  logic [NUM_LINKS-1:0][SEQ_W-1:0]      word_seq;
  logic [NUM_LINKS-1:0]                 word_full;
  logic [NUM_LINKS-1:0]                 header_push;
  logic [NUM_LINKS-1:0][HDR_W-1:0]      header_entry;
  logic [NUM_LINKS-1:0]                 header_full;
  logic [NUM_LINKS-1:0]                 frag_open;
  logic [NUM_LINKS-1:0][SEQ_W-1:0]      frag_seq;
  logic [NUM_LINKS-1:0][6:0]            decoder_status_set;

  // FIFO to write path
  logic [NUM_LINKS-1:0]                 header_valid;
  logic [NUM_LINKS-1:0][HDR_W-1:0]      header_head;
  logic [NUM_LINKS-1:0]                 header_pop;
  logic [NUM_LINKS-1:0]                 header_high;
  logic [NUM_LINKS-1:0][1:0]            head_valid;
  logic [NUM_LINKS-1:0][1:0][31:0]      head_data;
  logic [NUM_LINKS-1:0][1:0][SEQ_W-1:0] head_seq;
  logic [NUM_LINKS-1:0][1:0]            word_pop;
  logic [NUM_LINKS-1:0]                 flush;

  // Configuration
  logic                                 cfg_valid;
  logic                                 cfg_write;
  logic [4:0]                           cfg_addr;
  logic [15:0]                          cfg_data;
  logic [7:0]                           link_enable;
  logic [7:0]                           tag_window;
  logic [7:0]                           alloc_timeout;
  logic [7:0]                           frag_timeout;
  logic [NUM_LINKS-1:0][COUNT_W-1:0]    count_limit;
  logic [NUM_LINKS-1:0][6:0]            write_status_set;
  logic [NUM_LINKS-1:0][6:0]            link_status_set;
  logic [3:0]                           write_global_set;
  logic [3:0]                           status_set;
  logic                                 rb_pending;
  logic [4:0]                           rb_addr;
  logic [15:0]                          rb_value;
  logic                                 rb_taken;

  // Fast commands
  logic [TAG_W-1:0]                     bunch_count;
  logic                                 orbit_error;

  // Ring buffer
  logic [PTR_W-1:0]                     rd_ptr;
  logic                                 retire_valid;
  logic [PTR_W-1:0]                     retire_end;
  logic                                 rd_valid;
  logic [ADDR_W-1:0]                    rd_addr;
  logic [NUM_BANKS-1:0]                 bank_wr_valid;
  logic [NUM_BANKS-1:0][ROW_W-1:0]      bank_wr_row;
  logic [NUM_BANKS-1:0][63:0]           bank_wr_data;
  logic [NUM_BANKS-1:0][63:0]           bank_chain;
  logic [63:0]                          bank_data;

  // ------------------------------------------------------------------------
  // Reset synchronizers
  // ------------------------------------------------------------------------

  evb_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  evb_reset_sync u_reset_bx (
    .clk        (bx_clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (bx_rst_n)
  );

  // ------------------------------------------------------------------------
  // Link decoders and de-randomizing FIFOs
  // ------------------------------------------------------------------------

  for (genvar link = 0; link < NUM_LINKS; link++) begin : u_decoder
    logic        link_cfg_valid;
    logic        link_cfg_write;
    logic [4:0]  link_cfg_addr;
    logic [15:0] link_cfg_data;

    evb_link_decoder #(
      .LINK (link)
    ) u_link (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .link_valid   (link_valid[link]),
      .link_data    (link_data[32*link +: 32]),
      .enable       (link_enable[link]),
      .count_limit  (count_limit[link]),
      .frag_timeout (frag_timeout),
      .flush        (flush[link]),
      .word_push    (word_push[link]),
      .word_data    (word_data[link]),
      .word_seq     (word_seq[link]),
      .word_full    (word_full[link]),
      .word_pop     (word_pop[link]),
      .header_push  (header_push[link]),
      .header_entry (header_entry[link]),
      .header_full  (header_full[link]),
      .header_pop   (header_pop[link]),
      .frag_open    (frag_open[link]),
      .frag_seq     (frag_seq[link]),
      .cfg_valid    (link_cfg_valid),
      .cfg_write    (link_cfg_write),
      .cfg_addr     (link_cfg_addr),
      .cfg_data     (link_cfg_data),
      .status_set   (decoder_status_set[link])
    );

    // Configuration words count on link 0 only
    if (link == 0) begin : g_config_port
      assign cfg_valid = link_cfg_valid;
      assign cfg_write = link_cfg_write;
      assign cfg_addr  = link_cfg_addr;
      assign cfg_data  = link_cfg_data;
    end
  end

  for (genvar link = 0; link < NUM_LINKS; link++) begin : u_fifo
    evb_derand_fifo #(
      .DEPTH (FIFO_DEPTH)
    ) u_link (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .flush        (flush[link]),
      .word_push    (word_push[link]),
      .word_data    (word_data[link]),
      .word_seq     (word_seq[link]),
      .word_full    (word_full[link]),
      .head_valid   (head_valid[link]),
      .head_data    (head_data[link]),
      .head_seq     (head_seq[link]),
      .word_pop     (word_pop[link]),
      .header_push  (header_push[link]),
      .header_entry (header_entry[link]),
      .header_full  (header_full[link]),
      .header_high  (header_high[link]),
      .header_valid (header_valid[link]),
      .header_head  (header_head[link]),
      .header_pop   (header_pop[link])
    );
  end

  // ------------------------------------------------------------------------
  // Configuration and fast commands
  // ------------------------------------------------------------------------

  assign link_status_set = decoder_status_set | write_status_set;
  assign status_set      = write_global_set | {3'b000, orbit_error};

  evb_config u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .link_enable     (link_enable),
    .tag_window      (tag_window),
    .alloc_timeout   (alloc_timeout),
    .frag_timeout    (frag_timeout),
    .count_limit     (count_limit),
    .link_status_set (link_status_set),
    .status_set      (status_set),
    .bunch_count     (bunch_count),
    .rb_pending      (rb_pending),
    .rb_addr         (rb_addr),
    .rb_taken        (rb_taken),
    .rb_value        (rb_value)
  );

  evb_fast_cmd u_fast_cmd (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bx_clk      (bx_clk),
    .bx_rst_n    (bx_rst_n),
    .fcmd        (fcmd),
    .bunch_count (bunch_count),
    .orbit_error (orbit_error)
  );

  // ------------------------------------------------------------------------
  // Write path
  // ------------------------------------------------------------------------

  evb_write_path u_write (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .header_valid    (header_valid),
    .header_head     (header_head),
    .header_pop      (header_pop),
    .header_high     (header_high),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_seq        (head_seq),
    .word_pop        (word_pop),
    .frag_open       (frag_open),
    .frag_seq        (frag_seq),
    .link_enable     (link_enable),
    .tag_window      (tag_window),
    .alloc_timeout   (alloc_timeout),
    .flush           (flush),
    .link_status_set (write_status_set),
    .status_set      (write_global_set),
    .rd_ptr          (rd_ptr),
    .retire_valid    (retire_valid),
    .retire_end      (retire_end),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .bank_wr_valid   (bank_wr_valid),
    .bank_wr_row     (bank_wr_row),
    .bank_wr_data    (bank_wr_data)
  );

  // ------------------------------------------------------------------------
  // Banks and bank mux
  // ------------------------------------------------------------------------

  // Banks 0 to 3 face the upper channel and banks 4 to 7 the lower one. Each
  // group chains its mux slices west to east, and the two chains meet at the
  // output buffer.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : u_bank
    logic [63:0] mux_in;

    if (bank % (NUM_BANKS / 2) == 0) begin : g_chain_start
      assign mux_in = '0;
    end else begin : g_chain_next
      assign mux_in = bank_chain[bank-1];
    end

    evb_bank_slice #(
      .BANK (bank)
    ) u_slice (
      .clk      (clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .rd_valid (rd_valid),
      .rd_addr  (rd_addr),
      .wr_valid (bank_wr_valid[bank]),
      .wr_row   (bank_wr_row[bank]),
      .wr_data  (bank_wr_data[bank]),
      .mux_in   (mux_in),
      .mux_out  (bank_chain[bank])
    );
  end

  assign bank_data = bank_chain[NUM_BANKS/2-1] | bank_chain[NUM_BANKS-1];

  // ------------------------------------------------------------------------
  // Readout
  // ------------------------------------------------------------------------

  evb_readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .retire_valid (retire_valid),
    .retire_end   (retire_end),
    .rd_ptr       (rd_ptr),
    .rd_valid     (rd_valid),
    .rd_addr      (rd_addr),
    .bank_data    (bank_data),
    .rb_pending   (rb_pending),
    .rb_addr      (rb_addr),
    .rb_value     (rb_value),
    .rb_taken     (rb_taken),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
