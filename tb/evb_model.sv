// ----------------------------------------------------------------------------
// evb_model.sv : event builder origin model and scoreboard
// ----------------------------------------------------------------------------

package evb_model;

  import evb_pkg::*;

  // ==========================================================================
  // Model constants
  // ==========================================================================

  localparam int FIFO_DEPTH   = 8;
  localparam int HEADER_DEPTH = 2 * FIFO_DEPTH;
  localparam int PRESSURE     = 2 * FIFO_DEPTH - 2;

  // The allocator holds up to two popped heads of a link beyond its queue,
  // so the model's count of undecided heads runs up to two above the queue.
  localparam int HEADS_HELD   = 2;

  // Cycles from the pin edge of a header to the allocator edge that first
  // sees it at the head of its queue. The decision cycle is not visible at
  // the ports, so windows that hang on it are widened by the slack below.
  localparam int HEAD_LATENCY = 3;
  localparam int ENABLE_SLACK = 2;
  localparam int READ_SLACK   = 3;


  // ==========================================================================
  // Fragment as seen by one decoder
  // ==========================================================================

  class fragment;
    int          link;
    int          tag;
    int          count;
    int          target;
    int          received;
    int          push_cycle;
    bit          cut;
    bit          prior_loss;
    bit          closed_early;
    bit          may_drop;
    bit          discarded;
    logic [31:0] words[$];

    function int length();
      return (target + 1) / 2;
    endfunction

    function bit padded();
      return words.size() < target;
    endfunction
  endclass

  // ==========================================================================
  // Predicted output records
  // ==========================================================================

  class expected_event;
    int            tag;
    int            decide_cycle;
    int            length[NUM_LINKS];
    bit            flag[NUM_LINKS];
    bit            subset_ok[NUM_LINKS];
    bit            disabled_ok[NUM_LINKS];
    fragment       source[NUM_LINKS];

    function new(int tag_value, int cycle);
      tag          = tag_value;
      decide_cycle = cycle;
      for (int i = 0; i < NUM_LINKS; i++) begin
        length[i]      = 0;
        flag[i]        = 0;
        subset_ok[i]   = 0;
        disabled_ok[i] = 0;
        source[i]      = null;
      end
    endfunction
  endclass

  class expected_readback;
    int          address;
    int          request_cycle;
    logic [15:0] value;
    logic [15:0] mask;
    int          bunch_low;
    bit          bunch;
  endclass

  typedef struct {
    int          cycle;
    logic [4:0]  address;
    logic [15:0] data;
  } config_write_t;

  typedef struct {
    int         pin_cycle;
    logic [7:0] old_value;
    logic [7:0] new_value;
  } enable_change_t;

  // ==========================================================================
  // Predictor
  // ==========================================================================

  class evb_predictor;

    // ------------------------------------------------------------------------
    // Run state
    // ------------------------------------------------------------------------

    int  errors;
    int  reports;
    int  cycle;
    bit  loose;
    bit  [NUM_LINKS-1:0] allow_drop;
    int  dropped_words;
    int  flagged_fragments;
    int  events_checked;
    int  readbacks_checked;
    bit  verbose;
    int  report_limit;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [7:0]  link_enable;
    logic [7:0]  tag_window;
    logic [7:0]  alloc_timeout;
    logic [7:0]  frag_timeout;
    logic [5:0]  count_limit[NUM_LINKS];
    logic [3:0]  status;
    logic [3:0]  status_free;
    logic [6:0]  link_status[NUM_LINKS];
    logic [6:0]  link_status_free[NUM_LINKS];
    logic [7:0]  decoder_enable;
    config_write_t  pending_writes[$];
    enable_change_t enable_changes[$];

    // ------------------------------------------------------------------------
    // Bunch counter
    // ------------------------------------------------------------------------

    int  bunch_count;
    bit  bcr_seen;

    // ------------------------------------------------------------------------
    // Decoders and header queues
    // ------------------------------------------------------------------------

    fragment open_fragment[NUM_LINKS];
    int      quiet[NUM_LINKS];
    bit      loss_pending[NUM_LINKS];
    bit      framed[NUM_LINKS];
    fragment header_queue[NUM_LINKS][$];
    fragment by_tag[NUM_LINKS][int];

    // ------------------------------------------------------------------------
    // Allocator
    // ------------------------------------------------------------------------

    bit            first_decision;
    int            expected_tag;
    bit            timed_out[NUM_LINKS];
    int            timer;
    bit            pending_flag[NUM_LINKS];

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    expected_event    event_queue[$];
    expected_readback readback_queue[$];
    bit               seen_tag[int];
    bit               loose_tags[int];
    logic [7:0]       loose_missing;

    function new();
      errors            = 0;
      reports           = 0;
      cycle             = 0;
      loose             = 0;
      allow_drop        = '0;
      dropped_words     = 0;
      flagged_fragments = 0;
      events_checked    = 0;
      readbacks_checked = 0;
      report_limit      = 30;
      loose_missing     = 8'hFF;
      reset();
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string text);
      errors++;
      if (reports < report_limit) begin
        reports++;
        $display("MISMATCH cycle %0d: %s", cycle, text);
      end
    endfunction

    function void note(string text);
      $display("model cycle %0d: %s", cycle, text);
    endfunction

    // ========================================================================
    // Reset
    // ========================================================================

    function void reset();
      link_enable    = 8'hFF;
      tag_window     = 8'd32;
      alloc_timeout  = 8'd64;
      frag_timeout   = 8'd16;
      decoder_enable = 8'hFF;
      status         = '0;
      status_free    = '0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        count_limit[i]      = 6'd62;
        link_status[i]      = '0;
        link_status_free[i] = '0;
        open_fragment[i]    = null;
        quiet[i]            = 0;
        loss_pending[i]     = 0;
        framed[i]           = 0;
        header_queue[i].delete();
        by_tag[i].delete();
        timed_out[i]        = 0;
        pending_flag[i]     = 0;
      end
      pending_writes.delete();
      enable_changes.delete();
      bunch_count    = 0;
      bcr_seen       = 0;
      first_decision = 1;
      expected_tag   = 0;
      timer          = 0;
      event_queue.delete();
      readback_queue.delete();
      seen_tag.delete();
      loose_tags.delete();
    endfunction

    // ========================================================================
    // Tag arithmetic
    // ========================================================================

    function int tag_distance(int tag, int origin);
      int d;
      d = (tag - origin) % ORBIT;
      if (d < 0)
        d += ORBIT;
      if (d >= ORBIT / 2)
        d -= ORBIT;
      return d;
    endfunction

    function void set_link_status(int link, int bit_index);
      link_status[link][bit_index] = 1'b1;
    endfunction

    function void free_link_status(int link, int bit_index);
      link_status_free[link][bit_index] = 1'b1;
    endfunction

    // ========================================================================
    // Register file
    // ========================================================================

    function logic [15:0] register_value(logic [4:0] address);
      case (address) inside
        5'h00:         return {8'h0, link_enable};
        5'h01:         return {8'h0, tag_window};
        5'h02:         return {8'h0, alloc_timeout};
        5'h03:         return {8'h0, frag_timeout};
        5'h04:         return {12'h0, status};
        5'h05:         return {4'h0, bunch_count[11:0]};
        [5'h08:5'h0F]: return {10'h0, count_limit[address[2:0]]};
        [5'h10:5'h17]: return {9'h0, link_status[address[2:0]]};
        default:       return 16'h0;
      endcase
    endfunction

    function logic [15:0] register_free(logic [4:0] address);
      case (address) inside
        5'h04:         return {12'h0, status_free};
        [5'h10:5'h17]: return {9'h0, link_status_free[address[2:0]]};
        default:       return 16'h0;
      endcase
    endfunction

    function void apply_write(logic [4:0] address, logic [15:0] data);
      case (address) inside
        5'h00: begin
          link_enable    = data[7:0];
          decoder_enable = data[7:0];
        end
        5'h01: tag_window    = data[7:0];
        5'h02: alloc_timeout = data[7:0];
        5'h03: frag_timeout  = data[7:0];
        5'h04: begin
          status      = status & ~data[3:0];
          status_free = status_free & ~data[3:0];
        end
        [5'h08:5'h0F]: count_limit[address[2:0]] = (data[5:0] > 6'd62) ? 6'd62 : data[5:0];
        [5'h10:5'h17]: begin
          link_status[address[2:0]]      = link_status[address[2:0]] & ~data[6:0];
          link_status_free[address[2:0]] = link_status_free[address[2:0]] & ~data[6:0];
        end
        default: ;
      endcase
    endfunction

    function void read_request(logic [4:0] address);
      expected_readback record;
      if (readback_queue.size() != 0) begin
        status[1] = 1'b1;
        note($sformatf("read of 0x%02h dropped, one is pending", address));
        return;
      end
      record               = new();
      record.address       = address;
      record.request_cycle = cycle;
      record.value         = register_value(address);
      record.mask          = ~register_free(address);
      record.bunch         = (address == 5'h05);
      record.bunch_low     = bunch_count;
      readback_queue.push_back(record);
    endfunction

    // ========================================================================
    // Fast commands
    // ========================================================================

    function void bunch_edge(logic [3:0] code);
      if (code == FCMD_BCR) begin
        if (bcr_seen && bunch_count != ORBIT - 1)
          status[0] = 1'b1;
        bcr_seen    = 1;
        bunch_count = 0;
      end else begin
        bunch_count = (bunch_count + 1) % 4096;
      end
    endfunction

    // ========================================================================
    // Decoder
    // ========================================================================

    function void close_fragment(int link, bit early);
      fragment f;
      f = open_fragment[link];
      if (f == null)
        return;
      if (early) begin
        f.closed_early = 1;
        set_link_status(link, 6);
      end
      open_fragment[link] = null;
    endfunction

    function void push_header(int link, logic [31:0] word);
      fragment f;
      f            = new();
      f.link       = link;
      f.tag        = word[29:18];
      f.count      = word[17:12];
      f.target     = (f.count > count_limit[link]) ? count_limit[link] : f.count;
      f.cut        = f.count > count_limit[link];
      f.received   = 0;
      f.push_cycle = cycle;
      f.may_drop   = allow_drop[link];
      if (f.cut)
        set_link_status(link, 3);
      if (f.may_drop)
        free_link_status(link, 4);
      by_tag[link][f.tag] = f;
      if (verbose)
        note($sformatf("link %0d header tag %0d count %0d", link, f.tag, f.count));
      if (header_queue[link].size() >= HEADER_DEPTH && header_queue[link].size() < HEADER_DEPTH + HEADS_HELD)
        note($sformatf("link %0d holds %0d heads, a discard is free here", link, header_queue[link].size()));
      if (header_queue[link].size() >= HEADER_DEPTH + HEADS_HELD) begin
        f.discarded = 1;
        set_link_status(link, 5);
        loss_pending[link] = 1;
        note($sformatf("link %0d header queue full, tag %0d discarded", link, f.tag));
      end else begin
        f.prior_loss       = loss_pending[link];
        loss_pending[link] = 0;
        header_queue[link].push_back(f);
      end
      framed[link] = 1;
      if (f.count != 0) begin
        open_fragment[link] = f;
        quiet[link]         = 0;
      end
    endfunction

    // Decisions shortly before the change may still fall inside the free
    // window in the design, so events already predicted are opened too.
    function void note_enable_change(logic [7:0] value);
      enable_change_t change;
      logic [7:0]     falling;
      change.pin_cycle = cycle;
      change.old_value = link_enable;
      change.new_value = value;
      enable_changes.push_back(change);
      falling = link_enable & ~value;
      foreach (event_queue[k])
        if (event_queue[k].decide_cycle >= cycle - ENABLE_SLACK)
          for (int i = 0; i < NUM_LINKS; i++)
            if (falling[i]) begin
              event_queue[k].disabled_ok[i] = 1;
              event_queue[k].subset_ok[i]   = 1;
            end
    endfunction

    function void decode(int link, logic valid, logic [31:0] word);
      fragment f;

      // Fragment timeout
      if (open_fragment[link] != null) begin
        if (quiet[link] >= frag_timeout)
          close_fragment(link, 1);
        else
          quiet[link]++;
      end

      // Disabled link
      if (!decoder_enable[link]) begin
        close_fragment(link, 1);
        framed[link] = 0;
        if (!(link == 0 && valid && word[31:30] == TYPE_CONFIG))
          return;
      end
      if (!valid)
        return;

      case (word[31:30])
        TYPE_HEADER: begin
          if (open_fragment[link] != null)
            close_fragment(link, 1);
          push_header(link, word);
        end
        TYPE_CHANNEL: begin
          f = open_fragment[link];
          if (f == null) begin
            if (framed[link])
              set_link_status(link, 6);
          end else begin
            if (f.words.size() < f.target)
              f.words.push_back(word);
            if (verbose)
              note($sformatf("link %0d word %0d of tag %0d", link, f.received, f.tag));
            f.received++;
            quiet[link] = 0;
            if (f.received == f.count)
              close_fragment(link, 0);
          end
        end
        TYPE_CONFIG: begin
          if (link != 0 || open_fragment[link] != null) begin
            set_link_status(link, 6);
          end else if (word[29]) begin
            config_write_t pending;
            if (word[28:24] == 5'h00)
              note_enable_change(word[7:0]);
            pending.cycle   = cycle + 3;
            pending.address = word[28:24];
            pending.data    = word[15:0];
            pending_writes.push_back(pending);
          end else begin
            read_request(word[28:24]);
          end
        end
        default: ;
      endcase
    endfunction

    // ========================================================================
    // Allocator
    // ========================================================================

    function bit head_visible(int link);
      return header_queue[link].size() != 0 &&
             header_queue[link][0].push_cycle + HEAD_LATENCY <= cycle;
    endfunction

    // Enable value that a decision in this cycle uses, and the links whose
    // value the specification leaves free at this cycle.
    function void decision_enable(output logic [7:0] value, output logic [7:0] free);
      value = link_enable;
      free  = '0;
      while (enable_changes.size() != 0 &&
             cycle >= enable_changes[0].pin_cycle + 4 + ENABLE_SLACK)
        void'(enable_changes.pop_front());
      foreach (enable_changes[k]) begin
        logic [7:0] falling;
        falling = enable_changes[k].old_value & ~enable_changes[k].new_value;
        if (cycle >= enable_changes[k].pin_cycle - ENABLE_SLACK) begin
          free  |= falling;
          value |= falling;
        end
      end
    endfunction

    function int head_class(int link);
      int tag;
      int d;
      tag = header_queue[link][0].tag;
      if (tag >= ORBIT)
        return 0;
      d = tag_distance(tag, expected_tag);
      if (d == 0)
        return 1;
      if (d > 0 && d <= tag_window)
        return 2;
      if (d < 0)
        return 3;
      return 4;
    endfunction

    function void discard_head(int link, bit late);
      fragment f;
      f                  = header_queue[link].pop_front();
      f.discarded        = 1;
      pending_flag[link] = 1;
      set_link_status(link, late ? 1 : 0);
      note($sformatf("link %0d head tag %0d discarded as %s, expected %0d",
                     link, f.tag, late ? "late" : "tag error", expected_tag));
    endfunction

    function void move_expected(int tag);
      note($sformatf("expected tag moves from %0d to %0d", expected_tag, tag));
      expected_tag = tag;
      status[2]    = 1'b1;
    endfunction

    // A disabled lane is cleared and left timed out, so that it is waited
    // for again only once it presents a match or early head.
    function void flush_link(int link);
      header_queue[link].delete();
      loss_pending[link] = 0;
      pending_flag[link] = 0;
      timed_out[link]    = 1;
    endfunction

    function bit is_good(int kind);
      return kind == 1 || kind == 2;
    endfunction

    function bit is_bad(int kind);
      return kind == 0 || kind >= 3;
    endfunction

    function void classify(logic [7:0] enable, output int kind[NUM_LINKS]);
      for (int i = 0; i < NUM_LINKS; i++)
        kind[i] = (enable[i] && head_visible(i)) ? head_class(i) : -1;
    endfunction

    // A decision that meets bad heads beside a match or early head only
    // discards them. The expected tag, the timer and the timed-out marks
    // stay as they are.
    function bit discard_only(logic [7:0] enable);
      int kind[NUM_LINKS];
      bit good;
      bit bad;
      classify(enable, kind);
      good = 0;
      bad  = 0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        good |= is_good(kind[i]);
        bad  |= is_bad(kind[i]);
      end
      if (!(good && bad))
        return 0;
      for (int i = 0; i < NUM_LINKS; i++)
        if (is_bad(kind[i]))
          discard_head(i, kind[i] == 3);
      return 1;
    endfunction

    // No match or early head. Error heads, and bad heads of timed-out lanes,
    // go first. The expected tag then follows the nearest far head, leaving
    // late heads for the next decision, or the oldest head when every
    // enabled lane holds a late one.
    function void resynchronize(logic [7:0] enable, int kind[NUM_LINKS]);
      int best;
      int best_d;
      bit any_far;
      bit all_late;

      for (int i = 0; i < NUM_LINKS; i++)
        if (kind[i] == 0 || (timed_out[i] && kind[i] >= 3)) begin
          discard_head(i, kind[i] == 3);
          kind[i] = -1;
        end

      any_far  = 0;
      all_late = 1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (!enable[i])
          continue;
        if (kind[i] != 3)
          all_late = 0;
        if (kind[i] == 4)
          any_far = 1;
      end

      best = -1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        int d;
        if (kind[i] < 3 || (any_far && kind[i] != 4))
          continue;
        d = tag_distance(header_queue[i][0].tag, expected_tag);
        if (best < 0 || d < best_d) begin
          best   = header_queue[i][0].tag;
          best_d = d;
        end
      end

      if (any_far || all_late) begin
        if (best >= 0)
          move_expected(best);
      end else begin
        for (int i = 0; i < NUM_LINKS; i++)
          if (kind[i] == 3)
            discard_head(i, 1);
      end
    endfunction

    // The first decision after reset measures the heads against the lowest
    // numbered enabled lane with a valid tag and takes the oldest.
    function void first_resynchronize(logic [7:0] enable);
      int reference;
      int best;
      int best_d;

      reference = -1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (!enable[i] || !head_visible(i))
          continue;
        if (header_queue[i][0].tag >= ORBIT)
          discard_head(i, 0);
        else if (reference < 0)
          reference = header_queue[i][0].tag;
      end
      if (reference < 0)
        return;

      best = -1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        int d;
        if (!enable[i] || !head_visible(i))
          continue;
        d = tag_distance(header_queue[i][0].tag, reference);
        if (best < 0 || d < best_d) begin
          best   = header_queue[i][0].tag;
          best_d = d;
        end
      end
      first_decision = 0;
      move_expected(best);
    endfunction

    function void decide(logic [7:0] enable, logic [7:0] free);
      expected_event e;
      bit            build;
      int            kind[NUM_LINKS];

      if (first_decision) begin
        first_resynchronize(enable);
        return;
      end

      classify(enable, kind);
      build = 0;
      for (int i = 0; i < NUM_LINKS; i++)
        build |= is_good(kind[i]);

      if (!build) begin
        resynchronize(enable, kind);
        return;
      end

      e = new(expected_tag, cycle);
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (!enable[i])
          continue;

        if (pending_flag[i]) begin
          e.flag[i]       = 1;
          pending_flag[i] = 0;
        end

        case (kind[i])
          1: begin
            fragment f;
            f              = header_queue[i].pop_front();
            e.source[i]    = f;
            e.length[i]    = f.length();
            e.subset_ok[i] = f.may_drop;
            timed_out[i]   = 0;
          end
          2: begin
            e.flag[i]    = 1;
            timed_out[i] = 0;
            set_link_status(i, 2);
          end
          default: begin
            e.flag[i] = 1;
            set_link_status(i, 2);
          end
        endcase

        if (free[i]) begin
          e.disabled_ok[i] = 1;
          e.subset_ok[i]   = 1;
        end
      end

      if (loose)
        loose_tags[e.tag] = 1;
      else
        event_queue.push_back(e);
      expected_tag = (expected_tag + 1) % ORBIT;
    endfunction

    function void time_out_missing();
      for (int i = 0; i < NUM_LINKS; i++)
        if (link_enable[i] && !timed_out[i] && !head_visible(i)) begin
          timed_out[i] = 1;
          note($sformatf("link %0d timed out", i));
        end
    endfunction

    function void allocate();
      logic [7:0] enable;
      logic [7:0] free;
      bit         any_head;
      bit         all_waited;
      bit         all_out;
      bit         pressure;

      // Every enabled lane timed out: all are waited for again
      all_out = 1;
      for (int i = 0; i < NUM_LINKS; i++)
        if (link_enable[i] && !timed_out[i])
          all_out = 0;
      if (all_out)
        for (int i = 0; i < NUM_LINKS; i++)
          if (link_enable[i])
            timed_out[i] = 0;

      any_head   = 0;
      all_waited = 1;
      pressure   = 0;
      for (int i = 0; i < NUM_LINKS; i++) begin
        if (link_enable[i] && head_visible(i)) begin
          any_head = 1;
          if (header_queue[i].size() >= PRESSURE + HEADS_HELD)
            pressure = 1;
        end
        if (link_enable[i] && !timed_out[i] && !head_visible(i))
          all_waited = 0;
      end

      if (!any_head) begin
        timer = 0;
        return;
      end

      // A header queue near full times the silent lanes out at once.
      if (!all_waited && pressure) begin
        note("header queue pressure");
        time_out_missing();
        all_waited = 1;
      end

      if (!all_waited && timer < alloc_timeout) begin
        timer++;
        return;
      end

      decision_enable(enable, free);
      for (int i = 0; i < NUM_LINKS; i++)
        if (!enable[i])
          flush_link(i);

      if (!first_decision && discard_only(enable))
        return;

      if (!all_waited)
        time_out_missing();
      decide(enable, free);
      timer = 0;
    endfunction

    // ========================================================================
    // One clk edge
    // ========================================================================

    function void step(bit accepted, logic [NUM_LINKS-1:0] valid,
                       logic [32*NUM_LINKS-1:0] data, bit bunch, logic [3:0] code);
      cycle++;
      if (!accepted)
        return;

      while (pending_writes.size() != 0 && pending_writes[0].cycle <= cycle) begin
        config_write_t write;
        write = pending_writes.pop_front();
        apply_write(write.address, write.data);
      end

      if (bunch)
        bunch_edge(code);

      for (int i = 0; i < NUM_LINKS; i++)
        decode(i, valid[i], data[32*i +: 32]);

      allocate();
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================

    function bit subset_matches(logic [31:0] seen[$], logic [31:0] expected[$]);
      int k;
      bit idle;
      k    = 0;
      idle = 0;
      foreach (seen[j]) begin
        if (seen[j] == 32'h0) begin
          idle = 1;
        end else begin
          if (idle)
            return 0;
          while (k < expected.size() && expected[k] != seen[j])
            k++;
          if (k == expected.size())
            return 0;
          k++;
        end
      end
      return 1;
    endfunction

    function void check_fragment(expected_event e, int link, int length_seen, bit flag_seen,
                                 logic [31:0] halves[$]);
      fragment     f;
      bit          flag_expected;
      logic [31:0] expected[$];
      string       where;

      f     = e.source[link];
      where = $sformatf("event tag %0d link %0d", e.tag, link);

      if (flag_seen && length_seen != 0)
        flagged_fragments++;

      if (e.disabled_ok[link] && length_seen == 0 && !flag_seen)
        return;

      if (length_seen != e.length[link]) begin
        fail($sformatf("%s: length %0d, expected %0d", where, length_seen, e.length[link]));
        return;
      end

      flag_expected = e.flag[link];
      if (f != null)
        flag_expected |= f.cut | f.prior_loss | f.padded();
      if (flag_seen != flag_expected &&
               !(flag_seen && e.subset_ok[link]))
        fail($sformatf("%s: flag %0d, expected %0d", where, flag_seen, flag_expected));

      if (f != null)
        foreach (f.words[j])
          expected.push_back(f.words[j]);
      while (expected.size() < 2 * e.length[link])
        expected.push_back(32'h0);

      if (flag_seen && e.subset_ok[link]) begin
        if (!subset_matches(halves, expected))
          fail($sformatf("%s: data are no in-order subset of the fragment", where));
        else
          foreach (halves[j])
            if (halves[j] == 32'h0 && j < expected.size() && expected[j] != 32'h0)
              dropped_words++;
        return;
      end

      foreach (halves[j])
        if (halves[j] !== expected[j]) begin
          fail($sformatf("%s: half-word %0d is %08h, expected %08h",
                         where, j, halves[j], expected[j]));
          return;
        end
    endfunction

    function void check_loose(logic [63:0] words[$]);
      int tag;
      int offset;
      tag = words[0][59:48];
      if (seen_tag.exists(tag))
        fail($sformatf("event tag %0d seen twice", tag));
      seen_tag[tag] = 1;
      if (loose_tags.exists(tag))
        loose_tags.delete(tag);
      offset = 1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        int          length_seen;
        bit          flag_seen;
        fragment     f;
        logic [31:0] halves[$];
        logic [31:0] expected[$];
        length_seen = words[0][8 + 5*i +: 5];
        flag_seen   = words[0][i];
        for (int j = 0; j < length_seen; j++) begin
          halves.push_back(words[offset + j][31:0]);
          halves.push_back(words[offset + j][63:32]);
        end
        offset += length_seen;
        f = by_tag[i].exists(tag) ? by_tag[i][tag] : null;
        if (flag_seen && length_seen != 0)
          flagged_fragments++;
        if (!link_enable[i] && length_seen == 0 && !flag_seen)
          continue;
        if (f == null) begin
          if (length_seen != 0 || !flag_seen)
            fail($sformatf("event tag %0d link %0d: no such fragment was sent", tag, i));
          continue;
        end
        if (flag_seen && length_seen == 0) begin
          if (!loose_missing[i])
            fail($sformatf("event tag %0d link %0d: fragment missing", tag, i));
          continue;
        end
        if (length_seen != f.length()) begin
          fail($sformatf("event tag %0d link %0d: length %0d, expected %0d",
                         tag, i, length_seen, f.length()));
          continue;
        end
        foreach (f.words[j])
          expected.push_back(f.words[j]);
        while (expected.size() < 2 * length_seen)
          expected.push_back(32'h0);
        if (flag_seen) begin
          if (!subset_matches(halves, expected))
            fail($sformatf("event tag %0d link %0d: data are no in-order subset", tag, i));
        end else if (f.cut || f.padded()) begin
          fail($sformatf("event tag %0d link %0d: flag clear on a cut or short fragment", tag, i));
        end else begin
          foreach (halves[j])
            if (halves[j] !== expected[j]) begin
              fail($sformatf("event tag %0d link %0d: half-word %0d is %08h, expected %08h",
                             tag, i, j, halves[j], expected[j]));
              break;
            end
        end
      end
    endfunction

    // Every event that the model built while loose must have been seen.
    function void loose_end(bit complete);
      if (complete)
        foreach (loose_tags[tag])
          fail($sformatf("event tag %0d never appeared", tag));
      loose_tags.delete();
      seen_tag.delete();
      loose         = 0;
      loose_missing = 8'hFF;
    endfunction

    function void check_event(logic [63:0] words[$]);
      expected_event e;
      int            offset;

      events_checked++;
      if (loose) begin
        check_loose(words);
        return;
      end

      if (event_queue.size() == 0) begin
        fail($sformatf("unexpected event, tag %0d", words[0][59:48]));
        return;
      end
      e = event_queue.pop_front();

      if (readback_queue.size() != 0 &&
          e.decide_cycle >= readback_queue[0].request_cycle + READ_SLACK)
        fail($sformatf("read-back of 0x%02h (requested cycle %0d) missing ahead of event tag %0d",
                       readback_queue[0].address, readback_queue[0].request_cycle, e.tag));

      if (words[0][59:48] != e.tag[11:0]) begin
        fail($sformatf("event tag %0d, expected %0d", words[0][59:48], e.tag));
        return;
      end

      offset = 1;
      for (int i = 0; i < NUM_LINKS; i++) begin
        int          length_seen;
        logic [31:0] halves[$];
        length_seen = words[0][8 + 5*i +: 5];
        for (int j = 0; j < length_seen; j++) begin
          halves.push_back(words[offset + j][31:0]);
          halves.push_back(words[offset + j][63:32]);
        end
        offset += length_seen;
        check_fragment(e, i, length_seen, words[0][i], halves);
      end
    endfunction

    function void check_readback(logic [63:0] word);
      expected_readback record;
      logic [15:0]      value;

      readbacks_checked++;
      if (word[54:16] != '0)
        fail($sformatf("read-back record %016h has bits set in [54:16]", word));
      if (readback_queue.size() == 0) begin
        fail($sformatf("unexpected read-back record %016h", word));
        return;
      end
      record = readback_queue.pop_front();
      value  = word[15:0];
      if (word[59:55] != record.address[4:0]) begin
        fail($sformatf("read-back of address 0x%02h, expected 0x%02h", word[59:55], record.address));
        return;
      end
      if (record.bunch) begin
        int low;
        int high;
        int seen;
        seen = int'(value);
        low  = record.bunch_low - 2;
        high = bunch_count;
        if (!((seen >= low && seen <= high) ||
              (high >= 4096 && seen <= high - 4096) ||
              (low < 0 && seen >= low + 4096)))
          fail($sformatf("bunch counter read %0d, expected %0d to %0d", value, low, high));
        return;
      end
      if ((value & record.mask) !== (record.value & record.mask))
        fail($sformatf("read-back of 0x%02h is %04h, expected %04h (mask %04h)",
                       record.address, value, record.value, record.mask));
    endfunction

  endclass

endpackage
