// ============================================================================
// cursa_matcher_group.sv Read side of one four-channel group
// ============================================================================

module cursa_matcher_group #(
  parameter int OPEN_WINDOWS = 4,
  parameter int GROUP        = 0,
  parameter int CREDITS      = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    win_valid,
  input  logic                    win_epoch,
  input  logic [11:0]             win_start,
  input  logic [12:0]             win_end,
  input  logic [11:0]             win_floor,
  input  logic [OPEN_WINDOWS-1:0] win_complete,
  input  logic [11:0]             idle_threshold,
  input  logic [11:0]             idle_floor,
  input  logic                    idle_epoch,
  input  logic [11:0]             orbit,
  input  logic                    aligned,
  input  logic                    restart,
  input  logic                    newest,
  input  logic [3:0][6:0]         write_pointer,
  output logic [3:0][6:0]         oldest,
  input  logic                    drop_valid,
  input  logic [1:0]              drop_kind,
  input  logic [11:0]             drop_time,
  input  logic                    drop_epoch,
  input  logic [11:0]             admit_top,
  input  logic [10:0]             admit_span,
  input  logic                    floor_hold,
  input  logic                    aged,
  input  logic                    floor_held,
  input  logic                    floor_deep,
  input  logic [11:0]             held_floor,
  input  logic                    floor_ahead,
  output logic [11:0]             group_floor,
  output logic                    floor_idle,
  output logic                    floor_current,
  output logic                    range_upset,
  output logic                    read_en,
  output logic [8:0]              read_addr,
  input  logic [31:0]             read_data,
  output logic                    out_valid,
  output logic [44:0]             out_word,
  input  logic                    out_credit,
  output logic                    ecc_single,
  output logic                    ecc_double,
  output logic                    upset
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int STATE_BITS  = 2 * OPEN_WINDOWS + CREDIT_BITS + 10;

  // Nothing tracked, slot 0 current, every credit, fetch turn 0, sweep 0,
  // no hold
  localparam logic [STATE_BITS-1:0] STATE_RESET =
    {{OPEN_WINDOWS{1'b0}}, {{(OPEN_WINDOWS - 1){1'b0}}, 1'b1}, CREDIT_BITS'(CREDITS), 10'd0};

  // Last count of the hold on a window's first select, counted from the
  // cycle after the close. Sixteen reads fill four empty queues, and the
  // last of them counts from the cycle after it is issued.
  localparam logic [4:0] HOLD_LAST = 5'd16;

  localparam logic [2:0] GROUP_NUMBER = 3'(GROUP);

  // ==========================================================================
  // Time arithmetic
  // ==========================================================================

  // a below b, unsigned, as a balanced tree of (below, equal) pairs, so the
  // depth grows with the log of the width instead of a ripple through it
  function automatic logic less_than(
    input logic [17:0] a,
    input logic [17:0] b
  );
    logic [31:0] below;
    logic [31:0] equal;
    below = '0;
    equal = '1;
    for (int position = 0; position < 18; position++) begin
      below[position] = !a[position] && b[position];
      equal[position] = a[position] == b[position];
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int node = 0; node + span < 32; node = node + 2 * span) begin
        below[node] = below[node+span] || (equal[node+span] && below[node]);
        equal[node] = equal[node+span] && equal[node];
      end
    end
    return below[0];
  endfunction

  // a has reached b: a lies in [b, floor) modulo L, an interval that runs
  // past the end of the orbit unless b lies below the floor
  function automatic logic has_reached(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic [11:0] floor
  );
    logic below_b;
    logic below_floor;
    logic b_wrap;
    below_b     = less_than(18'(a), 18'(b));
    below_floor = less_than(18'(a), 18'(floor));
    b_wrap      = !less_than(18'(b), 18'(floor));
    return b_wrap ? (!below_b || below_floor) : (!below_b && below_floor);
  endfunction

  // x in [start, stop) modulo L, stop already reduced
  function automatic logic in_span(
    input logic [11:0] x,
    input logic [11:0] start,
    input logic [11:0] stop,
    input logic        stop_wrap
  );
    logic below_start;
    logic below_stop;
    below_start = x < start;
    below_stop  = x < stop;
    return stop_wrap ? (!below_start || below_stop) : (!below_start && below_stop);
  endfunction

  // First request at or after the turn, one-hot
  function automatic logic [3:0] round_robin(
    input logic [3:0] request,
    input logic [1:0] turn
  );
    logic [3:0] grant;
    logic [1:0] channel;
    grant = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      channel = turn + 2'(k);
      if (request[channel]) begin
        grant = 4'd1 << channel;
      end
    end
    return grant;
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The write side sits far away. A lagging write pointer only makes a
  // channel empty later, and a lagging drop is covered by completion. Reads
  // follow the pointer one cycle old. The fence and the empty flag use the
  // pointer two cycles old, which is as old against the registered window
  // bus as the one-cycle copy was against the bus itself.
  logic            aligned_q;
  logic            aligned_qq;
  logic            restart_q;
  logic            restart_qq;
  logic            newest_q;
  logic [3:0][6:0] write_pointer_q;
  logic [3:0][6:0] write_pointer_qq;
  logic            drop_valid_q;
  logic [1:0]      drop_kind_q;
  logic [11:0]     drop_time_q;
  logic            drop_epoch_q;
  logic            floor_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_q        <= 1'b0;
      aligned_qq       <= 1'b0;
      restart_q        <= 1'b0;
      restart_qq       <= 1'b0;
      newest_q         <= 1'b0;
      write_pointer_q  <= '0;
      write_pointer_qq <= '0;
      drop_valid_q     <= 1'b0;
      drop_kind_q      <= 2'b00;
      drop_time_q      <= 12'd0;
      drop_epoch_q     <= 1'b0;
      floor_hold_q     <= 1'b0;
    end else begin
      aligned_q        <= aligned;
      aligned_qq       <= aligned_q;
      restart_q        <= restart;
      restart_qq       <= restart_q;
      newest_q         <= newest;
      write_pointer_q  <= write_pointer;
      write_pointer_qq <= write_pointer_q;
      drop_valid_q     <= drop_valid;
      drop_kind_q      <= drop_kind;
      drop_time_q      <= drop_time;
      drop_epoch_q     <= drop_epoch;
      floor_hold_q     <= floor_hold;
    end
  end

  // ==========================================================================
  // Window bus register
  // ==========================================================================

  // The window bus and the idle threshold take one more stage here, so the
  // group's decisions start from registers. Both move together, so the
  // threshold is never later than the start of a window that arrives in the
  // same cycle or after it. The window's end and the floors of the window
  // and of the threshold come reduced from the trigger unit.
  logic                    bus_valid;
  logic                    bus_valid_upset;
  logic                    bus_epoch;
  logic [11:0]             bus_start;
  logic [11:0]             bus_end;
  logic                    bus_end_wrap;
  logic [11:0]             bus_floor;
  logic [OPEN_WINDOWS-1:0] bus_complete;

  // An upset of the window valid would shift the group by one event, so it
  // is voted like the bus stages before it
  cursa_tmr_reg #(
    .WIDTH (1)
  ) u_bus_valid (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (win_valid),
    .inject (1'b0),
    .q      (bus_valid),
    .upset  (bus_valid_upset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_epoch          <= 1'b0;
      bus_start          <= 12'd0;
      bus_end            <= 12'd0;
      bus_end_wrap       <= 1'b0;
      bus_floor          <= 12'd0;
      bus_complete       <= '0;
    end else begin
      bus_epoch          <= win_epoch;
      bus_start          <= win_start;
      bus_end            <= win_end[11:0];
      bus_end_wrap       <= win_end[12];
      bus_floor          <= win_floor;
      bus_complete       <= win_complete;
    end
  end

  // ==========================================================================
  // Group state
  // ==========================================================================

  // Tracked windows as a thermometer (position p is tracked when active[p]
  // is set) and the current slot one-hot, so that neither needs decoding
  logic [OPEN_WINDOWS-1:0] active;
  logic [OPEN_WINDOWS-1:0] active_next;
  logic [OPEN_WINDOWS-1:0] slot;
  logic [OPEN_WINDOWS-1:0] slot_next;
  logic [CREDIT_BITS-1:0]  credits;
  logic [CREDIT_BITS-1:0]  credits_next;
  logic [1:0]              turn;
  logic [1:0]              turn_next;
  logic [1:0]              sweep;
  logic                    holding;
  logic                    holding_next;
  logic [4:0]              hold_count;
  logic [4:0]              hold_count_next;
  logic                    state_upset;
  logic                    tracking;
  logic                    close;
  logic                    send;
  logic                    send_hit;
  logic                    ready_all;
  logic                    done_all;
  logic                    start_next;
  logic                    prepared;
  logic                    credit_next;

  cursa_tmr_reg #(
    .WIDTH       (STATE_BITS),
    .RESET_VALUE (STATE_RESET)
  ) u_state (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      ({active_next, slot_next, credits_next, turn_next, sweep + 2'd1, holding_next, hold_count_next}),
    .inject (1'b0),
    .q      ({active, slot, credits, turn, sweep, holding, hold_count}),
    .upset  (state_upset)
  );

  assign tracking = active[0];

  // Position a window arriving now takes, after a close in the same cycle
  logic [OPEN_WINDOWS-1:0] free_first;
  logic [OPEN_WINDOWS-1:0] tracked_last;

  for (genvar p = 0; p < OPEN_WINDOWS; p++) begin : g_position
    if (p == 0) begin : g_first
      assign free_first[p] = !active[0];
    end else begin : g_later
      assign free_first[p] = active[p-1] && !active[p];
    end
    if (p == OPEN_WINDOWS - 1) begin : g_top
      assign tracked_last[p] = active[p];
    end else begin : g_lower
      assign tracked_last[p] = active[p] && !active[p+1];
    end
  end

  always_comb begin
    active_next = active;
    if (close && !bus_valid) begin
      active_next = active >> 1;
    end else if (bus_valid && !close) begin
      active_next = {active[OPEN_WINDOWS-2:0], 1'b1};
    end
  end

  assign slot_next    = close ? {slot[OPEN_WINDOWS-2:0], slot[OPEN_WINDOWS-1]} : slot;
  assign credits_next = credits - CREDIT_BITS'(send) + CREDIT_BITS'(out_credit);

  logic [OPEN_WINDOWS-1:1] arrive_pending;

  assign arrive_pending = bus_valid ? (close ? tracked_last[OPEN_WINDOWS-1:1] : free_first[OPEN_WINDOWS-1:1])
                                  : '0;

  // The window store and the output register take a copy of the decision
  // of their own
  logic                    store_close;
  logic                    store_send_hit;
  logic                    store_send;
  logic [OPEN_WINDOWS-1:0] store_arrive;

  cursa_matcher_decision u_decide_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_next     (start_next),
    .prepared       (prepared),
    .credit_next    (credit_next),
    .out_credit     (out_credit),
    .ready_all      (ready_all),
    .done_all       (done_all),
    .close          (store_close),
    .send_hit       (store_send_hit)
  );

  logic store_idle_next;
  logic store_early;

  assign store_send      = store_close || store_send_hit;
  assign store_arrive    = bus_valid ? (store_close ? tracked_last : free_first) : '0;
  assign store_idle_next = bus_valid ? 1'b0 : (store_close ? !active[1] : !active[0]);
  assign store_early     = win_valid && store_idle_next;

  // ==========================================================================
  // Window store
  // ==========================================================================

  // Each window keeps its start, its floor and its end, the end reduced
  // modulo L with a bit for the wrap. A window that reaches an idle group is
  // written into the current slot from the bus a cycle early, so the
  // arrival test reads the current slot like a repair.
  logic [OPEN_WINDOWS-1:0][11:0] window_start;
  logic [OPEN_WINDOWS-1:0][11:0] window_end;
  logic [OPEN_WINDOWS-1:0][11:0] window_floor;
  logic [OPEN_WINDOWS-1:0]       window_end_wrap;
  logic [OPEN_WINDOWS-1:0]       window_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start    <= '0;
      window_end      <= '0;
      window_floor    <= '0;
      window_end_wrap <= '0;
      window_epoch    <= '0;
    end else begin
      if (store_early) begin
        window_start[0]    <= win_start;
        window_end[0]      <= win_end[11:0];
        window_floor[0]    <= win_floor;
        window_end_wrap[0] <= win_end[12];
        window_epoch[0]    <= win_epoch;
      end
      for (int p = 0; p < OPEN_WINDOWS; p++) begin
        if (store_arrive[p]) begin
          window_start[p]    <= bus_start;
          window_end[p]      <= bus_end;
          window_floor[p]    <= bus_floor;
          window_end_wrap[p] <= bus_end_wrap;
          window_epoch[p]    <= bus_epoch;
        end else if (store_close && (p < OPEN_WINDOWS - 1) && !(store_early && (p == 0))) begin
          window_start[p]    <= window_start[p+1];
          window_end[p]      <= window_end[p+1];
          window_floor[p]    <= window_floor[p+1];
          window_end_wrap[p] <= window_end_wrap[p+1];
          window_epoch[p]    <= window_epoch[p+1];
        end
      end
    end
  end

  // ==========================================================================
  // Channel testers
  // ==========================================================================

  // Each tester takes its bounds from registers: the current window for the
  // arrival test and the repair of stale words, and the idle threshold
  // otherwise. The threshold is registered beside the window bus, so it is
  // as fresh as a window arriving in the same cycle.
  logic [11:0] orbit_q;
  logic [11:0] threshold_q;
  logic [11:0] threshold_floor;
  logic        threshold_epoch;

  // The orbit length moves only while no window is tracked, so the decode
  // and the offset use a copy one cycle old. The threshold's floor comes
  // reduced with the threshold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit_q         <= 12'd0;
      threshold_q     <= 12'd0;
      threshold_floor <= 12'd0;
      threshold_epoch <= 1'b0;
    end else begin
      orbit_q         <= orbit;
      threshold_q     <= idle_threshold;
      threshold_floor <= idle_floor;
      threshold_epoch <= idle_epoch;
    end
  end

  // Every time the group holds or compares lies in the orbit that begins at
  // the floor, so a compare of two times is exact as their distances from
  // the floor. A time has reached a bound when it lies in [bound, floor)
  // modulo L, which wraps past the end of the orbit unless the bound lies
  // below the floor numerically. The floor is the floor of the window last
  // closed, or of the current window or the idle threshold once no channel
  // holds a word below that start or threshold.
  logic [11:0]             floor;
  logic [OPEN_WINDOWS-1:0] window_wrap;
  logic                    threshold_wrap;

  for (genvar p = 0; p < OPEN_WINDOWS; p++) begin : g_wrap
    assign window_wrap[p] = !less_than(18'(window_start[p]), 18'(floor));
  end

  assign threshold_wrap = !less_than(18'(threshold_q), 18'(floor));

  // Words held across a floor wrap
  //
  // Every word held while the floor is wrapped or expired lies before
  // H + L, with H the floor at the wrap, so an idle group discards every
  // head once the threshold has reached H + L. Until the floor is L/2
  // crossings past its wrap, a threshold less than L/2 after H has reached
  // it, because a waiting start lies less than L/2 behind the BX count
  // under the dispatch bound (interface description, section 6). After
  // that every threshold lies after H + L. The test is registered to keep
  // it off the discard.
  logic [12:0] held_gap;
  logic        held_past;
  logic        flush;

  assign held_gap = {1'b0, threshold_q} - {1'b0, held_floor}
                  + (less_than(18'(threshold_q), 18'(held_floor)) ? {1'b0, orbit_q} : 13'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_past <= 1'b0;
    end else begin
      held_past <= floor_held && (floor_deep || (held_gap < {2'b00, orbit_q[11:1]}));
    end
  end

  assign flush = held_past && !tracking && !bus_valid;

  // Epoch of the current window or, while idle, of the threshold. It lags
  // the newest epoch only while windows of the count before a restart are
  // read or wait to be.
  logic reference;
  logic reference_old;

  assign reference     = tracking ? window_epoch[0] : threshold_epoch;
  assign reference_old = reference != newest_q;

  // An idle group read its held words against the threshold of the count
  // before a restart, so they are dropped as the new threshold arrives. A
  // threshold that still belongs to the count before is that of a trigger
  // waiting in the queue, whose window needs those words, so they are kept
  // until its close. A tracking group reads them again after each close.
  logic drop_held;

  assign drop_held = !tracking && restart_qq && !reference_old;

  // The threshold has moved since the last cycle. Only its low bit is kept,
  // so a step of two goes unseen, which only keeps a future mark longer.
  logic threshold_low;
  logic threshold_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_low <= 1'b0;
    end else begin
      threshold_low <= threshold_q[0];
    end
  end

  assign threshold_step = threshold_q[0] != threshold_low;

  // ==========================================================================
  // Reads and decode
  // ==========================================================================

  logic        tag_b_valid;
  logic [1:0]  tag_b_channel;
  logic        tag_c_valid;
  logic [1:0]  tag_c_channel;
  logic        read_scan;
  logic        scan_b_valid;
  logic        scan_c_valid;
  logic [3:0]  skip;
  logic [3:0]  skip_after;

  // A read presented in cycle r is decoded in r + 2. Reads in flight at a
  // close belong to the old pointers and are dropped, and so are those of
  // a channel that skips, including the read chosen in the cycle of the
  // skip. Scan reads only compare times and are never pushed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_b_valid   <= 1'b0;
      tag_b_channel <= 2'd0;
      tag_c_valid   <= 1'b0;
      tag_c_channel <= 2'd0;
      scan_b_valid  <= 1'b0;
      scan_c_valid  <= 1'b0;
      skip_after    <= 4'd0;
    end else begin
      tag_b_valid   <= read_en && !read_scan && !close && !skip[read_addr[8:7]] && !skip_after[read_addr[8:7]];
      tag_b_channel <= read_addr[8:7];
      tag_c_valid   <= tag_b_valid && !close && !skip[tag_b_channel];
      tag_c_channel <= tag_b_channel;
      scan_b_valid  <= read_en && read_scan;
      scan_c_valid  <= scan_b_valid;
      skip_after    <= skip;
    end
  end

  logic        push_any;
  logic [25:0] decoded;
  logic        decode_single;
  logic        decode_double;
  logic [11:0] decoded_time;

  cursa_secded_decode u_decode (
    .code   (read_data),
    .data   (decoded),
    .single (decode_single),
    .double (decode_double)
  );

  // The flags come from the time bits as read, so the correction stays out
  // of their path. A corrected word is pushed stale and repaired by the
  // tester, because its time may be one of the corrected bits.
  logic [11:0] raw_time;
  logic        code_error;

  always_comb begin
    int index;
    index = 0;
    raw_time = '0;
    for (int position = 1; position < 32; position++) begin
      if ((position & (position - 1)) != 0) begin
        if ((index >= 13) && (index <= 24)) begin
          raw_time[index-13] = read_data[position-1];
        end
        index = index + 1;
      end
    end
  end

  assign push_any     = tag_c_valid;
  assign decoded_time = raw_time;
  assign code_error   = decode_single || decode_double;

  // Flags against the tracked windows
  logic [OPEN_WINDOWS-1:0] below_start;
  logic                    below_floor;
  logic [OPEN_WINDOWS-1:0] decoded_reached;
  logic                    below_end;
  logic                    decoded_valid;
  logic                    decoded_in_window;
  logic [11:0]             last_start;
  logic                    last_reached;
  logic                    decoded_reached_next;

  for (genvar p = 0; p < OPEN_WINDOWS; p++) begin : g_decoded
    assign below_start[p]     = less_than(18'(decoded_time), 18'(window_start[p]));
    assign decoded_reached[p] = decoded_valid
                              && (window_wrap[p] ? (!below_start[p] || below_floor)
                                                 : (!below_start[p] && below_floor));
  end

  assign below_floor = less_than(18'(decoded_time), 18'(floor));

  // A time of L or more, left from an earlier orbit length, lies before
  // every window and below the threshold
  assign decoded_valid = less_than(18'(decoded_time), 18'(orbit_q));
  assign below_end     = less_than(18'(decoded_time), 18'(window_end[0]));

  assign decoded_in_window = decoded_valid
                           && (window_end_wrap[0] ? (!below_start[0] || below_end)
                                                  : (!below_start[0] && below_end));

  // Future time: the last tracked start plus one
  always_comb begin
    last_start   = window_start[0];
    last_reached = decoded_reached[0];
    for (int p = 1; p < OPEN_WINDOWS; p++) begin
      if (tracked_last[p]) begin
        last_start   = window_start[p];
        last_reached = decoded_reached[p];
      end
    end
  end

  assign decoded_reached_next = last_reached && (decoded_time != last_start);

  // Words decoded while idle are stale. They, and words whose time is lost
  // to a double error, over-state every reached flag, so that every later
  // window marks them and reads them again.
  logic                    push_stale;
  logic                    push_below;
  logic                    below_threshold;
  logic                    other_epoch;
  logic                    push_later;

  assign below_threshold = less_than(18'(decoded_time), 18'(threshold_q));

  logic                    push_bad;
  logic                    push_unknown;
  logic                    push_reached_next;
  logic [OPEN_WINDOWS-1:1] push_reached;

  // A word of another epoch than the reference belongs to the count before
  // a restart when the reference is the newest, and is dropped as bad.
  // Otherwise it belongs to the new count and lies after every window and
  // threshold of the old one, so it reaches every pending start and its
  // channel is done. Each close reads such words again under the next
  // window.
  assign other_epoch       = decoded[25] != reference;
  assign push_later        = other_epoch && reference_old;
  assign push_stale        = (!tracking || decode_single) && !push_later;
  assign push_below        = !code_error && !push_later
                           && !(decoded_valid
                                && (threshold_wrap ? (!below_threshold || below_floor)
                                                   : (!below_threshold && below_floor)));
  assign push_bad          = (other_epoch && !reference_old) || decode_double || (!decoded_valid && !code_error);
  assign push_unknown      = push_stale || decode_double || push_later;
  assign push_reached_next = push_unknown || decoded_reached_next;

  for (genvar p = 1; p < OPEN_WINDOWS; p++) begin : g_push
    assign push_reached[p] = arrive_pending[p] ? push_reached_next
                                               : (push_unknown || decoded_reached[p]);
  end

  // ==========================================================================
  // Channels
  // ==========================================================================

  logic [3:0]        present;
  logic [3:0]        stale;
  logic [3:0][24:0]  hit;
  logic [3:0]        bad;
  logic [3:0]        double_error;
  logic [3:0]        early;
  logic [3:0]        in_window;
  logic [3:0]        wrapped;
  logic [3:0]        below;
  logic [3:0][2:0]   slots;
  logic [3:0][6:0]   fetch_pointer;
  logic [3:0]        unread;
  logic [3:0][6:0]   rewind_pointer;
  logic [3:0]        rewind_unread;
  logic [3:0][6:0]   held_pointer;
  logic [3:0][6:0]   held_mark;
  logic [3:0]        held_mark_set;
  logic [3:0]        channel_upset;
  logic [3:0]        safe;
  logic [3:0][6:0]   fence;
  logic [3:0][6:0]   fence_next;
  logic              fence_valid;
  logic              fence_valid_next;
  logic              fence_hold;
  logic [3:0]        at_fence;
  logic [3:0]        head_after;
  logic [3:0][2:0]   held_count;
  logic [3:0]        tracked;
  logic [3:0]        discard;
  logic [3:0]        winner;
  logic [3:0]        in_time;
  logic [3:0][1:0]   in_flight;
  logic [3:0][6:0]   run_end;
  logic [3:0]        scan_open;
  logic [3:0]        skip_ready;
  logic [3:0]        scan_pending;
  logic [3:0][2:0]   scan_stage;
  logic [3:0]        scan_ready;
  logic              scan_same;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic read_a;
    logic read_b;
    logic read_c;

    assign read_a       = read_en && !read_scan && !skip_after[c] && (read_addr[8:7] == 2'(c));
    assign read_b       = tag_b_valid && (tag_b_channel == 2'(c));
    assign read_c       = tag_c_valid && (tag_c_channel == 2'(c));
    assign in_flight[c] = 2'(read_a) + 2'(read_b) + 2'(read_c);

    // Scan reads of the channel in flight
    assign scan_stage[c]   = {read_en && read_scan && (read_addr[8:7] == 2'(c)),
                              scan_b_valid && (tag_b_channel == 2'(c)),
                              scan_c_valid && (tag_c_channel == 2'(c))};
    assign scan_pending[c] = scan_stage[c] != 3'd0;
    assign scan_ready[c]   = scan_open[c] && (run_end[c] != write_pointer_q[c]);

    // In the next cycle, without a new read, every word then in flight is
    // selectable no later than one pop a cycle over the words ahead of it
    // would need it (stages b and a move to c and b, a discard leaves one
    // word less). Both cases are formed from registers, and the discard
    // picks one.
    logic in_time_keep;
    logic in_time_drop;

    assign in_time_keep = (!read_b || ((held_count[c] + 3'(read_c)) >= 3'd1))
                        && (!read_a || ((held_count[c] + 3'(read_c) + 3'(read_b)) >= 3'd2));
    assign in_time_drop = (!read_b || ((held_count[c] + 3'(read_c)) >= 3'd2))
                        && (!read_a || ((held_count[c] + 3'(read_c) + 3'(read_b)) >= 3'd3));
    assign in_time[c]   = discard[c] ? in_time_drop : in_time_keep;

    cursa_matcher_channel #(
      .OPEN_WINDOWS (OPEN_WINDOWS)
    ) u_channel (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .write_pointer        (write_pointer_q[c]),
      .write_pointer_next   (write_pointer_q[c]),
      .in_flight            (in_flight[c]),
      .group_active         (active),
      .arrive_last          (tracked_last[OPEN_WINDOWS-1:1]),
      .arrive_free          (free_first[OPEN_WINDOWS-1:1]),
      .bus_valid            (bus_valid),
      .win_valid            (win_valid),
      .start_next           (start_next),
      .prepared             (prepared),
      .credit_next          (credit_next),
      .out_credit           (out_credit),
      .ready_all            (ready_all),
      .done_all             (done_all),
      .winner               (winner[c]),
      .discard              (discard[c]),
      .current_start        (window_start[0]),
      .current_end          (window_end[0]),
      .current_end_wrap     (window_end_wrap[0]),
      .floor                (floor),
      .current_wrap         (window_wrap[0]),
      .threshold            (threshold_q),
      .threshold_wrap       (threshold_wrap),
      .threshold_step       (threshold_step),
      .epoch_hold           (reference_old),
      .push                 (push_any && (tag_c_channel == 2'(c))),
      .push_hit             (decoded[24:0]),
      .push_bad             (push_bad),
      .push_double          (decode_double),
      .push_early           (!decoded_reached[0] && !push_later),
      .push_in_window       (decoded_in_window && !push_later),
      .push_wrapped         (below_start[0]),
      .push_reached         (push_reached),
      .push_reached_next    (push_reached_next),
      .push_stale           (push_stale),
      .push_below           (push_below),
      .drop_held            (drop_held),
      .head_present         (present[c]),
      .head_stale           (stale[c]),
      .head_hit             (hit[c]),
      .head_bad             (bad[c]),
      .head_double          (double_error[c]),
      .head_early           (early[c]),
      .head_in_window       (in_window[c]),
      .head_wrapped         (wrapped[c]),
      .head_below           (below[c]),
      .fence_next           (fence_next[c]),
      .fence_hold           (fence_hold),
      .at_fence             (at_fence[c]),
      .slots                (slots[c]),
      .fetch_pointer        (fetch_pointer[c]),
      .unread               (unread[c]),
      .rewind_pointer       (rewind_pointer[c]),
      .rewind_unread        (rewind_unread[c]),
      .held_pointer         (held_pointer[c]),
      .held_mark            (held_mark[c]),
      .held_mark_set        (held_mark_set[c]),
      .safe                 (safe[c]),
      .head_after           (head_after[c]),
      .held_count           (held_count[c]),
      .tracked              (tracked[c]),
      .skip                 (skip[c]),
      .scan_result          (scan_c_valid && (tag_c_channel == 2'(c))),
      .scan_same            (scan_same),
      .scan_pending         (scan_pending[c]),
      .run_end              (run_end[c]),
      .scan_open            (scan_open[c]),
      .skip_ready           (skip_ready[c]),
      .upset                (channel_upset[c])
    );
  end

  // ==========================================================================
  // Oldest entry still needed
  // ==========================================================================

  // One channel a cycle: the mark or the read pointer, whichever lies
  // further behind the write pointer. The value never moves back, so a copy
  // up to four cycles old only makes the channel full earlier.
  logic [6:0] sweep_pointer;
  logic [6:0] sweep_mark;
  logic       sweep_mark_set;
  logic [6:0] sweep_write;

  assign sweep_pointer  = held_pointer[sweep];
  assign sweep_mark     = held_mark[sweep];
  assign sweep_mark_set = held_mark_set[sweep];
  assign sweep_write    = write_pointer_qq[sweep];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
    end else if (sweep_mark_set && ((sweep_write - sweep_mark) > (sweep_write - sweep_pointer))) begin
      oldest[sweep] <= sweep_mark;
    end else begin
      oldest[sweep] <= sweep_pointer;
    end
  end

  // ==========================================================================
  // Discard and select
  // ==========================================================================

  logic             complete_now;
  logic [3:0]       discard_wanted;
  logic [3:0]       keep;
  logic [3:0]       drained;
  logic [3:0]       ready;
  logic [3:0]       done;
  logic [3:0]       candidate;
  logic [3:0][17:0] key;
  logic [3:0]       refill;
  logic             fetch_valid;
  logic [1:0]       fetch_channel;
  logic [3:0]       prepared_next;
  logic [3:0]       prepared_channel;
  logic             prepared_allowed;

  assign complete_now = (bus_complete & slot) != '0;

  // Once the window is complete, no entry written later belongs to it. The
  // write pointers of the first cycle that sees it complete, the arrival
  // cycle included, are kept as a fence, so that a hit written later, or
  // still on its way through the read pipeline, holds nothing up. A channel
  // seen at its fence stays drained for the window, and its head is no
  // longer a candidate, because the other channels may already have sent
  // later times.
  logic [3:0]      drained_held;
  logic            fence_take;
  logic [3:0]      fetched;

  assign fence_take       = complete_now && (tracking || bus_valid);
  assign fence_hold       = fence_valid || fence_take;
  assign fence_valid_next = !close && fence_hold;
  assign fence_next       = fence_valid ? fence : write_pointer_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_valid <= 1'b0;
      fence       <= '0;
    end else begin
      fence_valid <= fence_valid_next;
      fence       <= fence_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_held <= 4'd0;
    end else if (close || !tracking) begin
      drained_held <= 4'd0;
    end else begin
      drained_held <= drained;
    end
  end

  // The select runs only while a window is tracked, so keep ignores the
  // idle test of the head. Each discard takes the tracked flag from its own
  // channel's copy, which keeps the voter's fanout out of the fetch. The
  // idle discard also runs in the cycle in which a window reaches an idle
  // group, because the threshold that comes with it is the window's start.
  for (genvar c = 0; c < 4; c++) begin : g_ready
    assign discard_wanted[c] = present[c]
                             && (!aligned_q || bad[c]
                                 || (tracked[c] ? (stale[c] ? below[c] : early[c]) : (below[c] || flush)));
    assign keep[c]      = present[c] && !stale[c] && aligned_q && !bad[c] && !early[c];
    assign drained[c]   = (at_fence[c] && complete_now) || drained_held[c];
    assign ready[c]     = keep[c] || drained[c];
    assign done[c]      = (keep[c] && !in_window[c]) || drained[c];
    assign candidate[c] = keep[c] && in_window[c] && !drained[c];
    assign key[c]       = {wrapped[c], hit[c][24:8]};
  end

  // The floor moves up to the current window's floor, or while idle to the
  // threshold's, only once every channel's head has reached that start or
  // threshold or the channel holds nothing, because a word below it would
  // then read as an orbit later. Until then the floor of the window last
  // closed stays in force.
  logic [3:0]  clean;
  logic        floor_follow;
  logic        floor_back;
  logic        floor_load;
  logic [11:0] floor_next;

  for (genvar c = 0; c < 4; c++) begin : g_clean
    assign clean[c] = (present[c] && !discard_wanted[c] && !(tracking && stale[c]))
                    || ((slots[c] == 3'd0) && !unread[c]);
  end

  // Until the aligned bit has been 1 for two cycles every held word is
  // unaligned and the BX count has just restarted, so the floor follows the
  // threshold, hold or not. An idle group does the same for two cycles
  // after a restart of the count. A hold keeps the floor below hits that
  // were admitted under a larger sum and are not yet written.
  assign floor_follow = !(aligned_q && aligned_qq) || (!tracking && (restart_q || restart_qq));

  // A load that raises the offset can bring a threshold that lies behind
  // the floor, where every compare would read it nearly an orbit ahead. An
  // idle group whose floor lies at or after the threshold's floor therefore
  // takes that floor, hold or not, in the edge that brings the threshold.
  // The admission unit tests the floor of the cycle before, so the step
  // lands at or before that floor and below every word held or on its way.
  assign floor_back   = floor_ahead && !tracking && !bus_valid;
  assign floor_load   = floor_follow || floor_back
                     || (!floor_hold_q && (close || (!bus_valid && (clean == 4'hF))));

  always_comb begin
    floor_next = threshold_floor;
    if (tracking) begin
      floor_next = window_floor[0];
    end else if (floor_back) begin
      floor_next = idle_floor;
    end
  end

  // A close that leaves the last window of the count before a restart
  // takes the floor of the idle threshold at BX 0 of the new count, which
  // lies below every hit admitted since the restart and below every start
  // of the new count. The floor of the closed window would read the new
  // times as an orbit later. Held words of the old count are bad from then
  // on, so the floor needs no clean channels.
  logic        next_epoch;
  logic        epoch_turn;
  logic [11:0] restart_floor;

  assign next_epoch    = active[1] ? window_epoch[1] : (bus_valid ? bus_epoch : threshold_epoch);
  assign epoch_turn    = tracking && (next_epoch != window_epoch[0]);
  assign restart_floor = orbit_q + 12'd3 - {1'b0, admit_span};

  logic floor_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor       <= 12'd0;
      floor_idle  <= 1'b0;
      floor_epoch <= 1'b0;
    end else begin
      floor_idle <= floor_load && !tracking;
      if (close && epoch_turn) begin
        floor       <= restart_floor;
        floor_epoch <= next_epoch;
      end else if (floor_load) begin
        floor       <= floor_next;
        floor_epoch <= reference;
      end
    end
  end

  assign group_floor   = floor;
  assign floor_current = floor_epoch == newest_q;

  // Every channel discards its own head. The lowest one takes the refill.
  logic [3:0] discard_first;

  assign discard       = discard_wanted;

  // A discarded head with a long run skips it, unless the window's fence
  // is already held, because the skip could then step over the fence. A
  // fence taken later lies at or after every word that a scan has read.
  assign skip = discard_wanted & skip_ready & {4{!fence_valid}};

  // A scan word matches when it is clean and carries the head's time and
  // the reference epoch
  logic [11:0] scan_head_time;

  assign scan_head_time = hit[tag_c_channel][24:13];
  assign scan_same      = !code_error && (decoded[25] == reference) && decoded_valid
                        && (decoded_time == scan_head_time);
  assign discard_first = discard_wanted & ~(discard_wanted << 1) & ~(discard_wanted << 2)
                       & ~(discard_wanted << 3);

  // Smallest key, the lower channel on a tie
  logic [3:0][3:0] key_less;

  for (genvar a = 0; a < 4; a++) begin : g_key
    for (genvar b = 0; b < 4; b++) begin : g_against
      if (b > a) begin : g_pair
        assign key_less[a][b] = less_than(18'(key[b]), 18'(key[a]));
      end else begin : g_none
        assign key_less[a][b] = 1'b0;
      end
    end
  end

  always_comb begin
    winner = candidate;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        if (candidate[a] && candidate[b]) begin
          if (!key_less[a][b]) begin
            winner[b] = 1'b0;
          end else begin
            winner[a] = 1'b0;
          end
        end
      end
    end
  end

  assign ready_all = &ready;
  assign done_all  = &done;

  // Each channel and the window store decide the send and the close in
  // copies of their own, so that no net drives every entry, mark and
  // pointer of the group. This copy runs the group state and the fetch.
  cursa_matcher_decision u_decide (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_next     (start_next),
    .prepared       (prepared),
    .credit_next    (credit_next),
    .out_credit     (out_credit),
    .ready_all      (ready_all),
    .done_all       (done_all),
    .close          (close),
    .send_hit       (send_hit)
  );

  assign send = close || send_hit;

  // Every channel ready for a burst in the next cycle, registered. A
  // channel that discards or takes a read in this cycle is counted as not
  // ready, which can only make the wait longer, unless it discards with
  // its refill and another word held or decoded in the same cycle.
  logic [3:0] deep;

  for (genvar c = 0; c < 4; c++) begin : g_deep
    assign deep[c] = (held_count[c] + 3'(push_any && (tag_c_channel == 2'(c)))) >= 3'd2;
  end

  assign prepared_next = ((safe | head_after) & ~discard) | (safe & discard_first & ~skip & unread & deep)
                       | drained | fetched;

  // Each channel's term is registered on its own, and the terms meet after
  // the registers, where they are early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepared_channel <= 4'd0;
      prepared_allowed <= 1'b0;
    end else begin
      prepared_channel <= prepared_next;
      prepared_allowed <= !close && (tracking || bus_valid);
    end
  end

  assign prepared = prepared_allowed && (&prepared_channel);

  // The terms of the next cycle's send, as the voted state's next values
  // give them, so the voters stay out of the select path. An upset in a
  // decision copy lasts one cycle. A credit returned in a cycle is spent
  // at once. The start term is formed for a cycle with and without a send,
  // and the send picks one at the end: a close starts a hold, a hit ends
  // it, and a cycle without a send leaves the hold to its count.
  logic       quiet_holding;
  logic [4:0] quiet_count;
  logic       start_quiet;

  always_comb begin
    quiet_holding = holding;
    quiet_count   = hold_count;
    if (bus_valid && !tracking) begin
      quiet_holding = 1'b1;
      quiet_count   = 5'd0;
    end else if (holding && (hold_count != HOLD_LAST)) begin
      quiet_count = hold_count + 5'd1;
    end
  end

  assign start_quiet    = (tracking || bus_valid) && (!quiet_holding || (quiet_count == HOLD_LAST));
  assign start_next     = !close && (send_hit ? tracking : start_quiet);
  assign credit_next    = credits_next != '0;

  // A window's first select waits until every channel can keep up one pop
  // a cycle, because one read a cycle cannot refill a channel that bursts
  // from a short queue. A window arriving at an idle group usually finds
  // every queue full and waits not at all.
  always_comb begin
    holding_next    = holding;
    hold_count_next = hold_count;
    if (close || (bus_valid && !tracking)) begin
      holding_next    = 1'b1;
      hold_count_next = 5'd0;
    end else if (send) begin
      holding_next = 1'b0;
    end else if (holding && (hold_count != HOLD_LAST)) begin
      hold_count_next = hold_count + 5'd1;
    end
  end

  // ==========================================================================
  // Fetch
  // ==========================================================================

  // The channel popped in this cycle gets the read, so that four prefetched
  // words carry a burst at one pop a cycle. A discard in the cycle of a
  // select, at a drained channel, waits for the round robin, which keeps
  // the refill one-hot. Otherwise the read goes round
  // robin to a channel with fewer than four words held or in flight. In the
  // close cycle the read starts on the rewound pointers.
  logic [3:0] eligible;
  logic [3:0] eligible_unsafe;
  logic [3:0] normal_select;
  logic [3:0] rewind_select;
  logic [6:0] normal_address;
  logic [6:0] rewind_address;
  logic [6:0] refill_address;
  logic [1:0] normal_channel;
  logic [1:0] rewind_channel;
  logic [1:0] refill_channel;
  logic [6:0] fetch_address;
  logic       fetch_scan;
  logic       scan_issue;
  logic [3:0] scan_select;
  logic [6:0] scan_fetch_address;
  logic [1:0] scan_channel;

  for (genvar c = 0; c < 4; c++) begin : g_eligible
    assign eligible[c] = unread[c] && !slots[c][2];
    assign refill[c]   = (send_hit ? winner[c] : discard_first[c]) && unread[c];
  end

  // Choices from registers first, then pop and close pick among them
  assign eligible_unsafe = eligible & ~safe;
  assign normal_select   = round_robin((eligible_unsafe != 4'd0) ? eligible_unsafe : eligible, turn);
  assign rewind_select = round_robin(rewind_unread, turn);

  // One channel a cycle is offered a scan read, in turn with the sweep.
  // Its next word lies beyond the run and the scan reads still in flight,
  // and must already be written.
  logic [2:0] scan_flight;
  logic [6:0] scan_run_end;
  logic [6:0] scan_write;

  assign scan_select = round_robin(scan_ready, sweep);

  always_comb begin
    scan_channel = 2'd0;
    for (int c = 0; c < 4; c++) begin
      scan_channel = scan_channel | ({2{scan_select[c]}} & 2'(c));
    end
  end

  assign scan_run_end       = run_end[scan_channel];
  assign scan_write         = write_pointer_q[scan_channel];
  assign scan_flight        = scan_stage[scan_channel];
  assign scan_fetch_address = scan_run_end + 7'(scan_flight[2]) + 7'(scan_flight[1]) + 7'(scan_flight[0]);
  assign scan_issue         = (scan_select != 4'd0) && (scan_fetch_address != scan_write);

  // A window's first select waits only in cycles without a send, so the
  // read of such a cycle is the one that keeps a channel from counting as
  // fetched, and the winner stays out of the wait
  logic [3:0] quiet_refill;
  logic [3:0] quiet_read;

  assign quiet_refill = discard_first & unread;
  assign quiet_read   = (quiet_refill != 4'd0) ? quiet_refill : normal_select;

  for (genvar c = 0; c < 4; c++) begin : g_fetched
    assign fetched[c] = (!unread[c] || (fence_valid && (fetch_pointer[c] == fence[c]))) && in_time[c]
                      && !quiet_read[c];
  end

  always_comb begin
    normal_address = 7'd0;
    rewind_address = 7'd0;
    refill_address = 7'd0;
    normal_channel = 2'd0;
    rewind_channel = 2'd0;
    refill_channel = 2'd0;
    for (int c = 0; c < 4; c++) begin
      normal_address = normal_address | ({7{normal_select[c]}} & fetch_pointer[c]);
      rewind_address = rewind_address | ({7{rewind_select[c]}} & rewind_pointer[c]);
      refill_address = refill_address | ({7{refill[c]}} & fetch_pointer[c]);
      normal_channel = normal_channel | ({2{normal_select[c]}} & 2'(c));
      rewind_channel = rewind_channel | ({2{rewind_select[c]}} & 2'(c));
      refill_channel = refill_channel | ({2{refill[c]}} & 2'(c));
    end
  end

  // A cycle that no channel needs for its queue reads a word of a run
  always_comb begin
    fetch_scan = 1'b0;
    if (close) begin
      fetch_valid   = rewind_unread != 4'd0;
      fetch_channel = rewind_channel;
      fetch_address = rewind_address;
    end else if (refill != 4'd0) begin
      fetch_valid   = 1'b1;
      fetch_channel = refill_channel;
      fetch_address = refill_address;
    end else if (eligible != 4'd0) begin
      fetch_valid   = 1'b1;
      fetch_channel = normal_channel;
      fetch_address = normal_address;
    end else begin
      fetch_valid   = scan_issue;
      fetch_channel = scan_channel;
      fetch_address = scan_fetch_address;
      fetch_scan    = 1'b1;
    end
  end

  assign turn_next = fetch_valid ? fetch_channel + 2'd1 : turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en   <= 1'b0;
      read_scan <= 1'b0;
      read_addr <= 9'd0;
    end else begin
      read_en   <= fetch_valid;
      read_scan <= fetch_scan;
      if (fetch_valid) begin
        read_addr <= {fetch_channel, fetch_address};
      end
    end
  end

  // ==========================================================================
  // Window flags
  // ==========================================================================

  // Overflow: earliest and latest dropped time, cleared once the current
  // start, or the idle threshold, has passed the latest. The earliest is
  // raised to that reference when it lies before it, since every window
  // still to come starts there or later: the range then spans no more
  // than the lag of the windows behind the drops.
  logic        range_valid;
  logic [11:0] range_low;
  logic [11:0] range_high;
  logic [11:0] range_reference;
  logic        range_reference_wrap;
  logic [11:0] range_low_next;
  logic        range_low_reached;
  logic        range_low_before;
  logic        range_low_below_floor;
  logic        range_low_before_end;
  logic        range_passed;
  logic        range_fresh;
  logic        drop_above;
  logic        drop_below;

  // The reference takes the tracked flag from a copy of its own
  logic range_tracking;

  cursa_pipe #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_range_mode (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (active_next[0]),
    .q     (range_tracking)
  );

  assign range_reference      = range_tracking ? window_start[0] : threshold_q;
  assign range_reference_wrap = range_tracking ? window_wrap[0] : threshold_wrap;

  // The lower bound's compare with the start serves the reach test and the
  // overlap test at a close
  assign range_low_before      = less_than(18'(range_low), 18'(range_reference));
  assign range_low_below_floor = less_than(18'(range_low), 18'(floor));
  assign range_low_before_end  = less_than(18'(range_low), 18'(window_end[0]));

  assign range_passed      = range_valid
                           && has_reached(range_reference, range_high, floor)
                           && (range_reference != range_high);
  assign range_low_reached = range_reference_wrap ? (!range_low_before || range_low_below_floor)
                                                  : (!range_low_before && range_low_below_floor);
  assign range_low_next    = range_low_reached ? range_low : range_reference;

  // Drops by count. The record holds times of the reference's count only.
  // While windows of the count before a restart are read, drops of the new
  // count collect in a record of their own, which replaces the group's in
  // the cycle that the reference turns to the new count. A drop of a count
  // older than the reference belongs to no window still to come.
  logic reference_q;
  logic count_turn;
  logic drop_current;
  logic drop_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_q <= 1'b0;
    end else begin
      reference_q <= reference;
    end
  end

  assign count_turn   = reference != reference_q;
  assign drop_current = (drop_epoch_q == reference) && !count_turn;
  assign drop_ahead   = (drop_epoch_q == newest_q) && (reference_old || count_turn);

  // A late drop lies before every window still to close and is ignored. A
  // too-new drop has no time that the floor can place: while aged is 1 it
  // sets the record, which flags every end marker, and once aged is 0 the
  // span from the reference to admit_top stands for its time.
  logic drop_full;
  logic drop_new;
  logic full_ahead;
  logic new_ahead;
  logic record;
  logic record_kept;
  logic record_next;
  logic new_taken;
  logic range_take;

  assign drop_full   = drop_valid_q && (drop_kind_q == 2'b00) && drop_current;
  assign drop_new    = drop_valid_q && drop_kind_q[1] && drop_current;
  assign full_ahead  = drop_valid_q && (drop_kind_q == 2'b00) && drop_ahead;
  assign new_ahead   = drop_valid_q && drop_kind_q[1] && drop_ahead;

  // Record of the new count, ordered from the floor at its BX 0
  logic        ahead_valid;
  logic        ahead_new;
  logic [11:0] ahead_low;
  logic [11:0] ahead_high;
  logic        ahead_valid_next;
  logic        ahead_new_next;
  logic [11:0] ahead_low_next;
  logic [11:0] ahead_high_next;

  always_comb begin
    ahead_valid_next = ahead_valid || full_ahead;
    ahead_new_next   = ahead_new || new_ahead;
    ahead_low_next   = ahead_low;
    ahead_high_next  = ahead_high;
    if (full_ahead && !ahead_valid) begin
      ahead_low_next  = drop_time_q;
      ahead_high_next = drop_time_q;
    end else if (full_ahead) begin
      if (!has_reached(drop_time_q, ahead_low, restart_floor)) begin
        ahead_low_next = drop_time_q;
      end
      if (has_reached(drop_time_q, ahead_high, restart_floor)) begin
        ahead_high_next = drop_time_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_new   <= 1'b0;
      ahead_low   <= 12'd0;
      ahead_high  <= 12'd0;
    end else begin
      ahead_valid <= ahead_valid_next && !count_turn;
      ahead_new   <= ahead_new_next && !count_turn;
      ahead_low   <= ahead_low_next;
      ahead_high  <= ahead_high_next;
    end
  end

  assign record_kept = record && !count_turn;
  assign new_taken   = drop_new || (count_turn && ahead_new_next);
  assign record_next = aged && (record_kept || new_taken);
  assign range_take  = !aged && (record_kept || new_taken);

  cursa_tmr_reg #(
    .WIDTH (1)
  ) u_record (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (record_next),
    .inject (1'b0),
    .q      (record),
    .upset  (range_upset)
  );

  assign range_fresh       = drop_full && (!range_valid || range_passed);
  assign drop_above        = has_reached(drop_time_q, range_high, floor);
  assign drop_below        = !has_reached(drop_time_q, range_low, floor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_low   <= 12'd0;
      range_high  <= 12'd0;
    end else begin
      if (count_turn) begin
        range_valid <= ahead_valid_next || range_take;
        range_low   <= ahead_valid_next ? ahead_low_next : range_reference;
        range_high  <= range_take ? admit_top : ahead_high_next;
      end else if (range_take) begin
        range_valid <= 1'b1;
        range_low   <= range_reference;
        range_high  <= admit_top;
      end else begin
        range_valid <= (range_valid && !range_passed) || drop_full;
        if (range_fresh) begin
          range_low  <= drop_time_q;
          range_high <= drop_time_q;
        end else if (drop_full && drop_above) begin
          range_low  <= range_low_next;
          range_high <= drop_time_q;
        end else if (drop_full && drop_below) begin
          range_low  <= drop_time_q;
        end else begin
          range_low  <= range_low_next;
        end
      end
    end
  end

  // The current window overlaps the range, or the drop not yet in it. The
  // raised lower bound lies at or after the start, so the range overlaps
  // exactly when that bound lies inside the window. A bound raised to the
  // start lies inside any filled window. The flag is read only at a close,
  // while the start is the reference.
  logic window_filled;
  logic low_inside;
  logic overflow;

  assign window_filled = window_end_wrap[0] || (window_end[0] != window_start[0]);
  assign low_inside    = window_end_wrap[0] ? (!range_low_before || range_low_before_end)
                                            : (!range_low_before && range_low_before_end);
  assign overflow      = window_filled
                       && ((range_valid && !range_passed && (!range_low_reached || low_inside))
                           || record || drop_new
                           || (drop_full && in_span(drop_time_q, window_start[0],
                                                    window_end[0], window_end_wrap[0])));

  // ECC: a word with a double error discarded while the window is current.
  // The word may also hold the time of any window still to come that starts
  // at or before admit_top, because no stored time lies after it. A word
  // read while idle takes no mark, so no rewind reads it again, and every
  // such discard therefore keeps that bound. The group flags every window
  // that starts at or before it, and gives it up once the reference has
  // passed it. A later drop moves the bound up.
  logic        ecc_flag;
  logic        ecc_drop;
  logic        ecc_open;
  logic        ecc_span;
  logic        ecc_span_next;
  logic        ecc_span_passed;
  logic        ecc_top_reached;
  logic [11:0] ecc_top;
  logic        ecc_epoch;
  logic        span_upset;

  assign ecc_drop        = (discard & double_error) != 4'd0;
  assign ecc_open        = bus_valid && !tracking;
  // The reference has passed the bound when the bound has not reached it.
  // The compare is off every select path, so plain comparators serve.
  assign ecc_top_reached = range_reference_wrap ? (!(ecc_top < range_reference) || (ecc_top < floor))
                                                : (!(ecc_top < range_reference) && (ecc_top < floor));
  // The bound is a time of the count that was newest at the drop. A word
  // dropped after a restart can still hold a time of the count before, so
  // windows of that count stay flagged, and a bound from before a restart
  // is passed once the reference turns to the new count.
  assign ecc_span_passed = (ecc_epoch == reference) ? !ecc_top_reached : !reference_old;
  assign ecc_span_next   = ecc_drop || (ecc_span && !ecc_span_passed);

  cursa_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ecc_span (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (ecc_span_next),
    .inject (1'b0),
    .q      (ecc_span),
    .upset  (span_upset)
  );

  logic ecc_top_clk;

  cursa_clock_gate u_ecc_top_gate (
    .clk     (clk),
    .enable  (ecc_drop),
    .scan_en (scan_en),
    .gclk    (ecc_top_clk)
  );

  always_ff @(posedge ecc_top_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_top   <= 12'd0;
      ecc_epoch <= 1'b0;
    end else begin
      ecc_top   <= admit_top;
      ecc_epoch <= newest_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_flag <= 1'b0;
    end else if (close) begin
      ecc_flag <= 1'b0;
    end else if ((tracking || ecc_open) && (ecc_drop || (ecc_span && !ecc_span_passed))) begin
      ecc_flag <= 1'b1;
    end
  end

  // ==========================================================================
  // Merge word
  // ==========================================================================

  // Offset from the current start, low byte: offsets of hits in the window
  // stay below 256
  logic [7:0]  offset_base;
  logic [7:0]  offset_base_wrap;
  logic [24:0] winner_hit;
  logic [1:0]  winner_channel;
  logic [7:0]  winner_offset;
  logic [3:0][7:0] head_offset;
  logic [37:0] hit_payload;

  assign offset_base      = 8'd0 - window_start[0][7:0];
  assign offset_base_wrap = orbit_q[7:0] - window_start[0][7:0];

  // Each head's offset is added beside the select, which then only picks
  // one of four, to keep the adder off the select path. With no winner the
  // word takes the bare base as before, so the payload register loads the
  // same value in every cycle.
  for (genvar c = 0; c < 4; c++) begin : g_offset
    assign head_offset[c] = hit[c][20:13] + (wrapped[c] ? offset_base_wrap : offset_base);
  end

  always_comb begin
    winner_hit     = 25'd0;
    winner_offset  = {8{winner == 4'd0}} & offset_base;
    winner_channel = 2'd0;
    for (int c = 0; c < 4; c++) begin
      winner_hit     = winner_hit | ({25{winner[c]}} & hit[c]);
      winner_offset  = winner_offset | ({8{winner[c]}} & head_offset[c]);
      winner_channel = winner_channel | ({2{winner[c]}} & 2'(c));
    end
  end

  assign hit_payload = {winner_offset, GROUP_NUMBER, winner_channel, winner_hit};

  // The end bit and the flags are registered beside the hit, and the word
  // is formed after the registers, so the close selects nothing on the way
  // in. An end marker shows no hit fields. The word loads in every cycle,
  // which keeps the send out of the hit register. The link reads it only
  // with out_valid.
  logic [37:0] out_payload;
  logic        out_end;
  logic        out_blank;
  logic [1:0]  out_flags;
  logic [1:0]  output_upset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_payload <= 38'd0;
      out_flags   <= 2'd0;
    end else begin
      out_payload <= hit_payload;
      out_flags   <= {ecc_flag, overflow};
    end
  end

  // out_blank loads what the end bit's copies load, and keep stops synthesis
  // from merging it into one of them
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_blank <= 1'b0;
    end else begin
      out_blank <= store_close;
    end
  end

  // A lost or added valid or end bit would shift the group by one window
  // until reset, so both are voted
  cursa_tmr_reg #(
    .WIDTH (1)
  ) u_out_valid (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (store_send),
    .inject (1'b0),
    .q      (out_valid),
    .upset  (output_upset[0])
  );

  cursa_tmr_reg #(
    .WIDTH (1)
  ) u_out_end (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (store_close),
    .inject (1'b0),
    .q      (out_end),
    .upset  (output_upset[1])
  );

  // The fields are blanked by a plain copy of the end bit, which keeps the
  // voter off the payload's path to the merge node. An upset of it spoils
  // that one word's fields.
  assign out_word = {out_end, {2{out_blank}} & out_flags, 4'd0, {38{!out_blank}} & out_payload};

  // ==========================================================================
  // Status pulses
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
      upset      <= 1'b0;
    end else begin
      ecc_single <= push_any && !close && decode_single;
      ecc_double <= push_any && !close && decode_double;
      upset      <= state_upset || span_upset || bus_valid_upset || (channel_upset != 4'd0)
                    || (output_upset != 2'd0);
    end
  end

endmodule
