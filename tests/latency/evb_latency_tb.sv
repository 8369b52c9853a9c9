// ----------------------------------------------------------------------------
// evb_latency_tb.sv : read latency monitor on the sustained workload
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module evb_latency_tb;

  import evb_pkg::*;

  localparam real CLK_PERIOD   = 8.333;
  localparam int  CROSSINGS    = 3000;
  localparam int  QUIET        = 40;
  localparam int  LATENCY_MAX  = 5;
  localparam int  WATCHDOG     = 20000;

  logic                   clk;
  logic                   bx_clk;
  logic                   rst_n;
  logic [3:0]             fcmd;
  logic [NUM_LINKS-1:0]   link_valid;
  logic [32*NUM_LINKS-1:0] link_data;
  logic [63:0]            out_data;
  logic                   out_valid;
  logic                   out_last;
  logic                   out_ready;
  logic [SCAN_CHAINS-1:0] scan_out;

  int unsigned seed;
  int          cycle;
  int          request_cycle[$];
  int          latency;
  int          latency_max;
  int          words;
  int          events;
  int          expected_words;
  bit          shown;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------

  // bx_clk rises with every third clk edge
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    bx_clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2.0);
      bx_clk = 1'b1;
      #(CLK_PERIOD * 1.5);
      bx_clk = 1'b0;
      #(CLK_PERIOD);
    end
  end

  evb dut (
    .clk        (clk),
    .bx_clk     (bx_clk),
    .rst_n      (rst_n),
    .fcmd       (fcmd),
    .link_valid (link_valid),
    .link_data  (link_data),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Workload
  // --------------------------------------------------------------------------

  // Each link sends one fragment per crossing, a header and at most two
  // channel words, so every fragment fits in its crossing. About one link in
  // five carries words, which gives 2.7 output words per event on average.
  task automatic crossing(input int tag);
    int count[NUM_LINKS];
    for (int link = 0; link < NUM_LINKS; link++) begin
      count[link] = ($urandom_range(0, 999) < 213) ? $urandom_range(1, 2) : 0;
      expected_words += (count[link] + 1) / 2;
    end
    expected_words += 1;
    for (int slot = 0; slot < 3; slot++) begin
      @(negedge clk);
      for (int link = 0; link < NUM_LINKS; link++) begin
        if (slot == 0) begin
          link_valid[link] = 1'b1;
          link_data[32*link +: 32] = {TYPE_HEADER, 12'(tag), 6'(count[link]), 12'h000};
        end else if (slot <= count[link]) begin
          link_valid[link] = 1'b1;
          link_data[32*link +: 32] = {TYPE_CHANNEL, 6'(link), 8'(tag), 16'(slot)};
        end else begin
          link_valid[link] = 1'b0;
          link_data[32*link +: 32] = '0;
        end
      end
    end
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    rst_n          = 1'b0;
    fcmd           = 4'h0;
    link_valid     = '0;
    link_data      = '0;
    out_ready      = 1'b1;
    expected_words = 0;

    repeat (24) @(negedge clk);
    rst_n = 1'b1;

    // Quiet start, so the first event meets an idle pipeline
    repeat (3 * QUIET) @(negedge clk);

    // Traffic aligned to the bunch clock
    @(posedge bx_clk);
    for (int tag = 0; tag < CROSSINGS; tag++) begin
      crossing(tag % ORBIT);
    end
    @(negedge clk);
    link_valid = '0;
    link_data  = '0;

    // Quiet end, until every event has left
    wait (events == CROSSINGS);
    repeat (3 * QUIET) @(negedge clk);
    finish_run();
  end

  // --------------------------------------------------------------------------
  // Latency monitor
  // --------------------------------------------------------------------------

  // Requests are taken from the readout's request register. A word counts
  // from the first cycle in which it is shown at the port.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dut.u_readout.rd_valid) begin
`ifdef LATENCY_FAULT
      // A slower design, for the check's fault case
      request_cycle.push_back(cycle - 1);
`else
      request_cycle.push_back(cycle);
`endif
    end
    if (rst_n && out_valid && !shown) begin
      if (request_cycle.size() == 0) begin
        $display("LATENCY FAIL word at cycle %0d without a request", cycle);
        $fatal(1);
      end
      latency = cycle - request_cycle.pop_front();
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
    if (rst_n && out_valid && out_ready) begin
      words <= words + 1;
      if (out_last) begin
        events <= events + 1;
      end
    end
    shown <= out_valid && !out_ready;
  end

  initial begin
    cycle       = 0;
    latency_max = 0;
    words       = 0;
    events      = 0;
    shown       = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  task automatic finish_run();
    $display("events %0d words %0d expected %0d", events, words, expected_words);
    $display("FIGURE read_latency_cycles_max %0d", latency_max);
    if (words != expected_words || latency_max == 0) begin
      $display("LATENCY FAIL the workload did not pass through");
      $fatal(1);
    end
    if (latency_max > LATENCY_MAX) begin
      $display("LATENCY FAIL %0d cycles against the limit of %0d", latency_max, LATENCY_MAX);
      $fatal(1);
    end
    $display("LATENCY PASS");
    $finish;
  endtask

  initial begin
    #(CLK_PERIOD * (3 * (CROSSINGS + 2 * QUIET) + WATCHDOG));
    $display("LATENCY FAIL watchdog, %0d of %0d events", events, CROSSINGS);
    $fatal(1);
  end

endmodule
