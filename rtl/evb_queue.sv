// ----------------------------------------------------------------------------
// evb_queue.sv : shift-register queue with clock-gated entries
// ----------------------------------------------------------------------------

module evb_queue
  #(parameter int WIDTH = 8,
    parameter int DEPTH = 2)
  (input  logic             clk,
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             clear,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
   input  logic             pop,
   output logic             valid,
   output logic [WIDTH-1:0] head,
   output logic             full);

  // ---------------------------------------------------------------------------
  // Fill state
  // ---------------------------------------------------------------------------

  // filled is a thermometer code: entry k holds data when filled[k] is set
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] after_pop;
  logic [DEPTH-1:0] filled_next;

  assign after_pop   = pop ? (filled >> 1) : filled;
  assign filled_next = push ? {after_pop[DEPTH-2:0], 1'b1} : after_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (clear) begin
      filled <= '0;
    end else begin
      filled <= filled_next;
    end
  end

  assign valid = filled[0];
  assign full  = filled[DEPTH-1];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // The head is entry 0, straight from its flops. A pop shifts every entry
  // down by one, and a push lands in the first entry left empty.
  logic [WIDTH-1:0] entry [DEPTH];

  assign head = entry[0];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             shift_in;
    logic             push_in;
    logic             write_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    if (k == 0) begin : g_first
      assign push_in = push && !after_pop[0];
    end else begin : g_rest
      assign push_in = push && after_pop[k-1] && !after_pop[k];
    end

    if (k == DEPTH - 1) begin : g_last
      assign shift_in = 1'b0;
    end else begin : g_inner
      assign shift_in = pop && filled[k+1];
    end

    assign write_enable = (shift_in || push_in) && !clear;

    evb_clock_gate u_gate (
      .clk     (clk),
      .en      (write_enable),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    // Entry k takes entry k+1 whenever that one holds data, so the select
    // depends on registers alone.
    if (k == DEPTH - 1) begin : g_load_last
      always_ff @(posedge entry_clk) begin
        stored <= push_data;
      end
    end else begin : g_load_inner
      always_ff @(posedge entry_clk) begin
        stored <= filled[k+1] ? entry[k+1] : push_data;
      end
    end

    assign entry[k] = stored;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  a_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push && !clear |-> !full || pop);

  a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    pop && !clear |-> valid);

  a_thermometer : assert property (@(posedge clk) disable iff (!rst_n)
    ((filled + 1'b1) & filled) == '0);

endmodule
