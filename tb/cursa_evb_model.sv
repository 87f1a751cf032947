// ============================================================================
// cursa_evb_model.sv   Reference model and scoreboard of the event builder
// ============================================================================

package cursa_evb_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    int offset;
    int width;
    int latency;
    int orbit;
  } config_t;

  // A register change reaches the core's copy between low and high when idle
  typedef struct {
    longint  low;
    longint  high;
    config_t value;
  } config_change_t;

  // Crossing numbering from one fc_bcr, or from the end of a core reset
  typedef struct {
    longint cycle;
    longint first;
    int     orbit;
    bit     loose;
  } segment_t;

  typedef struct {
    int     channel;
    longint stamp;
    int     coarse;
    int     fine;
    int     width;
    longint accept_edge;
    longint accept_crossing;
    int     epoch;
    bit     matchable;
    bit     dropped;
    bit     maybe_dropped;
    bit     ecc_lost;
    bit     seen_missing;
    int     serial;
    int     lateness;
    longint time_value;
    int     late_order;
    bit     new_candidate;
    bit     late_flags;
  } hit_t;

  // A lower bound of every group's floor from an edge on; a barrier starts
  // the bounds again, because an offset raise or an orbit restart may lower
  // the floor
  typedef struct {
    longint at;
    longint best;
    bit     barrier;
  } floor_mark_t;

  // Offset raise: the load lies between low and high, and its countdown
  // runs for span crossings
  typedef struct {
    longint low;
    longint high;
    int     span;
    int     span_low;
    int     old_offset;
    bit     unknown;
    bit     certain;
    int     epoch;
  } raise_t;

  typedef struct {
    longint  cycle;
    longint  crossing;
    int      bx;
    int      number;
    int      epoch;
    bit      aligned;
    bit      lost;
    bit      matched;
    config_t cfg;
    int      incomplete;
    longint  incomplete_cut;
    bit      lost_flag;
    longint  header_edge;
    longint  first_hit_edge;
    longint  last_hit_edge;
    longint  trailer_edge;
    int      hits;
    int      late;
    logic [5:0] flags;
    bit      unplaced;
  } trigger_t;

  typedef struct {
    logic [31:0] word;
    int          hit;
    bit          drop_optional;
    bit          late_optional;
    bit          incomplete_optional;
    bit          unplaced_optional;
  } expected_t;

  typedef struct {
    logic [31:0] word;
    longint      cycle;
    longint      index;
  } observed_t;

  // A hit dropped, or maybe dropped, and the stretch of drops it belongs
  // to: a stretch ends once the idle threshold has surely passed its latest
  // dropped time with no event in flight, which resets the group's range
  typedef struct {
    longint stamp;
    longint taken;
    int     stretch;
  } drop_t;

  localparam int OFFSET_RESET  = 40;
  localparam int WIDTH_RESET   = 8;
  localparam int LATENCY_RESET = 16;
  localparam int ORBIT_RESET   = 3564;
  localparam int CAPACITY      = 127;
  localparam int QUEUE_DEPTH   = 16;
  localparam int FIFO_LATENCY  = 4;
  localparam int FLOOR_HOLD     = 16;
  localparam longint FAR_PAST   = -64'sd1000000000000;

  // Outcome of the order test of a hit
  localparam int ORDER_KEPT     = 0;
  localparam int ORDER_DROPPED  = 1;
  localparam int ORDER_EITHER   = 2;

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_OFFSET       = 8'h04;
  localparam logic [7:0] ADDR_WIDTH        = 8'h08;
  localparam logic [7:0] ADDR_LATENCY      = 8'h0C;
  localparam logic [7:0] ADDR_ORBIT        = 8'h10;
  localparam logic [7:0] ADDR_STATUS       = 8'h14;
  localparam logic [7:0] ADDR_CLEAR        = 8'h18;
  localparam logic [7:0] ADDR_ECC_INJECT   = 8'h1C;
  localparam logic [7:0] ADDR_UPSET_INJECT = 8'h20;
  localparam logic [7:0] ADDR_TRIGGERS     = 8'h40;
  localparam logic [7:0] ADDR_LOST         = 8'h44;
  localparam logic [7:0] ADDR_DROPS        = 8'h48;
  localparam logic [7:0] ADDR_ECC_SINGLE   = 8'h4C;
  localparam logic [7:0] ADDR_ECC_DOUBLE   = 8'h50;
  localparam logic [7:0] ADDR_UPSETS       = 8'h54;
  localparam logic [7:0] ADDR_EVENTS       = 8'h58;

  localparam logic [31:0] ID_VALUE = 32'hCE5B_0001;

  function automatic bit same_config(config_t a, config_t b);
    return a.offset == b.offset && a.width == b.width && a.latency == b.latency && a.orbit == b.orbit;
  endfunction

  function automatic string config_text(config_t c);
    return $sformatf("offset %0d width %0d latency %0d orbit %0d", c.offset, c.width, c.latency, c.orbit);
  endfunction

  function automatic longint floor_div3(longint value);
    if (value >= 0)
      return value / 3;
    return -((2 - value) / 3);
  endfunction

  function automatic int modulo(longint value, int base);
    longint result;
    result = value % base;
    if (result < 0)
      result += base;
    return int'(result);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class cursa_evb_model;

    // Configuration registers and the history of their changes
    config_t          regs;
    logic [31:0]      ecc_inject;
    config_change_t   changes[$];
    config_t          initial_regs;

    // Core domain
    bit               in_reset;
    int               epoch;
    longint           epoch_edge;
    config_t          epoch_regs;
    bit               aligned;
    longint           aligned_edge;
    segment_t         segments[$];
    int               event_number;
    raise_t           raises[$];
    int               changes_seen;

    // Stimulus seen at the ports
    trigger_t         triggers[$];
    int               pending[$];
    hit_t             hits[$];
    int               by_time[longint][$];
    bit               drop_expected[32];
    int               drop_keep[32];
    int               drop_seen[32];
    int               ecc_double_channel;
    int               ecc_next_trigger[$];
    longint           ecc_stamp[$];
    int               ecc_epoch[$];
    int               ecc_last[$];
    bit               drops_uncertain;
    longint           channel_times[32][$];
    longint           maybe_low[8];
    longint           maybe_high[8];
    longint           known_low[8];
    longint           known_high[8];
    drop_t            group_drops[8][$];
    int               stretch_count[8];
    longint           stretch_high[8];
    int               maybe_drops;
    int               offset_ceiling;

    // Hits out of time order
    floor_mark_t      floor_marks[$];
    int               barrier_sum;
    longint           last_trailer_edge;
    longint           last_very_late_edge;
    longint           counters_edge;
    int               new_candidates[8][$];
    longint           hit_words[int][$];
    int               order_dropped_seen;

    // Triggers beyond the placement bound
    bit               unplaced_run;
    int               unplaced_events;

    // Readout stream
    longint           word_count;
    longint           word_edges[$];
    int               stall_sum[$];
    bit               activity[$];
    longint           edge_now;
    int               current;
    observed_t        event_words[$];
    longint           last_word_edge;

    // Counters since the last clear
    int               count_triggers;
    int               count_lost;
    int               count_events;
    int               drops_min;
    int               drops_max;
    int               ecc_single_min;
    int               ecc_single_max;
    int               ecc_double_min;
    int               ecc_double_max;
    int               count_upsets;
    int               overflow_events;
    int               lost_flags_seen;
    int               ecc_flags_seen;
    int               incomplete_flags_seen;
    int               unaligned_events;

    // Figures
    bit               measure_merge;
    longint           merge_hits;
    longint           merge_cycles;
    int               first_hit_worst;
    int               first_hit_count;
    bit               check_rewind;
    int               rewind_worst;
    int               rewind_count;
    int               late_hits;
    int               hit_serial;
    bit               failed;
    bit               verbose;

    function new();
      regs = '{offset: OFFSET_RESET, width: WIDTH_RESET, latency: LATENCY_RESET, orbit: ORBIT_RESET};
      initial_regs = regs;
      epoch_regs = regs;
      ecc_inject = 0;
      in_reset = 1;
      epoch = 0;
      epoch_edge = 0;
      aligned = 0;
      aligned_edge = -100;
      event_number = 0;
      changes_seen = 0;
      for (int c = 0; c < 32; c++) begin
        drop_expected[c] = 0;
        drop_keep[c] = 0;
        drop_seen[c] = 0;
      end
      ecc_double_channel = -1;
      drops_uncertain = 0;
      maybe_drops = 0;
      edge_now = 0;
      offset_ceiling = OFFSET_RESET;
      barrier_sum = 0;
      last_trailer_edge = 0;
      last_very_late_edge = 0;
      counters_edge = 0;
      order_dropped_seen = 0;
      unplaced_run = 0;
      unplaced_events = 0;
      for (int g = 0; g < 8; g++) begin
        maybe_low[g] = 64'h7FFF_FFFF_FFFF_FFFF;
        maybe_high[g] = 0;
        known_low[g] = 64'h7FFF_FFFF_FFFF_FFFF;
        known_high[g] = 0;
        stretch_count[g] = 0;
        stretch_high[g] = 0;
      end
      word_count = 0;
      current = -1;
      last_word_edge = -100;
      measure_merge = 0;
      merge_hits = 0;
      merge_cycles = 0;
      first_hit_worst = -1;
      first_hit_count = 0;
      check_rewind = 1;
      rewind_worst = -1;
      rewind_count = 0;
      late_hits = 0;
      hit_serial = 0;
      failed = 0;
      verbose = 0;
      clear_counters();
      overflow_events = 0;
      lost_flags_seen = 0;
      ecc_flags_seen = 0;
      incomplete_flags_seen = 0;
      unaligned_events = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Failure report
    // ------------------------------------------------------------------------

    function void fail(string text);
      if (!failed)
        $display("BENCH FAIL %s", text);
      failed = 1;
      $finish;
    endfunction

    function void fail_word(longint index, logic [31:0] expected, logic [31:0] actual, string text);
      fail($sformatf("word %0d expected %08h actual %08h (%s)", index, expected, actual, text));
    endfunction

    function void clear_counters();
      counters_edge = edge_now;
      count_triggers = 0;
      count_lost = 0;
      count_events = 0;
      drops_min = 0;
      drops_max = 0;
      ecc_single_min = 0;
      ecc_single_max = 0;
      ecc_double_min = 0;
      ecc_double_max = 0;
      count_upsets = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Crossings and BX numbers
    // ------------------------------------------------------------------------

    function longint crossing_of(longint cycle);
      for (int i = segments.size() - 1; i >= 0; i--)
        if (segments[i].cycle <= cycle)
          return segments[i].first + floor_div3(cycle - segments[i].cycle);
      return floor_div3(cycle) + 64'd1000000;
    endfunction

    function int phase_of(longint cycle);
      for (int i = segments.size() - 1; i >= 0; i--)
        if (segments[i].cycle <= cycle)
          return modulo(cycle - segments[i].cycle, 3);
      return modulo(cycle, 3);
    endfunction

    // A time between the last crossing of one numbering and the first of
    // the next belongs to a hit sent late across that fc_bcr, and takes its
    // BX from the new count
    function int bx_of(longint crossing);
      for (int i = segments.size() - 1; i >= 0; i--) begin
        if (segments[i].first <= crossing)
          return modulo(crossing - segments[i].first, segments[i].orbit);
        if (i > 0 && crossing > segments[i].first - segments[i].orbit && crossing > crossing_of(segments[i].cycle - 1))
          return modulo(crossing - segments[i].first, segments[i].orbit);
      end
      return 0;
    endfunction

    // A hit transferred at the edge of an fc_bcr that moves the count
    // belongs to the count before it, so it keeps the old numbering
    function longint restart_crossing(longint cycle);
      int last;
      last = segments.size() - 1;
      if (last > 0 && segments[last].cycle == cycle && !segments[last].loose && cycle != aligned_edge)
        return segments[last - 1].first + floor_div3(cycle - segments[last - 1].cycle);
      return crossing_of(cycle);
    endfunction

    function longint edge_of(longint crossing, int phase);
      for (int i = segments.size() - 1; i >= 0; i--)
        if (segments[i].first <= crossing)
          return segments[i].cycle + 3 * (crossing - segments[i].first) + phase;
      return 3 * crossing + phase;
    endfunction

    function void new_segment(longint cycle, int orbit, bit loose);
      segment_t segment;
      segment.cycle = cycle;
      segment.first = crossing_of(cycle) + 8192;
      segment.orbit = orbit;
      segment.loose = loose;
      segments.push_back(segment);
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    // A write that leaves the values as they were changes nothing
    function void push_change(longint low, longint high);
      config_change_t change;
      config_t        earlier;
      earlier = changes.size() > 0 ? changes[changes.size() - 1].value : initial_regs;
      if (same_config(regs, earlier))
        return;
      if (regs.offset + floor_margin(regs) > earlier.offset + floor_margin(earlier)) begin
        floor_mark(edge_now, crossing_of(edge_now) - widest_floor(edge_now) - 4, 1);
        barrier_sum = regs.offset + floor_margin(regs);
      end
      change.low = low;
      change.high = high;
      change.value = regs;
      changes.push_back(change);
    endfunction

    // Returns the expected bresp
    function logic [1:0] reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                   longint low, longint response);
      logic [31:0] old;
      logic [31:0] merged;
      logic [31:0] mask;
      int          field;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      case (address)
        ADDR_OFFSET:   old = regs.offset;
        ADDR_WIDTH:    old = regs.width;
        ADDR_LATENCY:  old = regs.latency;
        ADDR_ORBIT:    old = regs.orbit;
        ADDR_ECC_INJECT: old = ecc_inject;
        default:       old = 0;
      endcase
      merged = (old & ~mask) | (data & mask);
      case (address)
        ADDR_OFFSET: begin
          regs.offset = merged[9:0];
          if (regs.offset > offset_ceiling)
            offset_ceiling = regs.offset;
          push_change(low, response + 9);
        end
        ADDR_WIDTH: begin
          regs.width = merged[7:0];
          push_change(low, response + 9);
        end
        ADDR_LATENCY: begin
          regs.latency = merged[7:0];
          push_change(low, response + 9);
        end
        ADDR_ORBIT: begin
          regs.orbit = merged[11:0];
          push_change(low, response + 9);
        end
        ADDR_ECC_INJECT:
          ecc_inject = merged & 32'h73;
        ADDR_CLEAR:
          if (strobe[0] && data[0])
            clear_counters();
        ADDR_UPSET_INJECT:
          if (strobe[0] && data[0])
            count_upsets++;
        ADDR_ID, ADDR_STATUS, ADDR_TRIGGERS, ADDR_LOST, ADDR_DROPS, ADDR_ECC_SINGLE,
        ADDR_ECC_DOUBLE, ADDR_UPSETS, ADDR_EVENTS:
          fail($sformatf("bench writes read-only register %02h", address));
        default:
          return 2'b10;
      endcase
      return 2'b00;
    endfunction

    // Expected read of a register whose value the model holds exactly;
    // returns 0 for registers that need their own check
    function bit reg_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
      response = 2'b00;
      data = 0;
      case (address)
        ADDR_ID:         data = ID_VALUE;
        ADDR_OFFSET:     data = regs.offset;
        ADDR_WIDTH:      data = regs.width;
        ADDR_LATENCY:    data = regs.latency;
        ADDR_ORBIT:      data = regs.orbit;
        ADDR_STATUS, ADDR_ECC_INJECT, ADDR_TRIGGERS, ADDR_LOST, ADDR_DROPS, ADDR_ECC_SINGLE,
        ADDR_ECC_DOUBLE, ADDR_UPSETS, ADDR_EVENTS:
          return 0;
        ADDR_CLEAR, ADDR_UPSET_INJECT:
          fail($sformatf("bench reads write-only register %02h", address));
        default:
          response = 2'b10;
      endcase
      return 1;
    endfunction

    function void counter_range(logic [7:0] address, output int low, output int high);
      case (address)
        ADDR_TRIGGERS: begin low = count_triggers; high = count_triggers; end
        ADDR_LOST:     begin low = count_lost; high = count_lost; end
        ADDR_DROPS: begin
          int order_low;
          int order_high;
          order_drops(order_low, order_high);
          low = drops_min + order_low;
          high = drops_max + order_high;
        end
        ADDR_ECC_SINGLE: begin low = ecc_single_min; high = ecc_single_max; end
        ADDR_ECC_DOUBLE: begin low = ecc_double_min; high = ecc_double_max; end
        ADDR_UPSETS:   begin low = count_upsets; high = count_upsets; end
        ADDR_EVENTS:   begin low = count_events; high = count_events; end
        default:       begin low = 0; high = 0; end
      endcase
      if (low > 16'hFFFF)
        low = 16'hFFFF;
      if (high > 16'hFFFF)
        high = 16'hFFFF;
    endfunction

    // The register values that the copy may hold at an edge when idle
    function void regs_at(longint cycle, ref config_t values[$]);
      config_t sure;
      values.delete();
      sure = initial_regs;
      foreach (changes[i])
        if (changes[i].high < cycle)
          sure = changes[i].value;
      values.push_back(sure);
      foreach (changes[i])
        if (changes[i].low <= cycle && cycle <= changes[i].high)
          values.push_back(changes[i].value);
    endfunction

    function bit regs_settled(longint cycle);
      foreach (changes[i])
        if (changes[i].low <= cycle && cycle <= changes[i].high)
          return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void core_reset_assert(longint cycle);
      in_reset = 1;
      epoch++;
      pending.delete();
      current = -1;
      event_words.delete();
      aligned = 0;
      unplaced_run = 0;
      for (int c = 0; c < 32; c++)
        channel_times[c].delete();
      floor_marks.delete();
      for (int g = 0; g < 8; g++)
        new_candidates[g].delete();
      for (int g = 0; g < 8; g++) begin
        maybe_low[g] = 64'h7FFF_FFFF_FFFF_FFFF;
        maybe_high[g] = 0;
        known_low[g] = 64'h7FFF_FFFF_FFFF_FFFF;
        known_high[g] = 0;
        group_drops[g].delete();
        stretch_count[g] = 0;
        stretch_high[g] = 0;
      end
    endfunction

    // The reset ends at edge r and the core first loads at edge r + 1
    function void core_reset_release(longint r);
      config_t values[$];
      raise_t  raise;
      in_reset = 0;
      epoch_edge = r + 1;
      regs_at(r + 1, values);
      epoch_regs = values[values.size() - 1];
      event_number = 0;
      aligned = 0;
      clear_counters();
      new_segment(r + 1, epoch_regs.orbit, 1);
      raise.low = r;
      raise.high = r + 12;
      raise.span = epoch_regs.offset + epoch_regs.latency;
      raise.span_low = raise.span;
      raise.old_offset = 0;
      raise.unknown = 1;
      raise.certain = 0;
      raise.epoch = epoch;
      raises.push_back(raise);
      changes_seen = changes.size();
    endfunction

    function void axi_reset_assert(longint cycle);
      regs = initial_regs;
      ecc_inject = 0;
    endfunction

    function void axi_reset_release(longint assert_edge, longint r);
      regs = initial_regs;
      push_change(assert_edge, r + 14);
    endfunction

    // ------------------------------------------------------------------------
    // Inputs sampled at an edge
    // ------------------------------------------------------------------------

    function void tick(longint cycle, bit ro_ready);
      int previous;
      edge_now = cycle;
      previous = stall_sum.size() > 0 ? stall_sum[stall_sum.size() - 1] : 0;
      while (stall_sum.size() < cycle) begin
        stall_sum.push_back(previous);
        activity.push_back(0);
      end
      stall_sum.push_back(previous + (ro_ready ? 0 : 1));
      activity.push_back(!ro_ready);
      idle_floor(cycle);
      if (unplaced_run && pending.size() == 0 && current < 0 && cycle >= last_trailer_edge + 600)
        unplaced_run = 0;
    endfunction

    function void fast_command(longint cycle, bit bcr, bit ecr, bit trigger);
      trigger_t t;
      if (in_reset || cycle < epoch_edge)
        return;
      if (bcr) begin
        segment_t segment;
        segment = segments[segments.size() - 1];
        if (!regs_settled(cycle))
          fail($sformatf("bench sends fc_bcr at cycle %0d during a configuration change", cycle));
        if (!aligned) begin
          aligned = 1;
          aligned_edge = cycle;
          new_segment(cycle, regs.orbit, 0);
          floor_mark(cycle, crossing_of(cycle) - widest_floor(cycle) - 4, 1);
        end
        else if (segment.orbit != regs.orbit || modulo(cycle - segment.cycle, 3) != 0 ||
                 modulo(floor_div3(cycle - segment.cycle), segment.orbit) != 0) begin
          new_segment(cycle, regs.orbit, 0);
          floor_mark(cycle, FAR_PAST, 1);
        end
      end
      if (ecr)
        event_number = 0;
      if (trigger) begin
        if (bcr && aligned_edge == cycle)
          fail($sformatf("bench sends the aligning fc_bcr with a trigger at cycle %0d", cycle));
        t.cycle = cycle;
        t.crossing = crossing_of(cycle);
        t.bx = bx_of(t.crossing);
        t.number = event_number;
        t.epoch = epoch;
        t.aligned = aligned;
        t.lost = 0;
        t.matched = 0;
        t.incomplete = 0;
        t.incomplete_cut = -64'sd1000000000;
        t.lost_flag = 0;
        t.header_edge = -1;
        t.first_hit_edge = -1;
        t.last_hit_edge = -1;
        t.trailer_edge = -1;
        t.hits = 0;
        t.late = 0;
        t.flags = 0;
        t.unplaced = unplaced_run;
        t.cfg = regs;
        event_number = (event_number + 1) % 4096;
        count_triggers++;
        pending.push_back(triggers.size());
        triggers.push_back(t);
      end
    endfunction

    // Known drops: of the hits accepted on channel from now, keep the first
    // ones and drop the rest until stopped
    function void expect_drops(int channel, int keep);
      drop_expected[channel] = 1;
      drop_keep[channel] = keep;
      drop_seen[channel] = 0;
    endfunction

    function void stop_drops();
      for (int c = 0; c < 32; c++)
        drop_expected[c] = 0;
    endfunction

    // The next hit accepted on channel is stored with an uncorrectable error
    function void expect_ecc_double(int channel);
      ecc_double_channel = channel;
    endfunction

    // Upper bound of the hits that channel may still hold: every hit from
    // the earliest window start not yet read out, or from the idle threshold
    function int retained(int channel);
      longint bound;
      int     lo;
      int     hi;
      bound = crossing_of(edge_now) - offset_ceiling;
      if (current >= 0 && triggers[current].crossing - offset_ceiling < bound)
        bound = triggers[current].crossing - offset_ceiling;
      if (pending.size() > 0 && triggers[pending[0]].crossing - offset_ceiling < bound)
        bound = triggers[pending[0]].crossing - offset_ceiling;
      bound -= 4;
      lo = 0;
      hi = channel_times[channel].size();
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if (channel_times[channel][mid] < bound)
          lo = mid + 1;
        else
          hi = mid;
      end
      return channel_times[channel].size() - lo;
    endfunction

    function void note_drop(int g, longint stamp, longint cycle);
      drop_t drop;
      if (group_drops[g].size() == 0 ||
          (pending.size() == 0 && current < 0 && crossing_of(cycle) - offset_ceiling - 4 > stretch_high[g])) begin
        stretch_count[g]++;
        stretch_high[g] = stamp;
      end
      else if (stamp > stretch_high[g]) begin
        stretch_high[g] = stamp;
      end
      drop.stamp = stamp;
      drop.taken = cycle;
      drop.stretch = stretch_count[g];
      group_drops[g].push_back(drop);
    endfunction

    // A window may be flagged when one stretch of a group's drops, seen
    // before the trailer, has dropped times at or before its end and at or
    // after its start
    function bit drops_overlap(int g, longint start, longint finish, longint limit);
      longint low;
      longint high;
      int     stretch;
      stretch = -1;
      low = 64'h7FFF_FFFF_FFFF_FFFF;
      high = -64'sd1000000000;
      foreach (group_drops[g][k]) begin
        if (group_drops[g][k].taken >= limit)
          break;
        if (group_drops[g][k].stretch != stretch) begin
          if (low <= finish && high >= start)
            return 1;
          stretch = group_drops[g][k].stretch;
          low = 64'h7FFF_FFFF_FFFF_FFFF;
          high = -64'sd1000000000;
        end
        if (group_drops[g][k].stamp < low)
          low = group_drops[g][k].stamp;
        if (group_drops[g][k].stamp > high)
          high = group_drops[g][k].stamp;
      end
      return low <= finish && high >= start;
    endfunction

    function void hit_accepted(longint cycle, int channel, logic [24:0] data, longint time_value);
      hit_t h;
      if (in_reset || cycle < epoch_edge + 1)
        fail($sformatf("channel %0d transfer at cycle %0d while the core is in reset", channel, cycle));
      h.channel = channel;
      h.stamp = time_value;
      h.coarse = data[24:13];
      h.fine = data[12:8];
      h.width = data[7:0];
      h.accept_edge = cycle;
      h.accept_crossing = restart_crossing(cycle);
      h.epoch = epoch;
      h.matchable = aligned && cycle > aligned_edge;
      h.dropped = 0;
      h.maybe_dropped = 0;
      h.ecc_lost = 0;
      h.seen_missing = 0;
      h.serial = hit_serial++;
      order_test(h);
      if (h.matchable && h.coarse != bx_of(time_value))
        fail($sformatf("bench hit on channel %0d has coarse %0d for BX %0d", channel, h.coarse, bx_of(time_value)));
      if (drop_expected[channel]) begin
        drop_seen[channel]++;
        if (drop_seen[channel] > drop_keep[channel]) begin
          h.dropped = 1;
          drops_min++;
          drops_max++;
          if (h.stamp < known_low[channel / 4])
            known_low[channel / 4] = h.stamp;
          if (h.stamp > known_high[channel / 4])
            known_high[channel / 4] = h.stamp;
          note_drop(channel / 4, h.stamp, cycle);
        end
      end
      else if (drops_uncertain || retained(channel) >= CAPACITY - 12) begin
        h.maybe_dropped = 1;
        maybe_drops++;
        drops_max++;
        if (h.stamp < maybe_low[channel / 4])
          maybe_low[channel / 4] = h.stamp;
        if (h.stamp > maybe_high[channel / 4])
          maybe_high[channel / 4] = h.stamp;
        note_drop(channel / 4, h.stamp, cycle);
      end
      if (channel == ecc_double_channel) begin
        h.ecc_lost = 1;
        ecc_double_channel = -1;
        ecc_next_trigger.push_back(triggers.size());
        ecc_stamp.push_back(h.stamp);
        ecc_epoch.push_back(epoch);
        ecc_last.push_back(-1);
      end
      channel_times[channel].push_back(h.stamp);
      by_time[h.stamp].push_back(hits.size());
      if (h.new_candidate || h.late_flags)
        new_candidates[channel / 4].push_back(hits.size());
      hits.push_back(h);
    endfunction

    // ------------------------------------------------------------------------
    // Hits out of time order
    // ------------------------------------------------------------------------

    // M, the distance from a time to its floor
    function int floor_margin(config_t c);
      return c.width + c.latency + 8;
    endfunction

    // Configurations that the copy or the registers may hold at an edge:
    // the registers then and 40 cycles before, and the copies of the
    // triggers not yet written out
    function void possible_configs(longint x, ref config_t values[$]);
      config_t more[$];
      regs_at(x, values);
      regs_at(x - 40, more);
      foreach (more[k])
        values.push_back(more[k]);
      values.push_back(regs);
      foreach (pending[p])
        values.push_back(triggers[pending[p]].cfg);
      if (current >= 0)
        values.push_back(triggers[current].cfg);
      if (triggers.size() > 0)
        values.push_back(triggers[triggers.size() - 1].cfg);
    endfunction

    // Largest and smallest offset + M
    function int widest_floor(longint x);
      config_t values[$];
      int      widest;
      possible_configs(x, values);
      widest = 0;
      foreach (values[k])
        if (values[k].offset + floor_margin(values[k]) > widest)
          widest = values[k].offset + floor_margin(values[k]);
      return widest;
    endfunction

    function int narrowest_floor(longint x);
      config_t values[$];
      int      narrowest;
      possible_configs(x, values);
      narrowest = 1 << 20;
      foreach (values[k])
        if (values[k].offset + floor_margin(values[k]) < narrowest)
          narrowest = values[k].offset + floor_margin(values[k]);
      return narrowest;
    endfunction

    function void floor_mark(longint at, longint value, bit barrier);
      floor_mark_t mark;
      mark.at = at;
      mark.best = value;
      mark.barrier = barrier;
      if (!barrier && floor_marks.size() > 0 && floor_marks[floor_marks.size() - 1].best > value)
        mark.best = floor_marks[floor_marks.size() - 1].best;
      floor_marks.push_back(mark);
    endfunction

    // Lowest floor that a group can hold at edge x, in crossings
    function longint floor_low(longint x);
      int lo;
      int hi;
      lo = 0;
      hi = floor_marks.size();
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if (floor_marks[mid].at <= x)
          lo = mid + 1;
        else
          hi = mid;
      end
      return lo == 0 ? FAR_PAST : floor_marks[lo - 1].best;
    endfunction

    // While nothing is in flight or waiting, and no hit came more than the
    // offset late, every floor follows the idle threshold less M from 600
    // cycles after the last trailer (interface description, section 6)
    function void idle_floor(longint cycle);
      if (in_reset || !aligned || pending.size() > 0 || current >= 0 || phase_of(cycle) != 0)
        return;
      if (cycle < last_trailer_edge + 600 || cycle < aligned_edge + 600 || cycle < last_very_late_edge + 600)
        return;
      if (changes.size() > 0 && cycle < changes[changes.size() - 1].high + FLOOR_HOLD + 40)
        return;
      if (floor_marks.size() > 0 && cycle < floor_marks[floor_marks.size() - 1].at + 600 &&
          floor_marks[floor_marks.size() - 1].barrier)
        return;
      floor_mark(cycle, crossing_of(cycle) - widest_floor(cycle) - 2, 0);
    endfunction

    function longint words_taken_by(longint x);
      int lo;
      int hi;
      lo = 0;
      hi = word_edges.size();
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if (word_edges[mid] <= x)
          lo = mid + 1;
        else
          hi = mid;
      end
      return lo;
    endfunction

    // Highest floor that group g can hold at edge x: the BX count less
    // offset + M, and the start less M of an event that the group cannot
    // have closed, with more than 14 of its hit words of that event beyond
    // the first 515 words not yet taken
    function longint floor_high(longint x, int g);
      longint high;
      longint taken;
      high = crossing_of(x) - narrowest_floor(x);
      if (x > edge_now)
        return high;
      taken = words_taken_by(x);
      foreach (triggers[j]) begin
        longint floor_j;
        int     beyond;
        if (triggers[j].epoch != epoch || triggers[j].trailer_edge < 0 || !hit_words.exists(8 * j + g))
          continue;
        floor_j = triggers[j].crossing - triggers[j].cfg.offset - floor_margin(triggers[j].cfg);
        if (floor_j >= high)
          continue;
        beyond = 0;
        foreach (hit_words[8 * j + g][k])
          if (hit_words[8 * j + g][k] >= taken + 515)
            beyond++;
        if (beyond > 14)
          high = floor_j;
      end
      return high;
    endfunction

    // Order test at the transfer (interface description, section 2). The
    // lateness is held against offset + width + latency of the copy, and
    // the time against the group's floor, with the bands in which either
    // outcome is allowed. A hit that might be too new, or that comes while
    // the floor might be aged, is kept as a candidate and decided once the
    // floor's bounds around it are known.
    function void order_test(ref hit_t h);
      config_t values[$];
      int      orbit;
      int      sum_low;
      int      sum_high;
      int      offset_low;
      longint  low;
      h.lateness = 0;
      h.time_value = h.stamp;
      h.late_order = ORDER_KEPT;
      h.new_candidate = 0;
      h.late_flags = 0;
      if (!h.matchable)
        return;
      orbit = segments[segments.size() - 1].orbit;
      h.lateness = modulo(bx_of(h.accept_crossing) - h.coarse, orbit);
      h.time_value = h.accept_crossing - h.lateness;
      possible_configs(h.accept_edge, values);
      sum_low = 1 << 20;
      sum_high = 0;
      offset_low = 1 << 20;
      foreach (values[k]) begin
        int sum;
        sum = values[k].offset + values[k].width + values[k].latency;
        if (sum < sum_low)
          sum_low = sum;
        if (sum > sum_high)
          sum_high = sum;
        if (values[k].offset < offset_low)
          offset_low = values[k].offset;
      end
      if (h.lateness > offset_low)
        last_very_late_edge = h.accept_edge;
      low = floor_low(h.accept_edge - 4);

      // No test before the third edge after the aligning fc_bcr
      if (h.accept_edge < aligned_edge + 3)
        return;

      // Late, or less than eight crossings above the floor
      if (h.lateness >= sum_low - 1)
        h.late_order = h.lateness >= sum_high + 3 && h.lateness <= orbit - 5 ? ORDER_DROPPED : ORDER_EITHER;
      if (h.late_order != ORDER_DROPPED && h.time_value < low + 8)
        h.late_order = ORDER_DROPPED;
      else if (h.late_order == ORDER_KEPT && h.time_value < floor_high(h.accept_edge + 8, h.channel / 4) + 8)
        h.late_order = ORDER_EITHER;

      // The test may apply from the third edge after the aligning fc_bcr,
      // and does from the sixth, or the eighth on channels 12 to 31
      if (h.late_order == ORDER_DROPPED && h.accept_edge < aligned_edge + (h.channel < 12 ? 6 : 8))
        h.late_order = ORDER_EITHER;
      if (h.late_order != ORDER_KEPT) begin
        h.late_flags = low <= h.accept_crossing - (orbit - 6) + 2;
        if (h.late_flags)
          h.new_candidate = 1;
        return;
      end

      // Too new, or the floor aged past its expiry
      h.new_candidate = h.time_value >= low + orbit - 2 ||
                        h.accept_crossing >= low + orbit + (sum_low - 4 < 5 ? sum_low - 4 : 5) - 2;
    endfunction

    // Count that a crossing belongs to, by its segment
    function int count_of(longint crossing);
      for (int i = segments.size() - 1; i >= 0; i--)
        if (segments[i].first <= crossing)
          return i;
      return -1;
    endfunction

    // Group g cannot have closed by edge x the window of an event of a
    // count before the one of crossing, so its floor still comes from that
    // count (the bound of floor_high)
    function bit floor_before_restart(longint x, int g, longint crossing);
      longint taken;
      if (x > edge_now)
        return 0;
      taken = words_taken_by(x);
      foreach (triggers[j]) begin
        int beyond;
        if (triggers[j].epoch != epoch || triggers[j].trailer_edge < 0 || !hit_words.exists(8 * j + g) ||
            count_of(triggers[j].crossing) >= count_of(crossing))
          continue;
        beyond = 0;
        foreach (hit_words[8 * j + g][k])
          if (hit_words[8 * j + g][k] >= taken + 515)
            beyond++;
        if (beyond > 14)
          return 1;
      end
      return 0;
    endfunction

    // A candidate is dropped as too new when its time lies at or after the
    // highest floor 8 cycles after the transfer plus one orbit, with the
    // band of two crossings. A hit of a new count is kept while its group's
    // floor surely comes from a window of the count before the restart.
    function int new_order(int i);
      int orbit;
      if (!hits[i].new_candidate || hits[i].late_order != ORDER_KEPT)
        return ORDER_KEPT;
      if (!hits[i].matchable)
        return ORDER_EITHER;
      if (floor_before_restart(hits[i].accept_edge + 8, hits[i].channel / 4, hits[i].accept_crossing))
        return ORDER_KEPT;
      orbit = segments[segments.size() - 1].orbit;
      if (hits[i].time_value >= floor_high(hits[i].accept_edge + 8, hits[i].channel / 4) + orbit + 2)
        return ORDER_DROPPED;
      return ORDER_EITHER;
    endfunction

    // Events that group g may flag after a too-new drop (interface
    // description, section 4): those whose end it reaches while its floor is
    // still aged, and those that overlap the span from the current start to
    // the BX count plus two that it takes once the floor is no longer aged.
    // Both start at or before the crossing at which the floor has surely
    // left its age, plus two.
    function bit episode_allows(int g, longint start, longint limit);
      int orbit;
      orbit = segments[segments.size() - 1].orbit;
      foreach (new_candidates[g][k]) begin
        int     i;
        longint episode_end;
        i = new_candidates[g][k];
        if (hits[i].epoch != epoch || hits[i].accept_edge >= limit)
          continue;
        if (!hits[i].late_flags && new_order(i) == ORDER_KEPT)
          continue;
        episode_end = 64'h7FFF_FFFF_FFFF_FFFF;
        foreach (floor_marks[m])
          if (floor_marks[m].at > hits[i].accept_edge &&
              floor_marks[m].best > crossing_of(floor_marks[m].at) - (orbit - 6) + 2) begin
            episode_end = crossing_of(floor_marks[m].at);
            break;
          end
        if (episode_end == 64'h7FFF_FFFF_FFFF_FFFF || start <= episode_end + 4)
          return 1;
      end
      return 0;
    endfunction

    // Hits dropped as late or too new since the counters were cleared;
    // a hit already counted at a full buffer is counted once
    function void order_drops(output int low, output int high);
      low = 0;
      high = 0;
      foreach (hits[i]) begin
        int order;
        if (hits[i].epoch != epoch || hits[i].accept_edge < counters_edge)
          continue;
        order = hits[i].late_order;
        if (order == ORDER_KEPT)
          order = new_order(i);
        if (order == ORDER_KEPT || hits[i].dropped)
          continue;
        if (order == ORDER_DROPPED && !hits[i].seen_missing)
          low++;
        if (!hits[i].maybe_dropped)
          high++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Configuration of a trigger
    // ------------------------------------------------------------------------

    function int words_between(longint low, longint high);
      int first;
      int last;
      int lo;
      int hi;
      lo = 0;
      hi = word_edges.size();
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if (word_edges[mid] <= low)
          lo = mid + 1;
        else
          hi = mid;
      end
      first = lo;
      lo = 0;
      hi = word_edges.size();
      while (lo < hi) begin
        int mid;
        mid = (lo + hi) / 2;
        if (word_edges[mid] < high)
          lo = mid + 1;
        else
          hi = mid;
      end
      last = lo;
      return last > first ? last - first : 0;
    endfunction

    function int stalls_between(longint low, longint high);
      if (low < 0)
        low = 0;
      if (high >= stall_sum.size())
        high = stall_sum.size() - 1;
      if (high <= low)
        return 0;
      return stall_sum[high] - stall_sum[low];
    endfunction

    // First edge of the unbroken run of transfers and stalls that ends at an edge
    function longint run_start(longint cycle);
      longint x;
      x = cycle;
      while (x > 0 && x - 1 < activity.size() && activity[x - 1])
        x--;
      return x;
    endfunction

    // The trailer of trigger i, seen at its edge, cannot have been written
    // by edge x
    function bit surely_unwritten(int i, longint x);
      longint seen;
      seen = triggers[i].trailer_edge;
      if (seen <= x)
        return 0;
      return seen - x > 8 + words_between(x, seen) + 2 * stalls_between(x, seen);
    endfunction

    function bit surely_written(int i, longint x);
      return triggers[i].trailer_edge < x - 2;
    endfunction

    function int previous_trigger(int j);
      for (int i = j - 1; i >= 0; i--) begin
        if (triggers[i].epoch != triggers[j].epoch)
          return -1;
        if (!triggers[i].lost)
          return i;
      end
      return -1;
    endfunction

    // One load of the copy that raised its offset from old_offset, between
    // edges low and high. The countdown takes the latency loaded with the
    // offset, which the next write may change before the load.
    function void add_raise(longint low, longint high, config_t value, config_t next_value, int old_offset,
                            bit certain, int j);
      raise_t raise;
      longint s;
      s = triggers[j].cycle;
      raise.low = low;
      raise.high = high;
      if (raise.high > s)
        raise.high = s;
      if (raise.low > raise.high)
        raise.low = raise.high;
      raise.span = value.offset + value.latency;
      raise.span_low = value.offset + next_value.latency;
      if (raise.span_low > raise.span) begin
        raise.span_low = raise.span;
        raise.span = value.offset + next_value.latency;
      end
      raise.old_offset = old_offset;
      raise.unknown = 0;
      raise.certain = certain;
      raise.epoch = triggers[j].epoch;
      raises.push_back(raise);
    endfunction

    // The copy is held from a trigger until the trailers of every trigger
    // in flight are written, then loads the registers and follows each
    // later write. Every load that raises the offset starts its own
    // countdown, even when a later write lowers the offset again before a
    // trigger comes (interface description, section 7).
    function void note_raises(int j, int previous, config_t previous_cfg);
      longint s;
      longint from_low;
      longint from_high;
      int     last;
      int     folded;
      int     copy_offset;
      s = triggers[j].cycle;
      if (previous < 0) begin
        from_low = epoch_edge;
        from_high = epoch_edge;
      end
      else begin
        from_low = run_start(triggers[previous].trailer_edge) - 6;
        from_high = triggers[previous].trailer_edge;
      end
      last = changes_seen;
      while (last < changes.size() && changes[last].low <= s)
        last++;

      // Writes made while the copy was held reach it as one load
      folded = -1;
      for (int k = changes_seen; k < last; k++)
        if (changes[k].high < from_low)
          folded = k;
      copy_offset = previous_cfg.offset;
      if (folded >= 0) begin
        if (changes[folded].value.offset > copy_offset)
          add_raise(changes[folded].low > from_low ? changes[folded].low : from_low, from_high,
                    changes[folded].value, changes[folded].value, copy_offset, 1, j);
        copy_offset = changes[folded].value.offset;
      end

      // Later writes, each loaded on its own; one close to the first load
      // may also be folded into it
      for (int k = folded >= 0 ? folded + 1 : changes_seen; k < last; k++) begin
        config_t earlier;
        config_t next_value;
        int      old_low;
        int      old_high;
        longint  low;
        longint  high;
        bit      crowded;
        earlier = k == 0 ? initial_regs : changes[k - 1].value;
        crowded = k + 1 < changes.size() && changes[k + 1].low <= changes[k].high;
        next_value = crowded ? changes[k + 1].value : changes[k].value;
        old_low = earlier.offset;
        old_high = earlier.offset;
        low = changes[k].low > from_low ? changes[k].low : from_low;
        high = changes[k].high;
        if (changes[k].low <= from_high) begin
          if (copy_offset < old_low)
            old_low = copy_offset;
          if (copy_offset > old_high)
            old_high = copy_offset;
          if (high < from_high)
            high = from_high;
        end
        if (changes[k].value.offset > old_low)
          add_raise(low, high, changes[k].value, next_value, old_low,
                    changes[k].value.offset > old_high && !crowded, j);
      end
      changes_seen = last;
    endfunction

    function void resolve(int j);
      config_t  values[$];
      config_t  previous_cfg;
      int       previous;
      longint   s;
      bit       chained;
      bit       required;
      bit       allowed;
      s = triggers[j].cycle;
      previous = previous_trigger(j);
      chained = 0;
      if (previous >= 0 && surely_unwritten(previous, s)) begin
        triggers[j].cfg = triggers[previous].cfg;
        chained = 1;
      end
      else begin
        regs_at(s, values);
        if (previous >= 0 && !surely_written(previous, s))
          values.push_back(triggers[previous].cfg);
        foreach (values[k])
          if (!same_config(values[k], values[0]))
            fail($sformatf("bench leaves the configuration of the trigger at cycle %0d open: %s or %s",
                           s, config_text(values[0]), config_text(values[k])));
        triggers[j].cfg = values[0];
      end

      // Offset raises loaded since the previous trigger
      previous_cfg = previous >= 0 ? triggers[previous].cfg : epoch_regs;
      if (!chained)
        note_raises(j, previous, previous_cfg);

      // Incomplete flag from the raises of this epoch
      required = 0;
      allowed = 0;
      foreach (raises[k]) begin
        longint limit;
        if (raises[k].epoch != triggers[j].epoch || s < raises[k].low)
          continue;
        limit = 3 * longint'(raises[k].span);
        if (s - raises[k].high <= limit + 6) begin
          longint cut;
          allowed = 1;
          if (raises[k].certain && s - raises[k].low < 3 * longint'(raises[k].span_low) - 6)
            required = 1;
          if (raises[k].unknown)
            cut = crossing_of(raises[k].high) + 2 + triggers[j].cfg.offset;
          else
            cut = crossing_of(raises[k].high) - raises[k].old_offset + 2;
          if (cut > triggers[j].incomplete_cut)
            triggers[j].incomplete_cut = cut;
        end
      end
      triggers[j].incomplete = required ? 1 : (allowed ? 2 : 0);
      if (verbose) begin
        $display("trigger %0d at edge %0d: %s, %s, incomplete %0d", triggers[j].number, s,
                 config_text(triggers[j].cfg), chained ? "chained" : "idle", triggers[j].incomplete);
        foreach (raises[k])
          if (raises[k].epoch == triggers[j].epoch)
            $display("  raise from edge %0d to %0d over %0d to %0d crossings", raises[k].low, raises[k].high,
                     raises[k].span_low, raises[k].span);
      end
      foreach (segments[k])
        if (segments[k].cycle <= s && (k == segments.size() - 1 || segments[k + 1].cycle > s) &&
            !segments[k].loose && segments[k].orbit != triggers[j].cfg.orbit)
          fail($sformatf("bench triggers at cycle %0d with orbit %0d earlier fc_bcr restarts the orbit",
                         s, triggers[j].cfg.orbit));
    endfunction

    // ------------------------------------------------------------------------
    // Placement bound
    // ------------------------------------------------------------------------

    // A trigger sampled L - M crossings or more after the start of an event
    // whose trailer is surely not yet written lies beyond the placement
    // bound (interface description, section 6). It may cost hits of its own
    // event and of others without a flag, so every event not yet read out
    // then, and every trigger sampled until the block has been quiet for 600
    // cycles after its last trailer, may lack hits. A trailer with more than
    // 515 words up to it not yet taken cannot be in the readout FIFO.
    function void placement_check(int j, longint trailer_index);
      longint bound;
      if (!triggers[j].aligned)
        return;
      bound = triggers[j].crossing - triggers[j].cfg.offset + triggers[j].cfg.orbit - floor_margin(triggers[j].cfg);
      for (int k = j + 1; k < triggers.size(); k++) begin
        if (triggers[k].epoch != triggers[j].epoch || triggers[k].cycle >= triggers[j].trailer_edge)
          break;
        if (triggers[k].crossing >= bound &&
            (surely_unwritten(j, triggers[k].cycle) || trailer_index - words_taken_by(triggers[k].cycle) >= 515)) begin
          if (verbose)
            $display("trigger %0d at edge %0d beyond the placement bound of event %0d (window from crossing %0d)",
                     triggers[k].number, triggers[k].cycle, triggers[j].number,
                     triggers[j].crossing - triggers[j].cfg.offset);
          unplaced_run = 1;
          triggers[j].unplaced = 1;
          foreach (pending[p])
            triggers[pending[p]].unplaced = 1;
          break;
        end
      end
      if (triggers[j].unplaced)
        unplaced_events++;
    endfunction

    // ------------------------------------------------------------------------
    // Expected event
    // ------------------------------------------------------------------------

    function logic [31:0] header_word(int j);
      return {2'b10, triggers[j].number[11:0], triggers[j].bx[11:0], 6'b0};
    endfunction

    function logic [31:0] hit_word(int i);
      return {2'b01, hits[i].channel[4:0], hits[i].coarse[11:0], hits[i].fine[4:0], hits[i].width[7:0]};
    endfunction

    function bit hit_before(int a, int b);
      if (hits[a].stamp != hits[b].stamp)
        return hits[a].stamp < hits[b].stamp;
      if (hits[a].fine != hits[b].fine)
        return hits[a].fine < hits[b].fine;
      if (hits[a].channel != hits[b].channel)
        return hits[a].channel < hits[b].channel;
      return hits[a].serial < hits[b].serial;
    endfunction

    function void expected_hits(int j, ref expected_t list[$], output bit overflow_required,
                                output bit overflow_allowed, output bit ecc_required);
      trigger_t t;
      longint   start;
      longint   finish;
      t = triggers[j];
      list.delete();
      overflow_required = 0;
      overflow_allowed = 0;
      ecc_required = 0;
      if (!t.aligned)
        return;
      start = t.crossing - t.cfg.offset;
      finish = start + t.cfg.width - 1;
      for (longint x = start; x <= finish; x++) begin
        if (!by_time.exists(x))
          continue;
        foreach (by_time[x][k]) begin
          int        i;
          expected_t entry;
          int        position;
          int        order;
          i = by_time[x][k];
          if (hits[i].epoch != t.epoch || !hits[i].matchable)
            continue;
          if (hits[i].accept_edge > t.trailer_edge && t.trailer_edge >= 0)
            continue;
          if (hits[i].late_order == ORDER_DROPPED)
            continue;
          order = new_order(i);
          if (order != ORDER_KEPT)
            overflow_allowed = 1;
          if (order == ORDER_DROPPED) begin
            if (hits[i].accept_crossing < finish + t.cfg.latency + 1)
              overflow_required = 1;
            continue;
          end
          if (hits[i].dropped) begin
            overflow_required = 1;
            continue;
          end
          if (hits[i].ecc_lost) begin
            ecc_required = 1;
            continue;
          end
          entry.word = hit_word(i);
          entry.hit = i;
          entry.drop_optional = hits[i].maybe_dropped || order == ORDER_EITHER;
          entry.late_optional = hits[i].accept_crossing >= finish + t.cfg.latency + 1 ||
                                hits[i].lateness > t.cfg.offset + t.cfg.width + t.cfg.latency - 2 ||
                                hits[i].late_order != ORDER_KEPT;
          entry.incomplete_optional = t.incomplete != 0 && hits[i].stamp < t.incomplete_cut;
          entry.unplaced_optional = t.unplaced;
          position = list.size();
          while (position > 0 && hit_before(i, list[position - 1].hit))
            position--;
          list.insert(position, entry);
        end
      end

      // Drops of a group whose range overlaps the window, and episodes of
      // hits too new for a group's floor
      for (int g = 0; g < 8; g++)
        if (drops_overlap(g, start, finish, t.trailer_edge >= 0 ? t.trailer_edge : edge_now + 1) ||
            episode_allows(g, start, t.trailer_edge >= 0 ? t.trailer_edge : edge_now + 1))
          overflow_allowed = 1;
      if (overflow_required)
        overflow_allowed = 1;
      if (t.unplaced) begin
        overflow_required = 0;
        overflow_allowed = 1;
      end
      if (verbose)
        for (int g = 0; g < 8; g++)
          if (known_high[g] >= known_low[g] || maybe_high[g] >= maybe_low[g])
            $display("event %0d window %0d to %0d: group %0d dropped %0d to %0d, maybe %0d to %0d", t.number, start,
                     finish, g, known_low[g], known_high[g], maybe_low[g], maybe_high[g]);
    endfunction

    // ------------------------------------------------------------------------
    // Readout stream
    // ------------------------------------------------------------------------

    function bit possibly_lost(int k);
      int waiting;
      waiting = 0;
      for (int i = k - 1; i >= 0; i--) begin
        if (triggers[i].epoch != triggers[k].epoch)
          break;
        if (triggers[i].lost)
          continue;
        if (triggers[i].header_edge < 0 || triggers[i].header_edge >= triggers[k].cycle - 2)
          waiting++;
        else
          break;
      end
      return waiting >= QUEUE_DEPTH;
    endfunction

    function void word(longint cycle, logic [31:0] data);
      observed_t observed;
      observed.word = data;
      observed.cycle = cycle;
      observed.index = word_count;
      word_count++;
      word_edges.push_back(cycle);
      if (cycle < activity.size())
        activity[cycle] = 1;
      if (current < 0)
        header(observed);
      else if (data[31:30] == 2'b01)
        event_words.push_back(observed);
      else
        finish_event(observed);
      last_word_edge = cycle;
    endfunction

    function void header(observed_t observed);
      int     found;
      int     j;
      logic [31:0] expected;
      if (pending.size() == 0)
        fail_word(observed.index, 32'h0, observed.word, "no event is due");
      expected = header_word(pending[0]);
      found = -1;
      for (int p = 0; p < pending.size(); p++) begin
        logic [31:0] candidate;
        j = pending[p];
        candidate = header_word(j);
        if (observed.word == candidate || (!triggers[j].aligned && loose_header(j, observed.word))) begin
          found = p;
          break;
        end
        if (!possibly_lost(j))
          break;
        triggers[j].lost = 1;
      end
      if (found < 0) begin
        foreach (pending[p])
          triggers[pending[p]].lost = 0;
        fail_word(observed.index, expected, observed.word, "header");
      end
      for (int p = 0; p < found; p++) begin
        count_lost++;
        triggers[pending[0]].lost = 1;
        pending.pop_front();
      end
      j = pending.pop_front();
      current = j;
      triggers[j].matched = 1;
      triggers[j].header_edge = observed.cycle;
      triggers[j].lost_flag = 0;
      for (int i = j - 1; i >= 0 && triggers[i].epoch == triggers[j].epoch; i--) begin
        if (!triggers[i].lost)
          break;
        triggers[j].lost_flag = 1;
      end
      event_words.delete();
      event_words.push_back(observed);
    endfunction

    // Before alignment the BX count runs from the end of the reset, so its
    // phase is known to one crossing
    function bit loose_header(int j, logic [31:0] data);
      int orbit;
      orbit = triggers[j].cfg.orbit > 0 ? triggers[j].cfg.orbit : ORBIT_RESET;
      if (data[31:30] != 2'b10 || data[29:18] != triggers[j].number[11:0] || data[5:0] != 0)
        return 0;
      for (int d = -1; d <= 1; d++)
        if (data[17:6] == modulo(triggers[j].bx + d, orbit))
          return 1;
      return 0;
    endfunction

    function void finish_event(observed_t closing);
      int          j;
      expected_t   list[$];
      bit          overflow_required;
      bit          overflow_allowed;
      bit          ecc_required;
      bit          ecc_allowed;
      int          p;
      int          missing_drops;
      int          missing_incomplete;
      int          hit_total;
      logic [5:0]  flags;
      logic [31:0] expected_trailer;
      j = current;
      triggers[j].trailer_edge = closing.cycle;
      resolve(j);
      placement_check(j, closing.index);
      expected_hits(j, list, overflow_required, overflow_allowed, ecc_required);

      // A double-error word flags the event read at its first read, and each
      // read after a rewind flags the event read then. A read while the group
      // tracks no window flags every later window of the group that starts at
      // most three crossings after the BX count of that read, which lies
      // before the trailer of the last event it flagged. The events that one
      // word flags therefore follow each other, and an event whose trigger
      // came after the previous trailer was written follows one whose window
      // starts at or before the word's time, or starts itself at most three
      // crossings after that trailer (interface description, section 4).
      ecc_allowed = 0;
      foreach (ecc_next_trigger[e]) begin
        int  first;
        int  previous;
        bit  reached;
        if (ecc_epoch[e] != triggers[j].epoch)
          continue;
        first = ecc_next_trigger[e];
        while (first < j && triggers[first].lost)
          first++;
        reached = first == j;
        if (ecc_stamp[e] >= triggers[j].crossing - triggers[j].cfg.offset &&
            ecc_stamp[e] < triggers[j].crossing - triggers[j].cfg.offset + triggers[j].cfg.width)
          reached = 1;
        previous = previous_trigger(j);
        if (previous >= 0 && ecc_last[e] == previous &&
            (!surely_written(previous, triggers[j].cycle) ||
             ecc_stamp[e] >= triggers[previous].crossing - triggers[previous].cfg.offset ||
             triggers[j].crossing - triggers[j].cfg.offset <= crossing_of(triggers[previous].trailer_edge) + 3))
          reached = 1;
        if (reached) begin
          ecc_last[e] = j;
          ecc_allowed = 1;
        end
      end

      // Hits in order, optional ones may be missing
      p = 0;
      missing_drops = 0;
      missing_incomplete = 0;
      hit_total = event_words.size() - 1;
      for (int w = 1; w < event_words.size(); w++) begin
        logic [31:0] actual;
        actual = event_words[w].word;
        while (p < list.size() && list[p].word != actual && is_optional(list[p])) begin
          note_missing(list[p], missing_drops, missing_incomplete);
          p++;
        end
        if (p < list.size() && list[p].word == actual)
          p++;
        else
          fail_word(event_words[w].index, p < list.size() ? list[p].word : trailer_guess(j, hit_total, closing.word),
                    actual, $sformatf("hit of event %0d", triggers[j].number));
      end
      if (closing.word[31:30] != 2'b11)
        fail_word(closing.index, p < list.size() ? list[p].word : trailer_guess(j, hit_total, closing.word),
                  closing.word, $sformatf("trailer of event %0d expected", triggers[j].number));
      while (p < list.size()) begin
        if (!is_optional(list[p]))
          fail_word(closing.index, list[p].word, closing.word,
                    $sformatf("hit missing from event %0d", triggers[j].number));
        note_missing(list[p], missing_drops, missing_incomplete);
        p++;
      end

      // Trailer flags and count
      flags = closing.word[29:24];
      expected_trailer = trailer_guess(j, hit_total, closing.word);
      expected_trailer[25] = ecc_required;
      if (closing.word[23:12] != hit_total[11:0] || closing.word[11:0] != triggers[j].number[11:0])
        fail_word(closing.index, expected_trailer, closing.word, "trailer count or event number");
      if (flags[5])
        fail_word(closing.index, expected_trailer, closing.word, "reserved flag");
      if (flags[3] != !triggers[j].aligned)
        fail_word(closing.index, expected_trailer, closing.word, "unaligned flag");
      if (flags[2] != triggers[j].lost_flag)
        fail_word(closing.index, expected_trailer, closing.word, "lost flag");
      if (flags[1] ? !(ecc_required || ecc_allowed) : ecc_required)
        fail_word(closing.index, expected_trailer, closing.word, "ecc flag");
      if ((overflow_required || missing_drops > 0) && !flags[0])
        fail_word(closing.index, expected_trailer, closing.word, "overflow flag missing");
      if (flags[0] && !overflow_allowed)
        fail_word(closing.index, expected_trailer, closing.word, "overflow flag without drops");
      if (triggers[j].incomplete == 1 && !flags[4])
        fail_word(closing.index, expected_trailer, closing.word, "incomplete flag missing");
      if (triggers[j].incomplete == 0 && flags[4])
        fail_word(closing.index, expected_trailer, closing.word, "incomplete flag unexpected");
      if (missing_incomplete > 0 && !flags[4])
        fail_word(closing.index, expected_trailer, closing.word, "hits missing without the incomplete flag");

      overflow_events += flags[0];
      ecc_flags_seen += flags[1];
      lost_flags_seen += flags[2];
      unaligned_events += flags[3];
      incomplete_flags_seen += flags[4];
      count_events++;
      triggers[j].hits = hit_total;
      triggers[j].flags = flags;
      if (hit_total > 0) begin
        triggers[j].first_hit_edge = event_words[1].cycle;
        triggers[j].last_hit_edge = event_words[hit_total].cycle;
      end
      foreach (list[k])
        if (list[k].late_optional) begin
          late_hits++;
          triggers[j].late++;
        end
      for (int w = 1; w <= hit_total; w++)
        hit_words[8 * j + int'(event_words[w].word[29:27])].push_back(event_words[w].index);
      last_trailer_edge = closing.cycle;
      if (triggers[j].aligned && triggers[j].cfg.offset + floor_margin(triggers[j].cfg) >= barrier_sum)
        floor_mark(closing.cycle, triggers[j].crossing - triggers[j].cfg.offset - floor_margin(triggers[j].cfg), 0);
      figures(j);
      current = -1;
      event_words.delete();
    endfunction

    function bit is_optional(expected_t entry);
      return entry.drop_optional || entry.late_optional || entry.incomplete_optional || entry.unplaced_optional;
    endfunction

    function void note_missing(expected_t entry, inout int drops, inout int incomplete);
      if (entry.late_optional || entry.unplaced_optional)
        return;
      if (entry.incomplete_optional && !entry.drop_optional) begin
        incomplete++;
        return;
      end
      if (entry.drop_optional && !entry.incomplete_optional) begin
        drops++;
        if (!hits[entry.hit].seen_missing)
          drops_min++;
        hits[entry.hit].seen_missing = 1;
      end
    endfunction

    function logic [31:0] trailer_guess(int j, int count, logic [31:0] actual);
      logic [5:0] flags;
      flags = actual[29:24];
      flags[5] = 0;
      flags[3] = !triggers[j].aligned;
      flags[2] = triggers[j].lost_flag;
      if (triggers[j].incomplete != 2)
        flags[4] = triggers[j].incomplete[0];
      return {2'b11, flags, count[11:0], triggers[j].number[11:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Figures
    // ------------------------------------------------------------------------

    function void figures(int j);
      trigger_t t;
      int       previous;
      longint   complete;
      t = triggers[j];
      previous = previous_trigger(j);
      if (t.hits == 0 || !t.aligned || t.late > 0)
        return;

      // First hit of a trigger that finds nothing pending and its window
      // complete. The previous trailer taken at the port by the trigger's
      // edge stands for its write into the readout FIFO, which came earlier.
      complete = t.crossing - t.cfg.offset + t.cfg.width - 1 + t.cfg.latency + 4;
      if ((previous < 0 || triggers[previous].trailer_edge <= t.cycle) && t.crossing >= complete &&
          stalls_between(t.cycle - 1, t.first_hit_edge) == 0) begin
        int cycles;
        cycles = int'(t.first_hit_edge - 1 - t.cycle - FIFO_LATENCY);
        first_hit_count++;
        if (verbose)
          $display("first hit of event %0d: %0d cycles, trigger at edge %0d phase %0d, previous trailer at edge %0d",
                   t.number, cycles, t.cycle, phase_of(t.cycle), previous >= 0 ? triggers[previous].trailer_edge : -1);
        if (cycles > first_hit_worst)
          first_hit_worst = cycles;

        // The worst figure is judged against the goal of 13 cycles by
        // sign-off, so a slow first hit is reported and the run goes on
        if (cycles > 13)
          $display("first hit of event %0d (word %0d, %08h, taken at edge %0d) written %0d cycles after its trigger at edge %0d, over 13",
                   t.number, event_words[1].index, event_words[1].word, t.first_hit_edge, cycles, t.cycle);
      end

      // One hit word a cycle within an event whose hits are all stored, with
      // the stream held ready long enough for the FIFO to stream
      if (stalls_between(t.header_edge - 12, t.last_hit_edge) == 0 && !t.flags[1] && !t.flags[0] &&
          crossing_of(t.first_hit_edge - 24) >= complete) begin
        for (int w = 2; w <= t.hits; w++)
          if (event_words[w].cycle != event_words[w - 1].cycle + 1)
            fail($sformatf("hit word %0d (%08h) of event %0d taken at edge %0d, %0d cycles after the previous hit word, expected one hit word a cycle (trigger at edge %0d)",
                           event_words[w].index, event_words[w].word, t.number, event_words[w].cycle,
                           event_words[w].cycle - event_words[w - 1].cycle, t.cycle));
      end

      // Merge rate over events that start with the FIFO empty
      if (measure_merge && stalls_between(t.header_edge - 1, t.trailer_edge) == 0 &&
          (previous < 0 || triggers[previous].trailer_edge < t.header_edge - 1)) begin
        merge_hits += t.hits;
        merge_cycles += t.last_hit_edge - t.first_hit_edge + 1;
      end

      // Rewind between overlapping events
      if (check_rewind && previous >= 0 && triggers[previous].hits > 0) begin
        trigger_t a;
        longint   a_finish;
        a = triggers[previous];
        a_finish = a.crossing - a.cfg.offset + a.cfg.width - 1;
        if (t.crossing - t.cfg.offset <= a_finish && t.cycle < a.last_hit_edge - 20 &&
            crossing_of(a.last_hit_edge - 24) >= complete &&
            stalls_between(a.last_hit_edge - 1, t.first_hit_edge) == 0) begin
          int gap;
          gap = int'(t.first_hit_edge - a.last_hit_edge);
          rewind_count++;
          if (gap > rewind_worst)
            rewind_worst = gap;
          if (gap > 19)
            fail($sformatf("rewind of %0d cycles from the last hit of event %0d (edge %0d) to the first hit of event %0d (word %0d, edge %0d), the specification's limit is 19",
                           gap, a.number, a.last_hit_edge, t.number, event_words[1].index, t.first_hit_edge));
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // End of a run
    // ------------------------------------------------------------------------

    function bit only_lost_due();
      if (current >= 0)
        return 0;
      foreach (pending[p])
        if (!possibly_lost(pending[p]))
          return 0;
      return 1;
    endfunction

    function int events_due();
      return pending.size() + (current >= 0 ? 1 : 0);
    endfunction

    function void finish_run();
      if (current >= 0)
        fail($sformatf("event %0d ends without its trailer", triggers[current].number));
      foreach (pending[p]) begin
        if (!possibly_lost(pending[p]))
          fail($sformatf("no event for the trigger at cycle %0d (event number %0d)",
                         triggers[pending[p]].cycle, triggers[pending[p]].number));
        triggers[pending[p]].lost = 1;
        count_lost++;
      end
      pending.delete();
    endfunction

  endclass

endpackage
