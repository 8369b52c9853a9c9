// ----------------------------------------------------------------------------
// evb_event_table.sv : in-flight events, header build and retire
// ----------------------------------------------------------------------------

module evb_event_table
  import evb_pkg::*;
  #(localparam int ENTRIES = 1 << EVID_W,
    localparam int TOTAL_W = 8)
  (input  logic                               clk,
   input  logic                               rst_n,
   input  logic                               scan_en,

   // Allocation
   input  logic                               alloc,
   input  logic [TAG_W-1:0]                   alloc_tag,
   input  logic [NUM_LINKS-1:0][LEN_W-1:0]    alloc_len,
   input  logic [TOTAL_W-1:0]                 alloc_total,
   input  logic [NUM_LINKS-1:0]               alloc_flag,
   output logic                               entry_free,
   output logic [EVID_W-1:0]                  alloc_evid,

   // Lane completion
   input  logic [NUM_LINKS-1:0]               done_valid,
   input  logic [NUM_LINKS-1:0][EVID_W-1:0]   done_evid,
   input  logic [NUM_LINKS-1:0]               done_flag,

   // Header write through lane 0
   output logic                               hdr_valid,
   output logic [ADDR_W-1:0]                  hdr_addr,
   output logic [63:0]                        hdr_data,
   input  logic                               hdr_take,
   input  logic                               hdr_done,

   // Readout
   output logic                               retire_valid,
   output logic [PTR_W-1:0]                   retire_end);

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  logic [EVID_W:0]  alloc_ptr;
  logic [EVID_W:0]  header_ptr;
  logic [EVID_W:0]  retire_ptr;
  logic [PTR_W-1:0] header_base;

  assign alloc_evid = alloc_ptr[EVID_W-1:0];
  assign entry_free = (alloc_ptr ^ retire_ptr) != {1'b1, {EVID_W{1'b0}}};

  // ---------------------------------------------------------------------------
  // Entry storage, written once at allocation
  // ---------------------------------------------------------------------------

  logic [TAG_W-1:0]                tag   [ENTRIES];
  logic [NUM_LINKS-1:0][LEN_W-1:0] len   [ENTRIES];
  logic [TOTAL_W-1:0]              total [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                            write_enable;
    logic                            entry_clk;
    logic [TAG_W-1:0]                stored_tag;
    logic [NUM_LINKS-1:0][LEN_W-1:0] stored_len;
    logic [TOTAL_W-1:0]              stored_total;

    assign write_enable = alloc && (alloc_evid == EVID_W'(e));

    evb_clock_gate u_gate (
      .clk     (clk),
      .en      (write_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_tag   <= alloc_tag;
      stored_len   <= alloc_len;
      stored_total <= alloc_total;
    end

    assign tag[e]   = stored_tag;
    assign len[e]   = stored_len;
    assign total[e] = stored_total;
  end

  // ---------------------------------------------------------------------------
  // Lane completion and flags
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0][NUM_LINKS-1:0] done;
  logic [ENTRIES-1:0][NUM_LINKS-1:0] flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
      flag <= '0;
    end else begin
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (done_valid[i]) begin
          done[done_evid[i]][i] <= 1'b1;
          flag[done_evid[i]][i] <= flag[done_evid[i]][i] || done_flag[i];
        end
      end
      if (alloc) begin
        for (int i = 0; i < NUM_LINKS; i++) begin
          done[alloc_evid][i] <= (alloc_len[i] == '0);
        end
        flag[alloc_evid] <= alloc_flag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header, built once every lane is done
  // ---------------------------------------------------------------------------

  logic [EVID_W-1:0] header_evid;

  assign header_evid = header_ptr[EVID_W-1:0];
  assign hdr_valid   = (header_ptr != alloc_ptr) && (&done[header_evid]);
  assign hdr_addr    = header_base[ADDR_W-1:0];
  assign hdr_data    = {REC_EVENT, tag[header_evid], len[header_evid], flag[header_evid]};

  // The header of the event being retired left the table on hdr_take, and
  // header_base already holds that event's end pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_ptr    <= '0;
      header_ptr   <= '0;
      retire_ptr   <= '0;
      header_base  <= '0;
      retire_valid <= 1'b0;
      retire_end   <= '0;
    end else begin
      if (alloc) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      if (hdr_take) begin
        header_ptr  <= header_ptr + 1'b1;
        header_base <= header_base + PTR_W'(total[header_evid]);
      end
      retire_valid <= hdr_done;
      if (hdr_done) begin
        retire_ptr <= retire_ptr + 1'b1;
        retire_end <= header_base;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_alloc_free : assert property (@(posedge clk) disable iff (!rst_n)
    alloc |-> entry_free);

  a_take_valid : assert property (@(posedge clk) disable iff (!rst_n)
    hdr_take |-> hdr_valid);

  a_retire_order : assert property (@(posedge clk) disable iff (!rst_n)
    hdr_done |-> (retire_ptr != header_ptr) && (retire_ptr + 1'b1 == header_ptr));

  logic [EVID_W:0] in_flight;

  assign in_flight = alloc_ptr - retire_ptr;

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_check
    logic [EVID_W-1:0] distance;

    assign distance = done_evid[i] - retire_ptr[EVID_W-1:0];

    a_done_allocated : assert property (@(posedge clk) disable iff (!rst_n)
      done_valid[i] |-> ({1'b0, distance} < in_flight) && !done[done_evid[i]][i]);
  end

endmodule
