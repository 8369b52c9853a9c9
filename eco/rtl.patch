--- a/rtl/evb.sv
+++ b/rtl/evb.sv
@@ -23,6 +23,8 @@
   output logic [SCAN_CHAINS-1:0] scan_out
 );
 
+  localparam int PRESSURE = (2 * FIFO_DEPTH - 2 < PRESSURE_MAX) ? 2 * FIFO_DEPTH - 2 : PRESSURE_MAX;
+
   // Resets
   logic                                 core_rst_n;
   logic                                 bx_rst_n;
@@ -43,6 +45,7 @@
   logic [NUM_LINKS-1:0]                 header_valid;
   logic [NUM_LINKS-1:0][HDR_W-1:0]      header_head;
   logic [NUM_LINKS-1:0]                 header_pop;
+  logic [NUM_LINKS-1:0]                 header_pop_early;
   logic [NUM_LINKS-1:0]                 header_high;
   logic [NUM_LINKS-1:0][1:0]            head_valid;
   logic [NUM_LINKS-1:0][1:0][31:0]      head_data;
@@ -73,6 +76,12 @@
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
@@ -133,7 +142,7 @@
       .header_push  (header_push[link]),
       .header_entry (header_entry[link]),
       .header_full  (header_full[link]),
-      .header_pop   (header_pop[link]),
+      .header_pop_early (header_pop_early[link]),
       .frag_open    (frag_open[link]),
       .frag_seq     (frag_seq[link]),
       .cfg_valid    (link_cfg_valid),
@@ -154,7 +163,8 @@
 
   for (genvar link = 0; link < NUM_LINKS; link++) begin : u_fifo
     evb_derand_fifo #(
-      .DEPTH (FIFO_DEPTH)
+      .DEPTH    (FIFO_DEPTH),
+      .PRESSURE (PRESSURE)
     ) u_link (
       .clk          (clk),
       .rst_n        (core_rst_n),
@@ -201,6 +211,7 @@
     .link_status_set (link_status_set),
     .status_set      (status_set),
     .bunch_count     (bunch_count),
+    .event_count     (event_count),
     .rb_pending      (rb_pending),
     .rb_addr         (rb_addr),
     .rb_taken        (rb_taken),
@@ -214,20 +225,33 @@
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
   // Write path
   // ------------------------------------------------------------------------
 
-  evb_write_path u_write (
+  evb_write_path #(
+    .PRESSURE (PRESSURE)
+  ) u_write (
     .clk             (clk),
     .rst_n           (core_rst_n),
     .scan_en         (scan_en),
     .header_valid    (header_valid),
     .header_head     (header_head),
     .header_pop      (header_pop),
+    .header_pop_early (header_pop_early),
     .header_high     (header_high),
     .head_valid      (head_valid),
     .head_data       (head_data),
@@ -241,6 +265,7 @@
     .flush           (flush),
     .link_status_set (write_status_set),
     .status_set      (write_global_set),
+    .event_built     (event_built),
     .rd_ptr          (rd_ptr),
     .retire_valid    (retire_valid),
     .retire_end      (retire_end),
@@ -303,6 +328,7 @@
     .rb_addr      (rb_addr),
     .rb_value     (rb_value),
     .rb_taken     (rb_taken),
+    .header_enter (header_enter),
     .out_data     (out_data),
     .out_valid    (out_valid),
     .out_last     (out_last),
--- a/rtl/evb_allocator.sv
+++ b/rtl/evb_allocator.sv
@@ -4,8 +4,11 @@
 
 module evb_allocator
   import evb_pkg::*;
-  #(localparam int ASSIGN_W = 1 + EVID_W + ADDR_W + COUNT_W,
-    localparam int SUM_W    = 8)
+  #(parameter  int PRESSURE = PRESSURE_MAX,
+    localparam int ASSIGN_W = 1 + EVID_W + ADDR_W + COUNT_W,
+    localparam int SUM_W    = 8,
+    localparam int REACH    = PRESSURE - 1,
+    localparam int SPAN_W   = $clog2(REACH + 1))
   (input  logic                               clk,
    input  logic                               rst_n,
    input  logic                               scan_en,
@@ -14,6 +17,7 @@
    input  logic [NUM_LINKS-1:0]               header_valid,
    input  logic [NUM_LINKS-1:0][HDR_W-1:0]    header_head,
    output logic [NUM_LINKS-1:0]               header_pop,
+   output logic [NUM_LINKS-1:0]               header_pop_early,
    input  logic [NUM_LINKS-1:0]               header_high,
 
    // Configuration and status
@@ -24,6 +28,7 @@
    output logic [NUM_LINKS-1:0][2:0]          link_status,
    output logic                               status_resync,
    output logic                               status_ring_full,
+   output logic                               event_built,
 
    // Readout
    input  logic [PTR_W-1:0]                   rd_ptr,
@@ -45,7 +50,15 @@
    input  logic                               hdr_done);
 
   localparam logic [TAG_W-1:0] LAST_TAG = TAG_W'(ORBIT - 1);
+
+  function automatic logic [3:0] ones(input logic [NUM_LINKS-1:0] mask);
+    ones = '0;
+    for (int i = 0; i < NUM_LINKS; i++) begin
+      ones = ones + 4'(mask[i]);
+    end
+  endfunction
   localparam int               HALF     = ORBIT / 2;
+  localparam int               KEEP     = PRESSURE_MAX;
   localparam logic [PTR_W-1:0] RING     = PTR_W'(2048);
 
   // ---------------------------------------------------------------------------
@@ -54,22 +67,17 @@
 
   // The enables and the window are registered here because the configuration
   // block is far away. The extra cycle still meets the four-cycle rule for enable changes.
-  // A nearly full header queue times out the lanes without a head at once,
-  // because the timer restarts at every decision and never sees a slow lag.
   logic [NUM_LINKS-1:0] enable_now;
   logic [7:0]           window;
-  logic                 pressure;
   logic [NUM_LINKS-1:0] pipe_busy;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable_now <= '1;
       window     <= 8'd32;
-      pressure   <= 1'b0;
     end else begin
       enable_now <= link_enable;
       window     <= tag_window;
-      pressure   <= |(enable_now & has & header_high);
     end
   end
 
@@ -78,9 +86,15 @@
   // ---------------------------------------------------------------------------
 
   // The decision looks at registered heads only. Two entries let a link give
-  // a head every cycle while header_pop depends on registers alone.
+  // a head every cycle, and a header is taken in the cycle that a decision
+  // pops the head of a full register, so the second entry holds the link's
+  // next header whenever its header queue has one. The decoders read only
+  // header_pop_early, the part of the pop that registers decide, so that the
+  // decision's late pop reaches the header queues' counts and no further.
   logic [NUM_LINKS-1:0]            has;
   logic [NUM_LINKS-1:0][HDR_W-1:0] head;
+  logic [NUM_LINKS-1:0]            has_next;
+  logic [NUM_LINKS-1:0][HDR_W-1:0] next_head;
   logic [NUM_LINKS-1:0]            head_full;
   logic [NUM_LINKS-1:0]            consume;
 
@@ -93,13 +107,16 @@
       .push      (header_pop[i]),
       .push_data (header_head[i]),
       .pop       (consume[i]),
-      .valid     (has[i]),
-      .head      (head[i]),
-      .full      (head_full[i])
+      .valid        (has[i]),
+      .head         (head[i]),
+      .second_valid (has_next[i]),
+      .second       (next_head[i]),
+      .full         (head_full[i])
     );
   end
 
-  assign header_pop = header_valid & ~head_full & ~flush;
+  assign header_pop_early = header_valid & ~head_full & ~flush;
+  assign header_pop       = header_pop_early | (header_valid & head_full & consume & ~flush);
 
   // ---------------------------------------------------------------------------
   // Head classification
@@ -108,15 +125,25 @@
   logic [TAG_W-1:0] expected;
   logic [TAG_W-1:0] origin;
   logic [TAG_W-1:0] window_end;
+  logic [TAG_W-1:0] keep_end;
+  logic             keep_wraps;
+  logic [TAG_W-1:0] confirm_end;
+  logic [TAG_W-1:0] reach;
   logic             window_wraps;
+  logic             confirm_wraps;
   logic             late_wraps;
+  logic             reach_wraps;
   logic             synced;
 
   // Classes come from range compares against registered bounds. The window
   // runs from expected + 1 to window_end, and late heads lie from origin, half
-  // an orbit away, up to expected - 1.
-  assign window_wraps = window_end < expected;
-  assign late_wraps   = origin > expected;
+  // an orbit away, up to expected - 1. A late head from reach on is near
+  // enough for a timed-out lane to be waited for again.
+  assign window_wraps  = window_end < expected;
+  assign confirm_wraps = confirm_end < expected;
+  assign late_wraps    = origin > expected;
+  assign reach_wraps   = reach > expected;
+  assign keep_wraps    = keep_end < expected;
 
   logic [NUM_LINKS-1:0][TAG_W-1:0]   head_tag;
   logic [NUM_LINKS-1:0][COUNT_W-1:0] head_count;
@@ -127,6 +154,12 @@
   logic [NUM_LINKS-1:0]              early;
   logic [NUM_LINKS-1:0]              late;
   logic [NUM_LINKS-1:0]              far;
+  logic [NUM_LINKS-1:0]              near;
+  logic [NUM_LINKS-1:0]              keep;
+  logic [NUM_LINKS-1:0]              next_newer;
+  logic [NUM_LINKS-1:0]              next_confirms;
+  logic [NUM_LINKS-1:0]              next_late;
+  logic [NUM_LINKS-1:0]              next_error;
 
   always_comb begin
     for (int i = 0; i < NUM_LINKS; i++) begin
@@ -134,6 +167,7 @@
       logic           below;
       logic           inside_end;
       logic           from_origin;
+      logic           from_reach;
 
       {head_tag[i], head_count[i], head_cut[i], head_loss[i]} = head[i];
 
@@ -141,21 +175,55 @@
       below       = head_tag[i] < expected;
       inside_end  = head_tag[i] <= window_end;
       from_origin = head_tag[i] >= origin;
+      from_reach  = head_tag[i] >= reach;
 
       tag_error[i] = head_tag[i] > LAST_TAG;
       match[i]     = !tag_error[i] && !above && !below;
       early[i]     = !tag_error[i] && (window_wraps ? (above || inside_end) : (above && inside_end));
       late[i]      = !tag_error[i] && (late_wraps ? (from_origin || below) : (from_origin && below));
       far[i]       = !tag_error[i] && !match[i] && !early[i] && !late[i];
+      near[i]      = late[i] && (reach_wraps ? (from_reach || below) : (from_reach && below));
+      keep[i]      = !tag_error[i] && (keep_wraps ? (above || head_tag[i] <= keep_end) :
+                                                    (above && head_tag[i] <= keep_end));
     end
   end
 
+  // The header held behind each head, against the head and the window. A
+  // header behind an early head confirms it when it is newer and lies at
+  // most one crossing past the window, so that a head at the window's end
+  // is confirmed by its successor. Tags at or above origin come before those
+  // below it, so two tags compare in the order of their distance from the
+  // expected tag with one magnitude compare and their sides of origin.
+  always_comb begin
+    for (int i = 0; i < NUM_LINKS; i++) begin
+      logic [TAG_W-1:0] next_tag;
+      logic             next_upper;
+      logic             head_upper;
+
+      next_tag      = next_head[i][HDR_W-1 -: TAG_W];
+      next_error[i] = next_tag > LAST_TAG;
+      next_upper    = next_tag >= origin;
+      head_upper    = head_tag[i] >= origin;
+      next_newer[i] = !next_error[i] && !tag_error[i] &&
+                      ((next_upper == head_upper) ? next_tag > head_tag[i] : head_upper);
+      next_confirms[i] = !next_error[i] && (confirm_wraps ? (next_tag > expected || next_tag <= confirm_end) :
+                                                            (next_tag > expected && next_tag <= confirm_end));
+      next_late[i]  = !next_error[i] && (late_wraps ? (next_upper || next_tag < expected) :
+                                                      (next_upper && next_tag < expected));
+    end
+  end
+
+
   // ---------------------------------------------------------------------------
   // Decision
   // ---------------------------------------------------------------------------
 
   logic [NUM_LINKS-1:0] timed_out;
+  logic [NUM_LINKS-1:0] probation;
   logic [NUM_LINKS-1:0] pending_flag;
+  logic                 armed;
+  logic                 bad_wait;
+  logic                 pressure;
   logic [7:0]           timer;
   logic                 timer_expired;
   logic                 scan_prime;
@@ -166,13 +234,20 @@
 
   logic                 all_out;
   logic [NUM_LINKS-1:0] out_now;
+  logic [NUM_LINKS-1:0] stray;
+  logic [NUM_LINKS-1:0] unconfirmed;
+  logic [NUM_LINKS-1:0] ahead;
+  logic [NUM_LINKS-1:0] held_ahead;
+  logic [NUM_LINKS-1:0] early_wait;
+  logic [NUM_LINKS-1:0] held;
   logic [NUM_LINKS-1:0] judged;
   logic [NUM_LINKS-1:0] waiting;
   logic [NUM_LINKS-1:0] usable;
   logic [NUM_LINKS-1:0] unusable;
   logic [NUM_LINKS-1:0] missing;
+  logic [NUM_LINKS-1:0] blocking;
   logic                 all_present;
-  logic                 all_heads;
+  logic                 caught_up;
   logic                 any_far;
   logic                 expired;
   logic                 decide;
@@ -187,53 +262,150 @@
   assign all_out     = &(timed_out | ~enable_now);
   assign out_now     = all_out ? (timed_out & ~enable_now) : timed_out;
 
-  assign judged      = enable_now & has;
+  // Once a waited-for lane's far head has been discarded, its next far head
+  // within KEEP crossings is kept as an early head is, unless the header
+  // behind it is older. A link back in step after a gap longer than the
+  // window would otherwise pace every later decision with heads that arrive
+  // far. The pressure condition ends longer gaps first, and a link whose
+  // tags jump further ahead alone does not fill its header queue behind a
+  // kept head.
+  logic [NUM_LINKS-1:0] far_gone;
+  logic [NUM_LINKS-1:0] far_kept;
+
+  assign far_kept    = waiting & has & far_gone & far & keep & ~stray;
+
+  // Once synchronized, an early head is taken only with a newer header behind
+  // it that is early or one crossing past the window, and any other header
+  // behind it marks it stray, as an older one marks a far head. A timed-out
+  // lane's head that came due while held alone needs the same header. Until
+  // its next header arrives, such a head, an early head, or a timed-out
+  // lane's near late head counts as no head, so that a single header is never
+  // judged on its own.
   assign waiting     = enable_now & ~out_now;
-  assign usable      = judged & (match | early);
+  assign held_ahead  = ~waiting & match & ahead;
+  assign stray       = {NUM_LINKS{synced}} & has_next &
+                       (((early | held_ahead) & ~(next_newer & next_confirms)) | (far & ~next_error & ~next_newer));
+  assign unconfirmed = ({NUM_LINKS{synced}} & ~has_next & (early | held_ahead | (~waiting & late & near))) |
+                       far_kept;
+  assign held        = has & ~unconfirmed;
+  assign judged      = enable_now & held;
+  assign usable      = judged & ((match | early) & ~stray);
   assign unusable    = judged & ~usable;
-  assign missing     = enable_now & ~has;
-  assign all_present = &(has | ~waiting);
-  assign all_heads   = &(has | ~enable_now);
-  assign any_far     = |(judged & far);
-  assign expired     = timer_expired || pressure;
+  assign blocking    = judged & waiting & ((late & (near | (next_newer & ~next_late))) | (~usable & ~late & has_next));
+  assign missing     = enable_now & ~held;
+  assign early_wait  = (waiting & has & unconfirmed & early) | far_kept;
+  assign all_present = &(held | early_wait | ~waiting);
+  assign caught_up   = |(waiting & ~(header_valid & has));
+  assign expired     = timer_expired || pressure || outrun;
   assign decide      = (|judged) && (all_present || expired) && decision_ready &&
                        !scan_prime && !scan_age && !scan_pick && !scan_settle;
 
-  // Late, far and erroneous heads are discarded in a decision of their own,
+  // Queue pressure. Nearly full header queues of at least half the
+  // waited-for lanes, each with a head that matches, or is late or far with
+  // a newer header behind it, time out the lanes without a head at once,
+  // because the timer restarts at every decision and never sees a slow lag.
+  // A queue held up by an early head is left out, since waiting for the
+  // other links is not what fills it. The half keeps out a lone link whose
+  // backlog of early headers has come due. Quiet lanes do not count, so that
+  // links that have stopped cannot keep the others' queues from the trigger.
+  localparam logic [7:0] QUIET = 8'd6;
+
+  logic [NUM_LINKS-1:0] pressing;
+  logic [NUM_LINKS-1:0] outrun_heads;
+  logic [NUM_LINKS-1:0] silent;
+  logic [NUM_LINKS-1:0] absent;
+  logic [NUM_LINKS-1:0] quiet;
+  logic                 outrun;
+
+  // A lane without a head is quiet when it had none at the last decision
+  // either, or once the wait has lasted QUIET cycles, longer than a link
+  // that keeps its crossing cadence goes without a head
+  assign silent   = waiting & ~has;
+  assign quiet    = silent & (absent | {NUM_LINKS{timer >= QUIET}});
+  assign pressing = waiting & held & header_high & (synced ? match | ((late | far) & next_newer) : '1);
+
+  // Waited-for lanes that all hold early heads keep them through the events
+  // of the tags they skipped, so a wait for quiet lanes beside them only
+  // fills their queues. When two or more of them do, the wait ends.
+  assign outrun_heads = waiting & has & early & ~stray;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      absent   <= '0;
+      pressure <= 1'b0;
+      outrun   <= 1'b0;
+    end else begin
+      if (decide) begin
+        absent <= silent;
+      end
+      pressure <= (|pressing) && ({ones(pressing), 1'b0} >= {1'b0, ones(waiting & ~quiet)});
+      outrun   <= synced && !decide && ((waiting & has & ~outrun_heads) == '0) && (silent == quiet) &&
+                  (|(outrun_heads & (outrun_heads - 1'b1)));
+    end
+  end
+
+  // A lane that rejoined on a late head has no vote until it shows a usable
+  // head, so that its late head and one bad header elsewhere cannot move the
+  // expected tag back.
+  logic [NUM_LINKS-1:0] voters;
+  logic                 voters_present;
+  logic                 several;
+  logic                 outvoted;
+
+  assign voters         = waiting & ~probation;
+  assign voters_present = &(held | ~voters);
+  assign several        = |(voters & (voters - 1'b1));
+  assign any_far        = |(judged & voters & far & ~stray);
+  assign outvoted       = synced && several && voters_present &&
+                          (ones(judged & voters & far & ~stray) > ones(usable & voters));
+
+  // Late heads of waited-for lanes are discarded in a decision of their own,
   // and the event is built once every waited-for link shows a usable head or
   // times out. Building at once would leave a link that lags by one crossing
-  // late at every decision.
-  assign build       = decide && synced && (|usable) && !(|unusable);
-  assign cleanup     = decide && synced && (|usable) && (|unusable);
-  assign resync      = decide && !(synced && (|usable));
+  // late at every decision. Other bad heads go with the event, and so do late
+  // ones once the wait has expired. When far heads outnumber the usable ones
+  // among the voting lanes, the expected tag follows the far heads instead.
+  assign build       = decide && synced && (|usable) && !outvoted && (!(|blocking) || expired);
+  assign event_built = build;
+  assign cleanup     = decide && synced && (|usable) && !outvoted && (|blocking) && !expired;
+  assign resync      = decide && (!(synced && (|usable)) || outvoted);
   assign settle      = build || resync;
 
-  // Resynchronization outcome: follow the nearest far head, or the oldest
-  // head when every enabled lane holds a late one. Otherwise the late heads
-  // go and the expected tag stays.
+  // Bad heads of timed-out lanes are also swept out in cycles without a
+  // decision, so that a stale backlog drains faster than it arrives.
+  logic sweep;
+
+  assign sweep = !decide && synced && decision_ready && (|(judged & ~waiting & ~usable)) &&
+                 !scan_prime && !scan_age && !scan_pick && !scan_settle;
+
+  // Resynchronization outcome. The expected tag follows the nearest far head,
+  // or else the oldest late head, when every waited-for lane holds a bad head.
+  // A single waited-for lane must do so at two decisions in a row. Otherwise
+  // the late and far heads go and the expected tag stays, so that one stale
+  // header never moves it.
   logic                 follow;
   logic [NUM_LINKS-1:0] follow_mask;
-  logic                 drop_late;
+  logic                 drop_bad;
+  logic                 start_scan;
 
   always_comb begin
     follow      = 1'b0;
     follow_mask = '0;
-    drop_late   = 1'b0;
+    drop_bad    = 1'b0;
     if (!synced) begin
       follow_mask = judged & ~tag_error;
       follow      = |follow_mask;
-    end else if (any_far) begin
-      follow      = 1'b1;
-      follow_mask = judged & far;
-    end else if (all_heads) begin
-      follow      = |(judged & late);
-      follow_mask = judged & late;
+    end else if (voters_present && (several || armed || outvoted)) begin
+      follow_mask = judged & voters & ~stray & (any_far ? far : late);
+      follow      = |follow_mask;
+      drop_bad    = !follow;
     end else begin
-      drop_late   = 1'b1;
+      drop_bad    = 1'b1;
     end
   end
 
-  // Per-link outcome
+  // Per-link outcome. Only usable heads are written, so a stray head that
+  // matches is discarded with the event like any other bad head.
   logic [NUM_LINKS-1:0] write;
   logic [NUM_LINKS-1:0] discard;
   logic [NUM_LINKS-1:0] event_flag;
@@ -243,32 +415,75 @@
     discard    = '0;
     event_flag = '0;
     if (build) begin
-      write      = judged & match;
-      event_flag = missing | (judged & early) | (enable_now & pending_flag) |
+      write      = usable & match;
+      discard    = unusable;
+      event_flag = missing | (judged & early) | unusable | (enable_now & pending_flag) |
                    (write & (head_cut | head_loss));
     end else if (cleanup) begin
       discard    = unusable;
     end else if (resync) begin
-      discard    = judged & (tag_error | (drop_late ? late : '0));
+      discard    = judged & (tag_error | stray | (drop_bad ? (late | far) : '0));
+    end else if (sweep) begin
+      discard    = judged & ~waiting & ~usable;
     end
   end
 
   assign consume = write | discard;
 
-  // Timed-out lanes and the allocation timer
-  logic [7:0] timer_next;
+  // Timed-out lanes and the allocation timer. A decision that builds an event
+  // times out the lanes it went without. So does the second decision in a
+  // row on the timer or pressure that finds no usable head and at least as
+  // many bad heads as silent lanes, so that a dead lane cannot hold off a
+  // resynchronization. A near late head with a newer header behind it lets a
+  // trailing lane be waited for again, but only while some waited-for lane
+  // holds no queued header, since a backlog makes every lagging head look
+  // near.
+  logic [7:0]           timer_next;
+  logic                 cut_off;
+  logic [NUM_LINKS-1:0] rejoin;
+
+  logic                 lone_bad;
+  logic [NUM_LINKS-1:0] cut_lanes;
+
+  assign lone_bad  = synced && !(|usable) && !all_present &&
+                     (ones(unusable & next_newer) >= ones(waiting & ~held));
+  assign cut_off   = build || (bad_wait && lone_bad);
+  assign cut_lanes = (waiting & ~held & ~early_wait) |
+                     (build ? blocking | (judged & waiting & late & ~near & ~blocking) : '0);
+  assign rejoin  = caught_up ? timed_out & judged & near & next_newer : '0;
 
   assign timer_next = timer + 1'b1;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       timed_out     <= '0;
+      probation     <= '0;
+      ahead         <= '0;
+      far_gone      <= '0;
+      armed         <= 1'b0;
+      bad_wait      <= 1'b0;
       pending_flag  <= '0;
       timer         <= '0;
       timer_expired <= 1'b0;
     end else begin
+      ahead <= (ahead | ({NUM_LINKS{synced}} & has & early & ~has_next)) & ~consume & ~flush;
+
       if (decide) begin
-        timed_out <= (out_now | ~enable_now | (waiting & ~has)) & ~usable;
+        timed_out <= (out_now | ~enable_now | (cut_off ? cut_lanes : '0)) & ~usable & ~rejoin;
+        probation <= (probation | rejoin) & ~usable & enable_now & ~(cut_off ? cut_lanes : '0);
+        armed     <= synced && !(|usable) && voters_present && !start_scan;
+        bad_wait  <= lone_bad;
+      end else if (sweep) begin
+        timed_out <= timed_out & ~rejoin;
+        probation <= probation | rejoin;
+      end
+
+      if (build) begin
+        far_gone <= (judged & waiting & far & ~stray) | far_kept;
+      end else if (cleanup) begin
+        far_gone <= far_gone | (judged & waiting & far & ~stray);
+      end else if (resync) begin
+        far_gone <= '0;
       end
 
       if (build) begin
@@ -281,7 +496,7 @@
       if (settle) begin
         timer         <= '0;
         timer_expired <= alloc_timeout == '0;
-      end else if ((|judged) && !all_present && (timer != 8'hFF)) begin
+      end else if ((|judged) && (!all_present || (|blocking)) && (timer != 8'hFF)) begin
         timer         <= timer_next;
         timer_expired <= timer_next >= alloc_timeout;
       end else begin
@@ -298,6 +513,8 @@
   logic [TAG_W:0]   window_sum_next;
   logic [TAG_W-1:0] window_end_same;
   logic [TAG_W-1:0] window_end_next;
+  logic [TAG_W:0]   window_sum_past;
+  logic [TAG_W-1:0] confirm_end_next;
 
   assign window_sum      = {1'b0, expected} + (TAG_W + 1)'(window);
   assign window_sum_next = window_sum + 1'b1;
@@ -306,6 +523,21 @@
   assign window_end_next = (window_sum_next >= (TAG_W + 1)'(ORBIT)) ?
                            TAG_W'(window_sum_next - (TAG_W + 1)'(ORBIT)) : window_sum_next[TAG_W-1:0];
 
+  // confirm_end is one past window_end, the same way
+  assign window_sum_past  = window_sum + 2'd2;
+  assign confirm_end_next = (window_sum_past >= (TAG_W + 1)'(ORBIT)) ?
+                            TAG_W'(window_sum_past - (TAG_W + 1)'(ORBIT)) : window_sum_past[TAG_W-1:0];
+
+  // keep_end lies KEEP crossings past expected, the same way
+  logic [TAG_W:0]   keep_sum;
+  logic [TAG_W-1:0] keep_end_same;
+  logic [TAG_W-1:0] keep_end_next;
+
+  assign keep_sum      = {1'b0, expected} + (TAG_W + 1)'(KEEP);
+  assign keep_end_same = (keep_sum >= (TAG_W + 1)'(ORBIT)) ?
+                         TAG_W'(keep_sum - (TAG_W + 1)'(ORBIT)) : keep_sum[TAG_W-1:0];
+  assign keep_end_next = (keep_end == LAST_TAG) ? '0 : keep_end + 1'b1;
+
   // origin steps with expected at each build, and is recomputed from expected
   // in the cycles without one, which always follow a jump of expected
   logic [TAG_W-1:0] origin_same;
@@ -314,6 +546,28 @@
   assign origin_same = (expected >= TAG_W'(HALF)) ? expected - TAG_W'(HALF) : expected + TAG_W'(HALF);
   assign origin_next = (origin == LAST_TAG) ? '0 : origin + 1'b1;
 
+  // The reach of a late head is P - 1 crossings, and no more than a wait that
+  // the allocation timer lets pass, (ALLOC_TIMEOUT - 1) / 3 crossings.
+  logic [SPAN_W-1:0] span;
+  logic [7:0]        third;
+  logic [TAG_W-1:0]  reach_same;
+  logic [TAG_W-1:0]  reach_next;
+
+  assign third      = (alloc_timeout == '0) ? '0 : 8'((16'(alloc_timeout - 8'd1) * 16'd171) >> 9);
+  assign reach_same = (expected >= TAG_W'(span)) ? expected - TAG_W'(span) :
+                      expected + TAG_W'(ORBIT) - TAG_W'(span);
+  assign reach_next = (reach == LAST_TAG) ? '0 : reach + 1'b1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      span <= SPAN_W'(REACH);
+    end else if (third > 8'(REACH)) begin
+      span <= SPAN_W'(REACH);
+    end else begin
+      span <= SPAN_W'(third);
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Resynchronization
   // ---------------------------------------------------------------------------
@@ -329,7 +583,6 @@
   // distance from the reference does, because the followed heads span less
   // than half an orbit.
   logic [TAG_W-1:0]     reference_tag;
-  logic                 start_scan;
   logic [NUM_LINKS-1:0] scan_mask;
   logic [NUM_LINKS-1:0] scan_same;
   logic                 uniform;
@@ -418,11 +671,17 @@
       scan_mask   <= '0;
       expected    <= '0;
       window_end  <= TAG_W'(32);
+      keep_end    <= TAG_W'(KEEP);
+      confirm_end <= TAG_W'(33);
       origin      <= TAG_W'(HALF);
+      reach       <= TAG_W'(ORBIT - REACH);
       synced      <= 1'b0;
     end else begin
       window_end  <= build ? window_end_next : window_end_same;
+      keep_end    <= build ? keep_end_next : keep_end_same;
+      confirm_end <= build ? confirm_end_next : window_end_next;
       origin      <= build ? origin_next : origin_same;
+      reach       <= build ? reach_next : reach_same;
       scan_prime  <= start_scan;
       scan_age    <= scan_prime && !uniform;
       scan_pick   <= scan_age;
@@ -472,6 +731,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .in_valid       (dec_load),
+    .in_load        (|judged),
     .in_ready       (decision_ready),
     .in_event       (build),
     .in_tag         (expected),
@@ -479,7 +739,7 @@
     .in_discard     (discard),
     .in_flag        (event_flag),
     .in_count       (head_count),
-    .in_length_mask (judged & match),
+    .in_length_mask (usable & match),
     .out_valid      (res_valid),
     .out_ready      (go),
     .busy           (sum_busy),
@@ -616,9 +876,9 @@
       status_ring_full <= 1'b0;
     end else begin
       for (int i = 0; i < NUM_LINKS; i++) begin
-        link_status[i][0] <= discard[i] && (tag_error[i] || far[i]);
+        link_status[i][0] <= discard[i] && (tag_error[i] || far[i] || stray[i]);
         link_status[i][1] <= discard[i] && late[i];
-        link_status[i][2] <= build && (missing[i] || (judged[i] && early[i]));
+        link_status[i][2] <= build && (missing[i] || (judged[i] && !match[i]));
       end
       status_resync    <= (scan_prime && uniform) || scan_pick;
       status_ring_full <= res_valid && res_event && !fit;
@@ -667,6 +927,15 @@
     expected <= LAST_TAG);
 
   a_waited_present : assert property (@(posedge clk) disable iff (!rst_n)
-    build && !expired |-> (waiting & ~has) == '0);
+    build && !expired |-> (waiting & ~held & ~early_wait) == '0);
+
+  a_stray_discarded : assert property (@(posedge clk) disable iff (!rst_n)
+    decide && synced |-> (discard & judged & stray) == (judged & stray));
+
+  a_move_armed : assert property (@(posedge clk) disable iff (!rst_n)
+    start_scan && synced |-> voters_present && (several || armed));
+
+  a_probation_waited : assert property (@(posedge clk) disable iff (!rst_n)
+    (probation & timed_out) == '0);
 
 endmodule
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
--- a/rtl/evb_derand_fifo.sv
+++ b/rtl/evb_derand_fifo.sv
@@ -5,7 +5,8 @@
 module evb_derand_fifo
   import evb_pkg::*;
 #(
-  parameter int DEPTH = 12
+  parameter int DEPTH    = 12,
+  parameter int PRESSURE = 2 * DEPTH - 2
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
@@ -39,10 +40,11 @@
   typedef logic [HALF_W-1:0]    half_t;
   typedef logic [HDR_PTR_W-1:0] header_ptr_t;
 
-  // DEPTH must be even (6, 8, 10 or 12) because the two heads are read from
-  // opposite banks of DEPTH/2 rows each.
-  if (DEPTH % 2 != 0 || DEPTH < 6 || DEPTH > 12) begin : g_depth_check
-    $error("evb_derand_fifo: DEPTH must be 6, 8, 10 or 12");
+  // DEPTH must be even because the two heads are read from opposite banks
+  // of DEPTH/2 rows each. Below 8 the pressure level is too low for the
+  // lags that the interface promises.
+  if (DEPTH % 2 != 0 || DEPTH < 8 || DEPTH > 12) begin : g_depth_check
+    $error("evb_derand_fifo: DEPTH must be 8, 10 or 12");
   end
 
   function automatic half_t half_step(input half_t ptr);
@@ -229,7 +231,36 @@
   // Pointers and count
   // --------------------------------------------------------------------------
 
-  assign header_count_next = header_count + HDR_CNT_W'(header_push) - HDR_CNT_W'(header_pop);
+  // The pop comes late in the cycle from the allocator's decision, so the
+  // count and flags for each outcome are formed ahead and the push and pop
+  // only select among them.
+  logic [HDR_CNT_W-1:0] header_count_up;
+  logic [HDR_CNT_W-1:0] header_count_down;
+  logic                 header_full_next;
+  logic                 header_high_next;
+
+  assign header_count_up   = header_count + 1'b1;
+  assign header_count_down = header_count - 1'b1;
+
+  always_comb begin
+    case ({header_push, header_pop})
+      2'b10: begin
+        header_count_next = header_count_up;
+        header_full_next  = header_count_up == HDR_CNT_W'(HEADERS);
+        header_high_next  = header_count_up >= HDR_CNT_W'(PRESSURE);
+      end
+      2'b01: begin
+        header_count_next = header_count_down;
+        header_full_next  = 1'b0;
+        header_high_next  = header_count_down >= HDR_CNT_W'(PRESSURE);
+      end
+      default: begin
+        header_count_next = header_count;
+        header_full_next  = header_full;
+        header_high_next  = header_high;
+      end
+    endcase
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -252,8 +283,8 @@
         header_rd_ptr <= header_step(header_rd_ptr);
       end
       header_count <= header_count_next;
-      header_full  <= header_count_next == HDR_CNT_W'(HEADERS);
-      header_high  <= header_count_next >= HDR_CNT_W'(HEADERS - 2);
+      header_full  <= header_full_next;
+      header_high  <= header_high_next;
     end
   end
 
@@ -286,7 +317,7 @@
     else $error("header full flag out of step with the count");
 
   a_header_high_flag : assert property (@(posedge clk) disable iff (!rst_n)
-    header_high == (header_count >= HDR_CNT_W'(HEADERS - 2)))
+    header_high == (header_count >= HDR_CNT_W'(PRESSURE)))
     else $error("header high flag out of step with the count");
 
 endmodule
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
--- a/rtl/evb_link_decoder.sv
+++ b/rtl/evb_link_decoder.sv
@@ -24,7 +24,7 @@
   output logic               header_push,
   output logic [HDR_W-1:0]   header_entry,
   input  logic               header_full,
-  input  logic               header_pop,
+  input  logic               header_pop_early,
   output logic               frag_open,
   output logic [SEQ_W-1:0]   frag_seq,
   output logic               cfg_valid,
@@ -96,11 +96,15 @@
   logic word_drop;
   logic header_drop;
 
-  // A full queue still takes a push when an entry leaves it in the same
-  // cycle. The pops arrive late in the cycle, so they meet the full flags in
-  // the last gate before the push.
+  // A full FIFO still takes a push when a word leaves it in the same cycle.
+  // The word pops arrive late in the cycle, so they meet the full flag in
+  // the last gate before the push. The header side sees only the pop that
+  // registers decide, so that a decision's late pop does not reach the
+  // framing. The head register is full whenever the queue holds a header,
+  // so a full header queue takes no header, and a head that a decision
+  // takes frees an entry from the next cycle on.
   assign word_drop    = word_full & (word_pop == 2'd0);
-  assign header_drop  = header_full & ~header_pop;
+  assign header_drop  = header_full & ~header_pop_early;
 
   assign header_push  = is_header & ~header_drop;
   assign header_entry = {header_tag, header_kept, header_cut, prior_loss};
@@ -298,7 +302,7 @@
     else $error("channel word pushed into a full FIFO without a pop");
 
   a_header_room : assert property (@(posedge clk) disable iff (!rst_n)
-    header_push |-> !header_full || header_pop)
+    header_push |-> !header_full || header_pop_early)
     else $error("header pushed into a full header queue without a pop");
 
   a_seen_in_frag : assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/evb_occupancy.sv
+++ b/rtl/evb_occupancy.sv
@@ -10,6 +10,7 @@
 
    // Decision
    input  logic                               in_valid,
+   input  logic                               in_load,
    output logic                               in_ready,
    input  logic                               in_event,
    input  logic [TAG_W-1:0]                   in_tag,
@@ -112,9 +113,10 @@
     end
   end
 
-  // Fields qualified by the valid bits carry no reset
+  // Fields qualified by the valid bits carry no reset. They load on in_load,
+  // a cheap superset of in_valid, to keep the decision out of their enables.
   always_ff @(posedge clk) begin
-    if (in_ready && in_valid) begin
+    if (in_ready && in_load) begin
       sum_tag   <= in_tag;
       sum_flag  <= in_flag;
       sum_count <= in_count;
@@ -205,4 +207,7 @@
   a_total : assert property (@(posedge clk) disable iff (!rst_n)
     out_valid && out_event |-> (out_total == direct_total) && (out_offset[NUM_LINKS-1] == direct_offset7));
 
+  a_load_covers_valid : assert property (@(posedge clk) disable iff (!rst_n)
+    in_valid |-> in_load);
+
 endmodule
--- a/rtl/evb_pkg.sv
+++ b/rtl/evb_pkg.sv
@@ -23,6 +23,11 @@
   localparam int COUNT_MAX   = 62;
   localparam int OUT_ENTRIES = 7;
 
+  // The pressure level of a header queue is held at the depth-8 value, since
+  // deeper queues would let a lagging long fragment into the eight in-flight
+  // events and stop the decisions behind it.
+  localparam int PRESSURE_MAX = 14;
+
   // Link word types
   localparam logic [1:0] TYPE_IDLE    = 2'b00;
   localparam logic [1:0] TYPE_HEADER  = 2'b01;
@@ -40,10 +45,12 @@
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
--- a/rtl/evb_queue.sv
+++ b/rtl/evb_queue.sv
@@ -14,6 +14,8 @@
    input  logic             pop,
    output logic             valid,
    output logic [WIDTH-1:0] head,
+   output logic             second_valid,
+   output logic [WIDTH-1:0] second,
    output logic             full);
 
   // ---------------------------------------------------------------------------
@@ -49,7 +51,9 @@
   // down by one, and a push lands in the first entry left empty.
   logic [WIDTH-1:0] entry [DEPTH];
 
-  assign head = entry[0];
+  assign head         = entry[0];
+  assign second_valid = filled[1];
+  assign second       = entry[1];
 
   for (genvar k = 0; k < DEPTH; k++) begin : g_entry
     logic             shift_in;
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
--- a/rtl/evb_scatter_lane.sv
+++ b/rtl/evb_scatter_lane.sv
@@ -66,8 +66,10 @@
     .push_data (assign_data),
     .pop       (queue_pop),
     .valid     (queue_valid),
-    .head      (queue_head),
-    .full      (assign_full)
+    .head         (queue_head),
+    .second_valid (),
+    .second       (),
+    .full         (assign_full)
   );
 
   // ---------------------------------------------------------------------------
--- a/rtl/evb_write_path.sv
+++ b/rtl/evb_write_path.sv
@@ -4,6 +4,7 @@
 
 module evb_write_path
   import evb_pkg::*;
+  #(parameter int PRESSURE = PRESSURE_MAX)
   (input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   scan_en,
@@ -12,6 +13,7 @@
    input  logic [NUM_LINKS-1:0]                   header_valid,
    input  logic [NUM_LINKS-1:0][HDR_W-1:0]        header_head,
    output logic [NUM_LINKS-1:0]                   header_pop,
+   output logic [NUM_LINKS-1:0]                   header_pop_early,
    input  logic [NUM_LINKS-1:0]                   header_high,
 
    // Channel-word FIFOs and decoders
@@ -29,6 +31,7 @@
    output logic [NUM_LINKS-1:0]                   flush,
    output logic [NUM_LINKS-1:0][6:0]              link_status_set,
    output logic [3:0]                             status_set,
+   output logic                                   event_built,
 
    // Readout
    input  logic [PTR_W-1:0]                       rd_ptr,
@@ -71,13 +74,16 @@
   // Allocator
   // ---------------------------------------------------------------------------
 
-  evb_allocator u_allocator (
+  evb_allocator #(
+    .PRESSURE (PRESSURE)
+  ) u_allocator (
     .clk              (clk),
     .rst_n            (rst_n),
     .scan_en          (scan_en),
     .header_valid     (header_valid),
     .header_head      (header_head),
     .header_pop       (header_pop),
+    .header_pop_early (header_pop_early),
     .header_high      (header_high),
     .link_enable      (link_enable),
     .tag_window       (tag_window),
@@ -86,6 +92,7 @@
     .link_status      (link_status),
     .status_resync    (status_resync),
     .status_ring_full (status_ring_full),
+    .event_built      (event_built),
     .rd_ptr           (rd_ptr),
     .retire_valid     (retire_valid),
     .retire_end       (retire_end),
