// ----------------------------------------------------------------------------
// evb_allocator.sv : tag alignment, ring reservation and completion
// ----------------------------------------------------------------------------

module evb_allocator
  import evb_pkg::*;
  #(localparam int ASSIGN_W = 1 + EVID_W + ADDR_W + COUNT_W,
    localparam int SUM_W    = 8)
  (input  logic                               clk,
   input  logic                               rst_n,
   input  logic                               scan_en,

   // Header queues
   input  logic [NUM_LINKS-1:0]               header_valid,
   input  logic [NUM_LINKS-1:0][HDR_W-1:0]    header_head,
   output logic [NUM_LINKS-1:0]               header_pop,
   input  logic [NUM_LINKS-1:0]               header_high,

   // Configuration and status
   input  logic [7:0]                         link_enable,
   input  logic [7:0]                         tag_window,
   input  logic [7:0]                         alloc_timeout,
   output logic [NUM_LINKS-1:0]               flush,
   output logic [NUM_LINKS-1:0][2:0]          link_status,
   output logic                               status_resync,
   output logic                               status_ring_full,

   // Readout
   input  logic [PTR_W-1:0]                   rd_ptr,
   output logic                               retire_valid,
   output logic [PTR_W-1:0]                   retire_end,

   // Lanes
   output logic [NUM_LINKS-1:0]               assign_push,
   output logic [NUM_LINKS-1:0][ASSIGN_W-1:0] assign_data,
   input  logic [NUM_LINKS-1:0]               assign_full,
   input  logic [NUM_LINKS-1:0]               lane_idle,
   input  logic [NUM_LINKS-1:0]               done_valid,
   input  logic [NUM_LINKS-1:0][EVID_W-1:0]   done_evid,
   input  logic [NUM_LINKS-1:0]               done_flag,
   output logic                               hdr_valid,
   output logic [ADDR_W-1:0]                  hdr_addr,
   output logic [63:0]                        hdr_data,
   input  logic                               hdr_take,
   input  logic                               hdr_done);

  localparam logic [TAG_W-1:0] LAST_TAG = TAG_W'(ORBIT - 1);
  localparam int               HALF     = ORBIT / 2;
  localparam logic [PTR_W-1:0] RING     = PTR_W'(2048);

  // ---------------------------------------------------------------------------
  // Enables and queue pressure
  // ---------------------------------------------------------------------------

  // The enables and the window are registered here because the configuration
  // block is far away. The extra cycle still meets the four-cycle rule for enable changes.
  // A nearly full header queue times out the lanes without a head at once,
  // because the timer restarts at every decision and never sees a slow lag.
  logic [NUM_LINKS-1:0] enable_now;
  logic [7:0]           window;
  logic                 pressure;
  logic [NUM_LINKS-1:0] pipe_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_now <= '1;
      window     <= 8'd32;
      pressure   <= 1'b0;
    end else begin
      enable_now <= link_enable;
      window     <= tag_window;
      pressure   <= |(enable_now & has & header_high);
    end
  end

  // ---------------------------------------------------------------------------
  // Head registers, two per link
  // ---------------------------------------------------------------------------

  // The decision looks at registered heads only. Two entries let a link give
  // a head every cycle while header_pop depends on registers alone.
  logic [NUM_LINKS-1:0]            has;
  logic [NUM_LINKS-1:0][HDR_W-1:0] head;
  logic [NUM_LINKS-1:0]            head_full;
  logic [NUM_LINKS-1:0]            consume;

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_head
    evb_queue #(.WIDTH(HDR_W), .DEPTH(2)) u_head (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (flush[i]),
      .push      (header_pop[i]),
      .push_data (header_head[i]),
      .pop       (consume[i]),
      .valid     (has[i]),
      .head      (head[i]),
      .full      (head_full[i])
    );
  end

  assign header_pop = header_valid & ~head_full & ~flush;

  // ---------------------------------------------------------------------------
  // Head classification
  // ---------------------------------------------------------------------------

  logic [TAG_W-1:0] expected;
  logic [TAG_W-1:0] origin;
  logic [TAG_W-1:0] window_end;
  logic             window_wraps;
  logic             late_wraps;
  logic             synced;

  // Classes come from range compares against registered bounds. The window
  // runs from expected + 1 to window_end, and late heads lie from origin, half
  // an orbit away, up to expected - 1.
  assign window_wraps = window_end < expected;
  assign late_wraps   = origin > expected;

  logic [NUM_LINKS-1:0][TAG_W-1:0]   head_tag;
  logic [NUM_LINKS-1:0][COUNT_W-1:0] head_count;
  logic [NUM_LINKS-1:0]              head_cut;
  logic [NUM_LINKS-1:0]              head_loss;
  logic [NUM_LINKS-1:0]              tag_error;
  logic [NUM_LINKS-1:0]              match;
  logic [NUM_LINKS-1:0]              early;
  logic [NUM_LINKS-1:0]              late;
  logic [NUM_LINKS-1:0]              far;

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      logic           above;
      logic           below;
      logic           inside_end;
      logic           from_origin;

      {head_tag[i], head_count[i], head_cut[i], head_loss[i]} = head[i];

      above       = head_tag[i] > expected;
      below       = head_tag[i] < expected;
      inside_end  = head_tag[i] <= window_end;
      from_origin = head_tag[i] >= origin;

      tag_error[i] = head_tag[i] > LAST_TAG;
      match[i]     = !tag_error[i] && !above && !below;
      early[i]     = !tag_error[i] && (window_wraps ? (above || inside_end) : (above && inside_end));
      late[i]      = !tag_error[i] && (late_wraps ? (from_origin || below) : (from_origin && below));
      far[i]       = !tag_error[i] && !match[i] && !early[i] && !late[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  logic [NUM_LINKS-1:0] timed_out;
  logic [NUM_LINKS-1:0] pending_flag;
  logic [7:0]           timer;
  logic                 timer_expired;
  logic                 scan_prime;
  logic                 scan_age;
  logic                 scan_pick;
  logic                 scan_settle;
  logic                 decision_ready;

  logic                 all_out;
  logic [NUM_LINKS-1:0] out_now;
  logic [NUM_LINKS-1:0] judged;
  logic [NUM_LINKS-1:0] waiting;
  logic [NUM_LINKS-1:0] usable;
  logic [NUM_LINKS-1:0] unusable;
  logic [NUM_LINKS-1:0] missing;
  logic                 all_present;
  logic                 all_heads;
  logic                 any_far;
  logic                 expired;
  logic                 decide;
  logic                 build;
  logic                 cleanup;
  logic                 resync;
  logic                 settle;

  // A lane is timed out from the decision at which its link was disabled, so
  // a link enabled again joins only with a usable head. When every enabled
  // lane is out, all of them are waited for again.
  assign all_out     = &(timed_out | ~enable_now);
  assign out_now     = all_out ? (timed_out & ~enable_now) : timed_out;

  assign judged      = enable_now & has;
  assign waiting     = enable_now & ~out_now;
  assign usable      = judged & (match | early);
  assign unusable    = judged & ~usable;
  assign missing     = enable_now & ~has;
  assign all_present = &(has | ~waiting);
  assign all_heads   = &(has | ~enable_now);
  assign any_far     = |(judged & far);
  assign expired     = timer_expired || pressure;
  assign decide      = (|judged) && (all_present || expired) && decision_ready &&
                       !scan_prime && !scan_age && !scan_pick && !scan_settle;

  // Late, far and erroneous heads are discarded in a decision of their own,
  // and the event is built once every waited-for link shows a usable head or
  // times out. Building at once would leave a link that lags by one crossing
  // late at every decision.
  assign build       = decide && synced && (|usable) && !(|unusable);
  assign cleanup     = decide && synced && (|usable) && (|unusable);
  assign resync      = decide && !(synced && (|usable));
  assign settle      = build || resync;

  // Resynchronization outcome: follow the nearest far head, or the oldest
  // head when every enabled lane holds a late one. Otherwise the late heads
  // go and the expected tag stays.
  logic                 follow;
  logic [NUM_LINKS-1:0] follow_mask;
  logic                 drop_late;

  always_comb begin
    follow      = 1'b0;
    follow_mask = '0;
    drop_late   = 1'b0;
    if (!synced) begin
      follow_mask = judged & ~tag_error;
      follow      = |follow_mask;
    end else if (any_far) begin
      follow      = 1'b1;
      follow_mask = judged & far;
    end else if (all_heads) begin
      follow      = |(judged & late);
      follow_mask = judged & late;
    end else begin
      drop_late   = 1'b1;
    end
  end

  // Per-link outcome
  logic [NUM_LINKS-1:0] write;
  logic [NUM_LINKS-1:0] discard;
  logic [NUM_LINKS-1:0] event_flag;

  always_comb begin
    write      = '0;
    discard    = '0;
    event_flag = '0;
    if (build) begin
      write      = judged & match;
      event_flag = missing | (judged & early) | (enable_now & pending_flag) |
                   (write & (head_cut | head_loss));
    end else if (cleanup) begin
      discard    = unusable;
    end else if (resync) begin
      discard    = judged & (tag_error | (drop_late ? late : '0));
    end
  end

  assign consume = write | discard;

  // Timed-out lanes and the allocation timer
  logic [7:0] timer_next;

  assign timer_next = timer + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timed_out     <= '0;
      pending_flag  <= '0;
      timer         <= '0;
      timer_expired <= 1'b0;
    end else begin
      if (decide) begin
        timed_out <= (out_now | ~enable_now | (waiting & ~has)) & ~usable;
      end

      if (build) begin
        pending_flag <= pending_flag & ~enable_now & ~flush;
      end else begin
        pending_flag <= (pending_flag | discard) & ~flush;
      end

      // The compare is registered to keep it out of the decision
      if (settle) begin
        timer         <= '0;
        timer_expired <= alloc_timeout == '0;
      end else if ((|judged) && !all_present && (timer != 8'hFF)) begin
        timer         <= timer_next;
        timer_expired <= timer_next >= alloc_timeout;
      end else begin
        timer_expired <= timer >= alloc_timeout;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Expected tag, window end and origin
  // ---------------------------------------------------------------------------

  logic [TAG_W:0]   window_sum;
  logic [TAG_W:0]   window_sum_next;
  logic [TAG_W-1:0] window_end_same;
  logic [TAG_W-1:0] window_end_next;

  assign window_sum      = {1'b0, expected} + (TAG_W + 1)'(window);
  assign window_sum_next = window_sum + 1'b1;
  assign window_end_same = (window_sum >= (TAG_W + 1)'(ORBIT)) ?
                           TAG_W'(window_sum - (TAG_W + 1)'(ORBIT)) : window_sum[TAG_W-1:0];
  assign window_end_next = (window_sum_next >= (TAG_W + 1)'(ORBIT)) ?
                           TAG_W'(window_sum_next - (TAG_W + 1)'(ORBIT)) : window_sum_next[TAG_W-1:0];

  // origin steps with expected at each build, and is recomputed from expected
  // in the cycles without one, which always follow a jump of expected
  logic [TAG_W-1:0] origin_same;
  logic [TAG_W-1:0] origin_next;

  assign origin_same = (expected >= TAG_W'(HALF)) ? expected - TAG_W'(HALF) : expected + TAG_W'(HALF);
  assign origin_next = (origin == LAST_TAG) ? '0 : origin + 1'b1;

  // ---------------------------------------------------------------------------
  // Resynchronization
  // ---------------------------------------------------------------------------

  // The decision takes the head of the lowest-numbered followed link as the
  // new expected tag, and the next cycle lets origin and window end follow it.
  // In that cycle the other followed heads are compared with it, and when
  // they all carry the same tag the resynchronization is over. Only mixed
  // heads need the search for the oldest: each link's age, its distance from
  // origin, is registered, a three-level minimum picks the new expected tag,
  // and one more cycle lets the bounds follow. No decision is taken in these
  // cycles, so the heads do not move. The age orders heads as their signed
  // distance from the reference does, because the followed heads span less
  // than half an orbit.
  logic [TAG_W-1:0]     reference_tag;
  logic                 start_scan;
  logic [NUM_LINKS-1:0] scan_mask;
  logic [NUM_LINKS-1:0] scan_same;
  logic                 uniform;

  assign start_scan = resync && follow;

  always_comb begin
    reference_tag = '0;
    for (int i = NUM_LINKS - 1; i >= 0; i--) begin
      if (follow_mask[i]) begin
        reference_tag = head_tag[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      scan_same[i] = !(scan_mask[i] && has[i]) || (head_tag[i] == expected);
    end
  end

  assign uniform = &scan_same;

  // Ages, with the largest value for a link outside the mask
  logic [NUM_LINKS-1:0][TAG_W:0]   age_diff;
  logic [NUM_LINKS-1:0][TAG_W-1:0] age_next;
  logic [NUM_LINKS-1:0][TAG_W-1:0] age;

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      age_diff[i] = {1'b0, head_tag[i]} - {1'b0, origin};
      if (!(scan_mask[i] && has[i])) begin
        age_next[i] = '1;
      end else if (age_diff[i][TAG_W]) begin
        age_next[i] = age_diff[i][TAG_W-1:0] + TAG_W'(ORBIT);
      end else begin
        age_next[i] = age_diff[i][TAG_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_age) begin
      age <= age_next;
    end
  end

  // Oldest head, lower link first on equal ages
  logic [3:0][TAG_W-1:0] pair_age;
  logic [3:0][TAG_W-1:0] pair_tag;
  logic [1:0][TAG_W-1:0] quad_age;
  logic [1:0][TAG_W-1:0] quad_tag;
  logic [TAG_W-1:0]      oldest_tag;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (age[2*k+1] < age[2*k]) begin
        pair_age[k] = age[2*k+1];
        pair_tag[k] = head_tag[2*k+1];
      end else begin
        pair_age[k] = age[2*k];
        pair_tag[k] = head_tag[2*k];
      end
    end

    for (int k = 0; k < 2; k++) begin
      if (pair_age[2*k+1] < pair_age[2*k]) begin
        quad_age[k] = pair_age[2*k+1];
        quad_tag[k] = pair_tag[2*k+1];
      end else begin
        quad_age[k] = pair_age[2*k];
        quad_tag[k] = pair_tag[2*k];
      end
    end

    oldest_tag = (quad_age[1] < quad_age[0]) ? quad_tag[1] : quad_tag[0];
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_prime  <= 1'b0;
      scan_age    <= 1'b0;
      scan_pick   <= 1'b0;
      scan_settle <= 1'b0;
      scan_mask   <= '0;
      expected    <= '0;
      window_end  <= TAG_W'(32);
      origin      <= TAG_W'(HALF);
      synced      <= 1'b0;
    end else begin
      window_end  <= build ? window_end_next : window_end_same;
      origin      <= build ? origin_next : origin_same;
      scan_prime  <= start_scan;
      scan_age    <= scan_prime && !uniform;
      scan_pick   <= scan_age;
      scan_settle <= scan_pick;

      if (build) begin
        expected <= (expected == LAST_TAG) ? '0 : expected + 1'b1;
      end

      if (start_scan) begin
        expected  <= reference_tag;
        scan_mask <= follow_mask;
      end

      if (scan_prime && uniform) begin
        synced <= 1'b1;
      end

      if (scan_pick) begin
        expected <= oldest_tag;
        synced   <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lengths and offsets
  // ---------------------------------------------------------------------------

  logic dec_load;

  assign dec_load = build || (|discard);

  logic                              res_valid;
  logic                              res_event;
  logic [TAG_W-1:0]                  res_tag;
  logic [NUM_LINKS-1:0]              res_write;
  logic [NUM_LINKS-1:0]              res_discard;
  logic [NUM_LINKS-1:0]              res_flag;
  logic [NUM_LINKS-1:0][COUNT_W-1:0] res_count;
  logic [NUM_LINKS-1:0][SUM_W-1:0]   res_offset;
  logic [SUM_W-1:0]                  res_total;
  logic                              go;
  logic [NUM_LINKS-1:0]              sum_busy;

  evb_occupancy u_occupancy (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (dec_load),
    .in_ready       (decision_ready),
    .in_event       (build),
    .in_tag         (expected),
    .in_write       (write),
    .in_discard     (discard),
    .in_flag        (event_flag),
    .in_count       (head_count),
    .in_length_mask (judged & match),
    .out_valid      (res_valid),
    .out_ready      (go),
    .busy           (sum_busy),
    .out_event      (res_event),
    .out_tag        (res_tag),
    .out_write      (res_write),
    .out_discard    (res_discard),
    .out_flag       (res_flag),
    .out_count      (res_count),
    .out_offset     (res_offset),
    .out_total      (res_total)
  );

  // ---------------------------------------------------------------------------
  // Ring reservation
  // ---------------------------------------------------------------------------

  // room is the free space left after the last reservation, registered so
  // that the loop holds one compare. rd_ptr comes from a register of the
  // readout, and a value one cycle old only underestimates the room.
  logic [PTR_W-1:0]      write_base;
  logic [PTR_W-1:0]      write_base_next;
  logic [PTR_W-1:0]      room;
  logic                  fit;
  logic                  entry_free;
  logic                  queues_ok;
  logic                  alloc;
  logic [EVID_W-1:0]     alloc_evid;
  logic [NUM_LINKS-1:0]  assigned;

  assign assigned        = res_write | res_discard;
  assign fit             = PTR_W'(res_total) <= room;
  assign queues_ok       = !(|(assigned & assign_full));
  assign go              = res_valid && queues_ok && (!res_event || (fit && entry_free));
  assign alloc           = go && res_event;
  assign write_base_next = alloc ? write_base + PTR_W'(res_total) : write_base;

  // Both candidates of the room are formed ahead of the allocation, which
  // only selects one.
  logic [PTR_W-1:0] room_kept;
  logic [PTR_W-1:0] room_taken;

  assign room_kept  = RING - write_base + rd_ptr;
  assign room_taken = room_kept - PTR_W'(res_total);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_base <= '0;
      room       <= RING;
    end else begin
      write_base <= write_base_next;
      room       <= alloc ? room_taken : room_kept;
    end
  end

  // Assignments
  logic [NUM_LINKS-1:0][LEN_W-1:0] res_len;

  always_comb begin
    for (int i = 0; i < NUM_LINKS; i++) begin
      logic [ADDR_W-1:0] start;

      start          = write_base[ADDR_W-1:0] + 1'b1 + ADDR_W'(res_offset[i]);
      assign_push[i] = go && assigned[i];
      assign_data[i] = {res_discard[i], alloc_evid, start, res_count[i]};
      res_len[i]     = res_write[i] ? res_count[i][COUNT_W-1:1] + LEN_W'(res_count[i][0]) : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // In-flight events
  // ---------------------------------------------------------------------------

  evb_event_table u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .alloc        (alloc),
    .alloc_tag    (res_tag),
    .alloc_len    (res_len),
    .alloc_total  (res_total),
    .alloc_flag   (res_flag),
    .entry_free   (entry_free),
    .alloc_evid   (alloc_evid),
    .done_valid   (done_valid),
    .done_evid    (done_evid),
    .done_flag    (done_flag),
    .hdr_valid    (hdr_valid),
    .hdr_addr     (hdr_addr),
    .hdr_data     (hdr_data),
    .hdr_take     (hdr_take),
    .hdr_done     (hdr_done),
    .retire_valid (retire_valid),
    .retire_end   (retire_end)
  );

  // ---------------------------------------------------------------------------
  // Flush of disabled links
  // ---------------------------------------------------------------------------

  // A link is flushed only once no stage holds a head or assignment of it.
  // The enable it had at the last decision decides, since a disable takes
  // effect at a decision.
  logic [NUM_LINKS-1:0] enable_decided;
  logic [NUM_LINKS-1:0] enable_next;
  logic [NUM_LINKS-1:0] flush_ready;

  assign enable_next = decide ? enable_now : enable_decided;
  assign pipe_busy   = sum_busy |
                       ({NUM_LINKS{res_valid}} & assigned);

  // A rising enable ends the flush at once, so that no header accepted by the
  // decoder is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_decided <= '1;
      flush_ready    <= '0;
    end else begin
      enable_decided <= enable_next;
      flush_ready    <= ~enable_next & lane_idle & ~pipe_busy;
    end
  end

  assign flush = flush_ready & ~link_enable;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_status      <= '0;
      status_resync    <= 1'b0;
      status_ring_full <= 1'b0;
    end else begin
      for (int i = 0; i < NUM_LINKS; i++) begin
        link_status[i][0] <= discard[i] && (tag_error[i] || far[i]);
        link_status[i][1] <= discard[i] && late[i];
        link_status[i][2] <= build && (missing[i] || (judged[i] && early[i]));
      end
      status_resync    <= (scan_prime && uniform) || scan_pick;
      status_ring_full <= res_valid && res_event && !fit;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < NUM_LINKS; i++) begin : g_check
    // The bounds lag a jump of expected by one cycle, which no decision uses
    a_one_class : assert property (@(posedge clk) disable iff (!rst_n)
      has[i] && !scan_prime && !scan_settle |-> $onehot({tag_error[i], match[i], early[i], late[i], far[i]}));

    // The range compares must agree with the signed distance of the head
    logic [TAG_W:0] distance;

    assign distance = (head_tag[i] >= expected) ? {1'b0, head_tag[i]} - {1'b0, expected} :
                      {1'b0, head_tag[i]} + (TAG_W + 1)'(ORBIT) - {1'b0, expected};

    a_late_range : assert property (@(posedge clk) disable iff (!rst_n)
      has[i] && !tag_error[i] && !scan_prime && !scan_settle |-> late[i] == (distance >= (TAG_W + 1)'(HALF)));

    a_early_range : assert property (@(posedge clk) disable iff (!rst_n)
      has[i] && !tag_error[i] && !scan_prime && !scan_settle |->
      early[i] == ((distance != '0) && (distance <= (TAG_W + 1)'($past(window)))));
  end

  a_consume_head : assert property (@(posedge clk) disable iff (!rst_n)
    (consume & ~has) == '0);

  a_one_outcome : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({build, cleanup, resync}) && (decide == (build || cleanup || resync)));

  a_no_push_flushed : assert property (@(posedge clk) disable iff (!rst_n)
    (assign_push & flush) == '0);

  a_room : assert property (@(posedge clk) disable iff (!rst_n)
    (write_base - rd_ptr) <= RING);

  a_room_register : assert property (@(posedge clk) disable iff (!rst_n)
    room <= RING - (write_base - rd_ptr));

  a_expected_range : assert property (@(posedge clk) disable iff (!rst_n)
    expected <= LAST_TAG);

  a_waited_present : assert property (@(posedge clk) disable iff (!rst_n)
    build && !expired |-> (waiting & ~has) == '0);

endmodule
