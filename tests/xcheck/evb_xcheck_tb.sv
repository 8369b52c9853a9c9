// ----------------------------------------------------------------------------
// evb_xcheck_tb.sv : no unknown control output after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module evb_xcheck_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam int  EVENTS     = 40;

  logic         clk = 1'b0;
  logic         bx_clk = 1'b0;
  logic         rst_n;
  logic [3:0]   fcmd;
  logic [7:0]   link_valid;
  logic [255:0] link_data;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks, bx_clk rising with every third clk edge
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(3.0 * CLK_PERIOD / 2.0) bx_clk = ~bx_clk;

  // Checking
  logic checking = 1'b0;
  int   words    = 0;
  int   unknown  = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({out_valid, out_last})) begin
        unknown++;
        $error("control output unknown at %0t: out_valid %b out_last %b", $time, out_valid, out_last);
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        unknown++;
        $error("out_data unknown while valid at %0t", $time);
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        words++;
      end
    end
  end

  // Stimulus
  function automatic logic [31:0] header_word(int tag, int count);
    return {2'b01, 12'(tag), 6'(count), 12'h000};
  endfunction

  function automatic logic [31:0] channel_word(int link, int index);
    return {2'b10, 6'(link), 12'(index), 12'h5A5};
  endfunction

  initial begin
    rst_n      = 1'b0;
    fcmd       = 4'h0;
    link_valid = '0;
    link_data  = '0;
    out_ready  = 1'b1;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;

    // Reset at its minimum length of 12 clk cycles
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    checking = 1'b1;

    // Link 0 silent at first, so that its pin data register is still unknown
    // when a cut header on link 3 sets a status bit and opens the clock gate
    // of the configuration registers
    link_valid = 8'b1111_1110;
    for (int link = 1; link < 8; link++) begin
      link_data[32*link +: 32] = header_word(90, (link == 3) ? 63 : 0);
    end
    @(negedge clk);
    link_valid = '0;
    repeat (20) @(negedge clk);

    // One event a crossing, a header and two channel words on every link
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      for (int slot = 0; slot < 3; slot++) begin
        link_valid = '1;
        for (int link = 0; link < 8; link++) begin
          link_data[32*link +: 32] = (slot == 0) ? header_word(100 + event_index, 2)
                                                 : channel_word(link, 2 * event_index + slot - 1);
        end
        out_ready = (event_index % 5 != 3);
        @(negedge clk);
      end
    end
    link_valid = '0;
    out_ready  = 1'b1;
    repeat (400) @(negedge clk);

    if (words == 0) begin
      $error("no output word after reset");
    end
    if (unknown == 0 && words > 0) begin
      $display("XCHECK PASS: %0d words, no unknown control output", words);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples, %0d words", unknown, words);
    end
    $finish;
  end

endmodule
