// ----------------------------------------------------------------------------
// evb_write_path.sv : allocation, scatter lanes and crossbar
// ----------------------------------------------------------------------------

module evb_write_path
  import evb_pkg::*;
  (input  logic                                   clk,
   input  logic                                   rst_n,
   input  logic                                   scan_en,

   // Header queues
   input  logic [NUM_LINKS-1:0]                   header_valid,
   input  logic [NUM_LINKS-1:0][HDR_W-1:0]        header_head,
   output logic [NUM_LINKS-1:0]                   header_pop,
   input  logic [NUM_LINKS-1:0]                   header_high,

   // Channel-word FIFOs and decoders
   input  logic [NUM_LINKS-1:0][1:0]              head_valid,
   input  logic [NUM_LINKS-1:0][1:0][31:0]        head_data,
   input  logic [NUM_LINKS-1:0][1:0][SEQ_W-1:0]   head_seq,
   output logic [NUM_LINKS-1:0][1:0]              word_pop,
   input  logic [NUM_LINKS-1:0]                   frag_open,
   input  logic [NUM_LINKS-1:0][SEQ_W-1:0]        frag_seq,

   // Configuration and status
   input  logic [7:0]                             link_enable,
   input  logic [7:0]                             tag_window,
   input  logic [7:0]                             alloc_timeout,
   output logic [NUM_LINKS-1:0]                   flush,
   output logic [NUM_LINKS-1:0][6:0]              link_status_set,
   output logic [3:0]                             status_set,

   // Readout
   input  logic [PTR_W-1:0]                       rd_ptr,
   output logic                                   retire_valid,
   output logic [PTR_W-1:0]                       retire_end,
   input  logic                                   rd_valid,
   input  logic [ADDR_W-1:0]                      rd_addr,

   // Banks
   output logic [NUM_BANKS-1:0]                   bank_wr_valid,
   output logic [NUM_BANKS-1:0][ROW_W-1:0]        bank_wr_row,
   output logic [NUM_BANKS-1:0][63:0]             bank_wr_data);

  localparam int ASSIGN_W = 1 + EVID_W + ADDR_W + COUNT_W;

  logic [NUM_LINKS-1:0]               assign_push;
  logic [NUM_LINKS-1:0][ASSIGN_W-1:0] assign_data;
  logic [NUM_LINKS-1:0]               assign_full;
  logic [NUM_LINKS-1:0]               lane_idle;
  logic [NUM_LINKS-1:0]               done_valid;
  logic [NUM_LINKS-1:0][EVID_W-1:0]   done_evid;
  logic [NUM_LINKS-1:0]               done_flag;
  logic                               hdr_valid;
  logic [ADDR_W-1:0]                  hdr_addr;
  logic [63:0]                        hdr_data;
  logic [NUM_LINKS-1:0]               hdr_take;
  logic [NUM_LINKS-1:0]               hdr_done;
  logic [NUM_LINKS-1:0][2:0]          link_status;
  logic                               status_resync;
  logic                               status_ring_full;

  logic [NUM_LINKS-1:0]               req_valid;
  logic [NUM_LINKS-1:0][2:0]          req_bank;
  logic [NUM_LINKS-1:0]               accept;
  logic [NUM_LINKS-1:0]               lane_valid;
  logic [NUM_LINKS-1:0][ADDR_W-1:0]   lane_addr;
  logic [NUM_LINKS-1:0][63:0]         lane_data;

  // ---------------------------------------------------------------------------
  // Allocator
  // ---------------------------------------------------------------------------

  evb_allocator u_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .header_valid     (header_valid),
    .header_head      (header_head),
    .header_pop       (header_pop),
    .header_high      (header_high),
    .link_enable      (link_enable),
    .tag_window       (tag_window),
    .alloc_timeout    (alloc_timeout),
    .flush            (flush),
    .link_status      (link_status),
    .status_resync    (status_resync),
    .status_ring_full (status_ring_full),
    .rd_ptr           (rd_ptr),
    .retire_valid     (retire_valid),
    .retire_end       (retire_end),
    .assign_push      (assign_push),
    .assign_data      (assign_data),
    .assign_full      (assign_full),
    .lane_idle        (lane_idle),
    .done_valid       (done_valid),
    .done_evid        (done_evid),
    .done_flag        (done_flag),
    .hdr_valid        (hdr_valid),
    .hdr_addr         (hdr_addr),
    .hdr_data         (hdr_data),
    .hdr_take         (|hdr_take),
    .hdr_done         (|hdr_done)
  );

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      link_status_set[i] = {4'b0, link_status[i]};
    end
  end

  assign status_set = {status_ring_full, status_resync, 2'b0};

  // ---------------------------------------------------------------------------
  // Scatter lanes
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_lane
    evb_scatter_lane #(.LANE(i)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .assign_push (assign_push[i]),
      .assign_data (assign_data[i]),
      .assign_full (assign_full[i]),
      .idle        (lane_idle[i]),
      .head_valid  (head_valid[i]),
      .head_data   (head_data[i]),
      .head_seq    (head_seq[i]),
      .word_pop    (word_pop[i]),
      .frag_open   (frag_open[i]),
      .frag_seq    (frag_seq[i]),
      .flush       (flush[i]),
      .hdr_valid   (hdr_valid),
      .hdr_addr    (hdr_addr),
      .hdr_data    (hdr_data),
      .hdr_take    (hdr_take[i]),
      .hdr_done    (hdr_done[i]),
      .done_valid  (done_valid[i]),
      .done_evid   (done_evid[i]),
      .done_flag   (done_flag[i]),
      .req_valid   (req_valid[i]),
      .req_bank    (req_bank[i]),
      .accept      (accept[i]),
      .out_valid   (lane_valid[i]),
      .out_addr    (lane_addr[i]),
      .out_data    (lane_data[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  // Only the bank bits of the read address matter here
  logic unused_read_row;

  assign unused_read_row = ^rd_addr[ADDR_W-1:3];

  evb_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_bank      (req_bank),
    .accept        (accept),
    .lane_valid    (lane_valid),
    .lane_addr     (lane_addr),
    .lane_data     (lane_data),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_addr[2:0]),
    .bank_wr_valid (bank_wr_valid),
    .bank_wr_row   (bank_wr_row),
    .bank_wr_data  (bank_wr_data)
  );

endmodule
