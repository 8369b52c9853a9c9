// ----------------------------------------------------------------------------
// evb_config.sv : configuration registers, status and read-back request
// ----------------------------------------------------------------------------

module evb_config
  import evb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              cfg_valid,
  input  logic                              cfg_write,
  input  logic [4:0]                        cfg_addr,
  input  logic [15:0]                       cfg_data,
  output logic [NUM_LINKS-1:0]              link_enable,
  output logic [7:0]                        tag_window,
  output logic [7:0]                        alloc_timeout,
  output logic [7:0]                        frag_timeout,
  output logic [NUM_LINKS-1:0][COUNT_W-1:0] count_limit,
  input  logic [NUM_LINKS-1:0][6:0]         link_status_set,
  input  logic [3:0]                        status_set,
  input  logic [TAG_W-1:0]                  bunch_count,
  output logic                              rb_pending,
  output logic [4:0]                        rb_addr,
  input  logic                              rb_taken,
  output logic [15:0]                       rb_value
);

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic write_strobe;
  logic read_strobe;
  logic read_lost;

  assign write_strobe = cfg_valid & cfg_write;
  assign read_strobe  = cfg_valid & ~cfg_write;

  // No writable field reaches above bit 7
  logic unused_data;

  assign unused_data = ^cfg_data[15:8];

  // --------------------------------------------------------------------------
  // Register clock
  // --------------------------------------------------------------------------

  // Every register here changes only on a configuration word, a read-back
  // or a status event, so it is clocked only then. The gate is open during
  // reset as well, so that the registers also load their reset values at
  // clock edges, as they did before the gate, for a simulation that starts
  // in reset without a falling edge.
  logic config_clk;
  logic config_event;

  assign config_event = ~rst_n | cfg_valid | rb_taken | (|status_set) | (|link_status_set);

  evb_clock_gate u_gate (
    .clk     (clk),
    .en      (config_event),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable   <= 8'hFF;
      tag_window    <= 8'd32;
      alloc_timeout <= 8'd64;
      frag_timeout  <= 8'd16;
    end else if (write_strobe) begin
      case (cfg_addr)
        REG_LINK_ENABLE:   link_enable   <= cfg_data[7:0];
        REG_TAG_WINDOW:    tag_window    <= cfg_data[7:0];
        REG_ALLOC_TIMEOUT: alloc_timeout <= cfg_data[7:0];
        REG_FRAG_TIMEOUT:  frag_timeout  <= cfg_data[7:0];
        default: ;
      endcase
    end
  end

  // Count limits saturate at 62
  logic [COUNT_W-1:0] limit_data;

  assign limit_data = (cfg_data[5:0] > COUNT_W'(COUNT_MAX)) ? COUNT_W'(COUNT_MAX) : cfg_data[5:0];

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_limit
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_limit[i] <= COUNT_W'(COUNT_MAX);
      end else if (write_strobe && cfg_addr == REG_COUNT_LIMIT + 5'(i)) begin
        count_limit[i] <= limit_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------

  // A hardware set in the cycle of a clear keeps the bit set
  logic [3:0]                status;
  logic [3:0]                status_clear;
  logic [NUM_LINKS-1:0][6:0] link_status;

  assign status_clear = (write_strobe && cfg_addr == REG_STATUS) ? cfg_data[3:0] : 4'b0000;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set | {2'b00, read_lost, 1'b0};
    end
  end

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_link_status
    logic [6:0] clear;

    assign clear = (write_strobe && cfg_addr == REG_LINK_STATUS + 5'(i)) ? cfg_data[6:0] : 7'b0;

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        link_status[i] <= '0;
      end else begin
        link_status[i] <= (link_status[i] & ~clear) | link_status_set[i];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read-back request
  // --------------------------------------------------------------------------

  // A read in the cycle that the pending record is taken replaces it
  assign read_lost = read_strobe & rb_pending & ~rb_taken;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_pending <= 1'b0;
      rb_addr    <= '0;
    end else if (read_strobe && !read_lost) begin
      rb_pending <= 1'b1;
      rb_addr    <= cfg_addr;
    end else if (rb_taken) begin
      rb_pending <= 1'b0;
    end
  end

  // Value at the read address
  always_comb begin
    rb_value = '0;
    case (rb_addr) inside
      REG_LINK_ENABLE:   rb_value[7:0]         = link_enable;
      REG_TAG_WINDOW:    rb_value[7:0]         = tag_window;
      REG_ALLOC_TIMEOUT: rb_value[7:0]         = alloc_timeout;
      REG_FRAG_TIMEOUT:  rb_value[7:0]         = frag_timeout;
      REG_STATUS:        rb_value[3:0]         = status;
      REG_BUNCH_COUNT:   rb_value[TAG_W-1:0]   = bunch_count;
      [REG_COUNT_LIMIT : REG_COUNT_LIMIT + 5'd7]:
                         rb_value[COUNT_W-1:0] = count_limit[rb_addr[2:0]];
      [REG_LINK_STATUS : REG_LINK_STATUS + 5'd7]:
                         rb_value[6:0]         = link_status[rb_addr[2:0]];
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  a_taken_pending : assert property (@(posedge clk) disable iff (!rst_n)
    rb_taken |-> rb_pending)
    else $error("read-back taken with no request pending");

endmodule
