// ============================================================================
// cursa_matcher_channel.sv Prefetch queue, read pointer and marks
// ============================================================================

module cursa_matcher_channel #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [6:0]              write_pointer,
  input  logic [6:0]              write_pointer_next,
  input  logic [1:0]              in_flight,
  input  logic [OPEN_WINDOWS-1:0] group_active,
  input  logic [OPEN_WINDOWS-1:1] arrive_last,
  input  logic [OPEN_WINDOWS-1:1] arrive_free,
  input  logic                    bus_valid,
  input  logic                    win_valid,
  input  logic                    start_next,
  input  logic                    prepared,
  input  logic                    credit_next,
  input  logic                    out_credit,
  input  logic                    ready_all,
  input  logic                    done_all,
  input  logic                    winner,
  input  logic                    discard,
  input  logic [11:0]             current_start,
  input  logic [11:0]             current_end,
  input  logic                    current_end_wrap,
  input  logic [11:0]             floor,
  input  logic                    current_wrap,
  input  logic [11:0]             threshold,
  input  logic                    threshold_wrap,
  input  logic                    threshold_step,
  input  logic                    epoch_hold,
  input  logic                    push,
  input  logic [24:0]             push_hit,
  input  logic                    push_bad,
  input  logic                    push_double,
  input  logic                    push_early,
  input  logic                    push_in_window,
  input  logic                    push_wrapped,
  input  logic [OPEN_WINDOWS-1:1] push_reached,
  input  logic                    push_reached_next,
  input  logic                    push_stale,
  input  logic                    push_below,
  input  logic                    drop_held,
  output logic                    head_present,
  output logic                    head_stale,
  output logic [24:0]             head_hit,
  output logic                    head_bad,
  output logic                    head_double,
  output logic                    head_early,
  output logic                    head_in_window,
  output logic                    head_wrapped,
  output logic                    head_below,
  input  logic [6:0]              fence_next,
  input  logic                    fence_hold,
  output logic                    at_fence,
  output logic [2:0]              slots,
  output logic [6:0]              fetch_pointer,
  output logic                    unread,
  output logic [6:0]              rewind_pointer,
  output logic                    rewind_unread,
  output logic [6:0]              held_pointer,
  output logic [6:0]              held_mark,
  output logic                    held_mark_set,
  output logic                    safe,
  output logic                    head_after,
  output logic [2:0]              held_count,
  output logic                    tracked,
  input  logic                    skip,
  input  logic                    scan_result,
  input  logic                    scan_same,
  input  logic                    scan_pending,
  output logic [6:0]              run_end,
  output logic                    scan_open,
  output logic                    skip_ready,
  output logic                    upset
);

  localparam int DEPTH = 4;

  // A word and its flags against the current window (early, in_window,
  // wrapped), each pending window (reached), the future time (reached_next)
  // and the idle threshold when it was read (below). A stale word still
  // lacks its current-window flags.
  typedef struct packed {
    logic [24:0]             hit;
    logic                    bad;
    logic                    double_error;
    logic                    early;
    logic                    in_window;
    logic                    wrapped;
    logic [OPEN_WINDOWS-1:1] reached;
    logic                    reached_next;
    logic                    below;
    logic                    stale;
  } entry_t;

  entry_t [DEPTH-1:0] entry;
  entry_t [DEPTH-1:0] entry_next;
  entry_t [DEPTH-1:0] updated;
  entry_t             pushed;
  entry_t             head;

  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [1:0]       head_index;
  logic [1:0]       head_index_next;
  logic [1:0]       behind_index;
  logic [DEPTH-1:0] held;
  logic [6:0]       read_pointer;
  logic [6:0]       read_pointer_next;
  logic             usable;

  // ==========================================================================
  // Own copies of the group decision
  // ==========================================================================

  // The queue and the pointers each decide the pop and the close from a
  // copy of their own, so each copy drives few loads. A window arriving
  // with a close takes the position that the close frees.
  logic                    queue_close;
  logic                    queue_send_hit;
  logic                    pointer_close;
  logic                    pointer_send_hit;
  logic                    pop;
  logic                    pointer_pop;
  logic                    queue_reset;
  logic [OPEN_WINDOWS-1:1] arrive_pending;
  logic [OPEN_WINDOWS-1:1] pointer_arrive;
  logic [OPEN_WINDOWS-1:0] active_next;
  logic [OPEN_WINDOWS-1:0] pointer_active_next;
  logic                    idle_next;

  cursa_matcher_decision u_decide_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_next     (start_next),
    .prepared       (prepared),
    .credit_next    (credit_next),
    .out_credit     (out_credit),
    .ready_all      (ready_all),
    .done_all       (done_all),
    .close          (queue_close),
    .send_hit       (queue_send_hit)
  );

  cursa_matcher_decision u_decide_pointer (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_next     (start_next),
    .prepared       (prepared),
    .credit_next    (credit_next),
    .out_credit     (out_credit),
    .ready_all      (ready_all),
    .done_all       (done_all),
    .close          (pointer_close),
    .send_hit       (pointer_send_hit)
  );

  // Tracked windows after this cycle
  function automatic logic [OPEN_WINDOWS-1:0] next_active(
    input logic [OPEN_WINDOWS-1:0] now,
    input logic                    closing,
    input logic                    arriving
  );
    logic [OPEN_WINDOWS-1:0] result;
    result = now;
    if (closing && !arriving) begin
      result = now >> 1;
    end else if (arriving && !closing) begin
      result = {now[OPEN_WINDOWS-2:0], 1'b1};
    end
    return result;
  endfunction

  assign pop                 = (queue_send_hit && winner) || discard;
  assign queue_reset         = queue_close || skip;
  assign pointer_pop         = (pointer_send_hit && winner) || discard;
  assign arrive_pending      = bus_valid ? (queue_close ? arrive_last : arrive_free) : '0;
  assign pointer_arrive      = bus_valid ? (pointer_close ? arrive_last : arrive_free) : '0;
  assign active_next         = next_active(group_active, queue_close, bus_valid);
  assign pointer_active_next = next_active(group_active, pointer_close, bus_valid);
  assign idle_next           = pointer_active_next == '0;

  // ==========================================================================
  // Own copies of the group state
  // ==========================================================================

  // Each tester takes its mode from registers of its own, loaded from the
  // group's next state, so no group-wide decision reaches it in the cycle
  // it is used. A single upset in a copy lasts one cycle.
  logic [OPEN_WINDOWS-1:0] active;
  logic                    arrive_next;
  logic                    test_arrive;
  logic                    test_idle;
  logic                    bound_threshold;

  assign arrive_next = win_valid && !active_next[0];

  cursa_pipe #(
    .WIDTH  (OPEN_WINDOWS + 1),
    .STAGES (1)
  ) u_mode (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({active_next, arrive_next}),
    .q     ({active, test_arrive})
  );

  assign test_idle = !active[0] && !test_arrive;
  assign tracked   = active[0];

  // ==========================================================================
  // Head
  // ==========================================================================

  // Copies of the head index and the count, loaded with the same next
  // values as the voted state in every cycle, drive the word selects, so
  // the voter and its fanout stay out of the data paths. An upset in a copy
  // lasts one cycle.
  logic [3:0] head_select;
  logic [3:0] head_select_next;
  logic [3:0] write_select;
  logic [3:0] write_select_next;
  logic [2:0] count_copy;
  logic [1:0] head_copy;
  logic       present_copy;
  logic       present_next;

  // A head is present in the next cycle, from the voted count with the pop
  // and the close applied last
  assign present_next = !queue_reset && (pop ? (push ? (count != 3'd0) : (count >= 3'd2))
                                             : (push || (count != 3'd0)));

  // Both choices of the write select are decoded from the voted state, and
  // the push and the close pick among them last. A pop moves the head but
  // not the write position.
  logic [3:0] write_stay;
  logic [3:0] write_step;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_select_next[i] = head_index_next == 2'(i);
      write_stay[i]       = (head_index + count[1:0]) == 2'(i);
      write_step[i]       = (head_index + count[1:0] + 2'd1) == 2'(i);
    end
  end

  assign write_select_next = queue_reset ? head_select_next : (push ? write_step : write_stay);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_select  <= 4'b0001;
      write_select <= 4'b0001;
      count_copy   <= 3'd0;
      head_copy    <= 2'd0;
      present_copy <= 1'b0;
    end else begin
      head_select  <= head_select_next;
      write_select <= write_select_next;
      count_copy   <= count_next;
      head_copy    <= head_index_next;
      present_copy <= present_next;
    end
  end

  // The entries form a ring from the head index, so a pop moves only the
  // index and no entry loads through a select-driven shift. Three more
  // copies of the head select drive the flags, the coarse time and the
  // rest of the hit, so each copy drives few loads.
  logic [3:0] flag_select;
  logic [3:0] time_select;
  logic [3:0] hit_select;

  cursa_pipe #(
    .WIDTH  (12),
    .STAGES (1)
  ) u_select (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({3{head_select_next}}),
    .q     ({flag_select, time_select, hit_select})
  );

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head.hit[24:13] = head.hit[24:13] | ({12{time_select[i]}} & entry[i].hit[24:13]);
      head.hit[12:0]  = head.hit[12:0] | ({13{hit_select[i]}} & entry[i].hit[12:0]);
      head[$bits(entry_t)-26:0] = head[$bits(entry_t)-26:0]
                                | ({($bits(entry_t) - 25){flag_select[i]}} & entry[i][$bits(entry_t)-26:0]);
    end
  end

  assign head_present   = present_copy;
  assign head_stale     = head.stale;
  assign head_hit       = head.hit;
  assign head_bad       = head.bad;
  assign head_double    = head.double_error;
  assign head_early     = head.early;
  assign head_in_window = head.in_window;
  assign head_wrapped   = head.wrapped;
  assign usable         = head_present && !head.stale;
  assign behind_index   = head_index + 2'd1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_held
    logic [1:0] position;

    assign position = 2'(i) - head_copy;
    assign held[i]  = count_copy > {1'b0, position};
  end

  // ==========================================================================
  // Window test
  // ==========================================================================

  // Idle, and in the cycle a window arrives at an idle group, the tester
  // looks at the head. Otherwise it repairs the first stale word, one a
  // cycle, which keeps ahead of the pops, and with nothing to repair it
  // compares the head with the idle threshold.
  logic       stale_found;
  logic       threshold_mode;
  logic [3:0] stale_select;
  logic [3:0] behind_select;
  logic [3:0] test_select;
  logic       test_write;
  logic       test_in_window;
  logic       test_reached;
  logic       test_reached_next;
  logic       test_wrapped;

  // Idle, a head that is known to lie below the threshold is discarded, and
  // the tester moves on to the word behind it, so a discard every cycle
  // needs no test in the cycle of the pop
  logic        below_known;
  logic        discard_idle;
  logic [11:0] test_time;

  assign discard_idle = head_present && (below_known || head.below);
  assign behind_select = {head_select[2:0], head_select[3]};
  assign test_select   = test_arrive ? head_select : stale_select;

  // The head's time comes from the head register's own select, so the
  // arrival test does not wait for the idle discard
  logic [3:0]  other_select;
  logic [11:0] other_time;
  logic        use_head;

  assign other_select = test_idle ? behind_select : stale_select;
  assign use_head     = test_arrive || (test_idle && !discard_idle);

  always_comb begin
    other_time = 12'd0;
    for (int i = 0; i < DEPTH; i++) begin
      other_time = other_time | ({12{other_select[i]}} & entry[i].hit[24:13]);
    end
  end

  assign test_time = use_head ? head.hit[24:13] : other_time;

  // While idle, every held word of the reference epoch is stale, and a word
  // that is not was pushed as lying after the count before a restart. Such
  // a word keeps its flags, because the tester's bounds and floor belong to
  // that count.
  logic behind_stale;

  assign behind_stale = (behind_select & {entry[3].stale, entry[2].stale, entry[1].stale, entry[0].stale}) != 4'd0;
  assign test_write   = test_arrive ? (head_present && head.stale) : (active[0] && stale_found);

  // Bounds: the threshold or the current window. A window arriving at an
  // idle group is already in the current slot.
  logic [11:0] channel_start;
  logic        channel_wrap;

  assign channel_start     = bound_threshold ? threshold : current_start;
  assign channel_wrap      = bound_threshold ? threshold_wrap : current_wrap;

  cursa_window_test u_test (
    .hit_time         (test_time),
    .start            (channel_start),
    .stop             (current_end),
    .stop_wrap        (current_end_wrap),
    .floor            (floor),
    .floor_wrap       (channel_wrap),
    .in_window        (test_in_window),
    .reached          (test_reached),
    .reached_next     (test_reached_next),
    .wrapped          (test_wrapped)
  );

  // The threshold only moves up, so a head found below it stays below until
  // popped
  logic below_next;

  always_comb begin
    if (!test_idle || skip) begin
      below_next = 1'b0;
    end else if (pop) begin
      below_next = discard_idle && ((held & behind_select) != 4'd0) && behind_stale && !test_reached;
    end else begin
      below_next = below_known || (head_present && head.stale && !test_reached);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below_known <= 1'b0;
    end else begin
      below_known <= below_next;
    end
  end

  assign head_below = discard_idle;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // A window arriving as pending takes, for each held word, the flag of the
  // future time it replaces. That flag over-states reached, so a mark it
  // sets is early, never late. A word that was below the idle threshold
  // when read lies before the new start too, because no window still to
  // arrive starts before that threshold. A repaired word has not reached
  // any pending start if it has not reached the current start plus one.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      updated[i] = entry[i];
      for (int p = 1; p < OPEN_WINDOWS; p++) begin
        if (arrive_pending[p]) begin
          updated[i].reached[p] = entry[i].reached_next && !entry[i].below;
        end
      end
      if (test_write && test_select[i]) begin
        updated[i].early        = !test_reached;
        updated[i].in_window    = test_in_window;
        updated[i].wrapped      = test_wrapped;
        updated[i].reached      = updated[i].reached & {(OPEN_WINDOWS - 1){test_reached_next}};
        updated[i].reached_next = test_reached_next;
        updated[i].stale        = 1'b0;
      end
    end
  end

  assign pushed.hit          = push_hit;
  assign pushed.bad          = push_bad;
  assign pushed.double_error = push_double;
  assign pushed.early        = push_early;
  assign pushed.in_window    = push_in_window;
  assign pushed.wrapped      = push_wrapped;
  assign pushed.reached      = push_reached;
  assign pushed.reached_next = push_reached_next;
  assign pushed.below        = push_below;
  assign pushed.stale        = push_stale;

  // New word behind the last one held. Entries outside the ring keep
  // whatever they hold, and a close clears every stale bit.

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_select[i]) begin
        entry_next[i] = pushed;
      end else begin
        entry_next[i] = updated[i];
        if (pop && head_select[i]) begin
          entry_next[i].stale = 1'b0;
        end
        if (drop_held) begin
          entry_next[i].bad = 1'b1;
        end
      end
      if (queue_reset) begin
        entry_next[i].stale = 1'b0;
      end
    end
  end

  localparam int FLAG_BITS = $bits(entry_t) - 25;

  logic [DEPTH-1:0][FLAG_BITS-1:0] entry_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_flags <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_flags[i] <= entry_next[i][FLAG_BITS-1:0];
      end
    end
  end

  // A hit loads only on a push, so one clock gate an entry replaces a load
  // multiplexer on every bit of it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [24:0] word;

    cursa_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= push_hit;
      end
    end

    assign entry[i] = {word, entry_flags[i]};
  end

  // Registered from the next entries: some word waits for repair, and
  // otherwise, or while idle, the tester compares with the threshold
  logic stale_found_next;

  always_comb begin
    stale_found_next = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      stale_found_next = stale_found_next | entry_next[i].stale;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_found <= 1'b0;
    end else begin
      stale_found <= stale_found_next;
    end
  end

  logic threshold_next;

  assign threshold_next = !(active_next[0] && stale_found_next);

  // First stale word counted from the head, else the head itself, kept in a
  // register so that the search stays out of the tester's path. Free
  // entries keep their stale bit clear, so the group sees a repair from the
  // stale bits alone. The choices with and without a pop are formed first,
  // and the pop and the close pick one last.
  function automatic logic [4:0] first_stale(
    input logic [3:0] stale_bits,
    input logic [1:0] from
  );
    logic [4:0] result;
    result = 5'd0;
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (stale_bits[from + 2'(k)]) begin
        result = {1'b1, 4'd1 << (from + 2'(k))};
      end
    end
    return result;
  endfunction

  logic [3:0] stale_stay;
  logic [3:0] stale_step;
  logic [4:0] stale_first_stay;
  logic [4:0] stale_first_step;
  logic [4:0] stale_first;
  logic [3:0] stale_select_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      stale_stay[i] = (push && write_select[i]) ? pushed.stale : updated[i].stale;
      stale_step[i] = (push && write_select[i]) ? pushed.stale
                    : (updated[i].stale && !head_select[i]);
    end
  end

  assign stale_first_stay  = first_stale(stale_stay, head_copy);
  assign stale_first_step  = first_stale(stale_step, head_copy + 2'd1);
  assign stale_first       = queue_reset ? 5'd0 : (pop ? stale_first_step : stale_first_stay);
  assign stale_select_next = stale_first[4] ? stale_first[3:0] : head_select_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_select <= 4'b0001;
    end else begin
      stale_select <= stale_select_next;
    end
  end

  cursa_pipe #(
    .WIDTH  (2),
    .STAGES (1)
  ) u_threshold_mode (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({threshold_next, threshold_next && !arrive_next}),
    .q     ({threshold_mode, bound_threshold})
  );

  assign count_next      = queue_reset ? 3'd0 : count + {2'd0, push} - {2'd0, pop};
  assign head_index_next = pop ? behind_index : head_index;

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  logic [OPEN_WINDOWS-1:1][6:0] mark;
  logic [OPEN_WINDOWS-1:1]      mark_set;
  logic [6:0]                   future_mark;
  logic                         future_set;
  logic                         behind_below;

  // Closing the last tracked window rewinds to the future mark, because a
  // trigger not yet dispatched may start where that mark was taken
  assign rewind_pointer = active[1] ? (mark_set[1] ? mark[1] : read_pointer)
                                    : ((future_set && !behind_below) ? future_mark : read_pointer);

  always_comb begin
    read_pointer_next = read_pointer;
    if (pointer_close) begin
      read_pointer_next = rewind_pointer;
    end else if (skip) begin
      read_pointer_next = run_end;
    end else if (pointer_pop) begin
      read_pointer_next = read_pointer + 7'd1;
    end
  end

  cursa_tmr_reg #(
    .WIDTH (12)
  ) u_state (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      ({count_next, head_index_next, read_pointer_next}),
    .inject (1'b0),
    .q      ({count, head_index, read_pointer}),
    .upset  (upset)
  );

  // ==========================================================================
  // Run of one time
  // ==========================================================================

  // The first run_count words from the read pointer carry the head's time:
  // the head itself and the words that the group's scan reads found equal
  // to it. A discarded head whose run is longer than the queue skips the
  // whole run in one step, so a burst of expired words costs four refills
  // and not one read a word. After a rewind or a skip the count starts
  // again only once the scan reads of the old run have drained.
  logic [6:0] run_count;
  logic       run_stop;
  logic [6:0] run_stay;
  logic       stop_stay;
  logic       run_known;

  assign run_known  = head_present && !head.bad;
  assign run_end    = read_pointer + run_count;
  assign skip_ready = run_count >= 7'd5;
  assign scan_open  = run_known && !run_stop && (run_count != 7'd0);

  always_comb begin
    run_stay  = run_count;
    stop_stay = run_stop;
    if (run_count == 7'd0) begin
      if (run_known && !scan_pending) begin
        run_stay = 7'd1;
      end
    end else if (scan_result && run_known && !run_stop) begin
      if (scan_same) begin
        run_stay = run_count + 7'd1;
      end else begin
        stop_stay = 1'b1;
      end
    end
  end

  // A pop takes one word off the front of the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_count <= 7'd0;
      run_stop  <= 1'b0;
    end else if (pointer_close || skip) begin
      run_count <= 7'd0;
      run_stop  <= 1'b0;
    end else if (pointer_pop) begin
      run_count <= (run_stay == 7'd0) ? 7'd0 : run_stay - 7'd1;
      run_stop  <= stop_stay && (run_stay >= 7'd2);
    end else begin
      run_count <= run_stay;
      run_stop  <= stop_stay;
    end
  end

  // ==========================================================================
  // Marks
  // ==========================================================================

  logic [OPEN_WINDOWS-1:1][6:0] mark_taken;
  logic [OPEN_WINDOWS-1:1]      set_taken;
  logic [6:0]                   future_taken;
  logic                         future_set_taken;
  logic [OPEN_WINDOWS-1:1][6:0] mark_next;
  logic [OPEN_WINDOWS-1:1]      mark_set_next;
  logic [6:0]                   future_mark_next;
  logic                         future_set_next;

  // A mark is taken when the head first reaches its start. Times never
  // decrease along a channel, so a head short of the start proves that no
  // entry before it reaches it either: the mark is then cleared, and taken
  // again exactly. This undoes the slack of a mark copied from the future
  // mark. A bad head may take a mark but never clears one.
  logic clear_allowed;
  logic future_reached;

  assign clear_allowed = usable && !head.bad;

  // The future time is the later of the last tracked start plus one and the
  // idle threshold, which moves up while the windows are read. While the
  // windows of the count before a restart are read, the head may belong to
  // the new count and the threshold to either, so no result of the
  // threshold test is used then. Following it
  // keeps the future mark close to the start of the next window. The
  // tester's result on the head is kept for as long as the head stays. A
  // head that has just moved counts as past the threshold, which can only
  // take the mark early, and so does a threshold one cycle old.
  logic threshold_held;
  logic threshold_after;
  logic threshold_known;
  logic threshold_tested;
  logic head_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_held   <= 1'b0;
      threshold_after  <= 1'b0;
      threshold_known  <= 1'b0;
      threshold_tested <= 1'b0;
    end else begin
      threshold_held   <= test_reached;
      threshold_after  <= test_reached_next;
      threshold_known  <= active[0] && threshold_mode && head_present && !pop && !queue_close && !epoch_hold;
      threshold_tested <= active[0] && threshold_mode && head_present && !head.bad && !queue_reset && !epoch_hold;
    end
  end

  assign head_threshold = head.bad || !threshold_known || threshold_held;
  assign future_reached = head.reached_next && head_threshold;

  // A head found below the threshold in the last cycle, or at it before
  // the threshold moved on, lies at or after every word before the read
  // pointer, popped since or not. No trigger still to come needs those
  // words, so the future mark is given up and a close does not rewind over
  // them.
  assign behind_below = threshold_tested && (!threshold_held || (!threshold_after && threshold_step));

  always_comb begin
    mark_taken = mark;
    set_taken  = mark_set;
    for (int p = 1; p < OPEN_WINDOWS; p++) begin
      if (active[p] && usable && head.reached[p] && !mark_set[p]) begin
        mark_taken[p] = read_pointer;
        set_taken[p]  = 1'b1;
      end else if (active[p] && clear_allowed && !head.reached[p]) begin
        set_taken[p] = 1'b0;
      end
    end
    future_taken     = future_mark;
    future_set_taken = future_set && !behind_below;
    if (active[0] && usable && future_reached && !future_set_taken) begin
      future_taken     = read_pointer;
      future_set_taken = 1'b1;
    end else if (active[0] && clear_allowed && !future_reached) begin
      future_set_taken = 1'b0;
    end

    // The future mark is held only while every pending mark is set. A head
    // that has just moved can take it early, before the last pending mark,
    // and a close would then leave it behind the rewound read pointer.
    if ((active[OPEN_WINDOWS-1:1] & ~set_taken) != '0) begin
      future_set_taken = 1'b0;
    end

    // Close moves the marks down a slot
    mark_next     = mark_taken;
    mark_set_next = set_taken;
    if (pointer_close) begin
      for (int p = 1; p < OPEN_WINDOWS - 1; p++) begin
        mark_next[p]     = mark_taken[p+1];
        mark_set_next[p] = set_taken[p+1];
      end
      mark_set_next[OPEN_WINDOWS-1] = 1'b0;
    end

    // New pending window copies the future mark
    for (int p = 1; p < OPEN_WINDOWS; p++) begin
      if (pointer_arrive[p]) begin
        mark_next[p]     = future_taken;
        mark_set_next[p] = future_set_taken;
      end
    end

    // Idle, the future mark follows the read pointer
    if (idle_next) begin
      future_mark_next = read_pointer_next;
      future_set_next  = 1'b0;
    end else begin
      future_mark_next = future_taken;
      future_set_next  = future_set_taken;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark        <= '0;
      mark_set    <= '0;
      future_mark <= 7'd0;
      future_set  <= 1'b0;
    end else begin
      mark        <= mark_next;
      mark_set    <= mark_set_next;
      future_mark <= future_mark_next;
      future_set  <= future_set_next;
    end
  end

  // ==========================================================================
  // Entries still needed: from the first set mark or the read pointer
  // ==========================================================================

  assign held_pointer  = read_pointer;
  assign held_mark     = active[1] ? mark[1] : future_mark;
  assign held_mark_set = active[1] ? mark_set[1] : future_set;

  // ==========================================================================
  // Fetch state
  // ==========================================================================

  assign slots         = count_copy + {1'b0, in_flight};
  assign held_count    = count_copy;
  assign fetch_pointer = read_pointer + {4'd0, slots};
  assign unread        = fetch_pointer != write_pointer;
  assign rewind_unread = rewind_pointer != write_pointer;

  // Safe: the channel can pop every cycle until it is done, because its
  // queue is full or holds a word after the window. Reads in flight of a
  // full queue are the latest ones, so they arrive before the words ahead
  // of them are spent.
  logic [DEPTH-1:0] beyond;

  for (genvar i = 0; i < DEPTH; i++) begin : g_beyond
    assign beyond[i] = held[i] && !entry[i].stale && !entry[i].bad
                     && !entry[i].early && !entry[i].in_window;
  end

  assign safe = (slots[2] && head_present) || (beyond != '0);

  // A head found after the window in the arrival test, for the group's
  // registered start condition
  assign head_after = test_arrive && head_present && test_reached && !test_in_window;

  // At the fence, or empty before the fence is kept: the read pointer has
  // reached it. Registered from the next values, which keeps the compare
  // out of the select.
  logic       at_fence_next;
  logic [6:0] fence_target;

  assign fence_target  = (!pointer_close && fence_hold) ? fence_next : write_pointer_next;
  assign at_fence_next = read_pointer_next == fence_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_fence <= 1'b1;
    end else begin
      at_fence <= at_fence_next;
    end
  end

endmodule
