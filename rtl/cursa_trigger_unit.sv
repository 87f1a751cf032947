// ============================================================================
// cursa_trigger_unit.sv BX count, trigger queue and window dispatch
// ============================================================================

module cursa_trigger_unit #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    fc_trigger,
  input  logic                    fc_bcr,
  input  logic                    fc_ecr,
  input  logic [9:0]              cfg_offset,
  input  logic [7:0]              cfg_width,
  input  logic [7:0]              cfg_latency,
  input  logic [11:0]             cfg_orbit,
  input  logic                    registers_valid,
  input  logic                    upset_inject,
  output logic                    win_valid,
  output logic                    win_epoch,
  output logic [11:0]             win_start,
  output logic [12:0]             win_end,
  output logic [11:0]             win_floor,
  output logic [OPEN_WINDOWS-1:0] win_complete,
  output logic [11:0]             idle_threshold,
  output logic [11:0]             idle_floor,
  output logic                    idle_epoch,
  output logic [11:0]             orbit,
  output logic [11:0]             admit_low,
  output logic [11:0]             admit_top,
  output logic [10:0]             admit_span,
  output logic                    floor_hold,
  output logic                    aligned,
  output logic                    restart,
  output logic                    epoch_step,
  output logic                    epoch,
  output logic                    header_valid,
  output logic [11:0]             header_event,
  output logic [11:0]             header_time,
  output logic [2:0]              header_flags,
  output logic                    header_no_window,
  input  logic                    retire,
  output logic [4:0]              queue_count,
  output logic                    config_current,
  output logic                    trigger_pulse,
  output logic                    lost_pulse,
  output logic                    upset
);

  localparam int SLOT_BITS   = (OPEN_WINDOWS > 2) ? $clog2(OPEN_WINDOWS) : 1;
  localparam int FLIGHT_BITS = $clog2(OPEN_WINDOWS + 1);

  // Queue entry: {epoch, incomplete, unaligned, lost, start, event, time}
  localparam int ENTRY_BITS    = 40;
  localparam int UNALIGNED_BIT = 37;

  // ==========================================================================
  // Modulo arithmetic on BX times
  // ==========================================================================

  function automatic logic [11:0] window_start(
    input logic [11:0] time_bx,
    input logic [9:0]  offset_bx,
    input logic [11:0] length
  );
    logic [12:0] difference;
    difference = {1'b0, time_bx} - {3'b000, offset_bx};
    if (difference[12]) begin
      return difference[11:0] + length;
    end
    return difference[11:0];
  endfunction

  // a - b modulo L, for b below L
  function automatic logic [11:0] reduced_difference(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic [11:0] length
  );
    logic [12:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    if (difference[12]) begin
      return difference[11:0] + length;
    end
    return difference[11:0];
  endfunction

  // a + b modulo L, with the wrap in the top bit
  function automatic logic [12:0] reduced_sum(
    input logic [11:0] a,
    input logic [11:0] b,
    input logic [11:0] length
  );
    logic [12:0] sum;
    logic [12:0] excess;
    logic        wrap;
    sum    = {1'b0, a} + {1'b0, b};
    excess = sum - {1'b0, length};
    wrap   = !excess[12];
    return {wrap, wrap ? excess[11:0] : sum[11:0]};
  endfunction

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic trigger_pin;
  logic bcr_pin;
  logic ecr_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_pin <= 1'b0;
      bcr_pin     <= 1'b0;
      ecr_pin     <= 1'b0;
    end else begin
      trigger_pin <= fc_trigger;
      bcr_pin     <= fc_bcr;
      ecr_pin     <= fc_ecr;
    end
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================

  logic [9:0]  offset;
  logic [7:0]  width;
  logic [7:0]  latency;
  logic        config_idle;
  logic        config_load;
  logic        offset_raised;
  logic        queue_empty;
  logic        stamp_valid;
  logic [FLIGHT_BITS-1:0] flight;

  assign config_idle   = queue_empty && (flight == '0) && !trigger_pin;
  assign config_load   = config_idle && registers_valid;
  assign offset_raised = config_load && (cfg_offset > offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset    <= 10'd40;
      width     <= 8'd8;
      latency   <= 8'd16;
      orbit     <= 12'd3564;
    end else if (config_load) begin
      offset    <= cfg_offset;
      width     <= cfg_width;
      latency   <= cfg_latency;
      orbit     <= cfg_orbit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_current <= 1'b0;
    end else begin
      config_current <= (cfg_offset == offset) && (cfg_width == width)
                        && (cfg_latency == latency) && (cfg_orbit == orbit);
    end
  end

  // ==========================================================================
  // BX counter, event counter, aligned bit
  // ==========================================================================

  logic [11:0] bx;
  logic [11:0] bx_next;
  logic [11:0] bx_now;
  logic [12:0] bx_plus_one;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic        crossing_end;
  logic [11:0] event_number;
  logic [11:0] event_now;
  logic [10:0] countdown;
  logic [10:0] countdown_next;
  logic        epoch_next;
  logic [2:0]  restart_recent;
  logic [13:0] upsets;

  // A trigger sampled with fc_bcr belongs to crossing 0 of the new orbit
  assign bx_now       = bcr_pin ? 12'd0 : bx;
  assign crossing_end = phase[1];
  assign bx_plus_one  = {1'b0, bx} + 13'd1;

  always_comb begin
    bx_next    = bx;
    phase_next = phase + 2'd1;
    if (bcr_pin) begin
      bx_next    = 12'd0;
      phase_next = 2'd1;
    end else if (crossing_end) begin
      phase_next = 2'd0;
      if (bx_plus_one >= {1'b0, orbit}) begin
        bx_next = 12'd0;
      end else begin
        bx_next = bx_plus_one[11:0];
      end
    end
  end

  cursa_tmr_reg #(.WIDTH(12)) u_bx (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (bx_next),
    .inject (upset_inject),
    .q      (bx),
    .upset  (upsets[0])
  );

  cursa_tmr_reg #(.WIDTH(2)) u_phase (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (phase_next),
    .inject (1'b0),
    .q      (phase),
    .upset  (upsets[1])
  );

  assign event_now = ecr_pin ? 12'd0 : event_number;

  cursa_tmr_reg #(.WIDTH(12)) u_event (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (trigger_pin || ecr_pin),
    .d      (trigger_pin ? event_now + 12'd1 : 12'd0),
    .inject (1'b0),
    .q      (event_number),
    .upset  (upsets[2])
  );

  cursa_tmr_reg #(.WIDTH(1)) u_aligned (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (bcr_pin),
    .d      (1'b1),
    .inject (1'b0),
    .q      (aligned),
    .upset  (upsets[3])
  );

  // The aligning fc_bcr and every one that moves the count restart it. One
  // at the first edge of a crossing of BX 0 leaves the count as it is. The
  // restart leaves without a register, so that the channel inputs mark the
  // hits of the count before it at the next edge.
  assign restart    = bcr_pin && !(aligned && (bx == 12'd0) && (phase == 2'd0));
  assign epoch_next = epoch ^ epoch_step;

  // A restart within eight cycles of the one before it joins the short
  // count between them to the new one, so that the epoch parity never
  // returns to the count before both while its hits are still held
  assign epoch_step = restart && (restart_recent == 3'd0);

  cursa_tmr_reg #(.WIDTH(1)) u_epoch (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (epoch_step),
    .d      (!epoch),
    .inject (1'b0),
    .q      (epoch),
    .upset  (upsets[12])
  );

  cursa_tmr_reg #(.WIDTH(3)) u_restart_recent (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (restart || (restart_recent != 3'd0)),
    .d      (restart ? 3'd7 : restart_recent - 3'd1),
    .inject (1'b0),
    .q      (restart_recent),
    .upset  (upsets[13])
  );

  // Incomplete countdown, in crossings, after a load that raised the offset
  always_comb begin
    countdown_next = countdown;
    if (offset_raised) begin
      countdown_next = {1'b0, cfg_offset} + {3'b000, cfg_latency};
    end else if (crossing_end && (countdown != 11'd0)) begin
      countdown_next = countdown - 11'd1;
    end
  end

  cursa_tmr_reg #(.WIDTH(11)) u_countdown (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (countdown_next),
    .inject (1'b0),
    .q      (countdown),
    .upset  (upsets[4])
  );

  // ==========================================================================
  // Stamp
  // ==========================================================================

  // A trigger is stamped in the cycle in which it leaves the pin register,
  // and goes straight into the queue or the dispatch register. The start is
  // formed in every cycle, because it doubles as the idle threshold.
  logic [11:0] stamp_time;
  logic [11:0] stamp_start;
  logic [11:0] stamp_event;
  logic        stamp_unaligned;
  logic        stamp_incomplete;

  assign stamp_valid      = trigger_pin;
  assign stamp_time       = bx_now;
  assign stamp_start      = window_start(bx_now, offset, orbit);
  assign stamp_event      = event_now;
  assign stamp_unaligned  = !(aligned || bcr_pin);
  assign stamp_incomplete = countdown != 11'd0;

  // ==========================================================================
  // Queue and bypass
  // ==========================================================================

  logic                  lost_pending;
  logic                  lost;
  logic                  dispatch;
  logic                  bypass;
  logic                  push;
  logic                  pop;
  logic                  queue_full;
  logic                  tail_unaligned;
  logic [ENTRY_BITS-1:0] stamp_entry;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] candidate;
  logic                  candidate_unaligned;
  logic [11:0]           threshold_next;

  assign lost     = stamp_valid && queue_full;
  assign dispatch = (stamp_valid || !queue_empty) && (flight < FLIGHT_BITS'(OPEN_WINDOWS));
  assign bypass   = stamp_valid && queue_empty && dispatch;
  assign push     = stamp_valid && !queue_full && !bypass;
  assign pop      = !queue_empty && dispatch;

  assign stamp_entry = {epoch_next, stamp_incomplete, stamp_unaligned, lost_pending, stamp_start, stamp_event,
                        stamp_time};

  cursa_trigger_queue #(
    .WIDTH    (ENTRY_BITS),
    .FLAG_BIT (UNALIGNED_BIT)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (stamp_entry),
    .pop       (pop),
    .head      (head),
    .tail_flag (tail_unaligned),
    .count     (queue_count),
    .empty     (queue_empty),
    .full      (queue_full),
    .upset     (upsets[5])
  );

  assign candidate           = queue_empty ? stamp_entry : head;
  assign candidate_unaligned = candidate[UNALIGNED_BIT];

  // Next crossing's start and its floor
  //
  // Both are registered a cycle apart from the BX count, which holds still
  // through a crossing, so the early threshold leaves from registers. They
  // are used only when neither fc_bcr nor a change of the configuration
  // copy came in the two cycles before, because such a cycle leaves them
  // behind the count or the copy.
  logic [11:0] floor_margin;
  logic [8:0]  floor_span_before;
  logic [11:0] next_bx;
  logic [11:0] next_start;
  logic [11:0] next_floor;
  logic [1:0]  next_moved;
  logic        next_ready;
  logic        config_moves;

  // The margin is taken from the copy of the cycle before, like every start
  // in the dispatch register, so that a floor and its time always belong to
  // one copy and the bounds registered beside them
  assign floor_margin = {3'd0, floor_span_before} + 12'd8;
  assign next_bx      = (bx_plus_one >= {1'b0, orbit}) ? 12'd0 : bx_plus_one[11:0];
  assign config_moves = config_load && ((cfg_offset != offset) || (cfg_width != width)
                                        || (cfg_latency != latency) || (cfg_orbit != orbit));
  assign next_ready   = next_moved == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_start <= 12'd0;
      next_floor <= 12'd0;
      next_moved <= 2'b11;
    end else begin
      next_start <= window_start(next_bx, offset, orbit);
      next_floor <= reduced_difference(next_start, floor_margin, orbit);
      next_moved <= {next_moved[0], bcr_pin || config_moves};
    end
  end

  // The last cycle of a crossing whose pin register holds no trigger
  // already gives the next crossing's start, because no trigger can still
  // open a window at this crossing's start
  logic        crossing_clear;
  logic [11:0] dispatched_threshold;

  assign crossing_clear = crossing_end && !bcr_pin && !trigger_pin && queue_empty && next_ready;

  // The first aligned trigger that waits holds the threshold at or before
  // its start, so that no idle group discards its hits. The threshold takes
  // that trigger's epoch.
  logic threshold_epoch;
  logic dispatched_epoch;

  always_comb begin
    threshold_next  = crossing_clear ? next_start : stamp_start;
    threshold_epoch = epoch_next;
    if (!queue_empty && !head[UNALIGNED_BIT]) begin
      threshold_next  = head[35:24];
      threshold_epoch = head[39];
    end else if (!queue_empty && !tail_unaligned) begin
      threshold_next  = dispatched_threshold;
      threshold_epoch = dispatched_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending <= 1'b0;
      lost_pulse   <= 1'b0;
    end else begin
      lost_pulse <= lost;
      if (lost) begin
        lost_pending <= 1'b1;
      end else if (stamp_valid) begin
        lost_pending <= 1'b0;
      end
    end
  end

  assign trigger_pulse = trigger_pin;

  // ==========================================================================
  // Dispatch register
  // ==========================================================================

  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] slot_next;
  logic                 window_dispatch;

  assign window_dispatch = dispatch && !candidate_unaligned;

  // The end and the floors of the start and of the threshold are reduced
  // here once, for every group, behind the dispatch register and ahead of
  // the window bus register. A floor lies width plus latency plus 8
  // crossings before its time, which covers every hit still to be accepted
  // for a window that starts at that time.
  assign win_end      = reduced_sum(win_start, {4'd0, width}, orbit);
  assign win_floor    = reduced_difference(win_start, floor_margin, orbit);

  // Early idle threshold
  //
  // A clear crossing end with no window in the dispatch register passes the
  // next start to the window bus register directly, one stage ahead of the
  // dispatch register. Every window dispatched before it is already on the
  // bus, so the threshold still never overtakes a window on its way to the
  // groups, and an idle group discards the heads of this crossing two
  // cycles earlier.
  logic        threshold_early;
  logic [11:0] dispatched_floor;

  assign threshold_early  = crossing_clear && !win_valid;
  assign dispatched_floor = reduced_difference(dispatched_threshold, floor_margin, orbit);
  assign idle_threshold   = threshold_early ? next_start : dispatched_threshold;
  assign idle_floor       = threshold_early ? next_floor : dispatched_floor;
  assign idle_epoch       = threshold_early ? epoch : dispatched_epoch;

  logic header_incomplete;
  logic header_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_event         <= 12'd0;
      header_time          <= 12'd0;
      header_incomplete    <= 1'b0;
      header_lost          <= 1'b0;
      win_start            <= 12'd0;
      win_epoch            <= 1'b0;
      dispatched_threshold <= 12'd0;
      dispatched_epoch     <= 1'b0;
    end else begin
      header_event         <= candidate[23:12];
      header_time          <= candidate[11:0];
      header_incomplete    <= candidate[38];
      header_lost          <= candidate[36];
      win_start            <= candidate[35:24];
      win_epoch            <= candidate[39];
      dispatched_threshold <= threshold_next;
      dispatched_epoch     <= threshold_epoch;
    end
  end

  // A lost or added header or window, or a header that wrongly waits for an
  // end marker or skips it, shifts the packer against the groups until
  // reset, so these three bits are voted
  cursa_tmr_reg #(.WIDTH(1)) u_header_valid (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (dispatch),
    .inject (1'b0),
    .q      (header_valid),
    .upset  (upsets[8])
  );

  cursa_tmr_reg #(.WIDTH(1)) u_header_no_window (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (candidate_unaligned),
    .inject (1'b0),
    .q      (header_no_window),
    .upset  (upsets[9])
  );

  // The unaligned flag is the no_window bit, so it takes the vote
  assign header_flags = {header_incomplete, header_no_window, header_lost};

  cursa_tmr_reg #(.WIDTH(1)) u_window_valid (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (window_dispatch),
    .inject (1'b0),
    .q      (win_valid),
    .upset  (upsets[10])
  );

  // Events in flight, from dispatch to the trailer's retire
  cursa_tmr_reg #(.WIDTH(FLIGHT_BITS)) u_flight (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (dispatch ^ retire),
    .d      (dispatch ? flight + FLIGHT_BITS'(1) : flight - FLIGHT_BITS'(1)),
    .inject (1'b0),
    .q      (flight),
    .upset  (upsets[6])
  );

  assign slot_next = (slot == SLOT_BITS'(OPEN_WINDOWS - 1)) ? '0 : slot + SLOT_BITS'(1);

  cursa_tmr_reg #(.WIDTH(SLOT_BITS)) u_slot (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (window_dispatch),
    .d      (slot_next),
    .inject (1'b0),
    .q      (slot),
    .upset  (upsets[7])
  );

  // ==========================================================================
  // Admission bounds and floor hold
  // ==========================================================================

  // Registered from the BX count of the cycle beside the dispatch register.
  // The bounds reach the write side through a stage in each group.
  logic [10:0] order_sum;
  logic [10:0] order_sum_before;
  logic [8:0]  floor_span;
  logic [12:0] low_difference;
  logic [12:0] top_sum;
  logic [12:0] top_excess;
  logic        order_fall;
  logic [4:0]  hold_count;

  assign order_sum      = {1'b0, offset} + {3'b000, width} + {3'b000, latency};
  assign floor_span     = {1'b0, width} + {1'b0, latency};
  assign low_difference = {1'b0, bx_now} - {2'b00, order_sum};
  assign top_sum        = {1'b0, bx_now} + 13'd3;
  assign top_excess     = top_sum - {1'b0, orbit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_low  <= 12'd3500;
      admit_top  <= 12'd3;
      admit_span <= 11'd75;
    end else begin
      admit_low  <= low_difference[12] ? low_difference[11:0] + orbit : low_difference[11:0];
      admit_top  <= top_excess[12] ? top_sum[11:0] : top_excess[11:0];
      admit_span <= order_sum + 11'd11;
    end
  end

  // A fall of the sum or of width plus latency can raise a floor while hits
  // admitted under the old sum are still on their way to the buffers, so no
  // group takes a floor for the 16 cycles after it. The values of the cycle
  // before are kept here, so the AXI registers are read by the load alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_sum_before  <= 11'd64;
      floor_span_before <= 9'd24;
    end else begin
      order_sum_before  <= order_sum;
      floor_span_before <= floor_span;
    end
  end

  assign order_fall = (order_sum < order_sum_before) || (floor_span < floor_span_before);

  cursa_tmr_reg #(.WIDTH(5)) u_hold_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (order_fall || (hold_count != 5'd0)),
    .d      (order_fall ? 5'd16 : hold_count - 5'd1),
    .inject (1'b0),
    .q      (hold_count),
    .upset  (upsets[11])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_hold <= 1'b0;
    end else begin
      floor_hold <= order_fall || (hold_count != 5'd0);
    end
  end

  // ==========================================================================
  // Window completion per slot
  // ==========================================================================

  // A window that is complete at dispatch leaves with its bit set. The test
  // at dispatch, dist(bx, start) >= width + latency + 3, equals the reached
  // test of the completion point for every supported setting. A trigger
  // dispatched straight from the pin lies exactly the offset behind its own
  // BX count, which differs from bx in the cycle of fc_bcr, so its test
  // compares the offset with the span. Each slot keeps its window's start,
  // and is complete once dist(bx, start) - span lies in [0, L/2). The span
  // is registered from the values that the copy takes, because a trigger
  // may be stamped in the cycle after a load.
  logic [OPEN_WINDOWS-1:0][11:0] slot_start;
  logic [9:0]                    complete_span;
  logic [9:0]                    offset_next;
  logic [7:0]                    width_next;
  logic [7:0]                    latency_next;
  logic                          offset_covers;
  logic [11:0]                   candidate_start;
  logic [11:0]                   head_start;
  logic [12:0]                   complete_sum;
  logic [12:0]                   bx_unwrapped;
  logic                          complete_now;

  assign offset_next  = config_load ? cfg_offset : offset;
  assign width_next   = config_load ? cfg_width : width;
  assign latency_next = config_load ? cfg_latency : latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_span <= 10'd27;
      offset_covers <= 1'b1;
    end else begin
      complete_span <= {2'b00, width_next} + {2'b00, latency_next} + 10'd3;
      offset_covers <= offset_next >= {2'b00, width_next} + {2'b00, latency_next} + 10'd3;
    end
  end

  // The queued test reads the queue head, not the candidate, so that the
  // stamp's start stays out of its path
  assign candidate_start = candidate[35:24];
  assign head_start      = head[35:24];
  assign complete_sum    = {1'b0, head_start} + {3'b000, complete_span};
  assign bx_unwrapped    = {1'b0, bx} + {1'b0, orbit};
  assign complete_now    = queue_empty ? offset_covers
                         : (bx >= head_start) ? ({1'b0, bx} >= complete_sum)
                                              : (bx_unwrapped >= complete_sum);

  // Time since each slot's start, less the span
  logic [OPEN_WINDOWS-1:0][12:0] slot_late;

  always_comb begin
    for (int s = 0; s < OPEN_WINDOWS; s++) begin
      logic [12:0] since;
      since = {1'b0, bx} - {1'b0, slot_start[s]};
      if (since[12]) begin
        since = since + {1'b0, orbit};
      end
      slot_late[s] = since - {3'b000, complete_span};
    end
  end

  // A window of an epoch before the current one takes no hit after the
  // restart, so it is complete once the last hits taken before the restart
  // are written, whatever the new count reads. Those hits leave the channel
  // inputs by the eighth edge after the restart, and in the groups with two
  // write stages the matcher's fence takes the last of them from the tenth.
  // The new count says nothing about an old window, so its BX test and its
  // test at dispatch wait for that too.
  logic [OPEN_WINDOWS-1:0] slot_epoch;
  logic                    old_written;
  logic                    candidate_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_written <= 1'b1;
    end else begin
      old_written <= (restart_recent == 3'd0) && !restart;
    end
  end

  assign candidate_current = (candidate[39] == epoch) || old_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start   <= '0;
      slot_epoch   <= '0;
      win_complete <= '0;
    end else begin
      for (int s = 0; s < OPEN_WINDOWS; s++) begin
        if (window_dispatch && (slot == SLOT_BITS'(s))) begin
          win_complete[s] <= complete_now && candidate_current;
          slot_start[s]   <= candidate_start;
          slot_epoch[s]   <= candidate[39];
        end else if (slot_epoch[s] != epoch) begin
          if (next_ready && old_written) begin
            win_complete[s] <= 1'b1;
          end
        end else if (!slot_late[s][12] && (slot_late[s][11:0] < {1'b0, orbit[11:1]})) begin
          win_complete[s] <= 1'b1;
        end
      end
    end
  end

  assign upset = |upsets;

endmodule
