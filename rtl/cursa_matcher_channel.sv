// ============================================================================
// cursa_matcher_channel.sv Prefetch queue, read pointer and marks
// ============================================================================

module cursa_matcher_channel #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [6:0]              write_pointer,
  input  logic [6:0]              write_pointer_next,
  input  logic [1:0]              in_flight,
  input  logic [OPEN_WINDOWS-1:0] active,
  input  logic                    close,
  input  logic [OPEN_WINDOWS-1:1] arrive_pending,
  input  logic                    idle_next,
  input  logic                    test_arrive,
  input  logic                    test_idle,
  input  logic [11:0]             test_start,
  input  logic [7:0]              test_width,
  input  logic [12:0]             width_less_orbit,
  input  logic [11:0]             half_orbit,
  input  logic [12:0]             half_less_orbit,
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
  input  logic                    pop,
  input  logic                    repairing,
  output logic                    repair,
  output logic                    head_present,
  output logic                    head_stale,
  output logic [24:0]             head_hit,
  output logic                    head_bad,
  output logic                    head_double,
  output logic                    head_early,
  output logic                    head_in_window,
  output logic                    head_wrapped,
  output logic                    head_below_threshold,
  output logic                    empty,
  output logic [2:0]              slots,
  output logic [6:0]              fetch_pointer,
  output logic                    unread,
  output logic [6:0]              rewind_pointer,
  output logic                    rewind_unread,
  output logic [6:0]              held_pointer,
  output logic [6:0]              held_mark,
  output logic                    held_mark_set,
  output logic                    safe,
  output logic                    upset
);

  localparam int DEPTH = 4;

  // A word and its flags against the current window (early, in_window,
  // wrapped), each pending window (reached) and the future time
  // (reached_next). A stale word still lacks its current-window flags.
  typedef struct packed {
    logic [24:0]             hit;
    logic                    bad;
    logic                    double_error;
    logic                    early;
    logic                    in_window;
    logic                    wrapped;
    logic [OPEN_WINDOWS-1:1] reached;
    logic                    reached_next;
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
  logic [1:0]       write_slot;
  logic [DEPTH-1:0] held;
  logic [6:0]       read_pointer;
  logic [6:0]       read_pointer_next;
  logic             usable;

  // ==========================================================================
  // Head
  // ==========================================================================

  // The entries form a ring from the head index, so a pop moves only the
  // index and no entry loads through a select-driven shift
  assign head           = entry[head_index];
  assign head_present   = count != 3'd0;
  assign head_stale     = head.stale;
  assign head_hit       = head.hit;
  assign head_bad       = head.bad;
  assign head_double    = head.double_error;
  assign head_early     = head.early;
  assign head_in_window = head.in_window;
  assign head_wrapped   = head.wrapped;
  assign usable         = head_present && !head.stale;

  for (genvar i = 0; i < DEPTH; i++) begin : g_held
    logic [1:0] position;

    assign position = 2'(i) - head_index;
    assign held[i]  = count > {1'b0, position};
  end

  // ==========================================================================
  // Window test
  // ==========================================================================

  // Idle, and in the cycle a window arrives at an idle group, the tester
  // looks at the head. Otherwise it repairs the first stale word, one a
  // cycle, which keeps ahead of the pops.
  logic       stale_found;
  logic [1:0] stale_index;
  logic [1:0] test_index;
  logic       test_write;
  logic       test_in_window;
  logic       test_reached;
  logic       test_reached_next;
  logic       test_wrapped;

  // First stale word, counted from the head, else the head itself. Free
  // entries keep their stale bit clear, so the group sees a repair from the
  // stale bits alone.
  always_comb begin
    stale_found = 1'b0;
    stale_index = head_index;
    for (int i = 0; i < DEPTH; i++) begin
      stale_found = stale_found | entry[i].stale;
    end
    for (int k = DEPTH - 1; k >= 0; k--) begin
      if (entry[head_index + 2'(k)].stale) begin
        stale_index = head_index + 2'(k);
      end
    end
  end

  // Idle, once the head is known to lie below the threshold the tester
  // moves on to the word behind it, so a discard every cycle needs no test
  // in the cycle of the pop
  logic [1:0]  behind_index;
  logic [11:0] test_time;

  assign behind_index = head_index + 2'd1;
  assign test_index   = test_arrive ? head_index
                      : test_idle ? (head_below_threshold ? behind_index : head_index)
                      : stale_index;
  assign test_time    = entry[test_index].hit[24:13];
  assign test_write   = test_arrive ? head_present : (active[0] && stale_found);

  cursa_window_test u_test (
    .hit_time         (test_time),
    .start            (test_start),
    .width            (test_width),
    .width_less_orbit (width_less_orbit),
    .half_orbit       (half_orbit),
    .half_less_orbit  (half_less_orbit),
    .in_window        (test_in_window),
    .reached          (test_reached),
    .reached_next     (test_reached_next),
    .wrapped          (test_wrapped)
  );

  // Idle, a head found below the threshold is discarded a cycle later,
  // which keeps the window test out of the pop. The threshold only moves
  // up, so the head stays below it until popped.
  logic below_next;

  always_comb begin
    if (!test_idle) begin
      below_next = 1'b0;
    end else if (pop) begin
      below_next = head_below_threshold && held[behind_index] && !test_reached;
    end else begin
      below_next = head_below_threshold || (head_present && !test_reached);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_below_threshold <= 1'b0;
    end else begin
      head_below_threshold <= below_next;
    end
  end

  assign repair               = stale_found;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // A window arriving as pending takes, for each held word, the flag of the
  // future time it replaces. That flag over-states reached, so a mark it
  // sets is early, never late. A repaired word has not reached any pending
  // start if it has not reached the current start plus one.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      updated[i] = entry[i];
      for (int p = 1; p < OPEN_WINDOWS; p++) begin
        if (arrive_pending[p]) begin
          updated[i].reached[p] = entry[i].reached_next;
        end
      end
      if (test_write && (test_index == 2'(i))) begin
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
  assign pushed.stale        = push_stale;

  // New word behind the last one held. Entries outside the ring keep
  // whatever they hold.
  assign write_slot = head_index + count[1:0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (write_slot == 2'(i))) begin
        entry_next[i] = pushed;
      end else begin
        entry_next[i] = updated[i];
        if (close || (pop && (head_index == 2'(i)))) begin
          entry_next[i].stale = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= entry_next;
    end
  end

  assign count_next = close ? 3'd0 : count + {2'd0, push} - {2'd0, pop};

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  logic [OPEN_WINDOWS-1:1][6:0] mark;
  logic [OPEN_WINDOWS-1:1]      mark_set;
  logic [6:0]                   future_mark;
  logic                         future_set;

  // Closing the last tracked window rewinds to the future mark, because a
  // trigger not yet dispatched may start where that mark was taken
  assign rewind_pointer = active[1] ? (mark_set[1] ? mark[1] : read_pointer)
                                    : (future_set ? future_mark : read_pointer);

  always_comb begin
    read_pointer_next = read_pointer;
    if (close) begin
      read_pointer_next = rewind_pointer;
    end else if (pop) begin
      read_pointer_next = read_pointer + 7'd1;
    end
  end

  cursa_tmr_reg #(
    .WIDTH (12)
  ) u_state (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      ({count_next, head_index + 2'(pop), read_pointer_next}),
    .inject (1'b0),
    .q      ({count, head_index, read_pointer}),
    .upset  (upset)
  );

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
  // idle threshold, which moves up while the windows are read. Following it
  // keeps the future mark close to the start of the next window. The tester
  // compares the head with the threshold while no word of the group waits
  // for repair. Otherwise the head counts as past it, which can only take
  // the mark early.
  logic head_threshold;

  assign head_threshold = head.bad || repairing || test_reached;
  assign future_reached = head.reached_next && head_threshold;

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
    future_set_taken = future_set;
    if (active[0] && usable && future_reached && !future_set) begin
      future_taken     = read_pointer;
      future_set_taken = 1'b1;
    end else if (active[0] && clear_allowed && !future_reached) begin
      future_set_taken = 1'b0;
    end

    // Close moves the marks down a slot
    mark_next     = mark_taken;
    mark_set_next = set_taken;
    if (close) begin
      for (int p = 1; p < OPEN_WINDOWS - 1; p++) begin
        mark_next[p]     = mark_taken[p+1];
        mark_set_next[p] = set_taken[p+1];
      end
      mark_set_next[OPEN_WINDOWS-1] = 1'b0;
    end

    // New pending window copies the future mark
    for (int p = 1; p < OPEN_WINDOWS; p++) begin
      if (arrive_pending[p]) begin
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

  assign slots         = count + {1'b0, in_flight};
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

  // Empty: the read pointer has reached the write pointer. Registered from
  // the next values, which keeps the compare out of the select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= read_pointer_next == write_pointer_next;
    end
  end

endmodule
