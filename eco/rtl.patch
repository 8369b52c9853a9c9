diff -ruN a/rtl/evb.sv b/rtl/evb.sv
--- a/rtl/evb.sv
+++ b/rtl/evb.sv
@@ -73,6 +73,12 @@
   logic [TAG_W-1:0]                     bunch_count;
   logic                                 orbit_error;
 
+  // Event counter
+  logic                                 count_reset;
+  logic                                 event_built;
+  logic                                 header_enter;
+  logic [15:0]                          event_count;
+
   // Ring buffer
   logic [PTR_W-1:0]                     rd_ptr;
   logic                                 retire_valid;
@@ -201,6 +207,7 @@
     .link_status_set (link_status_set),
     .status_set      (status_set),
     .bunch_count     (bunch_count),
+    .event_count     (event_count),
     .rb_pending      (rb_pending),
     .rb_addr         (rb_addr),
     .rb_taken        (rb_taken),
@@ -214,7 +221,17 @@
     .bx_rst_n    (bx_rst_n),
     .fcmd        (fcmd),
     .bunch_count (bunch_count),
-    .orbit_error (orbit_error)
+    .orbit_error (orbit_error),
+    .count_reset (count_reset)
+  );
+
+  evb_event_count u_event_count (
+    .clk          (clk),
+    .rst_n        (core_rst_n),
+    .count_reset  (count_reset),
+    .event_built  (event_built),
+    .header_enter (header_enter),
+    .event_count  (event_count)
   );
 
   // ------------------------------------------------------------------------
@@ -241,6 +258,7 @@
     .flush           (flush),
     .link_status_set (write_status_set),
     .status_set      (write_global_set),
+    .event_built     (event_built),
     .rd_ptr          (rd_ptr),
     .retire_valid    (retire_valid),
     .retire_end      (retire_end),
@@ -303,6 +321,7 @@
     .rb_addr      (rb_addr),
     .rb_value     (rb_value),
     .rb_taken     (rb_taken),
+    .header_enter (header_enter),
     .out_data     (out_data),
     .out_valid    (out_valid),
     .out_last     (out_last),
diff -ruN a/rtl/evb_allocator.sv b/rtl/evb_allocator.sv
--- a/rtl/evb_allocator.sv
+++ b/rtl/evb_allocator.sv
@@ -24,6 +24,7 @@
    output logic [NUM_LINKS-1:0][2:0]          link_status,
    output logic                               status_resync,
    output logic                               status_ring_full,
+   output logic                               event_built,
 
    // Readout
    input  logic [PTR_W-1:0]                   rd_ptr,
@@ -204,6 +205,7 @@
   // times out. Building at once would leave a link that lags by one crossing
   // late at every decision.
   assign build       = decide && synced && (|usable) && !(|unusable);
+  assign event_built = build;
   assign cleanup     = decide && synced && (|usable) && (|unusable);
   assign resync      = decide && !(synced && (|usable));
   assign settle      = build || resync;
diff -ruN a/rtl/evb_config.sv b/rtl/evb_config.sv
--- a/rtl/evb_config.sv
+++ b/rtl/evb_config.sv
@@ -20,6 +20,7 @@
   input  logic [NUM_LINKS-1:0][6:0]         link_status_set,
   input  logic [3:0]                        status_set,
   input  logic [TAG_W-1:0]                  bunch_count,
+  input  logic [15:0]                       event_count,
   output logic                              rb_pending,
   output logic [4:0]                        rb_addr,
   input  logic                              rb_taken,
@@ -161,6 +162,7 @@
       REG_FRAG_TIMEOUT:  rb_value[7:0]         = frag_timeout;
       REG_STATUS:        rb_value[3:0]         = status;
       REG_BUNCH_COUNT:   rb_value[TAG_W-1:0]   = bunch_count;
+      REG_EVENT_COUNT:   rb_value              = event_count;
       [REG_COUNT_LIMIT : REG_COUNT_LIMIT + 5'd7]:
                          rb_value[COUNT_W-1:0] = count_limit[rb_addr[2:0]];
       [REG_LINK_STATUS : REG_LINK_STATUS + 5'd7]:
diff -ruN a/rtl/evb_event_count.sv b/rtl/evb_event_count.sv
--- a/rtl/evb_event_count.sv
+++ b/rtl/evb_event_count.sv
@@ -0,0 +1,127 @@
+// ----------------------------------------------------------------------------
+// evb_event_count.sv : event counter with its reset in build order
+// ----------------------------------------------------------------------------
+
+module evb_event_count
+  import evb_pkg::*;
+(
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        count_reset,
+  input  logic        event_built,
+  input  logic        header_enter,
+  output logic [15:0] event_count
+);
+
+  // --------------------------------------------------------------------------
+  // Events in flight
+  // --------------------------------------------------------------------------
+
+  // The decision strobe is registered once, since it comes late from the
+  // allocator. A header needs many more cycles than that to reach the
+  // output buffer, so the order of builds and headers is kept.
+  logic built;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      built <= 1'b0;
+    end else begin
+      built <= event_built;
+    end
+  end
+
+  // Events built whose headers have not entered the output buffer. The ring
+  // holds at most 2,048 of them, one word each. header_enter comes late in
+  // its cycle, so it only selects among sums formed ahead of it.
+  logic [PTR_W-1:0] in_flight;
+  logic [PTR_W-1:0] in_flight_less;
+  logic [PTR_W-1:0] in_flight_more;
+  logic [PTR_W-1:0] ahead;
+
+  assign in_flight_less = in_flight - 1'b1;
+  assign in_flight_more = in_flight + 1'b1;
+  assign ahead          = header_enter ? in_flight_less : in_flight;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      in_flight <= '0;
+    end else if (built) begin
+      in_flight <= header_enter ? in_flight : in_flight_more;
+    end else begin
+      in_flight <= ahead;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Marked event
+  // --------------------------------------------------------------------------
+
+  // An ECR marks the next event built and counts the events ahead of it to
+  // the output buffer. One mark is kept, so a later ECR drops a mark that
+  // has not reached the buffer and marks the next event built instead.
+  logic             reset_wait;
+  logic             mark_valid;
+  logic [PTR_W-1:0] mark_ahead;
+  logic [PTR_W-1:0] mark_less;
+  logic             mark_due;
+  logic             mark_enter;
+
+  assign mark_less  = mark_ahead - 1'b1;
+  assign mark_due   = mark_valid && (mark_ahead == '0);
+  assign mark_enter = header_enter && mark_due;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_wait <= 1'b0;
+      mark_valid <= 1'b0;
+      mark_ahead <= '0;
+    end else begin
+      if (count_reset) begin
+        reset_wait <= 1'b1;
+      end else if (built) begin
+        reset_wait <= 1'b0;
+      end
+
+      if (built && reset_wait) begin
+        mark_valid <= 1'b1;
+        mark_ahead <= ahead;
+      end else if (mark_enter || count_reset) begin
+        mark_valid <= 1'b0;
+      end else if (header_enter && mark_valid) begin
+        mark_ahead <= mark_less;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Count at the output buffer
+  // --------------------------------------------------------------------------
+
+  logic [15:0] count_next;
+
+  assign count_next = mark_due ? 16'd1 : event_count + 1'b1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      event_count <= '0;
+    end else if (header_enter) begin
+      event_count <= count_next;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Assertions
+  // --------------------------------------------------------------------------
+
+  a_in_flight : assert property (@(posedge clk) disable iff (!rst_n)
+    header_enter |-> (in_flight != '0))
+    else $error("event header entered with no event in flight");
+
+  // The ring's 2,048 one-word events, the allocator's decisions waiting for
+  // space and the header reads in flight keep the count near 2,060, far
+  // below the wrap.
+  a_in_flight_bound : assert property (@(posedge clk) disable iff (!rst_n)
+    in_flight <= PTR_W'(2100))
+    else $error("events in flight beyond the bound of the ring");
+
+endmodule
diff -ruN a/rtl/evb_fast_cmd.sv b/rtl/evb_fast_cmd.sv
--- a/rtl/evb_fast_cmd.sv
+++ b/rtl/evb_fast_cmd.sv
@@ -11,7 +11,8 @@
   input  logic             bx_rst_n,
   input  logic [3:0]       fcmd,
   output logic [TAG_W-1:0] bunch_count,
-  output logic             orbit_error
+  output logic             orbit_error,
+  output logic             count_reset
 );
 
   // --------------------------------------------------------------------------
@@ -52,6 +53,7 @@
 
   assign crossing    = toggle ^ toggle_seen;
   assign bunch_reset = crossing & (command == FCMD_BCR);
+  assign count_reset = crossing & (command == FCMD_ECR);
 
   // --------------------------------------------------------------------------
   // Bunch counter and orbit check
diff -ruN a/rtl/evb_pkg.sv b/rtl/evb_pkg.sv
--- a/rtl/evb_pkg.sv
+++ b/rtl/evb_pkg.sv
@@ -40,10 +40,12 @@
   localparam logic [4:0] REG_FRAG_TIMEOUT  = 5'h03;
   localparam logic [4:0] REG_STATUS        = 5'h04;
   localparam logic [4:0] REG_BUNCH_COUNT   = 5'h05;
+  localparam logic [4:0] REG_EVENT_COUNT   = 5'h06;
   localparam logic [4:0] REG_COUNT_LIMIT   = 5'h08;
   localparam logic [4:0] REG_LINK_STATUS   = 5'h10;
 
   // Fast commands
   localparam logic [3:0] FCMD_BCR = 4'h1;
+  localparam logic [3:0] FCMD_ECR = 4'h2;
 
 endpackage
diff -ruN a/rtl/evb_readout.sv b/rtl/evb_readout.sv
--- a/rtl/evb_readout.sv
+++ b/rtl/evb_readout.sv
@@ -18,6 +18,7 @@
   input  logic [4:0]        rb_addr,
   input  logic [15:0]       rb_value,
   output logic              rb_taken,
+  output logic              header_enter,
   output logic [63:0]       out_data,
   output logic              out_valid,
   output logic              out_last,
@@ -182,6 +183,10 @@
   assign header_single = (length_sum == '0);
   assign arrive_last   = record_arrive || (read_arrive && (words_left == SUM_W'(1)));
 
+  // The header that enters the buffer is known from the length fields' OR,
+  // not from their sum, to keep the adder off the event counter's paths.
+  assign header_enter  = read_arrive && (header_fresh ? !(|header_lengths) : (remaining == '0));
+
   // The length fields are taken straight from the bank mux through a gated
   // clock and summed in the next cycle, to keep the mux stage free of logic.
   evb_clock_gate u_gate_header (
diff -ruN a/rtl/evb_write_path.sv b/rtl/evb_write_path.sv
--- a/rtl/evb_write_path.sv
+++ b/rtl/evb_write_path.sv
@@ -29,6 +29,7 @@
    output logic [NUM_LINKS-1:0]                   flush,
    output logic [NUM_LINKS-1:0][6:0]              link_status_set,
    output logic [3:0]                             status_set,
+   output logic                                   event_built,
 
    // Readout
    input  logic [PTR_W-1:0]                       rd_ptr,
@@ -86,6 +87,7 @@
     .link_status      (link_status),
     .status_resync    (status_resync),
     .status_ring_full (status_ring_full),
+    .event_built      (event_built),
     .rd_ptr           (rd_ptr),
     .retire_valid     (retire_valid),
     .retire_end       (retire_end),
