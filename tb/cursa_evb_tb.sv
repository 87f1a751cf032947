// ============================================================================
// cursa_evb_tb.sv      Self-checking top-level testbench of the event builder
// ============================================================================

`timescale 1ns/1ps

module cursa_evb_tb;

  import cursa_evb_model_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles at every rising edge of clk, so it rises on every second
  // one; cycle counts the rising edges of clk and is stepped before them.
  // axi_clk rises on the odd edges, or on the even ones for the short
  // power-up, whose first clk edge must not be an axi_clk edge. It then
  // skips its first toggle, because starting it at 1 would give an edge at
  // time 0.
  real    period_ns;
  logic   clk;
  logic   axi_clk;
  longint cycle;
  bit     axi_late;

  function automatic bit short_power_up();
    string tests;
    if (!$value$plusargs("test=%s", tests))
      return 0;
    return tests.substr(0, 19) == "power_up_short_reset";
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.3167;
    clk = 0;
    axi_clk = 0;
    axi_late = short_power_up();
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      if (!(axi_late && cycle == 1))
        axi_clk = ~axi_clk;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n;
  logic         axi_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [799:0] ch_data;
  logic [31:0]  ch_valid;
  logic [31:0]  ch_ready;
  logic         fc_trigger;
  logic         fc_bcr;
  logic         fc_ecr;
  logic [31:0]  ro_data;
  logic         ro_valid;
  logic         ro_ready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  cursa_evb dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ch_data       (ch_data),
    .ch_valid      (ch_valid),
    .ch_ready      (ch_ready),
    .fc_trigger    (fc_trigger),
    .fc_bcr        (fc_bcr),
    .fc_ecr        (fc_ecr),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_ready      (ro_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    longint stamp;
    int     fine;
    int     width;
    longint present;
  } stimulus_t;

  cursa_evb_model  model;
  string           test_name;
  longint unsigned random_state;
  longint unsigned idle_state;
  longint          cycle_limit;
  longint          trace_from;
  longint          trace_to;
  bit              heavy_overlap;

  // Set at time 0 by the module that loads the short power-up's contents
  // into the design, which the port cases bind into this bench
  bit              power_up_loaded;

  // Upset runs: a module that make check-upset binds into this bench
  // inverts one flip-flop once armed, then sets upset_done. The upset is
  // armed in a readout stall (1) and then with every event written out (2).
  string           upset_name;
  int              upset_armed;
  bit              upset_done;

  // Channel stimulus
  stimulus_t       channel_queue[32][$];
  longint          channel_stamp[32];
  longint          last_stamp[32];
  int              last_fine[32];
  longint          last_present[32];
  bit              withdraw;
  longint          last_accept[32];
  longint          accept_count[32];
  longint          accept_first[32];
  longint          accept_last[32];
  longint          accept_edges[32][$];
  longint          load_from;
  int              load_base;

  // Channels that present a fresh hit at every edge of a stream, each of
  // the crossing and phase of that edge
  logic [31:0]     stream_mask;
  longint          stream_start[32];
  longint          stream_until;

  // Fast commands by edge, and crossings that already hold a trigger
  bit              trigger_at[longint];
  bit              bcr_at[longint];
  bit              ecr_at[longint];
  bit              trigger_crossing[longint];
  longint          last_scheduled;

  // Readout stream
  int              ro_mode;
  int              ro_percent;
  bit              previous_valid;
  bit              previous_ready;
  logic [31:0]     previous_data;
  longint          measure_from;
  longint          measure_until;
  longint          measured_words;
  logic [31:0]     ro_words[$];
  logic [31:0]     readout_word[$];
  longint          readout_edge[$];

  // Events of triggers from this crossing on are checked at their trailer
  // for every hit of their window, and for none from elsewhere if asked
  longint          window_check_from;
  bit              stray_check;

  // Windows in which the reset checks apply
  longint          core_quiet_from;
  longint          core_quiet_until;
  longint          core_ready_cycle;
  longint          axi_quiet_from;
  longint          axi_quiet_until;
  longint          axi_ready_cycle;

  localparam int RO_ALWAYS  = 0;
  localparam int RO_SLOTS   = 1;
  localparam int RO_RANDOM  = 2;
  localparam int RO_HOLD    = 3;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return limit == 0 ? 0 : int'(random_state % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  // ch_data carries junk while ch_valid is 0, from a generator of its own so
  // that the stimulus stays the same
  function automatic logic [24:0] idle_data();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 7;
    idle_state ^= idle_state << 17;
    return idle_state[40:16];
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // The model has seen every edge before the current one
  function automatic longint now_crossing();
    return model.crossing_of(cycle - 1);
  endfunction

  task automatic wait_crossing(longint crossing);
    wait_until(model.edge_of(crossing, 0) + 1);
  endtask

  function automatic int last_trigger();
    return model.triggers.size() - 1;
  endfunction

  task automatic wait_event(int index);
    while (model.triggers[index].trailer_edge < 0 && !model.triggers[index].lost)
      @(posedge clk);
  endtask

  // Triggers lost at the end of a burst leave no event to wait for
  task automatic wait_idle();
    while (model.events_due() > 0 && !(model.only_lost_due() && cycle - model.last_word_edge > 600))
      @(posedge clk);
    wait_cycles(16);
  endtask

  // ==========================================================================
  // Stimulus scheduling
  // ==========================================================================

  // A hit is presented in its own crossing at the earliest, after delay more
  // cycles, and never ahead of the channel's previous hit
  function automatic void add_hit(int channel, longint stamp, int fine, int width, int delay = 0);
    stimulus_t hit;
    if (stamp < last_stamp[channel] || (stamp == last_stamp[channel] && fine < last_fine[channel]))
      fail($sformatf("bench hits out of order on channel %0d at crossing %0d", channel, stamp));
    hit.stamp = stamp;
    hit.fine = fine;
    hit.width = width;
    hit.present = model.edge_of(stamp, random_range(0, 2)) + delay;
    if (hit.present < last_present[channel])
      hit.present = last_present[channel];
    if (hit.present < cycle + 2)
      hit.present = cycle + 2;
    last_stamp[channel] = stamp;
    last_fine[channel] = fine;
    last_present[channel] = hit.present;
    channel_queue[channel].push_back(hit);
  endfunction

  // A hit presented at exactly edge at, lateness crossings after its own
  function automatic void add_hit_at(int channel, longint at, int fine, int width, int lateness = 0);
    stimulus_t hit;
    hit.stamp = model.crossing_of(at) - lateness;
    hit.fine = fine;
    hit.width = width;
    hit.present = at;
    if (at < cycle + 2 || at < last_present[channel] || hit.stamp < last_stamp[channel])
      fail($sformatf("bench schedules a hit on channel %0d for edge %0d at edge %0d", channel, at, cycle));
    last_stamp[channel] = hit.stamp;
    last_fine[channel] = fine;
    last_present[channel] = at;
    channel_queue[channel].push_back(hit);
  endfunction

  // Random hits in one crossing on the channels of mask, in fine-time order
  function automatic void add_crossing_hits(longint stamp, int count, logic [31:0] mask, int delay = 0);
    int channels[$];
    int fines[$];
    int choices[$];
    for (int c = 0; c < 32; c++)
      if (mask[c])
        choices.push_back(c);
    if (choices.size() == 0)
      return;
    for (int i = 0; i < count; i++) begin
      int channel;
      int fine;
      int position;
      channel = choices[random_below(choices.size())];
      fine = random_range(0, 31);
      if (stamp == last_stamp[channel] && fine < last_fine[channel])
        fine = last_fine[channel];
      position = fines.size();
      while (position > 0 && fines[position - 1] > fine)
        position--;
      fines.insert(position, fine);
      channels.insert(position, channel);
    end
    foreach (fines[i])
      add_hit(channels[i], stamp, fines[i], random_range(1, 255), delay);
  endfunction

  function automatic void add_trigger(longint crossing, int phase);
    longint at;
    at = model.edge_of(crossing, phase);
    if (at < cycle + 2)
      fail($sformatf("bench schedules a trigger for edge %0d at edge %0d", at, cycle));
    if (trigger_crossing.exists(crossing))
      fail($sformatf("bench schedules two triggers in crossing %0d", crossing));
    trigger_crossing[crossing] = 1;
    trigger_at[at] = 1;
    if (at > last_scheduled)
      last_scheduled = at;
  endfunction

  function automatic void add_bcr(longint at);
    bcr_at[at] = 1;
    if (at > last_scheduled)
      last_scheduled = at;
  endfunction

  function automatic void add_ecr(longint at);
    ecr_at[at] = 1;
    if (at > last_scheduled)
      last_scheduled = at;
  endfunction

  // fc_bcr a few edges ahead; returns the first crossing of the new orbit
  task automatic align(output longint first);
    longint at;
    at = cycle + 4;
    add_bcr(at);
    wait_until(at + 1);
    first = model.crossing_of(at);
  endtask

  function automatic void clear_stimulus();
    for (int c = 0; c < 32; c++) begin
      channel_queue[c].delete();
      last_stamp[c] = -64'sd1000000000;
      last_fine[c] = 0;
      last_present[c] = 0;
    end
    trigger_at.delete();
    bcr_at.delete();
    ecr_at.delete();
    stream_mask = 0;
    withdraw = 1;
  endfunction

  function automatic bit stimulus_done();
    for (int c = 0; c < 32; c++)
      if (channel_queue[c].size() > 0 || ch_valid[c])
        return 0;
    return cycle > last_scheduled;
  endfunction

  function automatic void reset_accept_counts();
    for (int c = 0; c < 32; c++) begin
      accept_count[c] = 0;
      accept_first[c] = -1;
      accept_last[c] = -1;
    end
  endfunction

  function automatic bit ready_for(longint at);
    case (ro_mode)
      RO_ALWAYS: return 1;
      RO_SLOTS:  return at % 4 == 0;
      RO_RANDOM: return random_below(100) < ro_percent;
      default:   return 0;
    endcase
  endfunction

  // ==========================================================================
  // Monitor and drivers
  // ==========================================================================

  // Outputs are sampled as they were before the edge, and every input is
  // driven with a nonblocking assignment for the next edge
  always @(posedge clk) begin : monitor
    bit accepted[32];
    if (model != null) begin
      model.tick(cycle, ro_ready);
      if (fc_bcr || fc_ecr || fc_trigger)
        model.fast_command(cycle, fc_bcr, fc_ecr, fc_trigger);
      for (int c = 0; c < 32; c++) begin
        accepted[c] = ch_valid[c] && ch_ready[c];
        if (accepted[c]) begin
          model.hit_accepted(cycle, c, ch_data[25 * c +: 25], channel_stamp[c]);
          last_accept[c] = cycle;
          accept_count[c]++;
          if (accept_first[c] < 0)
            accept_first[c] = cycle;
          accept_last[c] = cycle;
          accept_edges[c].push_back(cycle);
        end
        else if (load_base >= 0 && c >= load_base && c < load_base + 4 && cycle >= load_from + 16 &&
                 cycle < load_from + 176 && (!ch_valid[c] || ch_ready[c])) begin
          fail($sformatf("channel %0d not loaded, or ready without a transfer, at edge %0d", c, cycle));
        end
      end
      if (ro_valid && ro_ready) begin
        if (ro_data[31:30] == 2'b11 && model.current >= 0 &&
            model.triggers[model.current].crossing >= window_check_from)
          check_window(model.current, cycle, ro_data[29:24]);
        model.word(cycle, ro_data);
        ro_words.push_back(ro_data);
        readout_word.push_back(ro_data);
        readout_edge.push_back(cycle);
        if (cycle >= measure_from && cycle < measure_until)
          measured_words++;
      end
      if (cycle >= trace_from && cycle <= trace_to)
        $display("edge %0d: rst_n %b axi_rst_n %b ch_valid %08h ch_ready %08h fc %b%b%b ro %b%b %08h aw %b%b w %b%b b %b ar %b%b r %b",
                 cycle, rst_n, axi_rst_n, ch_valid, ch_ready, fc_trigger, fc_bcr, fc_ecr, ro_valid, ro_ready, ro_data,
                 s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_arvalid, s_axi_arready,
                 s_axi_rvalid);
      port_checks();
      if (cycle > cycle_limit)
        fail($sformatf("watchdog at edge %0d with %0d events due", cycle, model.events_due()));
    end

    fc_trigger <= trigger_at.exists(cycle + 1);
    fc_bcr <= bcr_at.exists(cycle + 1);
    fc_ecr <= ecr_at.exists(cycle + 1);
    for (int c = 0; c < 32; c++) begin
      if (withdraw) begin
        ch_valid[c] <= 0;
        ch_data[25 * c +: 25] <= idle_data();
      end
      else if (stream_mask[c] && cycle + 1 >= stream_start[c] && cycle + 1 <= stream_until) begin
        longint stamp;
        int     fine;
        stamp = model.crossing_of(cycle + 1);
        fine = 10 * model.phase_of(cycle + 1);
        ch_data[25 * c +: 25] <= {12'(model.bx_of(stamp)), 5'(fine), 8'(cycle + 1)};
        channel_stamp[c] = stamp;
        ch_valid[c] <= 1;
        last_stamp[c] = stamp;
        last_fine[c] = fine;
        last_present[c] = cycle + 1;
      end
      else if (accepted[c] || !ch_valid[c]) begin
        if (channel_queue[c].size() > 0 && channel_queue[c][0].present <= cycle + 1) begin
          stimulus_t hit;
          logic [11:0] coarse;
          hit = channel_queue[c].pop_front();
          coarse = 12'(model.bx_of(hit.stamp));
          ch_data[25 * c +: 25] <= {coarse, hit.fine[4:0], hit.width[7:0]};
          channel_stamp[c] = hit.stamp;
          ch_valid[c] <= 1;
        end
        else begin
          ch_valid[c] <= 0;
          ch_data[25 * c +: 25] <= idle_data();
        end
      end
    end
    withdraw = 0;
    previous_valid = ro_valid;
    previous_ready = ro_ready;
    previous_data = ro_data;
    ro_ready <= ready_for(cycle + 1);
  end

  function automatic void port_checks();
    bit core_quiet;
    core_quiet = cycle >= core_quiet_from && cycle <= core_quiet_until;

    // Core reset: no transfer until the edge after the reset ends
    if (core_quiet && (ch_ready != 0 || ro_valid))
      fail($sformatf("ch_ready %08h or ro_valid %0b at edge %0d while the core is in reset", ch_ready, ro_valid, cycle));
    if (cycle == core_ready_cycle && ch_ready != 32'hFFFF_FFFF)
      fail($sformatf("ch_ready %08h at edge %0d, the second edge after the core reset ends", ch_ready, cycle));

    // A presented readout word holds until taken
    if (!core_quiet && previous_valid && !previous_ready && rst_n && (!ro_valid || ro_data != previous_data))
      fail($sformatf("readout word %08h withdrawn at edge %0d before it was taken", previous_data, cycle));

    // ch_ready falls only while the two-entry input buffer is full
    if (!core_quiet && cycle > core_ready_cycle)
      for (int c = 0; c < 32; c++)
        if (!ch_ready[c] && cycle - last_accept[c] > 8)
          fail($sformatf("ch_ready[%0d] low at edge %0d, %0d edges after its last transfer", c, cycle, cycle - last_accept[c]));

    // AXI reset: no ready and no response
    if (axi_clk && cycle >= axi_quiet_from && cycle <= axi_quiet_until &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI port active at edge %0d while the AXI domain is in reset", cycle));
    if (axi_clk && cycle == axi_ready_cycle && !(s_axi_awready && s_axi_wready && s_axi_arready))
      fail($sformatf("AXI ready outputs %0b%0b%0b at edge %0d, the second AXI edge after the reset ends",
                     s_axi_awready, s_axi_wready, s_axi_arready, cycle));
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The master drives at the falling edge of clk and samples at the rising
  // edge of axi_clk, where every output still holds its value from before
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, output logic [1:0] response,
                           output longint taken, output longint answered, output bit aborted);
    int count;
    bit address_done;
    bit data_done;
    count = 0;
    address_done = 0;
    data_done = 0;
    aborted = 0;
    taken = 0;
    answered = 0;
    response = 2'bxx;
    forever begin
      @(negedge clk);
      if (address_done)
        s_axi_awvalid = 0;
      if (data_done)
        s_axi_wvalid = 0;
      if (!address_done && count == address_delay) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1;
      end
      if (!data_done && count == data_delay) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1;
      end
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      if (s_axi_bvalid) begin
        if (!(address_done && data_done))
          fail($sformatf("bvalid at edge %0d before the write to %02h was taken", cycle, address));
        response = s_axi_bresp;
        answered = cycle;
        return;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        taken = cycle > taken ? cycle : taken;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        taken = cycle > taken ? cycle : taken;
      end
      count++;
      if (count > 200)
        fail($sformatf("write to %02h not answered", address));
    end
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint taken, output bit aborted);
    bit address_done;
    int count;
    address_done = 0;
    aborted = 0;
    taken = 0;
    count = 0;
    data = 0;
    response = 2'bxx;
    forever begin
      @(negedge clk);
      s_axi_araddr = address;
      s_axi_arvalid = !address_done;
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        aborted = 1;
        return;
      end
      if (s_axi_rvalid) begin
        if (!address_done)
          fail($sformatf("rvalid at edge %0d before the read of %02h was taken", cycle, address));
        data = s_axi_rdata;
        response = s_axi_rresp;
        return;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        address_done = 1;
        taken = cycle;
      end
      count++;
      if (count > 200)
        fail($sformatf("read of %02h not answered", address));
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                int address_delay = 0, int data_delay = 0);
    logic [1:0] response;
    logic [1:0] expected;
    longint     taken;
    longint     answered;
    bit         aborted;
    axi_write(address, data, strobe, address_delay, data_delay, response, taken, answered, aborted);
    if (aborted)
      fail($sformatf("write to %02h aborted", address));
    expected = model.reg_write(address, data, strobe, taken, answered);
    if (response !== expected)
      fail($sformatf("write to %02h answered %02b, expected %02b", address, response, expected));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    logic [31:0] expected;
    logic [1:0]  response;
    logic [1:0]  expected_response;
    longint      taken;
    bit          aborted;
    axi_read(address, data, response, taken, aborted);
    if (aborted)
      fail($sformatf("read of %02h aborted", address));
    if (model.reg_read(address, expected, expected_response)) begin
      if (response !== expected_response || data !== expected)
        fail($sformatf("read of %02h gave %08h %02b, expected %08h %02b", address, data, response,
                       expected, expected_response));
    end
    else if (response !== 2'b00)
      fail($sformatf("read of %02h answered %02b", address, response));
  endtask

  task automatic check_register(logic [7:0] address);
    logic [31:0] data;
    read_register(address, data);
  endtask

  task automatic dump_registers();
    logic [7:0] addresses[15];
    addresses = '{ADDR_ID, ADDR_OFFSET, ADDR_WIDTH, ADDR_LATENCY, ADDR_ORBIT, ADDR_STATUS, ADDR_ECC_INJECT,
                  ADDR_TRIGGERS, ADDR_LOST, ADDR_DROPS, ADDR_ECC_SINGLE, ADDR_ECC_DOUBLE, ADDR_UPSETS, ADDR_EVENTS, 8'h30};
    foreach (addresses[i]) begin
      logic [31:0] data;
      logic [1:0]  response;
      longint      taken;
      bit          aborted;
      axi_read(addresses[i], data, response, taken, aborted);
      $display("register %02h reads %08h response %02b at edge %0d", addresses[i], data, response, taken);
    end
  endtask

  task automatic check_configuration();
    check_register(ADDR_ID);
    check_register(ADDR_OFFSET);
    check_register(ADDR_WIDTH);
    check_register(ADDR_LATENCY);
    check_register(ADDR_ORBIT);
  endtask

  task automatic write_configuration(int offset, int width, int latency);
    write_register(ADDR_OFFSET, offset);
    write_register(ADDR_WIDTH, width);
    write_register(ADDR_LATENCY, latency);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if (status[31:9] != 0 || status[3:2] != 0 || status[8:4] > 16)
      fail($sformatf("STATUS reads %08h", status));
  endtask

  // Counter against the model, read with nothing in flight
  task automatic check_counter(logic [7:0] address, string name);
    logic [31:0] data;
    int          low;
    int          high;
    read_register(address, data);
    model.counter_range(address, low, high);
    if (data[31:16] != 0 || data < low || data > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
  endtask

  task automatic check_counters();
    logic [31:0] status;
    check_counter(ADDR_TRIGGERS, "TRIGGER_COUNT");
    check_counter(ADDR_LOST, "TRIGGER_LOST_COUNT");
    check_counter(ADDR_DROPS, "HIT_DROP_COUNT");
    check_counter(ADDR_ECC_SINGLE, "ECC_SINGLE_COUNT");
    check_counter(ADDR_ECC_DOUBLE, "ECC_DOUBLE_COUNT");
    check_counter(ADDR_UPSETS, "UPSET_COUNT");
    check_counter(ADDR_EVENTS, "EVENT_COUNT");
    read_status(status);
    if (status[0] != model.aligned || !status[1] || status[8:4] != 0)
      fail($sformatf("STATUS reads %08h with nothing in flight, aligned %0b", status, model.aligned));
  endtask

  // Register traffic beside the event stream: reads checked for what can be
  // known while counters move, writes of the values already held
  task automatic axi_activity(longint finish_edge);
    logic [7:0] readable[12];
    readable = '{ADDR_ID, ADDR_OFFSET, ADDR_WIDTH, ADDR_LATENCY, ADDR_ORBIT, ADDR_STATUS, ADDR_TRIGGERS,
                 ADDR_LOST, ADDR_DROPS, ADDR_ECC_SINGLE, ADDR_UPSETS, ADDR_EVENTS};
    while (cycle < finish_edge) begin
      logic [7:0]  address;
      logic [31:0] data;
      int          triggers_before;
      int          events_before;
      wait_cycles(random_range(10, 60));
      case (random_below(4))
        0: write_register(ADDR_OFFSET, model.regs.offset);
        1: write_register(ADDR_WIDTH, model.regs.width);
        default: begin
          address = readable[random_below(12)];
          triggers_before = model.count_triggers;
          events_before = model.count_events;
          read_register(address, data);
          if (address == ADDR_TRIGGERS && (data > model.count_triggers || data + 2 < triggers_before))
            fail($sformatf("TRIGGER_COUNT reads %0d between %0d and %0d triggers", data, triggers_before, model.count_triggers));
          if (address == ADDR_EVENTS && (data < events_before || data > model.count_triggers))
            fail($sformatf("EVENT_COUNT reads %0d after %0d events were read out", data, events_before));
          if (address == ADDR_UPSETS && data != model.count_upsets)
            fail($sformatf("UPSET_COUNT reads %0d", data));
          if (address == ADDR_STATUS && data[0] != model.aligned)
            fail($sformatf("STATUS reads %08h, aligned %0b", data, model.aligned));
        end
      endcase
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets are asserted and released at the falling edge of clk; a reset
  // released after edge x ends at edge x + 2, or at edge x in test mode,
  // where the synchronizer is bypassed
  task automatic core_reset(int length, bit bypass = 0);
    longint r;
    @(negedge clk);
    rst_n = 0;
    model.core_reset_assert(cycle + 1);
    clear_stimulus();
    core_quiet_from = cycle + 1;
    core_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1;
    r = bypass ? cycle : cycle + 2;
    core_quiet_until = r + 1;
    core_ready_cycle = r + 2;
    model.core_reset_release(r);
  endtask

  // A core reset pulse between two edges, in test mode, where nothing
  // delays its release: the core loads at the next edge
  task automatic core_reset_pulse();
    longint r;
    @(negedge clk);
    rst_n = 0;
    model.core_reset_assert(cycle + 1);
    clear_stimulus();
    core_quiet_from = cycle + 1;
    #(period_ns / 8.0);
    rst_n = 1;
    r = cycle;
    core_quiet_until = r + 1;
    core_ready_cycle = r + 2;
    model.core_reset_release(r);
  endtask

  // Returns the core edge of AXI edge r, at which the reset ends
  task automatic axi_reset(int length, output longint r, input bit bypass = 0);
    longint assert_edge;
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 0;
    assert_edge = cycle;
    model.axi_reset_assert(cycle);
    axi_quiet_from = cycle + 1;
    axi_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    repeat (length) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1;
    r = bypass ? cycle : cycle + 4;
    axi_quiet_until = r + 2;
    axi_ready_cycle = r + 4;
    model.axi_reset_release(assert_edge, r);
  endtask

  task automatic drive_idle_ports();
    rst_n = 1;
    axi_rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ch_data = 0;
    ch_valid = 0;
    fc_trigger = 0;
    fc_bcr = 0;
    fc_ecr = 0;
    ro_ready = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    core_quiet_from = 1;
    core_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    core_ready_cycle = -1;
    axi_quiet_from = 1;
    axi_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    axi_ready_cycle = -1;
  endtask

  // Both resets fall 1 ns after time 0, before the first clock edge, so
  // that their assertion is an event
  task automatic power_up();
    longint r;
    drive_idle_ports();
    #1;
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(5);
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1;
    r = cycle + 4;
    axi_quiet_until = r + 2;
    axi_ready_cycle = r + 4;
    wait_cycles(2);
    @(negedge clk);
    rst_n = 1;
    r = cycle + 2;
    core_quiet_until = r + 1;
    core_ready_cycle = r + 2;
    model.core_reset_release(r);
    wait_until(r + 8);
  endtask

  // Both resets fall before the first clk edge and are released after the
  // third. The first clk edge is not an axi_clk edge, so the third axi_clk
  // edge after the fall is the first edge at which the core loads.
  task automatic power_up_short();
    longint r;
    drive_idle_ports();
    #1;
    if (!power_up_loaded)
      fail("power-up contents not loaded: the short power-up needs tb/cursa_evb_power_up.sv in the build");
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(3);
    @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    r = cycle + 2;
    core_quiet_until = r + 1;
    core_ready_cycle = r + 2;
    model.core_reset_release(r);
    r = cycle + 3;
    axi_quiet_until = r + 2;
    axi_ready_cycle = r + 4;
    wait_until(r + 8);
  endtask

  // ==========================================================================
  // End of a run
  // ==========================================================================

  // Waits for the last event, or for quiet when the last triggers were lost
  task automatic finish_test();
    while (!stimulus_done())
      @(posedge clk);
    ro_mode = RO_ALWAYS;
    while (!(model.events_due() == 0 && cycle - model.last_word_edge > 200) &&
           !(model.only_lost_due() && cycle - model.last_word_edge > 600) && cycle - model.last_word_edge <= 1500)
      @(posedge clk);
    wait_cycles(20);
    model.finish_run();
    check_counters();
    $display("events %0d, lost triggers %0d, words %0d, hits %0d, late hits %0d, overflow %0d, ecc %0d, lost %0d, unaligned %0d, incomplete %0d",
             model.count_events, model.count_lost, model.word_count, model.hits.size(), model.late_hits,
             model.overflow_events, model.ecc_flags_seen, model.lost_flags_seen, model.unaligned_events,
             model.incomplete_flags_seen);
    if (model.rewind_count > 0)
      $display("rewind between overlapping events: worst %0d cycles over %0d pairs", model.rewind_worst, model.rewind_count);
    if (model.unplaced_events > 0)
      $display("events read out beyond the placement bound: %0d", model.unplaced_events);
    if (model.first_hit_count > 0) begin
      $display("first hit: worst %0d cycles over %0d triggers", model.first_hit_worst, model.first_hit_count);
      $display("FIGURE first_hit_cycles %0d", model.first_hit_worst);
    end
    if (model.failed)
      $finish;
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void print_figures(bit readout);
    if (readout) begin
      real words;
      words = 1000.0 * measured_words / (measure_until - measure_from);
      $display("FIGURE readout_words_per_kcycle %0.1f", words);
    end
    if (model.merge_cycles > 0)
      $display("FIGURE merge_hits_per_kcycle %0.1f", 1000.0 * model.merge_hits / model.merge_cycles);
  endfunction

  // ==========================================================================
  // Traffic patterns
  // ==========================================================================

  function automatic logic [31:0] channel_bit(int channel);
    return 32'h1 << channel;
  endfunction

  // One hit every few crossings on the channels of mask
  function automatic void add_noise(longint from, longint to, logic [31:0] mask, int every);
    for (longint x = from; x <= to; x++)
      if (random_below(every) == 0)
        add_crossing_hits(x, 1, mask);
  endfunction

  // Hits of one crossing of a window, by kind of event
  function automatic void add_window_hits(int kind, int k, int position, longint x);
    int lone;
    int group;
    lone = (k * 7 + 3) % 32;
    group = k % 8;
    case (kind)
      0: add_crossing_hits(x, 3, channel_bit(lone));
      1: begin
        if (position == 0) begin
          add_hit(5, x, 7, 10);
          add_hit(6, x, 7, 11);
          add_hit(20, x, 7, 12);
          add_hit(31, x, 7, 13);
        end
        else begin
          add_crossing_hits(x, 4, 32'hFFFF_FFFF);
        end
      end
      2: begin
        add_crossing_hits(x, 2, channel_bit(lone));
        add_crossing_hits(x, 2, ~channel_bit(lone));
      end
      3: if (position == k % 8)
        add_crossing_hits(x, 1 + k % 3, 32'hFFFF_FFFF);
      4: begin
        add_crossing_hits(x, 2, channel_bit(4 * group));
        add_crossing_hits(x, 1, channel_bit(4 * group + 1));
      end
      default: add_crossing_hits(x, 5, 32'hFFFF_FFFF);
    endcase
  endfunction

  // Events every spacing crossings, windows from start, with light noise
  // between them; the trigger of each window comes when it is complete
  function automatic void add_event_series(longint start, int count, int spacing);
    int offset;
    int width;
    offset = model.regs.offset;
    width = model.regs.width;
    for (int k = 0; k < count; k++)
      add_trigger(start + spacing * k + offset, (k + k / 6) % 3);
    for (longint x = start - 6; x < start + spacing * count; x++) begin
      longint k;
      longint position;
      k = x >= start ? (x - start) / spacing : -1;
      position = x >= start ? (x - start) % spacing : -1;
      if (k >= 0 && position < width)
        add_window_hits(int'(k % 6), int'(k), int'(position), x);
      else if (random_below(3) == 0)
        add_crossing_hits(x, 1, 32'hFFFF_FFFF);
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Sustained load: readout rate at one word a slot, then merge rate and
  // first-hit latency with the stream free
  task automatic test_workload();
    longint first;
    longint start;
    longint finish;
    cycle_limit = 60000;
    align(first);
    ro_mode = RO_SLOTS;

    // Four large events build a backlog, then an event of nine words every
    // ten crossings keeps the FIFO from running empty
    for (longint x = first + 8; x <= first + 43; x++)
      add_crossing_hits(x, x >= first + 10 && x <= first + 41 ? 3 : 1, 32'hFFFF_FFFF);
    for (int k = 0; k < 4; k++)
      add_trigger(first + 50 + 8 * k, k % 3);
    for (longint x = first + 44; x < first + 1560; x++) begin
      longint k;
      longint position;
      k = (x - first - 44) / 10;
      position = (x - first - 44) % 10;
      if (position < 8) begin
        if (position != k % 8)
          add_crossing_hits(x, 1, 32'hFFFF_FFFF);
        if (k % 16 == 5)
          add_crossing_hits(x, 2, channel_bit(int'(k % 32)));
      end
      else begin
        add_crossing_hits(x, 1, 32'hFFFF_FFFF);
      end
    end
    for (int k = 0; first + 84 + 10 * k <= first + 1600; k++)
      add_trigger(first + 84 + 10 * k, k % 3);

    measure_from = model.edge_of(first + 300, 0);
    while (measure_from % 4 != 0)
      measure_from++;
    measure_until = measure_from + 4 * 945;
    fork
      axi_activity(model.edge_of(first + 1560, 0));
      wait_until(measure_until);
    join
    if (measured_words != 945)
      $display("readout: %0d words in 945 slots", measured_words);

    // Phase two
    wait_crossing(first + 1605);
    ro_mode = RO_ALWAYS;
    wait_idle();
    model.measure_merge = 1;
    start = now_crossing() + 6;
    add_event_series(start, 36, 30);
    finish = start + 36 * 30 + 60;
    axi_activity(model.edge_of(finish, 0));
    wait_crossing(finish);
    print_figures(1);
  endtask

  // Merge rate with bursts on one channel and hits over all channels, and
  // first-hit latency at every phase of the crossing
  task automatic test_merge();
    longint first;
    longint x;
    longint span;
    cycle_limit = 40000;
    align(first);
    model.measure_merge = 1;
    add_event_series(first + 10, 30, 26);
    wait_crossing(first + 10 + 30 * 26 + 40);

    // A lone channel sustains one hit a cycle
    wait_idle();
    reset_accept_counts();
    x = now_crossing() + 4;
    for (int i = 0; i < 24; i++)
      add_hit(18, x + i / 3, 10 * (i % 3), i, model.edge_of(x + 7, 0) - model.edge_of(x + i / 3, 2));
    add_trigger(x + 40, 1);
    wait_crossing(x + 45);
    span = accept_last[18] - accept_first[18] + 1;
    if (accept_count[18] != 24 || span != 24)
      fail($sformatf("channel 18 alone took %0d hits over %0d edges, expected 24 over 24", accept_count[18], span));

    // Four loaded channels of a group share its write port in turn
    for (int g = 0; g < 8; g++) begin
      wait_idle();
      check_fair_share(4 * g);
    end

    // First hit of a trigger that finds nothing pending, with one channel
    // dense in hits right up to its window start
    wait_idle();
    wait_cycles(60);
    x = now_crossing() + 4;
    for (longint y = x; y < x + 24; y++)
      add_crossing_hits(y, 3, channel_bit(9));
    add_trigger(x + 60, 0);
    wait_crossing(x + 70);
    check_dense_first_hit();

    // The same with the dense channel ending just before the start, and the
    // first hit on another channel of its group
    for (int phase = 0; phase < 3; phase++) begin
      longint from;
      wait_idle();
      wait_cycles(60);
      x = now_crossing() + 4;
      from = model.edge_of(x, 0);
      for (longint e = from; e < model.edge_of(x + 20, 0); e++)
        add_hit_at(2, e, 10 * int'((e - from) % 3), int'(e % 200));
      add_hit(1 + 2 * (phase % 2), x + 20, phase, 90 + phase);
      add_trigger(x + 60, phase);
      wait_crossing(x + 70);
      check_dense_first_hit();
    end
    wait_idle();
    print_figures(0);
  endtask

  // The specification gives 11 cycles for the first hit behind a channel
  // that wrote a hit in every cycle up to the window start
  task automatic check_dense_first_hit();
    int index;
    int cycles;
    index = last_trigger();
    wait_event(index);
    cycles = int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
    if (cycles > 11)
      fail($sformatf("first hit of event %0d behind a dense channel written %0d cycles after its trigger, the specification gives 11",
                     model.triggers[index].number, cycles));
  endtask

  // Each channel of a loaded group takes exactly one hit in every four
  // consecutive edges, so ch_ready is 1 at one edge in four
  task automatic check_fair_share(int base);
    longint x;
    longint from;
    longint to;
    for (int c = base; c < base + 4; c++)
      accept_edges[c].delete();
    x = now_crossing() + 4;
    for (int c = base; c < base + 4; c++)
      for (int i = 0; i < 64; i++)
        add_hit(c, x + i / 2, 16 * (i % 2) + (3 * c + i) % 16, i + c);
    add_trigger(x + 45, 1);
    load_from = model.edge_of(x + 2, 0);
    load_base = base;
    wait_crossing(x + 100);
    from = load_from + 16;
    to = from + 160;
    for (int c = base; c < base + 4; c++) begin
      int count;
      if (accept_edges[c].size() != 64)
        fail($sformatf("channel %0d took %0d of 64 hits while its group was loaded", c, accept_edges[c].size()));
      for (longint e = from; e < to; e++) begin
        count = 0;
        foreach (accept_edges[c][k])
          if (accept_edges[c][k] >= e && accept_edges[c][k] < e + 4)
            count++;
        if (count != 1)
          fail($sformatf("channel %0d took %0d hits in the four edges from %0d with its group loaded", c, count, e));
      end
    end
    load_base = -1;
  endtask

  // Small orbit: windows that borrow across the wrap, fc_bcr with a trigger
  task automatic test_orbit();
    longint first;
    int     plan[28][3];
    cycle_limit = 30000;
    write_register(ADDR_ORBIT, 200);
    wait_cycles(24);
    align(first);
    add_bcr(model.edge_of(first + 200, 0));
    add_bcr(model.edge_of(first + 400, 0));
    add_bcr(model.edge_of(first + 800, 0));
    add_bcr(model.edge_of(first + 1000, 0));
    plan = '{'{0, 5, 1}, '{0, 45, 0}, '{0, 60, 2}, '{0, 120, 1}, '{0, 190, 0}, '{0, 199, 2},
             '{1, 0, 0}, '{1, 3, 1}, '{1, 20, 2}, '{1, 39, 0}, '{1, 41, 1}, '{1, 100, 2}, '{1, 198, 0},
             '{2, 0, 1}, '{2, 1, 2}, '{2, 35, 0}, '{2, 150, 1},
             '{3, 0, 2}, '{3, 2, 0}, '{3, 30, 1}, '{3, 199, 1},
             '{4, 0, 0}, '{4, 1, 1}, '{4, 38, 2}, '{4, 120, 0},
             '{5, 10, 0}, '{5, 39, 1}, '{5, 100, 2}};
    foreach (plan[i])
      add_trigger(first + 200 * plan[i][0] + plan[i][1], plan[i][2]);
    for (longint x = first + 1; x < first + 1200; x++) begin
      int bx;
      bx = int'((x - first) % 200);
      if (bx >= 180 || bx < 20)
        add_crossing_hits(x, 3, 32'hFFFF_FFFF);
      else if (random_below(2) == 0)
        add_crossing_hits(x, 1, 32'hFFFF_FFFF);
    end
    wait_crossing(first + 1210);
    tie_sweep();
  endtask

  // Pairs of hits at one coarse time in every group, for every ordered pair
  // of its channels, whose fine times first differ in each bit in turn, with
  // the later channel holding the earlier hit. Eight windows cover them.
  task automatic tie_sweep();
    longint x;
    longint y;
    wait_idle();
    x = now_crossing() + 4;
    y = x;
    for (int position = 0; position < 5; position++)
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          if (a != b) begin
            for (int g = 0; g < 8; g++) begin
              int upper;
              int early;
              int late;
              upper = random_below(1 << (4 - position)) << (position + 1);
              early = upper | random_below(1 << position);
              late = upper | (1 << position) | random_below(1 << position);
              add_hit(4 * g + a, y, late, random_range(1, 255));
              add_hit(4 * g + b, y, early, random_range(1, 255));
            end
            y++;
          end
    for (int k = 0; k < 8; k++)
      add_trigger(x + model.regs.offset + 8 * k, k % 3);
    wait_crossing(x + model.regs.offset + 80);
    wait_idle();
  endtask

  // Triggers that find the matcher idle, hits at the window start and one
  // crossing count_before it, at every phase of the crossing
  task automatic test_idle_edge();
    longint first;
    longint x;
    int     offsets[3];
    cycle_limit = 40000;
    align(first);
    offsets = '{40, 25, 3};
    x = first + 4;
    foreach (offsets[o]) begin
      if (offsets[o] != model.regs.offset) begin
        wait_idle();
        write_register(ADDR_OFFSET, offsets[o]);
        wait_cycles(30);
        x = now_crossing() + 4;
      end
      for (int phase = 0; phase < 3; phase++)
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
          longint t;
          longint s;
          longint e;
          t = x + offsets[o] + 4;
          s = t - offsets[o];
          e = s + model.regs.width - 1;
          add_hit(0, s - 1, 31, 1);
          add_hit(26, s - 1, 3, 2);
          add_hit(0, s, 0, 3);
          add_hit(4, s, 0, 4);
          add_hit(13, s, 5, 5);
          add_hit(21, s, 0, 6);
          add_hit(17, s + 3, 9, 7);
          add_hit(30, e, 31, 8);
          add_hit(30, e + 1, 0, 9);
          add_trigger(t, phase);
          x = t + 40;
        end
      wait_crossing(x);
    end
    overlap_every_channel();
    late_before_start();
    threshold_behind();
    narrow_windows();
  endtask

  // Windows of two crossings with a hit latency of one, so that the floor
  // lies only 11 crossings before the start, for a start at every BX
  // modulo 16. Every group has a hit in both crossings of each window.
  task automatic narrow_windows();
    longint s;
    wait_idle();
    write_configuration(40, 2, 1);
    wait_cycles(30);
    s = now_crossing() + 4;
    for (int k = 0; k < 16; k++) begin
      while (model.bx_of(s) % 16 != k)
        s++;
      for (int g = 0; g < 8; g++) begin
        add_hit(4 * g + k % 4, s, 2 * g + 1, 100 + k);
        add_hit(4 * g + (k + 1) % 4, s + 1, 2 * g, 120 + k);
      end
      add_trigger(s + 40, k % 3);
      s += 6;
    end
    wait_crossing(s + 45);
    wait_idle();
  endtask

  // A window read behind a large event, so that the idle threshold has
  // passed its hits by then, and a trigger just after it: the hits of the
  // earlier window must not be read again, which would delay the first hit
  task automatic threshold_behind();
    longint s;
    longint a;
    int     index;
    wait_idle();
    write_configuration(80, 50, 16);
    wait_cycles(30);
    s = now_crossing() + 100;

    // Large event on groups 1 to 7
    for (longint x = s; x < s + 50; x++)
      add_crossing_hits(x, 8, 32'hFFFF_FFF0);
    add_trigger(s + 80, 0);

    // Next window on channels 1 and 3, which take turns
    a = s + 50;
    for (longint x = a; x < a + 50; x++) begin
      add_hit(1, x, 0, 1);
      add_hit(3, x, 8, 3);
      add_hit(1, x, 16, 5);
    end
    add_hit(3, a + 49, 24, 7);
    add_trigger(a + 80, 1);

    // Later hits on a channel of another region
    for (longint x = a + 50; x < a + 330; x++)
      add_hit(21, x, 4, 21);
    wait_crossing(a + 82);
    index = last_trigger();
    wait_event(index);
    add_trigger(now_crossing() + 12, 0);
    wait_crossing(a + 340);
  endtask

  // While a long window is read, one channel of each group takes a late
  // hit older than the window's start, written after the window was
  // complete: its discard must not hold up the window
  task automatic late_before_start();
    longint s;
    wait_idle();
    s = now_crossing() + 20;
    for (longint x = s; x < s + 12; x++)
      add_crossing_hits(x, 16, 32'h7777_7777);
    for (int g = 0; g < 8; g++)
      add_hit(4 * g + 3, s - 5, g, 200 + g, int'(model.edge_of(s + 44, g % 3) - model.edge_of(s - 5, 0)));
    add_trigger(s + 40, 1);
    wait_crossing(s + 60);
  endtask

  // Three windows four crossings apart with hits of every channel in each
  // overlap, and in each group one channel, in turn, dense between the
  // first two starts: every channel takes its marks, and the rewind skips
  // the dense hits
  task automatic overlap_every_channel();
    longint s;
    wait_idle();
    write_configuration(40, 12, 16);
    wait_cycles(30);
    for (int k = 0; k < 4; k++) begin
      wait_idle();
      s = now_crossing() + 4;
      for (int c = 0; c < 32; c++) begin
        add_hit(c, s, c, 1 + c);
        if (c % 4 == k)
          for (int i = 0; i < 24; i++)
            add_hit(c, s + 1 + i / 8, 4 * (i % 8), 40 + i);
        for (int j = 0; j < 4; j++)
          add_hit(c, s + 5 + 4 * j, (c + 7 * j) % 32, 64 + 4 * c + j);
      end
      add_trigger(s + 40, k % 3);
      add_trigger(s + 44, (k + 1) % 3);
      add_trigger(s + 48, (k + 2) % 3);
      wait_crossing(s + 50);
    end
  endtask

  // Configuration copy: raise and lower with triggers pending, incomplete
  // flag, strobes, decoding and one-edge access
  task automatic test_config();
    longint      first;
    longint      a;
    longint      c;
    longint      e;
    longint      x;
    int          index;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    longint      write_taken;
    longint      write_answered;
    longint      read_taken;
    bit          aborted;
    cycle_limit = 40000;
    write_configuration(4, 30, 40);
    wait_cycles(30);
    read_status(status);
    if (!status[1])
      fail($sformatf("STATUS reads %08h with the copy loaded while idle", status));
    align(first);

    // Address decoding
    check_register(8'h02);
    check_register(8'h30);
    check_register(8'h5C);
    check_register(8'hFC);
    write_register(8'h24, 32'h0000_0055);
    write_register(8'h06, 32'h0000_0055);
    check_configuration();

    // Byte strobes, unlisted bits, address and data apart
    write_register(ADDR_LATENCY, 32'h0000_2900, 4'b0010);
    check_register(ADDR_LATENCY);
    write_register(ADDR_LATENCY, 32'h0000_0029, 4'b0001);
    check_register(ADDR_LATENCY);
    write_register(ADDR_ORBIT, 32'h0000_0B00, 4'b0010);
    check_register(ADDR_ORBIT);
    write_register(ADDR_ORBIT, 32'h0000_0D00, 4'b0010);
    check_register(ADDR_ORBIT);
    write_register(ADDR_OFFSET, 32'hFFFF_F004);
    check_register(ADDR_OFFSET);
    write_register(ADDR_WIDTH, 32'h0000_001E, 4'b0001, 3, 0);
    write_register(ADDR_WIDTH, 32'h0000_001E, 4'b1111, 0, 3);
    check_register(ADDR_WIDTH);

    // Write and read of one register at one edge return the old value
    @(posedge axi_clk);
    fork
      axi_write(ADDR_LATENCY, 32'd40, 4'hF, 0, 0, response, write_taken, write_answered, aborted);
      axi_read(ADDR_LATENCY, data, response, read_taken, aborted);
    join
    if (write_taken != read_taken || data != 41)
      fail($sformatf("LATENCY read at edge %0d with a write at edge %0d gave %0d, expected 41 at one edge",
                     read_taken, write_taken, data));
    void'(model.reg_write(ADDR_LATENCY, 32'd40, 4'hF, write_taken, write_answered));
    check_register(ADDR_LATENCY);
    wait_cycles(40);

    // Hits on six channels through the rest of the test
    a = now_crossing() + 20;
    for (x = a - 10; x < a + 500; x++)
      add_crossing_hits(x, 1, 32'h0802_4242);

    // Raise while a trigger is pending: the second trigger keeps the old copy
    add_trigger(a, 0);
    wait_crossing(a + 5);
    write_register(ADDR_OFFSET, 20);
    read_status(status);
    if (status[1])
      fail($sformatf("STATUS reads %08h while a pending trigger holds the old copy", status));
    add_trigger(now_crossing() + 3, 1);
    wait_cycles(12);
    index = last_trigger();
    wait_event(index);
    wait_cycles(12);

    // Loaded: flagged incomplete, and not any more after offset + latency
    c = now_crossing() + 2;
    add_trigger(c, 2);
    add_trigger(c + 90, 0);
    wait_crossing(c + 91);
    index = last_trigger();
    wait_event(index);
    wait_cycles(12);

    // Lower while a trigger is pending
    e = now_crossing() + 2;
    add_trigger(e, 1);
    wait_crossing(e + 5);
    write_register(ADDR_OFFSET, 4);
    add_trigger(now_crossing() + 3, 2);
    wait_cycles(12);
    index = last_trigger();
    wait_event(index);
    wait_cycles(12);
    add_trigger(now_crossing() + 2, 0);
    add_trigger(now_crossing() + 40, 1);
    wait_cycles(150);

    // Window of 200 crossings, hits to beyond its end
    wait_crossing(a + 500);
    wait_idle();
    write_register(ADDR_WIDTH, 200);
    wait_cycles(30);
    read_status(status);
    if (!status[1])
      fail($sformatf("STATUS reads %08h with a width of 200 loaded while idle", status));
    x = now_crossing() + 4;
    for (longint y = x; y < x + 240; y++)
      add_crossing_hits(y, 1, 32'h0802_4242);
    add_trigger(x + 10, 2);
    wait_crossing(x + 12);
    index = last_trigger();
    wait_event(index);
    wait_cycles(12);
    orbit_change();
  endtask

  // Orbit length lowered from 300 to 250 with hits held, then fc_bcr. Every
  // channel holds a hit at BX 221 and behind it three hits at BX 250 to 252
  // of the old orbit, written after the load. Those three lie outside the
  // new orbit, so they belong to no window, not even one that wraps past
  // the end of the orbit. The trigger comes at BX 12 in the first cycle of
  // its crossing, so the idle threshold passes BX 221 together with the
  // arrival of the window that starts at 222, and the later hits are still
  // queued behind the first one when the window is tested.
  task automatic orbit_change();
    longint first;
    longint second;
    longint at;
    int     index;
    cycle_limit = cycle + 30000;
    wait_idle();
    core_reset(6);
    wait_cycles(8);
    write_configuration(40, 40, 16);
    write_register(ADDR_ORBIT, 300);
    wait_cycles(30);
    align(first);
    ro_mode = RO_ALWAYS;

    // Held hits of the old orbit
    for (int c = 0; c < 32; c++) begin
      add_hit(c, first + 221, c, 10 + c);
      for (int i = 0; i < 3; i++)
        add_hit(c, first + 250 + i, c, 20 + i);
    end
    wait_crossing(first + 238);
    write_register(ADDR_ORBIT, 250);

    // New orbit, with hits of its own in the wrapped window
    at = model.edge_of(first + 257, 0);
    add_bcr(at);
    wait_until(at + 1);
    second = model.crossing_of(at);
    add_hit(9, second + 3, 4, 90);
    add_hit(20, second + 8, 6, 91);
    add_trigger(second + 12, 0);
    wait_crossing(second + 14);
    index = last_trigger();
    wait_event(index);
    if (model.triggers[index].hits != 2)
      fail($sformatf("event %0d after the orbit change has %0d hits, expected 2", model.triggers[index].number,
                     model.triggers[index].hits));
    wait_idle();
  endtask

  // AXI reset alone in mid-traffic
  task automatic test_reset_axi();
    longint      first;
    longint      r;
    longint      taken;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  write_response;
    longint      write_taken;
    longint      write_answered;
    bit          read_aborted;
    bit          write_aborted;
    bit          aborted;
    longint      h;
    cycle_limit = 40000;
    write_configuration(4, 30, 40);
    wait_cycles(30);
    align(first);
    add_noise(first + 5, first + 620, 32'hFFFF_FFFF, 1);
    for (int k = 0; k < 16; k++)
      add_trigger(first + 30 + 20 * k, k % 3);
    wait_crossing(first + 170);

    // A read and a write in flight when the reset comes get no response
    @(posedge axi_clk);
    fork
      axi_read(ADDR_STATUS, data, response, taken, read_aborted);
      axi_write(ADDR_WIDTH, 32'd77, 4'hF, 0, 0, write_response, write_taken, write_answered, write_aborted);
      axi_reset(5, r);
    join
    if (!read_aborted || !write_aborted)
      fail("an AXI transfer in flight at the AXI reset was answered");

    // A read presented in the first cycle after the reset ends
    wait_until(r);
    axi_read(ADDR_OFFSET, data, response, taken, aborted);
    if (taken != r + 4 || data != OFFSET_RESET || response != 2'b00)
      fail($sformatf("read after the AXI reset taken at edge %0d with %0d, expected edge %0d with %0d",
                     taken, data, r + 4, OFFSET_RESET));
    check_configuration();
    read_register(ADDR_ECC_INJECT, data);
    if (data != 0)
      fail($sformatf("ECC_INJECT reads %08h after the AXI reset", data));

    // Once idle the core loads the reset values: a raise from 4 to 40
    wait_crossing(first + 340);
    wait_idle();
    h = now_crossing() + 2;
    add_trigger(h, 1);
    add_trigger(h + 80, 2);
    wait_crossing(h + 90);

    // Reset in test mode, where the tester drives it directly: the ready
    // outputs rise after the first AXI edge that follows the release
    wait_crossing(first + 625);
    wait_idle();
    write_register(ADDR_WIDTH, 12);
    wait_cycles(30);
    @(negedge clk);
    test_mode = 1;
    axi_reset(3, r, 1);
    axi_read(ADDR_WIDTH, data, response, taken, aborted);
    if (taken != r + 4 || data != WIDTH_RESET || response != 2'b00)
      fail($sformatf("read after the AXI reset in test mode taken at edge %0d with %0d, expected edge %0d with %0d",
                     taken, data, r + 4, WIDTH_RESET));
    @(negedge clk);
    test_mode = 0;
    wait_cycles(40);
    h = now_crossing() + 2;
    add_noise(h, h + 50, 32'hFFFF_FFFF, 1);
    add_trigger(h + 48, 0);
    wait_crossing(h + 55);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    longint      first;
    longint      second;
    longint      x;
    longint      r;
    logic [31:0] status;
    stimulus_t   hit;
    cycle_limit = 40000;
    write_configuration(30, 6, 12);
    wait_cycles(30);
    align(first);
    add_noise(first + 5, first + 400, 32'hFFFF_FFFF, 1);
    for (int k = 0; k < 40; k++)
      add_trigger(first + 40 + 8 * k, k % 3);
    wait_crossing(first + 200);
    while (model.current < 0)
      @(posedge clk);

    // Reset in the middle of an event
    core_reset(6);
    r = cycle + 2;
    reset_accept_counts();

    // A trigger and a hit in the first cycle after the reset ends
    trigger_at[r + 1] = 1;
    hit.stamp = model.crossing_of(r + 1);
    hit.fine = 3;
    hit.width = 33;
    hit.present = r + 1;
    channel_queue[5].push_back(hit);
    last_present[5] = r + 1;
    for (int k = 1; k <= 3; k++)
      trigger_at[r + 1 + 14 * k] = 1;
    for (int c = 1; c <= 4; c++)
      for (int i = 0; i < 4; i++) begin
        hit.stamp = model.crossing_of(r + 5 + 12 * i + c);
        hit.present = r + 5 + 12 * i + c;
        channel_queue[c].push_back(hit);
      end
    last_scheduled = r + 60;
    wait_until(r + 4);
    if (accept_first[5] != r + 2)
      fail($sformatf("hit presented after the core reset taken at edge %0d, expected %0d", accept_first[5], r + 2));
    wait_until(r + 70);
    read_status(status);
    if (status[0])
      fail($sformatf("STATUS reads %08h count_before fc_bcr after the core reset", status));
    check_configuration();

    // Aligned again
    wait_until(r + 100);
    align(second);
    read_status(status);
    if (!status[0])
      fail($sformatf("STATUS reads %08h after fc_bcr", status));
    add_noise(second + 5, second + 300, 32'hFFFF_FFFF, 1);
    for (int k = 0; k < 25; k++)
      add_trigger(second + 40 + 10 * k, k % 3);
    wait_crossing(second + 300);

    // Reset again while a large event streams through the merge tree
    wait_idle();
    x = now_crossing() + 4;
    for (longint y = x; y < x + 8; y++)
      add_crossing_hits(y, 12, 32'hFFFF_FFFF);
    add_trigger(x + model.regs.offset + 2, 0);
    wait_crossing(x + model.regs.offset + 2);
    while (model.current < 0)
      @(posedge clk);
    wait_cycles(6);
    core_reset(4);
    r = cycle + 2;
    wait_until(r + 20);
    align(second);
    add_noise(second + 5, second + 150, 32'hFFFF_FFFF, 1);
    for (int k = 0; k < 10; k++)
      add_trigger(second + 40 + 10 * k, k % 3);
    wait_crossing(second + 150);

    // Reset in test mode, where the tester drives it directly: ch_ready
    // rises after the first edge that follows the release
    wait_idle();
    @(negedge clk);
    test_mode = 1;
    core_reset(5, 1);
    r = cycle;
    wait_until(r + 3);
    @(negedge clk);
    test_mode = 0;

    // Unaligned triggers one a crossing with the stream free, so that the
    // event numbers of the events below pass 511
    x = now_crossing() + 3;
    for (int k = 0; k < 250; k++)
      add_trigger(x + k, k % 3);
    wait_crossing(x + 252);
    wait_idle();

    // Unaligned triggers fill the readout FIFO while the stream is held,
    // and aligned ones queue behind them, so the idle threshold must wait
    // for the aligned windows
    ro_mode = RO_HOLD;
    x = now_crossing() + 3;
    add_noise(x, x + 265, 32'hFFFF_FFFF, 1);
    for (int k = 0; k < 270; k++)
      add_trigger(x + k, k % 3);
    wait_crossing(x + 270);
    align(second);
    add_noise(second + 2, second + 70, 32'hFFFF_FFFF, 1);
    for (int k = 0; k < 4; k++)
      add_trigger(second + 36 + k, k % 3);
    wait_crossing(second + 70);
    read_status(status);
    if (status[8:4] == 0)
      fail($sformatf("STATUS reads %08h with aligned triggers queued behind unaligned ones", status));
    ro_mode = RO_ALWAYS;

    // Reset pulses shorter than a cycle in test mode, while a large event
    // streams through the merge tree: every register returns to its reset
    // value at once, and the next event comes out clean. The last three
    // events come from groups 0 to 2 alone, so that the link from their
    // region node carries a word in every cycle of the stream.
    for (int k = 0; k < 6; k++) begin
      wait_idle();
      x = now_crossing() + 4;
      for (longint y = x; y < x + 8; y++)
        add_crossing_hits(y, 12, k < 3 ? 32'hFFFF_FFFF : 32'h0000_0FFF);
      add_trigger(x + model.regs.offset + 2, k % 3);
      wait_crossing(x + model.regs.offset + 2);
      while (model.current < 0)
        @(posedge clk);
      wait_cycles(k < 3 ? 5 + 7 * k : 3 * k);
      @(negedge clk);
      test_mode = 1;
      core_reset_pulse();
      wait_cycles(3);
      @(negedge clk);
      test_mode = 0;
      wait_cycles(20);
      align(second);
      add_noise(second + 2, second + 60, 32'hFFFF_FFFF, 1);
      add_trigger(second + 45, (k + 1) % 3);
      wait_crossing(second + 60);
    end
  endtask

  // A channel buffer filled past its 127 hits, then a long gap without
  // triggers and many hits on one channel
  task automatic test_overflow();
    longint first;
    longint t0;
    longint x;
    logic [31:0] fill_mask;
    cycle_limit = 40000;
    write_configuration(100, 10, 16);
    wait_cycles(30);
    align(first);
    t0 = first + 20;

    // 140 hits on channel 9, alone in its group, one a cycle
    model.expect_drops(9, CAPACITY);
    for (int i = 0; i < 140; i++)
      add_hit(9, t0 + i / 3, 10 * (i % 3), 50);
    add_noise(t0, t0 + 230, channel_bit(20) | channel_bit(3) | channel_bit(28), 2);
    wait_crossing(t0 + 52);
    model.stop_drops();

    // Windows clear of the dropped hits, covering them, and long after
    add_trigger(t0 + 100, 0);
    add_trigger(t0 + 120, 1);
    add_trigger(t0 + 135, 2);
    add_trigger(t0 + 140, 0);
    add_trigger(t0 + 200, 1);

    // Gap without triggers: 230 hits on channel 3, then a trigger
    x = t0 + 240;
    for (longint y = x; y < x + 690; y += 3)
      add_hit(3, y, 5, 60);
    add_noise(x, x + 700, channel_bit(12) | channel_bit(25), 4);
    add_trigger(x + 780, 2);
    wait_crossing(x + 790);
    wait_idle();
    check_drops_exact();
    write_register(ADDR_CLEAR, 1);
    check_counters();

    // Every group drops in turn, 16 crossings apart, its first dropped
    // crossing d at a BX that is a multiple of 8; windows end just before
    // each group's fill, end at its first dropped crossing and start after
    // its dropped times.
    write_register(ADDR_WIDTH, 4);
    wait_cycles(30);
    x = now_crossing() + 10;
    while (model.bx_of(x + 42) % 8 != 0)
      x++;
    fill_mask = 0;
    for (int g = 0; g < 8; g++) begin
      int     c;
      longint d;
      c = 4 * g + g % 4;
      fill_mask |= channel_bit(c);
      model.expect_drops(c, CAPACITY);
      for (longint z = x + 16 * g; z < x + 16 * g + 47; z++)
        for (int i = 0; i < 3; i++)
          add_hit(c, z, 10 * i, 50 + g);
      d = x + 16 * g + 42;
      add_trigger(d + 57, g % 3);
      add_trigger(d + 97, (g + 1) % 3);
      add_trigger(d + 106, (g + 2) % 3);
    end
    add_noise(x, x + 170, ~fill_mask, 4);
    wait_crossing(x + 16 * 7 + 50);
    model.stop_drops();
    wait_crossing(x + 16 * 7 + 42 + 110);
    wait_idle();
    check_drops_exact();
    write_register(ADDR_CLEAR, 1);
    check_counters();

    // In every group two channels fill, one hit a crossing each, and the
    // last hit of the second, taken after that of the first, is earlier and
    // lowers the group's dropped range: the window on it alone is flagged
    write_register(ADDR_OFFSET, 200);
    wait_cycles(30);
    x = now_crossing() + 20;
    fill_mask = 0;
    for (int g = 0; g < 8; g++) begin
      int     a;
      int     b;
      longint y;
      a = 4 * g + g % 4;
      b = 4 * g + (g + 1) % 4;
      y = x + 150 * g;
      fill_mask |= channel_bit(a) | channel_bit(b);
      model.expect_drops(a, CAPACITY);
      model.expect_drops(b, CAPACITY);
      for (int i = 0; i < CAPACITY; i++) begin
        add_hit(a, y + i, 7, 80 + g);
        add_hit(b, y + i, 9, 90 + g);
      end
      add_hit(a, y + 140, 3, 100 + g);
      add_hit(b, y + 135, 3, 110 + g, int'(model.edge_of(y + 145, 0) - model.edge_of(y + 135, 0)));
      add_trigger(y + 333, g % 3);
      add_trigger(y + 338, (g + 1) % 3);
      add_trigger(y + 343, (g + 2) % 3);
    end
    add_noise(x, x + 1400, ~fill_mask, 4);
    wait_crossing(x + 1200);
    model.stop_drops();
    wait_crossing(x + 1050 + 345);
    wait_idle();
    check_drops_exact();
    write_register(ADDR_CLEAR, 1);
    check_counters();
    write_register(ADDR_OFFSET, 100);
    wait_cycles(30);

    // Drops on two channels for longer than half an orbit, which raises the
    // low end of the dropped range, with windows before, among and after
    // the dropped times
    write_register(ADDR_ORBIT, 400);
    wait_cycles(30);
    align(x);
    x += 10;
    for (longint y = x; y < x + 300; y++) begin
      add_hit(13, y, 5, 70);
      add_hit(13, y, 20, 71);
      if (y >= x + 40) begin
        add_hit(26, y, 2, 72);
        add_hit(26, y, 30, 73);
      end
    end
    add_noise(x, x + 340, ~(channel_bit(13) | channel_bit(26)), 4);
    for (int k = 0; k < 41; k++)
      add_trigger(x + 80 + 9 * k, k % 3);
    add_trigger(x + 442, 1);
    add_trigger(x + 457, 2);
    wait_crossing(x + 460);
    wait_idle();
    write_register(ADDR_CLEAR, 1);
    check_counters();
  endtask

  // Drops that the bench caused on purpose: HIT_DROP_COUNT exact
  task automatic check_drops_exact();
    if (model.drops_min != model.drops_max)
      fail($sformatf("bench leaves the drop count open: %0d to %0d", model.drops_min, model.drops_max));
    check_counter(ADDR_DROPS, "HIT_DROP_COUNT");
  endtask

  // Overlapping windows with one group lagging, and triggers in consecutive
  // crossings
  task automatic test_overlap();
    longint first;
    longint b;
    cycle_limit = 40000;
    write_configuration(40, 12, 16);
    wait_cycles(30);
    align(first);

    // Windows at b, b + 3 and b + 4, channel 0 lagging
    b = first + 10;
    for (longint x = b; x <= b + 16; x++) begin
      add_crossing_hits(x, 3, channel_bit(0));
      if ((x - b) % 2 == 0)
        add_crossing_hits(x, 1, channel_bit(10) | channel_bit(21) | channel_bit(29));
      if (x == b + 3 || x == b + 4)
        add_crossing_hits(x, 1, channel_bit(12) | channel_bit(25));
    end
    add_trigger(b + 40, 0);
    add_trigger(b + 43, 1);
    add_trigger(b + 44, 2);

    // Five windows one crossing apart
    b = first + 110;
    for (longint x = b; x <= b + 16; x++) begin
      add_crossing_hits(x, 2, ~channel_bit(7));
      if (x >= b + 1 && x <= b + 4)
        add_hit(7, x, 0, 1);
    end
    for (int k = 0; k < 5; k++)
      add_trigger(b + 40 + k, k % 3);

    // Channel 20 lagging under three windows
    b = first + 210;
    for (longint x = b; x <= b + 18; x++) begin
      add_crossing_hits(x, 3, channel_bit(20));
      add_crossing_hits(x, 1, ~(32'hF << 20));
    end
    add_trigger(b + 40, 1);
    add_trigger(b + 41, 2);
    add_trigger(b + 45, 0);

    // Six windows one crossing apart with few hits
    b = first + 310;
    add_noise(b, b + 18, 32'hFFFF_FFFF, 3);
    for (int k = 0; k < 6; k++)
      add_trigger(b + 40 + k, (k + 1) % 3);

    // Windows six crossings apart, channel 31 lagging
    b = first + 410;
    for (longint x = b; x <= b + 26; x++) begin
      add_crossing_hits(x, 2, channel_bit(31));
      add_crossing_hits(x, 1, ~channel_bit(31));
    end
    add_trigger(b + 40, 2);
    add_trigger(b + 46, 0);
    add_trigger(b + 52, 1);
    wait_crossing(first + 480);

    // Forty windows nine crossings apart that each overlap the next by
    // three, tracked for 45 crossings after their trigger, so that every
    // group stays busy throughout. The lagging channel 22 takes a hit every
    // second crossing and would fill if a mark stopped following it. A
    // second channel, another for each window and outside group 5, has hits
    // at the next start, at the end and one crossing after. With
    // +heavy_overlap the lagging channel takes a hit every crossing and the
    // second channel may share its group.
    wait_idle();
    write_configuration(30, 12, 60);
    wait_cycles(30);
    b = now_crossing() + 4;
    for (longint x = b; x < b + 10 + 9 * 40 + 4; x++)
      if (heavy_overlap || x % 2 == 0)
        add_hit(22, x, int'(x % 32), 22);
    for (int k = 0; k < 40; k++) begin
      longint s;
      int     c;
      s = b + 10 + 9 * k;
      c = (7 * k + 3) % 32;
      if (c / 4 == 5 && !heavy_overlap)
        c = (c + 8) % 32;
      if (c == 22)
        c = 23;
      for (longint x = s + (heavy_overlap ? 5 : 8); x <= s + 12; x++) begin
        if (x == s + 9)
          add_hit(c, x, 0, 100 + k);
        if (heavy_overlap || x != s + 10)
          add_hit(c, x, 12, 101 + k);
        if (x == s + 11)
          add_hit(c, x, 31, 102 + k);
        if (x == s + 12)
          add_hit(c, x, 31, 103 + k);
      end
      add_trigger(s + 30, k % 3);
    end
    wait_crossing(b + 10 + 9 * 40 + 80);
    if (model.count_lost != 0)
      fail($sformatf("%0d triggers lost in the run of overlapping windows", model.count_lost));
    overlap_start();
  endtask

  // Error injection, lost triggers, empty windows, counter reads
  task automatic test_errors();
    longint      first;
    longint      x;
    longint      t;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    longint      taken;
    bit          aborted;
    int          index;
    logic [31:0] noise;
    cycle_limit = 60000;
    noise = ~(32'hF << 12) & ~(32'hF << 20);
    align(first);

    // Single error on group 3: the hit arrives intact, and a write while
    // armed changes nothing
    add_noise(first + 2, first + 60, noise, 2);
    wait_cycles(10);
    write_register(ADDR_ECC_INJECT, 32'h31);
    read_register(ADDR_ECC_INJECT, data);
    if (data != 32'h31)
      fail($sformatf("ECC_INJECT reads %08h while armed", data));
    write_register(ADDR_ECC_INJECT, 32'h53);
    read_register(ADDR_ECC_INJECT, data);
    if (data != 32'h31)
      fail($sformatf("ECC_INJECT reads %08h after a write while armed", data));
    wait_cycles(8);
    x = now_crossing() + 2;
    add_hit(13, x, 12, 99);
    add_hit(14, x + 2, 1, 98);
    add_trigger(x + 40, 0);
    wait_crossing(x + 4);
    read_register(ADDR_ECC_INJECT, data);
    if (data != 32'h30)
      fail($sformatf("ECC_INJECT reads %08h after the corrupted word was written", data));
    model.ecc_single_min += 1;
    model.ecc_single_max += 4;

    // Voter disagreement, twice
    write_register(ADDR_UPSET_INJECT, 1);
    wait_cycles(20);
    write_register(ADDR_UPSET_INJECT, 1);
    wait_crossing(x + 50);
    wait_idle();

    // Double error on group 5 while its window is open
    write_configuration(4, 8, 30);
    wait_cycles(30);
    write_register(ADDR_ECC_INJECT, 32'h53);
    wait_cycles(8);
    t = now_crossing() + 3;
    add_trigger(t, 1);
    add_hit(12, t - 2, 3, 11);
    model.expect_ecc_double(21);
    add_hit(21, t + 1, 4, 77, 3);
    add_hit(15, t + 2, 6, 12);
    wait_crossing(t + 6);
    read_register(ADDR_ECC_INJECT, data);
    if (data != 32'h52)
      fail($sformatf("ECC_INJECT reads %08h after the corrupted word was written", data));
    model.ecc_double_min += 1;
    model.ecc_double_max += 3;
    wait_idle();

    // 24 triggers in consecutive crossings against a queue of 16
    write_configuration(4, 4, 100);
    wait_cycles(30);
    t = now_crossing() + 3;
    add_noise(t - 2, t + 120, noise, 2);
    for (int k = 0; k < 24; k++)
      add_trigger(t + k, k % 3);
    wait_crossing(t + 27);
    read_status(status);
    if (status[8:4] != 16)
      fail($sformatf("STATUS reads %08h with the trigger queue full", status));
    wait_crossing(t + 122);
    wait_idle();
    t = now_crossing() + 3;
    add_trigger(t, 2);
    wait_crossing(t + 1);
    index = last_trigger();
    wait_event(index);
    if (model.count_lost == 0 || !model.triggers[index].lost_flag)
      fail("24 triggers in consecutive crossings lost none");

    // Empty windows: width 0, then windows without hits
    write_configuration(40, 0, 16);
    wait_cycles(30);
    t = now_crossing() + 75;
    add_noise(t - 50, t + 20, noise, 1);
    add_trigger(t, 0);
    add_trigger(t + 5, 1);
    wait_crossing(t + 25);
    wait_idle();
    write_register(ADDR_WIDTH, 8);
    wait_cycles(30);
    t = now_crossing() + 70;
    add_noise(now_crossing() + 2, t - 55, noise, 1);
    add_noise(t - 20, t + 10, noise, 1);
    add_trigger(t, 2);
    add_trigger(t + 3, 0);
    wait_crossing(t + 12);
    wait_idle();

    // TRIGGER_COUNT read at edges around a trigger
    for (int d = -3; d <= 3; d++) begin
      longint h;
      int     count_before;
      @(posedge axi_clk);
      h = cycle + 8;
      trigger_at[h + d] = 1;
      if (h + d > last_scheduled)
        last_scheduled = h + d;
      count_before = model.count_triggers;
      wait_until(h - 2);
      axi_read(ADDR_TRIGGERS, data, response, taken, aborted);
      if (taken != h)
        fail($sformatf("TRIGGER_COUNT read taken at edge %0d, expected %0d", taken, h));
      if (data != count_before && data != count_before + 1)
        fail($sformatf("TRIGGER_COUNT reads %0d with a trigger at edge %0d, expected %0d or %0d", data, h + d, count_before, count_before + 1));
      wait_cycles(12);
      check_counter(ADDR_TRIGGERS, "TRIGGER_COUNT");
      wait_cycles(60);
    end
    wait_idle();

    // Counter clear, repeated: each clear zeroes every counter, and a write
    // without bit 0 or its byte strobe clears nothing
    write_register(ADDR_CLEAR, 1);
    check_counters();
    for (int k = 0; k < 3; k++) begin
      t = now_crossing() + 50;
      add_noise(now_crossing() + 2, t, noise, 2);
      add_trigger(t, k);
      add_trigger(t + 1, k);
      wait_crossing(t + 2);
      wait_idle();
      write_register(ADDR_UPSET_INJECT, 1);
      wait_cycles(20);
      write_register(ADDR_CLEAR, 32'hFFFF_FFFE);
      write_register(ADDR_CLEAR, 1, 4'b1110);
      check_counters();
      if (model.count_triggers == 0 || model.count_events == 0 || model.count_upsets == 0)
        fail("counters to clear are zero");
      write_register(ADDR_CLEAR, 1);
      check_counters();
    end
    t = now_crossing() + 50;
    add_noise(now_crossing() + 2, t, noise, 2);
    add_trigger(t, 1);
    wait_crossing(t + 2);
    wait_idle();

    // A single error in each group in turn: the hit arrives intact
    for (int g = 0; g < 8; g++) begin
      write_register(ADDR_ECC_INJECT, {25'd0, 3'(g), 4'h1});
      wait_cycles(8);
      x = now_crossing() + 2;
      add_hit(4 * g + (g + 1) % 4, x, 2 * g, 120 + g);
      add_trigger(x + 40, g % 3);
      wait_crossing(x + 42);
      read_register(ADDR_ECC_INJECT, data);
      if (data != {25'd0, 3'(g), 4'h0})
        fail($sformatf("ECC_INJECT reads %08h after the corrupted word of group %0d was written", data, g));
      model.ecc_single_min += 1;
      model.ecc_single_max += 4;
      wait_idle();
    end

    // Group and double bit written without the arm bit corrupt nothing
    write_register(ADDR_ECC_INJECT, 32'h52);
    read_register(ADDR_ECC_INJECT, data);
    if (data != 32'h52)
      fail($sformatf("ECC_INJECT reads %08h after a write of 00000052", data));
    x = now_crossing() + 2;
    add_hit(21, x, 8, 97);
    add_hit(22, x + 1, 9, 96);
    add_hit(13, x + 1, 10, 95);
    add_trigger(x + 40, 2);
    wait_crossing(x + 44);
    wait_idle();
  endtask

  // Stream held until the FIFO fills and the channels drop, then drained
  task automatic test_backpressure();
    longint first;
    longint t;
    cycle_limit = 40000;
    align(first);
    ro_mode = RO_HOLD;

    // Channels 7 and 22 fill their buffers before the trigger queue is full
    for (longint x = first + 5; x <= first + 600; x++) begin
      add_crossing_hits(x, 3, channel_bit(7));
      add_crossing_hits(x, 2, channel_bit(22));
      add_crossing_hits(x, 1 + int'(x % 2), ~(channel_bit(7) | channel_bit(22)));
    end
    for (int k = 0; k < 70; k++)
      add_trigger(first + 50 + 8 * k, k % 3);
    wait_crossing(first + 605);
    ro_mode = RO_ALWAYS;
    wait_idle();

    // ro_ready with the FIFO empty
    ro_mode = RO_RANDOM;
    ro_percent = 50;
    wait_cycles(300);
    ro_mode = RO_ALWAYS;

    // Normal events again
    t = now_crossing() + 10;
    add_noise(t, t + 120, 32'hFFFF_FFFF, 1);
    for (int k = 0; k < 6; k++)
      add_trigger(t + 50 + 12 * k, k % 3);
    wait_crossing(t + 125);
    wait_idle();
    if (model.overflow_events == 0 || model.count_lost == 0 || model.drops_min == 0)
      fail($sformatf("held stream gave %0d overflow flags, %0d lost triggers and %0d hits seen dropped",
                     model.overflow_events, model.count_lost, model.drops_min));

    // The write port of each group serves its channels in turn from the
    // one after the channel served last, however long it stood idle
    for (int g = 0; g < 8; g++)
      for (int gap = 0; gap < 4; gap++)
        check_rotation(4 * g, gap);

    // Long holds with every channel loaded saturate HIT_DROP_COUNT
    saturate_drops();
  endtask

  // The stream is held on a large event until the FIFO is full, and then
  // every channel takes a hit every four cycles, later than the held
  // window. None of these hits can leave its buffer while held, so all but
  // 127 of each channel are dropped. Each hold ends, and its event is read
  // out, well within half an orbit of the window's start.
  task automatic saturate_drops();
    longint      first;
    longint      s;
    longint      e;
    longint      bound;
    logic [31:0] data;
    wait_idle();
    write_configuration(10, 30, 30);
    write_register(ADDR_ORBIT, 4095);
    wait_cycles(30);
    align(first);
    bound = 0;
    for (int k = 0; k < 3; k++) begin
      // The idle discard empties a full group in 508 cycles
      wait_idle();
      wait_cycles(600);
      ro_mode = RO_HOLD;
      s = now_crossing() + 4;
      for (int c = 0; c < 32; c++)
        for (int i = 0; i < 30; i++)
          add_hit(c, s + i, c, i + 1);
      add_trigger(s + 10, k);
      wait_crossing(s + 250);
      reset_accept_counts();
      e = cycle + 4;
      for (int i = 0; i < 900; i++)
        for (int c = 0; c < 32; c++)
          add_hit_at(c, e + 4 * i + c % 4, 0, 200);
      wait_until(e + 4 * 900 + 8);
      for (int c = 0; c < 32; c++)
        if (accept_count[c] > CAPACITY)
          bound += accept_count[c] - CAPACITY;
      ro_mode = RO_ALWAYS;
    end
    wait_idle();
    wait_cycles(600);
    if (bound < 16'hFFFF)
      fail($sformatf("bench leaves HIT_DROP_COUNT short of saturation, at least %0d drops", bound));
    read_register(ADDR_DROPS, data);
    if (data != 32'h0000_FFFF)
      fail($sformatf("HIT_DROP_COUNT reads %08h after at least %0d drops", data, bound));
    write_register(ADDR_CLEAR, 1);
    check_counters();
  endtask

  // One hit on channel base + 1, then after gap more idle cycles bursts on
  // channels base and base + 2 from one edge: base + 2 comes next in turn,
  // so it is served first and never falls behind channel base
  task automatic check_rotation(int base, int gap);
    longint e;
    longint b;
    int     ahead;
    int     behind;
    for (int c = base; c < base + 4; c++)
      accept_edges[c].delete();
    e = cycle + 4;
    b = e + 8 + gap;
    add_hit_at(base + 1, e, 0, 1);
    for (int i = 0; i < 8; i++) begin
      add_hit_at(base, b + i, i, 2);
      add_hit_at(base + 2, b + i, i, 3);
    end
    wait_until(b + 40);
    if (accept_edges[base + 1].size() != 1 || accept_edges[base].size() != 8 || accept_edges[base + 2].size() != 8)
      fail($sformatf("channels %0d to %0d took %0d, %0d and %0d hits of 1, 8 and 8", base, base + 2,
                     accept_edges[base + 1].size(), accept_edges[base].size(), accept_edges[base + 2].size()));
    for (longint x = b; x < b + 40; x++) begin
      ahead = 0;
      behind = 0;
      foreach (accept_edges[base + 2][k])
        if (accept_edges[base + 2][k] <= x)
          ahead++;
      foreach (accept_edges[base][k])
        if (accept_edges[base][k] <= x)
          behind++;
      if (ahead < behind)
        fail($sformatf("channel %0d took %0d hits by edge %0d and channel %0d %0d, after %0d idle cycles from channel %0d",
                       base, behind, x, base + 2, ahead, gap, base + 1));
    end
  endtask

  // Random configuration, traffic, triggers and stream
  task automatic test_random(int seed);
    cycle_limit = 120000;
    random_round();

    // A second round from a seed of its own, after a core reset that
    // empties the buffers, because the new orbit would place the hits
    // still held from the first round in its future
    wait_idle();
    core_reset(6);
    wait_cycles(8);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed + 16) * 64'h0000_0100_0000_01B3);
    random_round();
  endtask

  task automatic random_round();
    longint first;
    longint x;
    longint finish;
    int     offset;
    int     width;
    int     latency;
    int     orbit;
    int     burst_channel;
    int     burst_left;
    offset = random_range(0, 150);
    width = random_below(8) == 0 ? 0 : random_range(1, 30);
    latency = random_range(1, 50);
    orbit = random_below(2) == 0 ? ORBIT_RESET : random_range(2 * (offset + width + latency + 9) + 2, 4095);
    $display("random configuration: offset %0d width %0d latency %0d orbit %0d", offset, width, latency, orbit);
    write_configuration(offset, width, latency);
    write_register(ADDR_ORBIT, orbit);
    wait_cycles(30);
    align(first);

    finish = first + 1800;
    burst_channel = 0;
    burst_left = 0;
    for (x = first + 2; x < finish; x++) begin
      if (burst_left == 0 && random_below(40) == 0) begin
        burst_channel = random_below(32);
        burst_left = random_range(4, 12);
      end
      if (burst_left > 0) begin
        add_crossing_hits(x, random_range(1, 3), channel_bit(burst_channel), random_range(0, 6));
        burst_left--;
      end
      add_crossing_hits(x, random_below(4), ~channel_bit(burst_channel), random_range(0, 6));
    end
    x = first + offset + 2;
    while (x < finish) begin
      int choice;
      add_trigger(x, random_below(3));
      choice = random_below(100);
      if (choice < 15)
        x += 1;
      else if (choice < 50)
        x += random_range(2, 10);
      else
        x += random_range(10, 60);
    end
    for (int k = 1; k < 6; k++) begin
      longint at;
      at = model.edge_of(first + 300 * k + random_below(200), random_below(3));
      if (!trigger_at.exists(at))
        add_ecr(at);
    end
    for (longint k = 1; first + k * orbit < finish; k++)
      if (random_below(2) == 0)
        add_bcr(model.edge_of(first + k * orbit, 0));

    // Stream: free, random or held, in turns
    fork
      while (cycle < model.edge_of(finish, 0)) begin
        int choice;
        choice = random_below(10);
        if (choice < 4) begin
          ro_mode = RO_ALWAYS;
          wait_cycles(random_range(200, 600));
        end
        else if (choice < 8) begin
          ro_mode = RO_RANDOM;
          ro_percent = random_range(30, 90);
          wait_cycles(random_range(200, 600));
        end
        else begin
          ro_mode = RO_HOLD;
          wait_cycles(random_range(100, 400));
        end
      end
      begin
        wait_crossing(first + 600);
        write_register(ADDR_UPSET_INJECT, 1);
        axi_activity(model.edge_of(finish, 0));
      end
    join
    ro_mode = RO_ALWAYS;
  endtask

  // ==========================================================================
  // Directed cases of the plan's second review
  // ==========================================================================

  // Empty buffers, the given window and the default orbit, aligned. A run
  // may chain a case after another test, whose held hits would otherwise
  // meet the new orbit.
  task automatic fresh_start(int offset, int width, int latency, output longint first);
    if (cycle > 100) begin
      wait_idle();
      core_reset(6);
      wait_cycles(8);
    end
    write_configuration(offset, width, latency);
    write_register(ADDR_ORBIT, ORBIT_RESET);
    wait_cycles(30);
    align(first);
  endtask

  // First hit with an expired head on every channel of a group when the
  // window arrives, and one channel holding a hit at the window start. The
  // trigger comes in each phase of its crossing, the first being the case
  // in which the idle threshold reaches the start together with the window.
  task automatic test_first_hit_discard();
    longint first;
    longint t;
    int     plan[6][3];
    int     index;
    int     cycles;
    cycle_limit = cycle + 30000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    // Group, trigger phase and channel holding the hit at the start
    plan = '{'{0, 0, 0}, '{0, 1, 0}, '{0, 2, 0}, '{0, 0, 3}, '{7, 0, 1}, '{3, 0, 2}};
    foreach (plan[i]) begin
      int base;
      base = 4 * plan[i][0];
      wait_idle();
      wait_cycles(60);
      t = now_crossing() + 4;
      for (int c = 0; c < 4; c++)
        add_hit(base + c, t, 4 + 8 * c, 10 + c);
      add_hit(base + plan[i][2], t + 1, 2, 20 + i);
      add_trigger(t + 1 + model.regs.offset, plan[i][1]);
      wait_crossing(t + 3 + model.regs.offset);
      index = last_trigger();
      wait_event(index);
      if (model.triggers[index].hits != 1)
        fail($sformatf("event %0d has %0d hits, expected the one at its window start", model.triggers[index].number,
                       model.triggers[index].hits));
      cycles = int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
      $display("first hit with four expired heads in group %0d, trigger in phase %0d: %0d cycles", plan[i][0],
               plan[i][1], cycles);
      if (cycles > 13)
        fail($sformatf("first hit of event %0d written %0d cycles after its trigger, the limit is 13",
                       model.triggers[index].number, cycles));
    end
    wait_idle();
  endtask

  // First hit when every channel of a group holds an expired head with
  // in-window hits behind it as the window arrives (design review DR-19),
  // with 3 to 6 such hits a channel, one a crossing. With more words behind
  // the head than the prefetch queue holds, each channel needs a refill read
  // before the first select: on commit b1c8ad0, 3 hits gave 11 cycles and 4
  // gave 15. Without the region link stage and the packer's word register
  // each case takes at most 13.
  task automatic test_first_hit_refill();
    longint first;
    longint t;
    int     index;
    int     cycles;
    int     worst;
    cycle_limit = cycle + 30000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    worst = 0;
    for (int behind = 3; behind <= 6; behind++)
      for (int group = 0; group < 8; group += 5) begin
        int base;
        base = 4 * group;
        wait_idle();
        wait_cycles(60);
        t = now_crossing() + 4;
        for (int c = 0; c < 4; c++) begin
          add_hit(base + c, t, 4 + 8 * c, 10 + c);
          for (int k = 1; k <= behind; k++)
            add_hit(base + c, t + k, 2 + c, 20 + k);
        end
        add_trigger(t + 1 + model.regs.offset, 0);
        wait_crossing(t + behind + 2 + model.regs.offset);
        index = last_trigger();
        wait_event(index);
        if (model.triggers[index].hits != 4 * behind)
          fail($sformatf("event %0d has %0d hits, expected the %0d in its window", model.triggers[index].number,
                         model.triggers[index].hits, 4 * behind));
        cycles = int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
        $display("first hit with an expired head before %0d in-window hits on every channel of group %0d: %0d cycles",
                 behind, group, cycles);
        if (cycles > worst)
          worst = cycles;
      end
    if (worst > 13)
      fail($sformatf("first hit written up to %0d cycles after its trigger, the limit is 13", worst));
    wait_idle();
  endtask

  // First hit when one channel alone holds several hits in the crossing
  // just before the window start, the later of them sent late within the
  // hit latency, and in-window hits behind them. The idle threshold reaches
  // that crossing only with the window, so each of those heads is discarded
  // after the window arrives and costs one read of the group's single port.
  task automatic test_dr19_late_expired();
    longint first;
    longint t;
    int     index;
    int     cycles;
    int     worst;
    cycle_limit = cycle + 30000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;
    worst = 0;

    for (int expired = 2; expired <= 8; expired += 2) begin
      wait_idle();
      wait_cycles(60);
      t = now_crossing() + 4;
      for (int k = 0; k < expired; k++)
        add_hit(0, t, 4 * k, 10 + k);
      for (int k = 1; k <= 4; k++)
        add_hit(0, t + k, 2, 20 + k);
      add_trigger(t + 1 + model.regs.offset, 0);
      wait_crossing(t + 6 + model.regs.offset);
      index = last_trigger();
      wait_event(index);
      cycles = int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
      $display("first hit with %0d expired heads and four in-window hits on channel 0 alone: %0d cycles", expired,
               cycles);
      if (cycles > worst)
        worst = cycles;
    end
    if (worst > 13)
      fail($sformatf("first hit written up to %0d cycles after its trigger, the limit is 13", worst));
    wait_idle();
  endtask

  // First hit when every channel of a group holds two expired heads with
  // four in-window hits behind them. Each channel needs two refill reads
  // through the single read port before the first select.
  task automatic test_dr19_two_expired();
    longint first;
    longint t;
    int     index;
    int     cycles;
    int     worst;
    cycle_limit = cycle + 30000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;
    worst = 0;

    for (int group = 0; group < 8; group += 5) begin
      int base;
      base = 4 * group;
      wait_idle();
      wait_cycles(60);
      t = now_crossing() + 4;
      for (int c = 0; c < 4; c++) begin
        add_hit(base + c, t, 4 + 8 * c, 10 + c);
        add_hit(base + c, t, 6 + 8 * c, 14 + c);
        for (int k = 1; k <= 4; k++)
          add_hit(base + c, t + k, 2 + c, 20 + k);
      end
      add_trigger(t + 1 + model.regs.offset, 0);
      wait_crossing(t + 6 + model.regs.offset);
      index = last_trigger();
      wait_event(index);
      cycles = int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
      $display("first hit with two expired heads before four in-window hits on every channel of group %0d: %0d cycles",
               group, cycles);
      if (cycles > worst)
        worst = cycles;
    end
    if (worst > 13)
      fail($sformatf("first hit written up to %0d cycles after its trigger, the limit is 13", worst));
    wait_idle();
  endtask

  // A double error on one word of a channel with a hit in every crossing.
  // ECC_INJECT corrupts two check bits, so the time as read is the time
  // written. Every other hit of the channel must reach its events, the
  // window that covers the bad word must carry the ECC flag, and
  // ECC_DOUBLE_COUNT must count it.
  task automatic test_ecc_double_head();
    longint      first;
    longint      t;
    logic [31:0] data;
    cycle_limit = cycle + 30000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    // Bad word read and dropped while no window is tracked, its window and
    // two more after it
    wait_cycles(30);
    write_register(ADDR_ECC_INJECT, 32'h23);
    wait_cycles(8);
    t = now_crossing() + 4;
    model.expect_ecc_double(9);
    add_hit(9, t, 5, 77);
    for (int i = 1; i <= 26; i++)
      add_hit(9, t + i, 5, 100 + i);
    add_trigger(t - 3 + model.regs.offset, 0);
    add_trigger(t + 8 + model.regs.offset, 1);
    add_trigger(t + 18 + model.regs.offset, 2);
    wait_crossing(t + 6);
    read_register(ADDR_ECC_INJECT, data);
    if (data != 32'h22)
      fail($sformatf("ECC_INJECT reads %08h after the corrupted word was written", data));
    model.ecc_double_min += 1;
    model.ecc_double_max += 3;
    wait_crossing(t + 20 + model.regs.offset);
    wait_idle();

    // Bad word in the last crossing of the second of two overlapping
    // windows, read after the rewind, with a third window behind it. The
    // hits before it are written first, and it comes late in its crossing.
    t = now_crossing() + 4;
    for (int i = 0; i < 12; i++)
      add_hit(9, t + i, 7, 130 + i);
    wait_crossing(t + 14);
    write_register(ADDR_ECC_INJECT, 32'h23);
    wait_cycles(8);
    model.expect_ecc_double(9);
    add_hit(9, t + 12, 7, 142);
    for (int i = 13; i <= 21; i++)
      add_hit(9, t + i, 7, 130 + i);
    add_trigger(t + model.regs.offset, 0);
    add_trigger(t + 5 + model.regs.offset, 1);
    add_trigger(t + 13 + model.regs.offset, 2);
    wait_crossing(t + 20);
    read_register(ADDR_ECC_INJECT, data);
    if (data != 32'h22)
      fail($sformatf("ECC_INJECT reads %08h after the corrupted word was written", data));
    model.ecc_double_min += 1;
    model.ecc_double_max += 3;
    wait_crossing(t + 15 + model.regs.offset);
    wait_idle();
  endtask

  // Two windows four crossings apart. The first has 48 hits on the other
  // groups before the second starts and ends with eight hits on one
  // channel, which are all of the second window's hits. The group closes
  // the first window on them, rewinds and must stream them again at one a
  // cycle. The other channels of the group hold nothing, or hits before and
  // after the windows, which the group must also read after the rewind.
  task automatic test_rewind_refill();
    longint first;
    longint s;
    int     plan[6][3];
    int     index;
    cycle_limit = cycle + 30000;
    fresh_start(40, 12, 16, first);
    ro_mode = RO_ALWAYS;

    // Group, channel of the eight hits, other channels loaded
    plan = '{'{0, 3, 0}, '{0, 3, 1}, '{0, 0, 1}, '{0, 1, 1}, '{7, 3, 1}, '{4, 2, 1}};
    foreach (plan[i]) begin
      int     base;
      int     target;
      longint gap;
      longint span;
      int     idle;
      trigger_t a;
      trigger_t b;
      base = 4 * plan[i][0];
      target = base + plan[i][1];
      wait_idle();
      wait_cycles(30);
      s = now_crossing() + 4;
      for (longint x = s; x < s + 4; x++)
        add_crossing_hits(x, 12, ~(32'hF << base));
      if (plan[i][2])
        for (int c = base; c < base + 4; c++)
          if (c != target)
            add_hit(c, s + 1, c, 60 + c);
      for (int k = 0; k < 8; k++)
        add_hit(target, s + 4 + k, 4 * k, 50 + k);
      if (plan[i][2])
        for (int c = base; c < base + 4; c++)
          if (c != target) begin
            add_hit(c, s + 17, c, 70 + c);
            add_hit(c, s + 18, c, 80 + c);
          end
      add_trigger(s + 40, 0);
      add_trigger(s + 44, 1);
      wait_crossing(s + 46);
      index = last_trigger();
      wait_event(index);
      a = model.triggers[index - 1];
      b = model.triggers[index];
      if (b.hits != 8)
        fail($sformatf("event %0d has %0d hits, expected 8", b.number, b.hits));
      span = b.last_hit_edge - b.first_hit_edge + 1;
      idle = int'(span) - b.hits;
      gap = b.first_hit_edge - a.last_hit_edge;
      $display("eight hits on channel %0d after a rewind: %0d idle cycles within the event, %0d cycles from the last hit of the previous event",
               target, idle, gap);
      if (idle > 0)
        fail($sformatf("event %0d: %0d hits over %0d cycles after a rewind, expected one a cycle", b.number, b.hits, span));
      if (gap > 19)
        fail($sformatf("event %0d: first hit %0d cycles after the last hit of event %0d, the limit is 19", b.number,
                       gap, a.number));
    end
    wait_idle();
  endtask

  // A single error on each group in turn, with ECC_SINGLE_COUNT read
  // before and after. The count of the whole run allows up to four reads of
  // every corrupted word, so it can hide a group that counts none.
  task automatic test_ecc_single_group();
    longint      first;
    longint      x;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] data;
    cycle_limit = cycle + 30000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    for (int g = 0; g < 8; g++) begin
      wait_idle();
      wait_cycles(30);
      read_register(ADDR_ECC_SINGLE, count_before);
      write_register(ADDR_ECC_INJECT, {25'd0, 3'(g), 4'h1});
      wait_cycles(8);
      x = now_crossing() + 2;
      add_hit(4 * g + (3 - g % 4), x, 3 * g, 140 + g);
      add_trigger(x + model.regs.offset, g % 3);
      wait_crossing(x + model.regs.offset + 2);
      read_register(ADDR_ECC_INJECT, data);
      if (data != {25'd0, 3'(g), 4'h0})
        fail($sformatf("ECC_INJECT reads %08h after the corrupted word of group %0d was written", data, g));
      model.ecc_single_min += 1;
      model.ecc_single_max += 4;
      wait_idle();
      wait_cycles(30);
      read_register(ADDR_ECC_SINGLE, count_after);
      if (count_after < count_before + 1 || count_after > count_before + 4)
        fail($sformatf("ECC_SINGLE_COUNT went from %0d to %0d over a single error on group %0d, expected 1 to 4 more",
                       count_before, count_after, g));
    end
    wait_idle();
  endtask

  // Refill order after a rewind. Three channels of a group hold hits in the
  // second of two overlapping windows and the first channel holds words after
  // both, so it is safe once its first word is read. Reads go to the channels
  // that are not yet safe first, so twelve more words behind that first one
  // must not delay the first hit of the second event. Each case runs with one
  // word and with thirteen on the first channel, and the gaps must match.
  task automatic test_refill_order();
    longint first;
    longint s;
    int     plan[5][2];
    int     index;
    longint gap[2];
    cycle_limit = cycle + 30000;
    fresh_start(40, 12, 16, first);
    ro_mode = RO_ALWAYS;

    // Group, hits per loaded channel
    plan = '{'{5, 4}, '{5, 8}, '{0, 6}, '{2, 8}, '{7, 3}};
    foreach (plan[i]) begin
      int base;
      base = 4 * plan[i][0];
      for (int loaded = 0; loaded < 2; loaded++) begin
        longint   span;
        int       idle;
        trigger_t a;
        trigger_t b;
        wait_idle();
        wait_cycles(30);
        s = now_crossing() + 4;
        for (longint x = s; x < s + 4; x++)
          add_crossing_hits(x, 12, ~(32'hF << base));
        for (int c = 1; c < 4; c++)
          for (int k = 0; k < plan[i][1]; k++)
            add_hit(base + c, s + 4 + k, 4 * k + c, 20 * c + k);
        for (int k = 0; k < (loaded ? 13 : 1); k++)
          add_hit(base, s + 17 + k / 4, k, 90 + k);
        add_trigger(s + 40, 0);
        add_trigger(s + 44, 1);
        wait_crossing(s + 46);
        index = last_trigger();
        wait_event(index);
        a = model.triggers[index - 1];
        b = model.triggers[index];
        if (b.hits != 3 * plan[i][1])
          fail($sformatf("event %0d has %0d hits, expected %0d", b.number, b.hits, 3 * plan[i][1]));
        span = b.last_hit_edge - b.first_hit_edge + 1;
        idle = int'(span) - b.hits;
        gap[loaded] = b.first_hit_edge - a.last_hit_edge;
        $display("refill order in group %0d, %0d words after the windows on channel %0d: %0d idle cycles within the event, %0d cycles from the last hit of the previous event",
                 plan[i][0], loaded ? 13 : 1, base, idle, gap[loaded]);
        if (idle > 0)
          fail($sformatf("event %0d: %0d hits over %0d cycles after a rewind, expected one a cycle", b.number, b.hits,
                         span));
        if (gap[loaded] > 19)
          fail($sformatf("event %0d: first hit %0d cycles after the last hit of event %0d, the limit is 19", b.number,
                         gap[loaded], a.number));
      end
      if (gap[1] != gap[0])
        fail($sformatf("group %0d: first hit after a rewind %0d cycles after the previous event with words queued behind a safe channel, %0d without",
                       plan[i][0], gap[1], gap[0]));
    end
    wait_idle();
  endtask

  // Rewind to an early future mark below the floor. A heavy window A0
  // holds the merge tree, so window B, whose floor lies above the target's
  // words in window A, reaches the group while A is read. Those words are
  // read after the idle threshold has passed them and popped on consecutive
  // cycles once B has arrived, so the future mark is taken at one of them,
  // behind the read pointer. Another channel's hit in B keeps B open after
  // the heads return, so the floor rises from clean heads. B then closes as
  // the last window, the target rewinds to the future mark, and window C
  // must still find the target's later hit. The merge tree's timing
  // reproduces the case in the groups of region BC only.
  task automatic test_floor_rewind();
    longint first;
    longint s;
    int     plan[4][2];
    int     index;
    cycle_limit = cycle + 30000;
    fresh_start(40, 4, 4, first);
    ro_mode = RO_ALWAYS;

    // Group and channel of the target
    plan = '{'{5, 1}, '{3, 0}, '{4, 2}, '{4, 3}};
    foreach (plan[i]) begin
      int base;
      int target;
      base = 4 * plan[i][0];
      target = base + plan[i][1];
      wait_idle();
      wait_cycles(30);
      s = now_crossing() + 4;

      // Window A0 on the other groups, window A on every channel
      for (int c = 0; c < 32; c++)
        if (c / 4 != plan[i][0])
          for (int k = 0; k < 3; k++)
            add_hit(c, s, 7 * k + c % 7, 10 + c);
      for (int c = 0; c < 32; c++)
        if (c / 4 != plan[i][0])
          add_hit(c, s + 4, c % 20, 50 + c);
      for (int k = 0; k < 4; k++)
        add_hit(target, s + 3, 28 + k, 80 + k);
      for (int k = 0; k < 3; k++)
        add_hit(target, s + 5, 20 + k, 90 + k);
      for (int k = 0; k < 3; k++)
        add_hit(target, s + 5, 29 + k, 100 + k);
      add_hit(base + (plan[i][1] + 1) % 4, s + 24, 0, 120);
      add_hit(target, s + 64, 5, 110);

      // A0 at s, A at s + 4, B at s + 23 and C at s + 63
      add_trigger(s + 40, 0);
      add_trigger(s + 44, 1);
      add_trigger(s + 63, 2);
      add_trigger(s + 103, 0);
      wait_crossing(s + 105);
      index = last_trigger();
      wait_event(index);
      $display("rewind to an early future mark on channel %0d: %0d hits in window C", target,
               model.triggers[index].hits);
      if (model.triggers[index].hits != 1)
        fail($sformatf("event %0d has %0d hits, expected the one of channel %0d", model.triggers[index].number,
                       model.triggers[index].hits, target));
    end
    wait_idle();
  endtask

  // Readout backlog of more than half an orbit. Sixteen triggers in
  // consecutive crossings share 120 hits in five crossings, so each event
  // has 122 words, and the serializer takes one word in four cycles. The
  // seventeenth trigger comes 1850 crossings after the sixteenth, while the
  // sixteenth event still waits for the stream, and its window has a hit on
  // every channel. The sixteenth trigger is dispatched about 1580 crossings
  // after its time, within the bound of the interface description (section
  // 6), so the case lies inside the supported settings.
  task automatic test_orbit_backlog();
    longint first;
    longint s;
    longint late;
    int     index;
    int     count;
    cycle_limit = cycle + 40000;
    fresh_start(OFFSET_RESET, 20, LATENCY_RESET, first);
    ro_mode = RO_SLOTS;
    s = now_crossing() + 4;

    // Four hits on channels 0 to 23 and three on 24 to 31 in the crossings
    // that every window of the burst covers
    for (int c = 0; c < 32; c++)
      for (int i = 0; i < (c < 24 ? 4 : 3); i++)
        add_hit(c, s + 15 + i, (c + 5 * i) % 32, 1 + c + 32 * i);
    for (int k = 0; k < 16; k++)
      add_trigger(s + model.regs.offset + k, k % 3);

    // Seventeenth window
    late = s + 15 + 1850;
    for (int c = 0; c < 32; c++)
      add_hit(c, late + 2 + c % 16, c, 200 + c);
    add_trigger(late + model.regs.offset, 0);
    wait_crossing(late + model.regs.offset + 2);
    index = last_trigger();
    wait_event(index);
    count = model.triggers[index].hits;
    $display("event %0d after a backlog of %0d crossings: %0d of 32 hits, flags %06b", model.triggers[index].number,
             1850, count, model.triggers[index].flags);
    if (count != 32)
      fail($sformatf("event %0d has %0d of its 32 hits", model.triggers[index].number, count));
    ro_mode = RO_ALWAYS;
    wait_idle();
    orbit_bound();
  endtask

  // One upset of a bit that keeps the groups and the packer on the same
  // event (+upset=NAME; +upset=none is the control). Sixteen triggers in
  // consecutive crossings share 120 hits, so the readout FIFO fills while
  // the stream is held and the merge tree, the groups and the trigger queue
  // wait. The upset is armed in that stall and lands at the first cycle in
  // which its bit holds the value that it inverts. A bit that is 1 only
  // while a word, window or header passes is inverted after the stream is
  // released, and an added window while no window is tracked, because the
  // groups ignore a window that finds every slot taken. Six events follow,
  // and UPSET_COUNT must count the upset once.
  task automatic test_upset();
    longint      first;
    longint      s;
    longint      limit;
    logic [31:0] data;
    cycle_limit = cycle + 40000;
    if (!$value$plusargs("upset=%s", upset_name))
      fail("the upset test needs +upset=NAME or +upset=none");
    fresh_start(OFFSET_RESET, 20, LATENCY_RESET, first);
    ro_mode = RO_HOLD;
    s = now_crossing() + 4;

    // Burst of 16 events of 122 words
    for (int c = 0; c < 32; c++)
      for (int i = 0; i < (c < 24 ? 4 : 3); i++)
        add_hit(c, s + 15 + i, (c + 5 * i) % 32, 1 + c + 32 * i);
    for (int k = 0; k < 16; k++)
      add_trigger(s + model.regs.offset + k, k % 3);

    // Upset in the stall, or once the stream is released
    wait_crossing(s + model.regs.offset + 15 + 300);
    if (upset_name != "none")
      upset_armed = 1;
    limit = cycle + 300;
    while (upset_armed > 0 && !upset_done && cycle < limit)
      @(posedge clk);
    wait_cycles(60);
    ro_mode = RO_ALWAYS;
    limit = cycle + 4000;
    while (upset_armed > 0 && !upset_done && cycle < limit)
      @(posedge clk);
    wait_idle();

    // Or with every event written out
    if (upset_armed > 0 && !upset_done) begin
      upset_armed = 2;
      limit = cycle + 100;
      while (!upset_done && cycle < limit)
        @(posedge clk);
      if (!upset_done)
        fail($sformatf("upset %s found no cycle to land in", upset_name));
    end
    if (upset_done)
      model.count_upsets++;

    // Events after it, overlapping, with hits on every channel
    s = now_crossing() + 4;
    for (int k = 0; k < 6; k++) begin
      for (int c = 0; c < 32; c++)
        add_hit(c, s + 12 * k + c % 8, (3 * c + k) % 32, 100 + c + k);
      add_trigger(s + 12 * k + model.regs.offset, k % 3);
    end
    wait_crossing(s + 72 + model.regs.offset);
    wait_idle();
    read_register(ADDR_UPSETS, data);
    $display("UPSET_COUNT reads %0d, expected %0d", data, model.count_upsets);
    if (data != model.count_upsets)
      fail($sformatf("UPSET_COUNT reads %0d, expected %0d", data, model.count_upsets));
  endtask

  // Common start of the cases for hits out of time order: the given
  // configuration, 40 cycles for the copy, fc_bcr and fc_ecr at one edge so
  // that the first event is number 0, and the counters cleared. After an
  // earlier test the AXI reset comes first, so that the core reset's copy
  // equals the registers and its reload raises no offset, which would flag
  // the first events incomplete.
  task automatic order_start(int offset, int width, int latency, int orbit, output longint first);
    longint at;
    longint r;
    if (cycle > 100) begin
      wait_idle();
      axi_reset(3, r);
      wait_until(r + 4);
      core_reset(6);
      wait_cycles(8);
    end
    write_configuration(offset, width, latency);
    write_register(ADDR_ORBIT, orbit);
    wait_cycles(40);
    at = cycle + 4;
    add_bcr(at);
    add_ecr(at);
    wait_until(at + 1);
    first = model.crossing_of(at);
    write_register(ADDR_CLEAR, 1);
  endtask

  // Event of a trigger against its expected hit count and trailer flags
  function automatic void expect_event(int index, int hits, logic [5:0] flags);
    if (model.triggers[index].hits != hits || model.triggers[index].flags != flags)
      fail($sformatf("event %0d has %0d hits and flags %06b, expected %0d hits and flags %06b",
                     model.triggers[index].number, model.triggers[index].hits, model.triggers[index].flags, hits,
                     flags));
  endfunction

  task automatic expect_drop_count(int count);
    logic [31:0] data;
    read_register(ADDR_DROPS, data);
    $display("HIT_DROP_COUNT reads %0d, expected %0d", data, count);
    if (data != count)
      fail($sformatf("HIT_DROP_COUNT reads %0d, expected %0d", data, count));
  endtask

  // Hits too new for their group's floor (design review DR-21, case 1a of
  // its directed cases). Event A has 960 hits on the even channels while
  // the stream is held, so no group can close it and every floor stays at
  // S - 84, one orbit before S + 156. Channels 9 and 31 take a hit in every
  // crossing from S + 150 to S + 160 for trigger B: the ten from S + 156 on
  // are dropped and counted. Groups 2 and 7 reach the ends of A and B after
  // those drops while their floors are aged, so both carry the overflow flag
  // (interface description, section 4), although the directed case lists A
  // clean. C comes long after the stream has drained and must be clean.
  // Run hit_too_new_middle moves the hits of channel 9 to channel 21, so
  // that group 5's floor ages instead of group 2's.
  task automatic test_hit_too_new(int channel = 9);
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(1, 60, 16, 240, first);
    ro_mode = RO_HOLD;
    s = first + 20;
    while (model.edge_of(s, 0) < cycle + 20)
      s += 240;

    for (longint x = s; x < s + 60; x++)
      for (int c = 0; c < 32; c += 2)
        add_hit_at(c, model.edge_of(x, 0), c, 1);
    add_trigger(s + 1, 0);
    add_trigger(s + 150, 0);
    for (int i = 0; i <= 10; i++) begin
      add_hit_at(channel, model.edge_of(s + 150 + i, 0), channel, 100 + i);
      add_hit_at(31, model.edge_of(s + 150 + i, 0), 31, 200 + i);
    end
    add_trigger(s + 1200, 0);
    add_hit_at(channel, model.edge_of(s + 1200, 0), channel, 50);

    wait_until(model.edge_of(s + 165, 0) - 1);
    ro_mode = RO_ALWAYS;
    wait_crossing(s + 1202);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("too new: events of %0d, %0d and %0d hits, flags %06b, %06b and %06b", model.triggers[index - 2].hits,
             model.triggers[index - 1].hits, model.triggers[index].hits, model.triggers[index - 2].flags,
             model.triggers[index - 1].flags, model.triggers[index].flags);
    expect_event(index - 2, 960, 6'b000001);
    expect_event(index - 1, 12, 6'b000001);
    expect_event(index, 1, 6'b000000);
    expect_drop_count(10);
  endtask

  // Late hits (design review DR-21, case 2 of its directed cases), with the
  // default configuration, so that D = 64. Channel 5 (group 1, no row-crossing
  // stages) takes a hit 300 crossings late between hits in time, and channel
  // 13 (group 3, two stages) hits 62 and 67 crossings late. The hits 300
  // and 67 late are dropped and counted, flag nothing, and the later hits of
  // channel 5 reach their event.
  task automatic test_hit_late();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    s = first + 1000;

    add_hit_at(5, model.edge_of(s + 1, 0), 5, 10);
    add_hit_at(5, model.edge_of(s + 303, 0), 5, 99, 300);
    add_hit_at(5, model.edge_of(s + 310, 0), 5, 11);
    add_hit_at(5, model.edge_of(s + 311, 0), 5, 12);
    add_hit_at(6, model.edge_of(s + 312, 0), 6, 13);
    add_hit_at(13, model.edge_of(s + 382, 0), 13, 98, 62);
    add_hit_at(13, model.edge_of(s + 388, 0), 13, 97, 67);
    add_hit_at(13, model.edge_of(s + 400, 0), 13, 14);
    add_trigger(s + 40, 0);
    add_trigger(s + 350, 0);
    add_trigger(s + 440, 0);

    wait_crossing(s + 442);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("late: events of %0d, %0d and %0d hits, flags %06b, %06b and %06b", model.triggers[index - 2].hits,
             model.triggers[index - 1].hits, model.triggers[index].hits, model.triggers[index - 2].flags,
             model.triggers[index - 1].flags, model.triggers[index].flags);
    expect_event(index - 2, 1, 6'b000000);
    expect_event(index - 1, 3, 6'b000000);
    expect_event(index, 1, 6'b000000);
    expect_drop_count(2);
  endtask

  // Too new after the floor has moved up (DR-21, case 1b). A holds the
  // floor at S - 84 until the stream drains, so the hits of channels 9 and
  // 31 from S + 1316 on lie at or after F + L and are dropped. Groups 2 and
  // 7 reach A's end after those drops while their floors are aged, so A is
  // flagged as in case 1a, although the directed case lists it clean. The
  // groups take the span from the idle threshold to the BX count as dropped
  // times once idle again, so C, the first window that can hold the hits,
  // is flagged, and E, long after the span, is clean.
  task automatic test_hit_too_new_moved();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(600, 60, 16, 1400, first);
    ro_mode = RO_HOLD;
    s = first + 100;
    while (model.edge_of(s, 0) < cycle + 20)
      s += 1400;

    for (longint x = s; x < s + 60; x++)
      for (int c = 0; c < 32; c += 2)
        add_hit_at(c, model.edge_of(x, 0), c, 1);
    add_trigger(s + 600, 0);
    for (int i = 0; i <= 10; i++) begin
      add_hit_at(9, model.edge_of(s + 1310 + i, 0), 9, 100 + i);
      add_hit_at(31, model.edge_of(s + 1310 + i, 0), 31, 200 + i);
    end
    add_trigger(s + 1900, 0);
    add_hit_at(9, model.edge_of(s + 2010, 0), 9, 50);
    add_trigger(s + 2600, 0);

    wait_until(model.edge_of(s + 1330, 0) - 1);
    ro_mode = RO_ALWAYS;
    wait_crossing(s + 2602);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("too new, moved: events of %0d, %0d and %0d hits, flags %06b, %06b and %06b",
             model.triggers[index - 2].hits, model.triggers[index - 1].hits, model.triggers[index].hits,
             model.triggers[index - 2].flags, model.triggers[index - 1].flags, model.triggers[index].flags);
    expect_event(index - 2, 960, 6'b000001);
    expect_event(index - 1, 12, 6'b000001);
    expect_event(index, 1, 6'b000000);
    expect_drop_count(10);
  endtask

  // Write of one register that returns the core edge of its response
  task automatic write_register_timed(logic [7:0] address, logic [31:0] data, output longint answered);
    logic [1:0] response;
    logic [1:0] expected;
    longint     taken;
    bit         aborted;
    axi_write(address, data, 4'hF, 0, 0, response, taken, answered, aborted);
    if (aborted)
      fail($sformatf("write to %02h aborted", address));
    expected = model.reg_write(address, data, 4'hF, taken, answered);
    if (response !== expected)
      fail($sformatf("write to %02h answered %02b, expected %02b", address, response, expected));
  endtask

  // One round of the offset changes of cases 3 and 5: the offset is written
  // twice, and channel 17 takes a hit 300 crossings
  // late at edge shift from the second write's response R. The response is
  // found from the first write, which starts at the same AXI phase.
  task automatic order_round(int first_offset, int second_offset, int shift, output longint n);
    longint started;
    longint answered;
    longint delay;
    longint response;
    wait_idle();
    @(posedge axi_clk);
    started = cycle;
    write_register_timed(ADDR_OFFSET, first_offset, answered);
    delay = answered - started;
    wait_cycles(40);
    @(posedge axi_clk);
    started = cycle + 20;
    add_hit_at(17, started + delay + shift, 17, 90, 300);
    wait_until(started);
    write_register_timed(ADDR_OFFSET, second_offset, response);
    if (response != started + delay)
      $display("order round: response at edge %0d, planned %0d", response, started + delay);
    n = model.crossing_of(response);
  endtask

  // Lateness bound lowered while hits admitted under the old one are on
  // their way (DR-21, case 3). Every round's event must hold both hits of
  // channel 17; the hit 300 crossings late is dropped or stored above the
  // held floor and discarded later. Each trigger lies inside the countdown
  // of the round's raise to 600 and must carry the incomplete flag. A last
  // round samples a trigger 20 cycles after the write that lowers the
  // offset, which uses offset 40 and is flagged for the same reason.
  task automatic test_hit_bound_lowered();
    longint first;
    longint n;
    longint at;
    int     index;
    logic [31:0] data;
    cycle_limit = cycle + 60000;
    order_start(40, 8, 16, 3564, first);
    ro_mode = RO_ALWAYS;
    wait_crossing(first + 400);
    for (int k = 0; k <= 16; k++) begin
      order_round(600, 40, k - 8, n);
      add_hit_at(17, model.edge_of(n + 30, 0), 17, 15);
      add_hit_at(17, model.edge_of(n + 31, 0), 17, 16);
      add_trigger(n + 70, 0);
      wait_crossing(n + 72);
      index = last_trigger();
      wait_event(index);
      $display("lowered round %0d: event of %0d hits, flags %06b", k, model.triggers[index].hits,
               model.triggers[index].flags);
      expect_event(index, 2, 6'b010000);
      wait_crossing(n + 400);
    end
    read_register(ADDR_DROPS, data);
    $display("HIT_DROP_COUNT reads %0d, expected 0 to 17", data);
    if (data > 17)
      fail($sformatf("HIT_DROP_COUNT reads %0d, expected 0 to 17", data));

    wait_idle();
    @(posedge axi_clk);
    write_register(ADDR_OFFSET, 600);
    wait_cycles(40);
    write_register_timed(ADDR_OFFSET, 40, at);
    n = model.crossing_of(at + 20);
    add_trigger(n, model.phase_of(at + 20));
    wait_crossing(n + 40);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("lowered, trigger after the write: offset %0d, flags %06b", model.triggers[index].cfg.offset,
             model.triggers[index].flags);
    if (model.triggers[index].cfg.offset != 40 || model.triggers[index].flags != 6'b010000)
      fail($sformatf("trigger 20 cycles after the write used offset %0d, flags %06b",
                     model.triggers[index].cfg.offset, model.triggers[index].flags));
  endtask

  // Lateness bound raised (DR-21, case 5). The hit 300 crossings late
  // comes 4k cycles after the write's response, and the event later must
  // hold both hits of channel 17 with a clean trailer.
  task automatic test_hit_bound_raised();
    longint first;
    longint n;
    int     index;
    logic [31:0] data;
    cycle_limit = cycle + 120000;
    order_start(40, 8, 16, 3564, first);
    ro_mode = RO_ALWAYS;
    wait_crossing(first + 400);
    for (int k = 0; k <= 16; k++) begin
      order_round(40, 600, 4 * k, n);
      add_hit_at(17, model.edge_of(n + 700, 0), 17, 15);
      add_hit_at(17, model.edge_of(n + 701, 0), 17, 16);
      add_trigger(n + 1300, 0);
      wait_crossing(n + 1302);
      index = last_trigger();
      wait_event(index);
      $display("raised round %0d: event of %0d hits, flags %06b", k, model.triggers[index].hits,
               model.triggers[index].flags);
      expect_event(index, 2, 6'b000000);
    end
    read_register(ADDR_DROPS, data);
    $display("HIT_DROP_COUNT reads %0d, expected 0 to 4", data);
    if (data > 4)
      fail($sformatf("HIT_DROP_COUNT reads %0d, expected 0 to 4", data));
  endtask

  // No order drops while the aligned bit is clear (DR-21, case 4). Every
  // channel takes 20 hits with coarse times 3000 to 3019 before fc_bcr,
  // about 574 crossings late against the BX count.
  task automatic test_hit_unaligned();
    longint first;
    longint r;
    longint base;
    int     index;
    cycle_limit = cycle + 20000;
    order_start(40, 8, 16, 3564, first);
    wait_idle();
    core_reset(6);
    r = cycle + 2;
    base = model.crossing_of(r + 1);
    for (int i = 0; i < 20; i++)
      for (int c = 0; c < 32; c++)
        add_hit_at(c, model.edge_of(base + 10 + i, 0), c, 1, -2990);
    add_trigger(base + 40, 0);
    wait_crossing(base + 42);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("unaligned: event of %0d hits, flags %06b", model.triggers[index].hits, model.triggers[index].flags);
    expect_event(index, 0, 6'b001000);
    expect_drop_count(0);
  endtask

  // First fc_bcr after a core reset (DR-21, case 6). One channel of each
  // group takes a hit in every crossing, first with the unaligned count and
  // from fc_bcr with the aligned one. The floors are taken again from the
  // new count before the expiry test starts, so nothing is dropped.
  task automatic test_hit_first_bcr();
    longint first;
    longint r;
    longint base;
    longint at;
    longint second;
    int     index;
    cycle_limit = cycle + 20000;
    order_start(40, 8, 16, 3564, first);
    wait_idle();
    core_reset(6);
    r = cycle + 2;
    base = model.crossing_of(r + 1);
    for (longint x = base + 10; x < base + 74; x++)
      for (int c = 0; c < 32; c += 4)
        add_hit_at(c, model.edge_of(x, 0), c, 1);
    at = model.edge_of(base + 74, 0);
    add_bcr(at);
    wait_until(at + 1);
    second = model.crossing_of(at);
    for (longint x = second + 1; x < second + 220; x++)
      for (int c = 0; c < 32; c += 4)
        add_hit_at(c, model.edge_of(x, 0), c, 1);
    add_trigger(second + 200, 0);
    wait_crossing(second + 222);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("first fc_bcr: event of %0d hits, flags %06b", model.triggers[index].hits,
             model.triggers[index].flags);
    expect_event(index, 64, 6'b000000);
    expect_drop_count(0);
  endtask

  // A load that keeps the sum and raises the idle floor for one cycle
  // (DR-21, case 7). Channel 17 takes hits 100 crossings late around the
  // trailer after which the copy loads, and its two hits later must reach
  // the next event.
  task automatic test_hit_same_sum();
    longint first;
    longint s;
    longint trailer;
    longint n;
    int     index;
    cycle_limit = cycle + 20000;
    order_start(40, 108, 16, 3564, first);
    ro_mode = RO_ALWAYS;
    s = first + 200;
    add_trigger(s + 40, 0);
    trailer = model.edge_of(s + 128, 0) + 22;
    for (int i = 0; i < 31; i++)
      add_hit_at(17, trailer - 60 + 4 * i, 17, i + 1, 100);
    wait_crossing(s + 60);
    write_register(ADDR_OFFSET, 140);
    write_register(ADDR_WIDTH, 8);
    index = last_trigger();
    wait_event(index);
    $display("same sum: trailer at edge %0d, planned %0d", model.triggers[index].trailer_edge, trailer);
    n = model.crossing_of(model.triggers[index].trailer_edge);
    add_hit_at(17, model.edge_of(n + 260, 0), 17, 15);
    add_hit_at(17, model.edge_of(n + 261, 0), 17, 16);
    add_trigger(n + 400, 0);
    wait_crossing(n + 402);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("same sum: events of %0d and %0d hits, flags %06b and %06b", model.triggers[index - 1].hits,
             model.triggers[index].hits, model.triggers[index - 1].flags, model.triggers[index].flags);
    expect_event(index, 2, 6'b000000);
    expect_drop_count(0);
  endtask

  // Two windows three crossings apart, the second tracked while the first
  // is read. In each group one channel, in turn, takes four hits in every
  // crossing from the first start to two crossings past the second start,
  // and every other channel one hit at the first start. The hits in the
  // crossing of the second start wait in the prefetch queue while the other
  // groups are merged, and the second window must still take its mark at the
  // first of them, since their time equals its start.
  task automatic overlap_start();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 30000;
    fresh_start(40, 12, 16, first);
    ro_mode = RO_ALWAYS;

    for (int k = 0; k < 4; k++) begin
      wait_idle();
      wait_cycles(30);
      s = now_crossing() + 4;
      for (int c = 0; c < 32; c++) begin
        if (c % 4 == k) begin
          for (longint x = s; x <= s + 5; x++)
            for (int i = 0; i < 4; i++)
              add_hit(c, x, 8 * i + c / 4, 40 + 4 * int'(x - s) + i);
        end
        else begin
          add_hit(c, s, c, 1 + c);
        end
      end
      add_trigger(s + 40, k % 3);
      add_trigger(s + 43, (k + 1) % 3);
      wait_crossing(s + 45);
      index = last_trigger();
      wait_event(index);
      if (model.triggers[index].hits != 96)
        fail($sformatf("event %0d has %0d hits, expected the 96 from its start on", model.triggers[index].number,
                       model.triggers[index].hits));
    end
    wait_idle();
  endtask

  // Hits close to the bound of the interface description, section 6, on a
  // short orbit, for each group in turn. Window S is merged late and long,
  // and the group holds its last hits, so it stays on S with the floor of S
  // in force. Channel 1 of the group fills its buffer after S and drops two
  // hits 54 crossings after S, and channel 2 takes a hit 54 and 55
  // crossings after S. Both lie within L - (width + latency + 8) = 56
  // crossings of S, so the hits must reach the next window and only that
  // window may carry the overflow flag. The floor of S lies at BX 3 and the
  // late times at BX 1 and 2, in the floor's own block of four crossings.
  task automatic orbit_bound();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    if (cycle > 100) begin
      wait_idle();
      core_reset(6);
      wait_cycles(8);
    end
    write_configuration(1, 4, 40);
    write_register(ADDR_ORBIT, 108);
    wait_cycles(30);
    align(first);
    ro_mode = RO_ALWAYS;

    for (int g = 0; g < 8; g++) begin
      int base;
      base = 4 * g;
      wait_idle();
      s = now_crossing() + 10;
      while (model.bx_of(s) != 55)
        s++;

      // Window S at BX 55, its last hits on channel 3 of the group
      for (longint x = s; x <= s + 2; x++)
        add_crossing_hits(x, 20, ~(32'hF << base));
      for (int i = 0; i < 6; i++)
        add_hit(base + 3, s + 2, 24 + i, 30 + i);
      for (int i = 0; i < 12; i++)
        add_hit(base + 3, s + 3, 2 * i, 40 + i);
      add_trigger(s + 1, g % 3);

      // Channel 1 keeps 127 hits and drops the two at S + 54
      model.expect_drops(base + 1, CAPACITY);
      for (int i = 0; i < CAPACITY; i++)
        add_hit(base + 1, s + 8 + i / 3, 10 * (i % 3), 60 + i % 100);
      add_hit(base + 1, s + 54, 5, 200);
      add_hit(base + 1, s + 54, 15, 201);
      add_hit(base + 2, s + 54, 7, 202);
      add_hit(base + 2, s + 55, 3, 203);
      add_trigger(s + 53, (g + 1) % 3);
      wait_crossing(s + 57);
      model.stop_drops();
      index = last_trigger();
      wait_event(index);
      if (model.triggers[index].hits != 2 || !model.triggers[index].flags[0])
        fail($sformatf("event %0d has %0d hits and flags %06b, expected the 2 hits of channel %0d and the overflow flag",
                       model.triggers[index].number, model.triggers[index].hits, model.triggers[index].flags,
                       base + 2));
      wait_crossing(s + 120);
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Cases aimed at surviving mutants
  // ==========================================================================

  // Channel 14 of group 3 holds heads a crossing before the first of two
  // windows and three double-error words behind them, all read while the
  // group is idle, then three hits at the second window's start. The trigger
  // of the first window comes in each phase of its crossing. With one head,
  // the arrival of the first window discards it, and each bad word reaches
  // the head while it still waits for repair. A word that waits for repair
  // is not used, so none of them may take the second window's mark, which
  // falls on the hits behind them. Each bad word is then read exactly once.
  // With two heads a bad word may take the second window's mark and be read
  // again after the rewind. In either form the second event may carry the
  // ECC flag, which the model allows when a bad word was read again, or was
  // discarded before the first window reached the group, since the second
  // window starts before the BX count of that discard. A third window after
  // the group has gone idle must be clean in both forms.
  task automatic test_mutant_mark_stale(int heads);
    longint      first;
    longint      t;
    int          index;
    logic [31:0] count_before;
    logic [31:0] count_after;
    cycle_limit = cycle + 40000;
    fresh_start(60, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    for (int phase = 0; phase < 3; phase++) begin
      trigger_t a;
      trigger_t b;
      longint   gap;
      wait_idle();
      wait_cycles(30);
      read_register(ADDR_ECC_DOUBLE, count_before);
      t = now_crossing() + 2;
      for (int k = 0; k < heads; k++)
        add_hit(14, t, k, 40 + k);

      // One corrupted word per injection
      for (int k = 1; k <= 3; k++) begin
        wait_cycles(12);
        write_register(ADDR_ECC_INJECT, 32'h33);
        wait_cycles(8);
        model.expect_ecc_double(14);
        add_hit(14, t, 8 * k, 50 + k);
      end
      model.ecc_double_min += 3;
      model.ecc_double_max += 3 * heads;
      wait_cycles(12);
      for (int k = 0; k < 3; k++)
        add_hit(14, t + 2, 4 + k, 60 + k);

      add_trigger(t + 1 + model.regs.offset, phase);
      add_trigger(t + 2 + model.regs.offset, 0);
      wait_crossing(t + 4 + model.regs.offset);
      index = last_trigger();
      wait_event(index);
      a = model.triggers[index - 1];
      b = model.triggers[index];
      wait_cycles(20);
      read_register(ADDR_ECC_DOUBLE, count_after);
      gap = b.first_hit_edge - a.last_hit_edge;
      $display("double errors behind %0d heads, first trigger in phase %0d: %0d read, flags %06b and %06b, %0d cycles between the events",
               heads, phase, count_after - count_before, a.flags, b.flags, gap);
      if (heads == 1 && count_after != count_before + 3)
        fail($sformatf("ECC_DOUBLE_COUNT went from %0d to %0d over three double errors, each read once",
                       count_before, count_after));

      // Each bad word is read before the hits behind it, in the first
      // window, and at most once more after its close
      if (count_after < count_before + 3 || count_after > count_before + 6)
        fail($sformatf("ECC_DOUBLE_COUNT went from %0d to %0d over three double errors, each read once or twice",
                       count_before, count_after));
      if (a.hits != 3 || b.hits != 3 || !a.flags[1])
        fail($sformatf("events %0d and %0d have %0d and %0d hits and flags %06b and %06b, expected 3 hits each and the ECC flag on the first",
                       a.number, b.number, a.hits, b.hits, a.flags, b.flags));
      if (gap > 19)
        fail($sformatf("event %0d: first hit %0d cycles after the last hit of event %0d, the limit is 19", b.number,
                       gap, a.number));

      // Clean window after the group has gone idle
      wait_idle();
      wait_cycles(30);
      t = now_crossing() + 2;
      add_hit(14, t, 2, 70);
      add_trigger(t + model.regs.offset, 0);
      wait_crossing(t + 2 + model.regs.offset);
      index = last_trigger();
      wait_event(index);
      if (model.triggers[index].hits != 1 || model.triggers[index].flags != 6'b000000)
        fail($sformatf("event %0d after the idle gap has %0d hits and flags %06b, expected 1 hit and no flag",
                       model.triggers[index].number, model.triggers[index].hits, model.triggers[index].flags));
    end
    wait_idle();
  endtask

  // Orbit length lowered from 300 to 250 as in the orbit change of the
  // configuration test, with channel 4 alone. Three hits at BX 221 stand
  // ahead of three hits at BX 250 to 252 of the old orbit when the window
  // that starts at 222 reaches the idle group. The heads behind the first
  // are discarded one a cycle after their repair, so the tester repairs the
  // first word of BX 250 before it becomes the head. The wrapped window
  // takes that word as inside, and only its bad flag keeps it out of the
  // event.
  task automatic test_mutant_orbit_leftover();
    longint first;
    longint second;
    longint at;
    int     index;
    cycle_limit = cycle + 30000;
    wait_idle();
    core_reset(6);
    wait_cycles(8);
    write_configuration(40, 40, 16);
    write_register(ADDR_ORBIT, 300);
    wait_cycles(30);
    align(first);
    ro_mode = RO_ALWAYS;

    // Heads before the window and words of the old orbit behind them
    for (int k = 0; k < 3; k++)
      add_hit(4, first + 221, 2 + 7 * k, 30 + k);
    for (int i = 0; i < 3; i++)
      add_hit(4, first + 250 + i, 4, 40 + i);
    wait_crossing(first + 238);
    write_register(ADDR_ORBIT, 250);

    // New orbit, one hit of channel 4 in the wrapped window
    at = model.edge_of(first + 257, 0);
    add_bcr(at);
    wait_until(at + 1);
    second = model.crossing_of(at);
    add_hit(4, second + 3, 6, 50);
    add_trigger(second + 12, 0);
    wait_crossing(second + 14);
    index = last_trigger();
    wait_event(index);
    if (model.triggers[index].hits != 1)
      fail($sformatf("event %0d after the orbit change has %0d hits, expected the one of the new orbit",
                     model.triggers[index].number, model.triggers[index].hits));
    wait_idle();
  endtask


  // A channel holds four heads of the crossing before the start and two
  // hits of the window behind them as the window arrives. The first hit
  // then takes at most 11 cycles, 10 on groups 6 and 7, which have no region
  // node, and one and two cycles less with the trigger in the second and
  // third phase of its crossing. That holds only if the select follows the
  // last discard at once, because the channel has nothing left to fetch,
  // and if the idle discard takes one head a cycle before the window
  // arrives. Run with turns above 1, each turn first sends one more hit
  // long before the heads, so that the heads take each position of the
  // channel's four-word queue in each trigger phase.
  task automatic test_mutant_discard_in_time(int channel = 2, int turns = 1);
    longint first;
    longint t;
    int     index;
    int     cycles;
    int     limit;
    cycle_limit = cycle + 20000 * turns;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    for (int turn = 0; turn < turns; turn++)
      for (int phase = 0; phase < 3; phase++) begin
        wait_idle();
        wait_cycles(60);
        t = now_crossing() + 4;
        if (turn > 0 && phase == 0) begin
          add_hit(channel, t, 0, 5);
          t += 20;
        end
        for (int k = 0; k < 4; k++)
          add_hit(channel, t, 3 * k, 10 + k);
        for (int k = 1; k <= 2; k++)
          add_hit(channel, t + k, 2, 20 + k);
        add_trigger(t + 1 + model.regs.offset, phase);
        wait_crossing(t + 4 + model.regs.offset);
        index = last_trigger();
        wait_event(index);
        cycles = int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
        limit = (channel >= 24 ? 10 : 11) - phase;
        $display("first hit with four expired heads before two in-window hits on channel %0d, turn %0d, trigger in phase %0d: %0d cycles",
                 channel, turn, phase, cycles);
        if (model.triggers[index].hits != 2)
          fail($sformatf("event %0d has %0d hits, expected the two in its window", model.triggers[index].number,
                         model.triggers[index].hits));
        if (cycles > limit)
          fail($sformatf("first hit of event %0d on channel %0d written %0d cycles after its trigger in phase %0d, expected %0d at most with four expired heads",
                         model.triggers[index].number, channel, cycles, phase, limit));
      end
    wait_idle();
  endtask
  // An AXI reset in test mode, a raised offset written in the first cycle
  // after it ends, and a core reset pulse shorter than a cycle after each
  // edge from r + 3 to r + 7. The write lands at edge r + 6, the edge at
  // which the trigger unit's copy of the AXI reset clears, so the pulse
  // after r + 5 is the last one that finds that copy set.
  task automatic test_mutant_axi_sync();
    longint      first;
    longint      second;
    longint      r;
    longint      x;
    int          index;
    int          offset;
    logic [31:0] status;
    cycle_limit = cycle + 40000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);

    for (int delay = 3; delay <= 7; delay++) begin
      wait_idle();
      offset = 50 + delay;
      @(negedge clk);
      test_mode = 1;
      axi_reset(2, r, 1);
      fork
        write_register(ADDR_OFFSET, offset);
        begin
          wait_until(r + delay);
          core_reset_pulse();
        end
      join
      wait_cycles(3);
      @(negedge clk);
      test_mode = 0;
      read_status(status);
      if (!status[1])
        fail($sformatf("STATUS reads %08h after a core reset pulse after edge r + %0d", status, delay));
      wait_cycles(20);
      align(second);
      x = second + 90;
      add_hit(5, x - offset + 1, 3, 90 + delay);
      add_hit(6, x - OFFSET_RESET + 1, 3, 100 + delay);
      add_trigger(x, delay % 3);
      wait_crossing(x + 4);
      index = last_trigger();
      wait_event(index);
      $display("core reset pulse after edge r + %0d of an AXI reset: event %0d with %0d hits, flags %06b", delay,
               model.triggers[index].number, model.triggers[index].hits, model.triggers[index].flags);
      if (model.triggers[index].hits != 1 || model.triggers[index].flags != 0)
        fail($sformatf("event %0d has %0d hits and flags %06b, expected the hit at offset %0d and no flag",
                       model.triggers[index].number, model.triggers[index].hits, model.triggers[index].flags, offset));
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Review cases of the admission rule
  // ==========================================================================

  // A hit with a crossing number of its own, for an orbit that an fc_bcr
  // already scheduled has not started yet
  function automatic void add_hit_stamped(int channel, longint stamp, longint at, int fine, int width);
    stimulus_t hit;
    if (at < cycle + 2 || at < last_present[channel] || stamp < last_stamp[channel])
      fail($sformatf("bench schedules a hit on channel %0d for edge %0d at edge %0d", channel, at, cycle));
    hit.stamp = stamp;
    hit.fine = fine;
    hit.width = width;
    hit.present = at;
    last_stamp[channel] = stamp;
    last_fine[channel] = fine;
    last_present[channel] = at;
    channel_queue[channel].push_back(hit);
  endfunction

  // A hit every second edge, so that the channel's skid buffer stays full
  // while the arbiter serves its group
  function automatic void load_channel(int channel, longint from, longint to, int lateness);
    for (longint at = from; at <= to; at += 2)
      add_hit_at(channel, at, 10 * model.phase_of(at), 1 + int'(at % 250), lateness);
  endfunction

  task automatic write_answered(logic [7:0] address, logic [31:0] data, int delay, output longint answered);
    logic [1:0] response;
    longint     taken;
    bit         aborted;
    axi_write(address, data, 4'hF, delay, delay, response, taken, answered, aborted);
    if (aborted)
      fail($sformatf("write to %02h aborted", address));
    if (response !== model.reg_write(address, data, 4'hF, taken, answered))
      fail($sformatf("write to %02h answered %02b", address, response));
  endtask

  function automatic void expect_hits(int index, int hits);
    if (model.triggers[index].hits != hits || model.triggers[index].flags[0])
      fail($sformatf("event %0d has %0d hits and flags %06b, expected %0d hits without overflow",
                     model.triggers[index].number, model.triggers[index].hits, model.triggers[index].flags, hits));
  endfunction

  // Two hits at the window start on channel 0 or 12, the second D - 2 late
  // (D - 1 with offset 0) in the last crossing in which the window still
  // takes it. The other three channels keep the arbiter busy from a start
  // that moves by one edge between rounds, so the second hit waits in the
  // skid buffer behind the first and is picked up to six edges after its
  // transfer. One hit D + 3 late goes to a group with row-crossing stages.
  task automatic bound_rounds(int offset);
    longint first;
    longint s;
    longint probe;
    int     index;
    int     rounds;
    int     groups[2];
    int     sum;
    groups = '{0, 3};
    cycle_limit = cycle + 120000;
    order_start(offset, 8, 16, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    sum = offset + 8 + 16;
    rounds = 0;
    foreach (groups[k])
      for (int phase = 0; phase < 3; phase++)
        for (int round = 0; round < 12; round++) begin
          int base;
          int gap;
          gap = 1 + round % 3;
          base = 4 * groups[k];
          wait_idle();
          s = now_crossing() + 12;
          probe = model.edge_of(s + 23, phase);

          for (int c = base + 1; c < base + 4; c++)
            load_channel(c, probe - 14 - round / 3, probe + 10, 2);
          add_hit_at(base, probe - gap, 0, 50 + gap, int'(model.crossing_of(probe - gap) - s));
          add_hit_at(base, probe, 1, 60 + phase, 23);
          add_hit_at((base + 16) % 32, probe, 2, 70, sum + 3);
          add_trigger(s + offset, phase);

          wait_crossing(s + 32);
          index = last_trigger();
          wait_event(index);
          $display("round %0d: group %0d phase %0d gap %0d, %0d hits, flags %06b", rounds, groups[k], phase, gap,
                   model.triggers[index].hits, model.triggers[index].flags);
          expect_event(index, 2, 6'b000000);
          rounds++;
        end
    wait_idle();
    expect_drop_count(rounds);
  endtask

  task automatic review21_late_bound();
    bound_rounds(1);
  endtask

  // With offset 0 the lateness D - 1 still lies inside the window's
  // acceptance (interface description, section 2), yet the late rule lets
  // the block drop it
  task automatic review21_offset_zero();
    bound_rounds(0);
  endtask

  // Hits at the top bound on an orbit of 600 (D = 64). One channel of each
  // group takes hits on time in each phase with its arbiter idle, so that
  // the pick follows the transfer at once; others hits D + 3 and L - 5 late,
  // which are dropped, and one D - 2 late, which is kept.
  task automatic review21_top_bound();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, 600, first);
    ro_mode = RO_ALWAYS;
    s = first + 640;
    for (int g = 0; g < 8; g++) begin
      int base;
      base = 4 * g;
      add_hit_at(base, model.edge_of(s + 7, g % 3), 0, 61, 67);
      add_hit_at(base, model.edge_of(s + 70, 0), 1, 62, 62);
      add_hit_at(base + 2, model.edge_of(s + 1, g % 3), 2, 63, 595);
      add_hit_at(base + 1, model.edge_of(s + 2, 0), 1, 64, 0);
      add_hit_at(base + 1, model.edge_of(s + 3, 1), 1, 65, 0);
      add_hit_at(base + 1, model.edge_of(s + 4, 2), 1, 66, 0);
      add_hit_at(base + 3, model.edge_of(s + 5, g % 3), 3, 67, 0);
    end
    add_trigger(s + 40, 0);

    wait_crossing(s + 75);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    expect_event(index, 32, 6'b000000);
    expect_drop_count(16);
  endtask

  // fc_bcr while aligned moves the BX count back to 0 from 1000, 200 and 78
  // (the last puts the old idle floor at BX 6, five crossings ahead of the
  // new count). Every channel takes a hit on time in the second and third
  // edge of the new count and in the three crossings after it, and a
  // trigger at BX 40 reads them all.
  task automatic review21_realign();
    longint first;
    longint second;
    longint at;
    int     index;
    int     targets[3];
    logic [31:0] drops;
    targets = '{1000, 200, 78};
    if ($value$plusargs("realign_from=%d", targets[0]))
      targets = '{targets[0], targets[0], targets[0]};
    cycle_limit = cycle + 60000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    foreach (targets[k]) begin
      longint x;
      wait_idle();
      x = now_crossing() + 4;
      while (model.bx_of(x) != targets[k])
        x++;
      at = model.edge_of(x, 0);
      add_bcr(at);
      for (int c = 0; c < 32; c++)
        add_hit_stamped(c, model.crossing_of(at) + 8192, at + 1 + c % 2, 0, 100 + c);

      wait_until(at + 1);
      second = model.crossing_of(at);
      if (model.bx_of(second) != 0)
        fail($sformatf("fc_bcr at edge %0d gives BX %0d", at, model.bx_of(second)));
      for (int c = 0; c < 32; c++)
        for (int j = 1; j <= 3; j++)
          add_hit_at(c, model.edge_of(second + j, c % 3), j, 110 + c);
      add_trigger(second + 40, k % 3);

      wait_crossing(second + 42);
      index = last_trigger();
      wait_event(index);
      read_register(ADDR_DROPS, drops);
      $display("realign from BX %0d: %0d hits, flags %06b, HIT_DROP_COUNT %0d", targets[k], model.triggers[index].hits,
               model.triggers[index].flags, drops);
      expect_event(index, 128, 6'b000000);
    end
    wait_idle();
    expect_drop_count(0);
  endtask

  // First fc_bcr after a core reset, with the floors that follow the
  // unaligned idle threshold k crossings after the new BX count (aged for
  // k = 4 to 6 if the old floor met the new count). Every channel takes a
  // hit of crossing 0 in the fourth edge of the new count, and one channel
  // of each group one a crossing before and after it.
  task automatic review21_first_bcr();
    int ahead[6];
    ahead = '{-2, 2, 4, 5, 6, 8};
    cycle_limit = cycle + 80000;
    ro_mode = RO_ALWAYS;
    foreach (ahead[k]) begin
      longint base;
      longint at;
      longint second;
      int     index;
      if (cycle > 100)
        wait_idle();
      core_reset(6);
      base = model.crossing_of(core_ready_cycle - 1);
      at = model.edge_of(base + 72 + ahead[k], 0);
      for (longint x = base + 10; x < base + 72 + ahead[k]; x++)
        for (int c = 0; c < 32; c += 4)
          add_hit_at(c, model.edge_of(x, 0), 16, 1);
      add_bcr(at);
      for (int c = 0; c < 32; c++)
        add_hit_stamped(c, model.crossing_of(at) + 8192, at + 3, 0, 30 + c);

      wait_until(at + 1);
      second = model.crossing_of(at);
      for (int c = 0; c < 32; c++)
        if (c % 4 != 0)
          add_hit_at(c, model.edge_of(second + 1, c % 3), 1, 40 + c);
      for (longint x = second + 1; x < second + 170; x++)
        for (int c = 0; c < 32; c += 4)
          add_hit_at(c, model.edge_of(x, 0), 16, 1);
      add_trigger(second + 40, 0);
      add_trigger(second + 200, 1);

      wait_crossing(second + 202);
      index = last_trigger();
      wait_event(index);
      $display("floor %0d crossings ahead: events of %0d and %0d hits", ahead[k], model.triggers[index - 1].hits,
               model.triggers[index].hits);
      expect_event(index - 1, 112, 6'b000000);
      expect_event(index, 64, 6'b000000);
      expect_drop_count(0);
    end
  endtask

  // Every channel takes a hit in the second edge after the first fc_bcr,
  // when the aligned bit is set, so each group writes four of them in the
  // next four cycles. A trigger at BX 40 reads them.
  task automatic review21_aligned_write();
    longint at;
    longint second;
    int     index;
    cycle_limit = cycle + 20000;
    ro_mode = RO_ALWAYS;
    at = cycle + 10;
    add_bcr(at);
    for (int c = 0; c < 32; c++)
      add_hit_stamped(c, model.crossing_of(at) + 8192, at + 2, c, 30 + c);
    wait_until(at + 1);
    second = model.crossing_of(at);
    add_trigger(second + 40, 0);
    wait_crossing(second + 42);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("hits in the second edge of alignment: %0d of 32, flags %06b", model.triggers[index].hits,
             model.triggers[index].flags);
    expect_event(index, 32, 6'b000000);
  endtask

  // The lateness bound falls from 624 to 64 while channel 17 (group 4, two
  // row-crossing stages) has a hit 300 late on its way, at edges from about
  // 16 before the write response to 11 after it, with the group's other
  // channels busy in every second round. The trigger comes after the
  // countdown of the raise to 600.
  task automatic review21_lowered_sum();
    longint first;
    longint start;
    longint hit_edge;
    longint answered;
    longint n;
    int     index;
    cycle_limit = cycle + 300000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    for (int k = 0; k < 28; k++) begin
      wait_idle();
      write_register(ADDR_OFFSET, 600);
      wait_cycles(40);
      start = cycle;
      hit_edge = start + 4 + k;
      add_hit_at(17, hit_edge, 0, 90, 300);
      if (k % 2 == 1)
        for (int c = 16; c < 20; c++)
          if (c != 17)
            load_channel(c, hit_edge - 10 > start + 2 ? hit_edge - 10 : start + 2, hit_edge + 6, 2);
      write_answered(ADDR_OFFSET, 40, 6, answered);
      n = model.crossing_of(answered);
      add_hit_at(17, model.edge_of(n + 660, 0), 1, 15);
      add_hit_at(17, model.edge_of(n + 661, 0), 2, 16);
      add_trigger(n + 700, 0);

      wait_crossing(n + 702);
      index = last_trigger();
      wait_event(index);
      $display("hit 300 late at edge %0d from the write response: %0d hits, flags %06b", hit_edge - answered,
               model.triggers[index].hits, model.triggers[index].flags);
      expect_event(index, 2, 6'b000000);
      wait_crossing(n + 980);
    end
    wait_idle();
  endtask

  // The lateness bound rises from 64 to 624 while channel 17 has a hit 300
  // late on its way, at edges from the write response on, four apart
  // between rounds. Until the group takes the new idle floor the hit must
  // also lie eight crossings above the old floor, so it is dropped or
  // stored and later discarded, and the next hits of channel 17 reach a
  // trigger after the countdown of the raise.
  task automatic review21_raised_sum();
    longint first;
    longint start;
    longint hit_edge;
    longint answered;
    longint n;
    int     index;
    cycle_limit = cycle + 300000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    for (int k = 0; k < 17; k++) begin
      wait_idle();
      write_register(ADDR_OFFSET, 40);
      wait_cycles(40);
      start = cycle;
      hit_edge = start + 6 + 4 * k;
      add_hit_at(17, hit_edge, 0, 90, 300);
      write_answered(ADDR_OFFSET, 600, 0, answered);
      n = model.crossing_of(answered);
      add_hit_at(17, model.edge_of(n + 700, 0), 1, 15);
      add_hit_at(17, model.edge_of(n + 701, 0), 2, 16);
      add_trigger(n + 1300, 0);

      wait_crossing(n + 1302);
      index = last_trigger();
      wait_event(index);
      $display("hit 300 late at edge %0d from the write response: %0d hits, flags %06b", hit_edge - answered,
               model.triggers[index].hits, model.triggers[index].flags);
      expect_event(index, 2, 6'b000000);
    end
    wait_idle();
  endtask

  // Group 7 closes event A while its floor is wrapped. Groups 0 to 6 hold
  // 280 words of A, all earlier than group 7's four hits at S + 59, so with
  // the stream stalled group 7 sends its end marker of A only after the
  // release at S + 150, when its floor (S - 84, L = 240) lies L - 3 to L + 4
  // behind the BX count. It then takes B's floor, 95 crossings behind.
  // Channel 29 takes 16 hits for B after that. The close falls inside the
  // wrapped band for 10 hits a channel (+depth) with this merge tree.
  task automatic review21_wrapped_close();
    longint first;
    longint s;
    int     index;
    int     released;
    int     depth;
    logic [31:0] drops;
    cycle_limit = cycle + 40000;
    if (!$value$plusargs("released=%d", released))
      released = 150;
    if (!$value$plusargs("depth=%d", depth))
      depth = 10;
    order_start(1, 60, 16, 240, first);
    ro_mode = RO_HOLD;
    s = first + 20;
    while (model.edge_of(s, 0) < cycle + 20)
      s += 240;
    for (longint x = s; x < s + depth; x++)
      for (int c = 0; c < 28; c++)
        add_hit_at(c, model.edge_of(x, c % 3), c, 1);
    for (int c = 28; c < 32; c++)
      add_hit_at(c, model.edge_of(s + 59, 0), c, 2);
    add_trigger(s + 1, 0);
    add_trigger(s + 150, 0);
    for (longint x = s + 170; x < s + 186; x++)
      add_hit_at(29, model.edge_of(x, 0), 1, 3);

    wait_until(model.edge_of(s + released, 0) - 1);
    ro_mode = RO_ALWAYS;
    wait_crossing(s + 212);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    read_register(ADDR_DROPS, drops);
    $display("after a close with the floor wrapped: %0d hits, flags %06b, HIT_DROP_COUNT %0d", model.triggers[index].hits,
             model.triggers[index].flags, drops);
    expect_event(index, 16, 6'b000000);
    expect_drop_count(0);
  endtask

  // Hits exactly at the window start of a trigger that finds the matcher
  // idle, in each phase (design review DR-2, with the admission in).
  // Latency 60 keeps the window open past the trigger, so hits at the start
  // taken from three edges before the trigger to five after it, 40 and 41
  // crossings late, belong to the event, while the idle threshold passes
  // the start as the window travels to the groups. Four other channels
  // hold a hit at the start written long before.
  task automatic review21_discard();
    longint first;
    longint s;
    longint at;
    int     index;
    cycle_limit = cycle + 30000;
    order_start(40, 8, 60, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    for (int phase = 0; phase < 3; phase++) begin
      wait_idle();
      s = now_crossing() + 4;
      at = model.edge_of(s + 40, phase);
      for (int c = 0; c < 4; c++)
        add_hit_at(8 * c + 1, model.edge_of(s, c % 3), 1, 20 + c);
      for (int i = 0; i < 9; i++)
        add_hit_at(3 + 3 * i, at - 3 + i, 2, 40 + i, int'(model.crossing_of(at - 3 + i) - s));
      add_trigger(s + 40, phase);
      wait_crossing(s + 80);
      index = last_trigger();
      wait_event(index);
      $display("trigger in phase %0d: %0d hits, flags %06b", phase, model.triggers[index].hits,
               model.triggers[index].flags);
      expect_event(index, 13, 6'b000000);
    end
    wait_idle();
    expect_drop_count(0);
  endtask

  // AXI reset alone with the offset at 600, so the copy falls back to
  // offset 40 (D from 624 to 64) while channel 17 takes hits 300 late in
  // every fourth edge around the reset
  task automatic review21_axi_reset();
    longint first;
    longint r;
    longint n;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(600, 8, 16, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    wait_crossing(now_crossing() + 700);
    for (longint e = cycle + 4; e < cycle + 60; e += 4)
      add_hit_at(17, e, 0, 1 + int'(e % 200), 300);
    axi_reset(4, r);
    wait_cycles(40);
    n = model.crossing_of(r);
    add_hit_at(17, model.edge_of(n + 660, 0), 1, 15);
    add_hit_at(17, model.edge_of(n + 661, 0), 2, 16);
    add_trigger(n + 700, 0);
    wait_crossing(n + 702);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("after the AXI reset: %0d hits, flags %06b", model.triggers[index].hits, model.triggers[index].flags);
    expect_event(index, 2, 6'b000000);
  endtask

  // A lowered offset alone flags nothing: the offset is raised to 100, the
  // countdown of that raise runs out, and a trigger 20 crossings after the
  // lowering to 40 must be clean. Then the offset is raised from 40 to 600
  // and lowered again with no trigger between, and a trigger follows 70
  // crossings later, inside the countdown of the raise. The interface
  // description, section 7, flags it incomplete.
  task automatic review21_raise_between();
    longint first;
    longint answered;
    longint n;
    int     index;
    cycle_limit = cycle + 20000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    add_trigger(now_crossing() + 4, 0);
    wait_crossing(now_crossing() + 6);
    wait_idle();

    // Lowering after the countdown
    write_register(ADDR_OFFSET, 100);
    wait_crossing(now_crossing() + 140);
    write_answered(ADDR_OFFSET, 40, 0, answered);
    n = model.crossing_of(answered);
    add_hit_at(17, model.edge_of(n + 2, 0), 1, 14, 20);
    add_trigger(n + 20, 0);
    wait_crossing(n + 22);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("trigger 20 crossings after a lowering: %0d hits, flags %06b", model.triggers[index].hits,
             model.triggers[index].flags);
    if (model.triggers[index].flags[4])
      fail("trigger after a lowered offset is flagged incomplete outside any raise's countdown");

    // Raise and lowering with no trigger between
    write_register(ADDR_OFFSET, 600);
    wait_cycles(40);
    write_answered(ADDR_OFFSET, 40, 0, answered);
    n = model.crossing_of(answered);
    add_hit_at(17, model.edge_of(n + 30, 0), 1, 15);
    add_trigger(n + 70, 0);
    wait_crossing(n + 72);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("trigger inside the countdown of the raise: %0d hits, flags %06b", model.triggers[index].hits,
             model.triggers[index].flags);
    if (!model.triggers[index].flags[4])
      fail("trigger inside the countdown of an offset raise is not flagged incomplete");
  endtask

  // Offset 40 and width 108 become offset 140 and width 8 while an event is
  // in flight, so D stays 164 and M falls from 132 to 32. Channel 17 takes
  // a hit 100 late in every fourth edge around the load.
  task automatic review21_keep_sum();
    longint first;
    longint s;
    longint n;
    int     index;
    cycle_limit = cycle + 60000;
    order_start(40, 108, 16, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    s = now_crossing() + 10;
    add_trigger(s + 40, 0);
    for (longint at = model.edge_of(s + 90, 0); at <= model.edge_of(s + 170, 0); at += 4)
      add_hit_at(17, at, 0, 1 + int'(at % 200), 100);

    wait_crossing(s + 45);
    write_register(ADDR_OFFSET, 140);
    write_register(ADDR_WIDTH, 8);
    index = last_trigger();
    wait_event(index);
    n = model.crossing_of(model.triggers[index].trailer_edge);
    add_hit_at(17, model.edge_of(n + 260, 0), 1, 15);
    add_hit_at(17, model.edge_of(n + 261, 0), 2, 16);
    add_trigger(n + 400, 0);

    wait_crossing(n + 402);
    index = last_trigger();
    wait_event(index);
    $display("after the load: %0d hits, flags %06b", model.triggers[index].hits, model.triggers[index].flags);
    expect_hits(index, 2);
    wait_idle();
    expect_drop_count(0);
  endtask

  // Event A holds every floor at S - 84 on an orbit of 240 while the stream
  // is stalled (as in test_hit_too_new), so F + L is S + 156, the floor is
  // aged from S + 150 and expires at S + 161. Trigger B at S + 150.
  task automatic aged_stall(output longint s);
    longint first;
    order_start(1, 60, 16, 240, first);
    ro_mode = RO_HOLD;
    s = first + 20;
    while (model.edge_of(s, 0) < cycle + 20)
      s += 240;
    for (longint x = s; x < s + 60; x++)
      for (int c = 0; c < 32; c += 2)
        add_hit_at(c, model.edge_of(x, 0), c, 1);
    add_trigger(s + 1, 0);
    add_trigger(s + 150, 0);
  endtask

  // Kept: channel 9 at S + 150 on time and S + 153 two late, channel 31 at
  // S + 152 five late. Dropped: channel 9 twice at S + 158 (too new), channel
  // 31 at S + 153 and S + 154 taken at S + 166 and S + 170, after the floor
  // has expired. With full set, channel 11 first fills its buffer with 127
  // hits, then takes one at S + 150 (dropped at the full buffer) and one at
  // S + 158, too new and bound for the full buffer, counted once.
  task automatic aged_probes(bit full);
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    aged_stall(s);
    add_hit_at(9, model.edge_of(s + 150, 0), 1, 101);
    add_hit_at(9, model.edge_of(s + 155, 1), 1, 102, 2);
    add_hit_at(9, model.edge_of(s + 158, 2), 1, 103);
    add_hit_at(9, model.edge_of(s + 166, 0), 2, 104, 8);
    add_hit_at(31, model.edge_of(s + 150, 2), 1, 201, 10);
    add_hit_at(31, model.edge_of(s + 157, 0), 1, 202, 5);
    add_hit_at(31, model.edge_of(s + 166, 1), 1, 203, 13);
    add_hit_at(31, model.edge_of(s + 170, 2), 1, 204, 16);
    if (full) begin
      model.expect_drops(11, CAPACITY);
      for (longint x = s + 100; x <= s + 142; x++)
        for (int p = 0; p < (x == s + 142 ? 1 : 3); p++)
          add_hit_at(11, model.edge_of(x, p), 10 * p, 1 + p);
      add_hit_at(11, model.edge_of(s + 151, 0), 1, 110, 1);
      add_hit_at(11, model.edge_of(s + 158, 1), 1, 111);
    end
    add_trigger(s + 1200, 0);
    add_hit_at(9, model.edge_of(s + 1200, 0), 9, 50);

    wait_until(model.edge_of(s + 165, 0) - 1);
    ro_mode = RO_ALWAYS;
    wait_crossing(s + 175);
    model.stop_drops();
    wait_crossing(s + 1202);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("aged floor: events of %0d, %0d and %0d hits, flags %06b, %06b and %06b", model.triggers[index - 2].hits,
             model.triggers[index - 1].hits, model.triggers[index].hits, model.triggers[index - 2].flags,
             model.triggers[index - 1].flags, model.triggers[index].flags);
    expect_event(index - 2, 960, 6'b000001);
    expect_event(index - 1, 3, 6'b000001);
    expect_event(index, 1, 6'b000000);
    expect_drop_count(full ? 6 : 4);
  endtask

  task automatic review21_aged_edges();
    aged_probes(0);
  endtask

  task automatic review21_full_too_new();
    aged_probes(1);
  endtask

  // Core reset at S + 158, with the floors aged and hits on their way to
  // channels 9 and 31, a hit in the first edge that takes one after the
  // reset, then fc_bcr and five crossings of hits on every channel
  task automatic review21_core_reset();
    longint s;
    longint at;
    longint y;
    int     index;
    cycle_limit = cycle + 40000;
    aged_stall(s);
    for (longint x = s + 148; x < s + 162; x++) begin
      add_hit_at(9, model.edge_of(x, 0), 9, 1);
      add_hit_at(31, model.edge_of(x, 1), 31, 1);
    end
    wait_crossing(s + 158);
    core_reset(6);
    add_hit_at(9, core_ready_cycle, 0, 77);
    wait_cycles(20);
    ro_mode = RO_ALWAYS;
    at = cycle + 4;
    add_bcr(at);
    wait_until(at + 1);

    y = now_crossing() + 4;
    for (longint x = y; x < y + 5; x++)
      for (int c = 0; c < 32; c++)
        add_hit_at(c, model.edge_of(x, c % 3), c, 5);
    add_trigger(y + 1, 0);
    wait_crossing(y + 3);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("after the core reset: %0d hits, flags %06b", model.triggers[index].hits, model.triggers[index].flags);
    expect_event(index, 160, 6'b000000);
    expect_drop_count(0);
  endtask

  // Dense channel up to the window start, the trigger in each phase, and a
  // second window one crossing later that rewinds every group
  task automatic review21_first_hit();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    for (int phase = 0; phase < 3; phase++) begin
      wait_idle();
      wait_cycles(40);
      s = now_crossing() + 4;
      for (longint at = model.edge_of(s, 0); at <= model.edge_of(s + 14, 2); at++)
        add_hit_at(5, at, 10 * model.phase_of(at), 1 + int'(at % 200));
      for (int c = 0; c < 32; c++)
        if (c != 5)
          add_hit_at(c, model.edge_of(s + 11 + c % 4, c % 3), c, 100 + c);
      add_trigger(s + 50, phase);
      add_trigger(s + 51, phase);
      wait_crossing(s + 53);
      index = last_trigger();
      wait_event(index);
    end
    wait_idle();
    print_figures(0);
  endtask

  // ==========================================================================
  // Review of the floor rule change for random seed 45
  // ==========================================================================

  // Hits, flags and first hit of one event, under the case name
  function automatic void review_figures(string name, int index);
    trigger_t t;
    int       first_hit;
    t = model.triggers[index];
    first_hit = t.hits > 0 ? int'(t.first_hit_edge - 1 - t.cycle - FIFO_LATENCY) : -1;
    $display("%s: event %0d, %0d hits, flags %06b, first hit %0d cycles after its trigger", name, t.number, t.hits,
             t.flags, first_hit);
  endfunction

  // Windows A and B of the floor lag case: channel 0 ends A with its
  // future mark behind its read pointer and keeps it through B, and channel
  // 1 keeps group 0 in B while the other groups drain. More words of
  // channel 0 in B, popped back to back, make the rewind at the close of B
  // go back over all of them.
  function automatic void review_pair(longint s, int b, int more);
    for (int k = 0; k < 12; k++)
      add_hit(1, s, 0, 1 + k);
    for (int k = 0; k < 4; k++)
      add_hit(0, s, 16 + k, 20 + k);
    for (int k = 0; k < 20; k++)
      add_hit(1, s + 1, k, 30 + k);
    for (int k = 0; k < 4; k++)
      add_hit(0, s + 2, k, 60 + k);
    add_hit(0, s + 20, 5, 70);
    for (int k = 0; k < more; k++)
      add_hit(0, s + 20, 6 + k * 25 / more, 71 + k);
    for (longint x = s + 21; x < s + 29; x++)
      for (int c = 4; c < 32; c++)
        if (random_below(4) != 0)
          add_hit(c, x, 8 + c % 8, 80 + c);
    for (int k = 0; k < 20; k++)
      add_hit(1, s + 29, k, 90 + k);
    add_trigger(s + 24, 0);
    add_trigger(s + 24 + b, 0);
  endfunction

  // Floor held one window back for the whole of the next window. Channel 0
  // pops two words of window A back to back just after window B arrives,
  // and the future mark is taken at the first of them from its flags
  // against A. Its next word lies in B and after the threshold, so the mark
  // is never cleared, and from the close of A it lies behind the read
  // pointer. With an orbit of 110 the hits of channel 2 for window D lie an orbit
  // above the floor of A, but less than an orbit above that of B. B starts
  // 9 to 12 crossings after A, which moves the arrival of B across the two
  // pops of channel 0.
  task automatic review45_floor_lag();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    for (int b = 9; b <= 12; b++) begin
      order_start(24, 20, 1, 110, first);
      ro_mode = RO_ALWAYS;
      s = first + 10;
      review_pair(s, b, 0);

      // Window D
      for (int k = 0; k < 3; k++)
        add_hit(2, s + b + 72 + k, 4, 200 + k);

      add_trigger(s + b + 80, 0);
      wait_crossing(s + b + 84);
      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("review45_floor_lag, B %0d crossings after A", b), index);
      if (model.triggers[index].hits != 3)
        fail($sformatf("event %0d has %0d of the 3 hits of channel 2", model.triggers[index].number,
                       model.triggers[index].hits));
    end
    wait_idle();
  endtask

  // First hit after a close whose rewind goes back, so the floor is not
  // loaded. Window C reaches group 0 while channel 0 still discards the 44
  // words that the rewind to its early future mark gave back, and its
  // window holds a hit at its start on every channel of the group. C comes
  // in steps of two crossings from about 30 cycles after the trailer of B,
  // and the limit of 13 cycles applies from 30 cycles on, as in the model.
  task automatic review45_first_hit();
    longint first;
    longint s;
    int     index;
    int     worst;
    cycle_limit = cycle + 60000;
    worst = 0;
    for (int k = 0; k < 6; k++) begin
      int     cycles;
      longint after;
      order_start(24, 20, 1, ORBIT_RESET, first);
      ro_mode = RO_ALWAYS;
      s = first + 10;
      review_pair(s, 10, 40);
      for (int c = 0; c < 4; c++)
        add_hit(c, s + 107 + 2 * k, 4 * c, 150 + c);
      add_trigger(s + 131 + 2 * k, k % 3);
      wait_crossing(s + 133 + 2 * k);
      index = last_trigger();
      wait_event(index);
      cycles = int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
      after = model.triggers[index].cycle - model.triggers[index - 1].trailer_edge;
      review_figures($sformatf("review45_first_hit, trigger %0d cycles after the trailer of B", after), index);
      if (model.triggers[index].hits != 4)
        fail($sformatf("event %0d has %0d of its 4 hits", model.triggers[index].number, model.triggers[index].hits));
      if (after >= 30 && cycles > worst)
        worst = cycles;
    end
    $display("review45_first_hit: worst first hit %0d cycles", worst);
    if (worst > 13)
      fail($sformatf("first hit written %0d cycles after its trigger, the limit is 13", worst));
    wait_idle();
  endtask

  // Rewinds that go back at every close. Six windows nine crossings apart
  // with a width of 12 overlap in pairs (latency 30, so that no window is
  // complete at its trigger and the first-hit limit does not apply), channel 0 has a hit in every
  // crossing and channels 1 to 3 one in each window after its first four
  // crossings, so each close rewinds channel 0 and leaves the floor where
  // it was. Every event must come out one hit word a cycle, and the gap
  // after each rewind must stay within 19 cycles.
  task automatic review45_rewind_gap();
    longint first;
    longint s;
    int     index;
    int     worst_gap;
    int     worst_idle;
    cycle_limit = cycle + 30000;
    fresh_start(40, 12, 30, first);
    ro_mode = RO_ALWAYS;
    worst_gap = 0;
    worst_idle = 0;
    for (int group = 0; group < 8; group += 7) begin
      int base;
      base = 4 * group;
      wait_idle();
      wait_cycles(30);
      s = now_crossing() + 4;
      for (longint x = s; x < s + 6 * 9 + 12; x++) begin
        add_hit(base, x, 1, 10);
        add_hit(base, x, 20, 11);
        if ((x - s) % 9 >= 4 && (x - s) % 9 < 8)
          for (int c = 1; c < 4; c++)
            add_hit(base + c, x, 3 * c, 20 + c);
      end
      for (int k = 0; k < 6; k++)
        add_trigger(s + 9 * k + 40 + 12, k % 3);
      wait_crossing(s + 6 * 9 + 56);
      index = last_trigger();
      wait_event(index);
      for (int j = index - 4; j <= index; j++) begin
        trigger_t a;
        trigger_t t;
        int       gap;
        int       idle;
        a = model.triggers[j - 1];
        t = model.triggers[j];
        gap = int'(t.first_hit_edge - a.last_hit_edge);
        idle = int'(t.last_hit_edge - t.first_hit_edge + 1) - t.hits;
        $display("review45_rewind_gap: group %0d, event %0d, %0d hits, %0d idle cycles, %0d cycles after the last hit of event %0d",
                 group, t.number, t.hits, idle, gap, a.number);
        if (gap > worst_gap)
          worst_gap = gap;
        if (idle > worst_idle)
          worst_idle = idle;
      end
    end
    $display("review45_rewind_gap: worst gap %0d cycles, worst idle %0d cycles within an event", worst_gap, worst_idle);
    if (worst_idle > 0)
      fail($sformatf("%0d idle cycles within an event after a rewind", worst_idle));
    if (worst_gap > 19)
      fail($sformatf("first hit %0d cycles after the previous event, the limit is 19", worst_gap));
    wait_idle();
  endtask

  // Idle discard against a trigger in the pipeline (design review DR-2)
  // right after a close that withholds the floor. Window C comes in each
  // phase of its crossing less than 30 cycles after the trailer of B, while
  // group 0 still discards what the rewind of channel 0 gave back, so the
  // first-hit limit does not apply (review45_first_hit covers it). Channels
  // 1 to 3 hold a hit one crossing before the start of C and one exactly at
  // it.
  task automatic review45_idle_edge();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 60000;
    for (int phase = 0; phase < 3; phase++)
      for (int k = 0; k < 3; k++) begin
        longint start;
        order_start(24, 20, 1, ORBIT_RESET, first);
        ro_mode = RO_ALWAYS;
        s = first + 10;
        review_pair(s, 10, 40);
        start = s + 99 + k;
        for (int c = 1; c < 4; c++) begin
          add_hit(c, start - 1, 31, 160 + c);
          add_hit(c, start, 0, 170 + c);
        end
        add_trigger(start + 24, phase);
        wait_crossing(start + 26);
        index = last_trigger();
        wait_event(index);
        review_figures($sformatf("review45_idle_edge, phase %0d, trigger %0d cycles after the trailer of B", phase,
                                 model.triggers[index].cycle - model.triggers[index - 1].trailer_edge), index);
        if (model.triggers[index].hits < 3)
          fail($sformatf("event %0d has %0d hits, expected the 3 at its start", model.triggers[index].number,
                         model.triggers[index].hits));
      end
    wait_idle();
  endtask

  // Full buffer under a withheld floor. The early future mark of channel 0
  // pins its buffer through B while channel 0 takes a hit in every cycle,
  // so its buffer fills and drops. Window E covers the dropped hits and
  // must carry the overflow flag, and window F after them must be clean.
  task automatic review45_full_buffer();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(24, 20, 1, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    s = first + 10;
    review_pair(s, 10, 0);
    for (longint x = s + 30; x < s + 80; x++)
      for (int k = 0; k < 3; k++)
        add_hit(0, x, 10 * k, 120 + k);
    add_trigger(s + 75 + 24, 0);
    for (int c = 0; c < 4; c++)
      add_hit(c, s + 200, c, 140 + c);
    add_trigger(s + 200 + 24, 1);
    wait_crossing(s + 226);
    index = last_trigger();
    wait_event(index);
    review_figures("review45_full_buffer, window over the drops", index - 1);
    review_figures("review45_full_buffer, window after them", index);
    if (!model.triggers[index - 1].flags[0])
      fail($sformatf("event %0d lacks the overflow flag", model.triggers[index - 1].number));
    if (model.triggers[index].hits != 4 || model.triggers[index].flags != 0)
      fail($sformatf("event %0d has %0d hits and flags %06b, expected 4 and none", model.triggers[index].number,
                     model.triggers[index].hits, model.triggers[index].flags));
    wait_idle();
  endtask

  // Core reset in the middle of window B, while the floor is withheld, and
  // an event right after alignment whose window holds a hit on every
  // channel of group 0
  task automatic review45_reset();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(24, 20, 1, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    s = first + 10;
    review_pair(s, 10, 0);
    wait_crossing(s + 50);
    core_reset(6);
    wait_cycles(1);
    write_register(ADDR_CLEAR, 1);
    align(first);
    s = first + 4;
    for (int c = 0; c < 4; c++)
      add_hit(c, s + 2, c, 180 + c);
    add_trigger(s + 26, 2);
    wait_crossing(s + 28);
    index = last_trigger();
    wait_event(index);
    review_figures("review45_reset", index);
    if (model.triggers[index].hits != 4)
      fail($sformatf("event %0d has %0d of its 4 hits", model.triggers[index].number, model.triggers[index].hits));
    wait_idle();
  endtask

  // Double error on the first word of channel 0 in window B, the word at
  // the mark of B, which the rewind to the early future mark reads again at
  // the close of B. The error is armed while group 0 writes nothing else,
  // so it lands on that word. A bad head may take a mark but never clears
  // one, and here it meets a withheld floor.
  task automatic review45_double_error();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(24, 20, 1, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    s = first + 10;
    review_pair(s, 10, 8);
    wait_until(model.edge_of(s + 12, 0));
    write_register(ADDR_ECC_INJECT, 32'h03);
    model.expect_ecc_double(0);

    // Read in the tail of A, in B, after the rewind and at most once more
    model.ecc_double_min += 1;
    model.ecc_double_max += 4;
    for (int c = 0; c < 4; c++)
      add_hit(c, s + 90, c, 190 + c);
    add_trigger(s + 114, 0);
    wait_crossing(s + 116);
    index = last_trigger();
    wait_event(index);
    review_figures("review45_double_error, window A", index - 2);
    review_figures("review45_double_error, window B", index - 1);
    review_figures("review45_double_error, window after", index);
    if (!model.triggers[index - 1].flags[1])
      fail($sformatf("event %0d lacks the ECC flag", model.triggers[index - 1].number));
    if (model.triggers[index].hits != 4)
      fail($sformatf("event %0d has %0d of its 4 hits", model.triggers[index].number, model.triggers[index].hits));
    wait_idle();
  endtask

  // Idle floor with no window tracked. With an orbit of 110, channel 0
  // takes a hit in every cycle, each 30 crossings late (more than the
  // offset of 24, less than the lateness bound of 45), for 150 crossings.
  // Every such hit lies below the idle threshold, so group 0 discards
  // without a pause and never holds only clean heads, and its floor stays
  // where it was when the stream began. Channels 1 to 3 take a hit at the
  // start of window C, 136 crossings into the stream, which group 0 reads
  // against that floor before the stream ends.
  task automatic review45_idle_floor();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 40000;
    order_start(24, 20, 1, 110, first);
    ro_mode = RO_ALWAYS;
    s = first + 40;
    for (longint x = s; x < s + 150; x++)
      for (int phase = 0; phase < 3; phase++)
        add_hit_at(0, model.edge_of(x, phase), 10 * phase, 30, 30);
    for (longint x = s + 56; x < s + 72; x++)
      add_hit(1 + int'(x % 3), x, 7, 220);
    for (int c = 1; c < 4; c++)
      add_hit(c, s + 136, c, 210 + c);
    add_trigger(s + 76, 0);
    add_trigger(s + 160, 0);
    wait_crossing(s + 162);
    index = last_trigger();
    wait_event(index);
    review_figures("review45_idle_floor, window B", index - 1);
    review_figures("review45_idle_floor, window C", index);
    if (model.triggers[index - 1].hits != 16)
      fail($sformatf("event %0d has %0d of its 16 hits", model.triggers[index - 1].number,
                     model.triggers[index - 1].hits));
    if (model.triggers[index].hits != 3)
      fail($sformatf("event %0d has %0d of the 3 hits at its start", model.triggers[index].number,
                     model.triggers[index].hits));
    wait_idle();
  endtask

  // ==========================================================================
  // Review of the future-mark order and of the DR-21 rules
  // ==========================================================================

  // First hit of a trigger that finds nothing pending and its window
  // complete, on groups 0, 5 and 7 in every phase: one hit at the start on
  // each channel of the group, and on channel 0 of the group three hits of
  // the crossing before, long since discarded. A second part follows a pair
  // of overlapping windows whose close rewinds channel 0 to its future
  // mark, with eight more words to give back. The next trigger comes 30 to
  // 38 cycles after the trailer, with its window complete and two hits at
  // its start on channels 2 and 3, about 14 crossings late.
  task automatic review6_first_hit();
    longint first;
    longint s;
    int     index;
    int     groups[3];
    int     worst;
    cycle_limit = cycle + 80000;
    groups = '{0, 5, 7};
    worst = 0;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;
    foreach (groups[k])
      for (int phase = 0; phase < 3; phase++) begin
        int base;
        int cycles;
        base = 4 * groups[k];
        wait_idle();
        wait_cycles(60);
        s = now_crossing() + 4;
        for (int j = 0; j < 3; j++)
          add_hit_at(base, model.edge_of(s - 1, j), 10 * j, 5 + j);
        for (int c = 0; c < 4; c++)
          add_hit(base + c, s, 4 + 8 * c, 10 + c);
        add_trigger(s + 40, phase);
        wait_crossing(s + 42);
        index = last_trigger();
        wait_event(index);
        cycles = int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
        review_figures($sformatf("review6_first_hit, group %0d phase %0d", groups[k], phase), index);
        expect_event(index, 4, 6'b000000);
        if (cycles > worst)
          worst = cycles;
      end

    for (int k = 0; k < 6; k++) begin
      longint after;
      longint t;
      order_start(24, 20, 1, ORBIT_RESET, first);
      ro_mode = RO_ALWAYS;
      s = first + 10;
      review_pair(s, 10, 8);
      wait_crossing(s + 36);
      wait_event(last_trigger());
      t = model.crossing_of(model.triggers[last_trigger()].trailer_edge + 30) + 1 + k / 2;
      for (int j = 0; j < 4; j++)
        add_hit_at(2 + j % 2, cycle + 2 + j, 4 * j, 150 + j, int'(model.crossing_of(cycle + 2 + j) - (t - 24)));
      add_trigger(t, k % 3);
      wait_crossing(t + 2);
      index = last_trigger();
      wait_event(index);
      after = model.triggers[index].cycle - model.triggers[index - 1].trailer_edge;
      review_figures($sformatf("review6_first_hit, %0d cycles after a rewound close", after), index);
      expect_event(index, 4, 6'b000000);
    end
    $display("review6_first_hit: worst first hit %0d cycles on an idle matcher, model check over %0d triggers, worst %0d",
             worst, model.first_hit_count, model.first_hit_worst);
    wait_idle();
  endtask

  // Pairs of overlapping windows with the second start 3 to 11 crossings
  // after the first (width 12, latency 30). Channel 0 of the group has two
  // hits in every crossing, channel 1 hits in the first three crossings of
  // each window only, channel 2 in its last two only, and channel 3 none in
  // the second window of a pair, so the pending mark of channel 3 stays
  // clear up to the close and channel 1 sets it late. Latency 4 leaves
  // both windows complete at their triggers. The model checks one hit word
  // a cycle, and the gap of 19 cycles after each rewind is checked where
  // the second trigger comes 20 cycles or more before the first event's
  // last hit.
  task automatic review6_rewind_pair();
    longint first;
    longint s;
    int     index;
    int     worst_gap;
    int     groups[2];
    cycle_limit = cycle + 80000;
    groups = '{0, 5};
    fresh_start(40, 12, 4, first);
    ro_mode = RO_ALWAYS;
    worst_gap = 0;
    foreach (groups[g])
      for (int spacing = 3; spacing <= 11; spacing++) begin
        int     base;
        longint gap;
        base = 4 * groups[g];
        wait_idle();
        wait_cycles(30);
        s = now_crossing() + 4;
        for (longint x = s; x < s + spacing + 12; x++) begin
          add_hit(base, x, 1, 10);
          add_hit(base, x, 20, 11);
          if (x - s < 3 || (x - s >= spacing && x - s < spacing + 3))
            add_hit(base + 1, x, 5, 21);
          if ((x - s >= 10 && x - s < 12) || x - s >= spacing + 10)
            add_hit(base + 2, x, 9, 22);
          if (x - s < spacing)
            add_hit(base + 3, x, 13, 23);
        end
        add_trigger(s + 40, spacing % 3);
        add_trigger(s + 40 + spacing, (spacing + 1) % 3);
        wait_crossing(s + spacing + 60);
        index = last_trigger();
        wait_event(index);
        gap = model.triggers[index].first_hit_edge - model.triggers[index - 1].last_hit_edge;
        if (model.triggers[index].cycle < model.triggers[index - 1].last_hit_edge - 20) begin
          if (gap > worst_gap)
            worst_gap = int'(gap);
          if (gap > 19)
            fail($sformatf("first hit of event %0d %0d cycles after the last hit of event %0d, the limit is 19",
                           model.triggers[index].number, gap, model.triggers[index - 1].number));
        end
        review_figures($sformatf("review6_rewind_pair, group %0d, spacing %0d, first", base / 4, spacing), index - 1);
        review_figures($sformatf("review6_rewind_pair, group %0d, spacing %0d, second", base / 4, spacing), index);
      end
    $display("review6_rewind_pair: worst gap %0d cycles, model's rewind check over %0d pairs, worst %0d", worst_gap,
             model.rewind_count, model.rewind_worst);
    wait_idle();
  endtask

  // A hit a cycle after each rewind: five windows eight crossings apart with
  // a width of 12 over all four channels of groups 2 and 6, each channel
  // with a hit in every crossing in turn, so that every close rewinds all
  // four channels and the select must pop one word a cycle from the first
  // hit of each event on
  task automatic review6_rewind_gap();
    longint first;
    longint s;
    int     index;
    int     groups[2];
    cycle_limit = cycle + 60000;
    groups = '{2, 6};
    fresh_start(40, 12, 4, first);
    ro_mode = RO_ALWAYS;
    foreach (groups[k]) begin
      int base;
      base = 4 * groups[k];
      wait_idle();
      wait_cycles(30);
      s = now_crossing() + 4;
      for (longint x = s; x < s + 4 * 8 + 12; x++)
        for (int c = 0; c < 4; c++)
          add_hit(base + c, x, 4 * c + int'(x % 3), 40 + c);
      for (int j = 0; j < 5; j++)
        add_trigger(s + 40 + 8 * j, j % 3);
      wait_crossing(s + 4 * 8 + 60);
      index = last_trigger();
      wait_event(index);
      for (int j = index - 3; j <= index; j++) begin
        longint gap;
        gap = model.triggers[j].first_hit_edge - model.triggers[j - 1].last_hit_edge;
        $display("review6_rewind_gap: group %0d, event %0d, %0d hits, %0d cycles after the last hit of event %0d",
                 base / 4, model.triggers[j].number, model.triggers[j].hits, gap, model.triggers[j - 1].number);
        if (gap > 19)
          fail($sformatf("first hit of event %0d %0d cycles after the last hit of event %0d, the limit is 19",
                         model.triggers[j].number, gap, model.triggers[j - 1].number));
      end
    end
    $display("review6_rewind_gap: model's rewind check over %0d pairs, worst %0d", model.rewind_count,
             model.rewind_worst);
    wait_idle();
  endtask

  // Idle discard against a trigger in the pipeline (design review DR-2)
  // around a close (latency 60). Event P reads one hit a crossing on
  // channel 0 of groups 0, 3 and 7, and its trigger comes 4 crossings later
  // to 6 earlier between rounds, so that P closes from about 2 crossings
  // after the arrival of Q to 8 before it. Q comes in each phase. Every
  // channel of those groups holds a hit at Q's start, some written long
  // before and some 40 to 41 crossings late from three edges before Q's
  // trigger to five after it.
  task automatic review6_discard_edge();
    longint first;
    longint s;
    longint at;
    int     index;
    int     groups[3];
    cycle_limit = cycle + 120000;
    groups = '{0, 3, 7};
    order_start(40, 8, 60, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    for (int shift = -4; shift <= 6; shift += 2)
      for (int phase = 0; phase < 3; phase++) begin
        int expected;
        wait_idle();
        s = now_crossing() + 20;
        at = model.edge_of(s + 84, phase);
        expected = 0;
        foreach (groups[k]) begin
          int base;
          base = 4 * groups[k];
          for (longint x = s - shift; x < s - shift + 8; x++)
            add_hit(base, x, 10 + k, 60 + k);
          add_hit(base + 1, s + 44, 1, 70);
          add_hit(base + 2, s + 44, 2, 71);
          expected += 2;
        end
        for (int i = 0; i < 9; i++) begin
          int channel;
          channel = 4 * groups[i % 3] + 3 - (i / 3) % 2 * 3;
          add_hit_at(channel, at - 3 + i, 3, 80 + i, int'(model.crossing_of(at - 3 + i) - (s + 44)));
          expected++;
        end
        add_trigger(s + 40 - shift, (phase + 1) % 3);
        add_trigger(s + 84, phase);
        wait_crossing(s + 130);
        index = last_trigger();
        wait_event(index);
        review_figures($sformatf("review6_discard_edge, P %0d crossings early, phase %0d, Q %0d cycles after the trailer of P",
                                 shift, phase, model.triggers[index].cycle - model.triggers[index - 1].trailer_edge), index);
        expect_event(index - 1, 24, 6'b000000);
        expect_event(index, expected, 6'b000000);
      end
    wait_idle();
    expect_drop_count(0);
  endtask

  // Full channel buffer with a pending window. Event A (orbit 600, offset
  // 1, width 60) holds 576 hits while the stream is held, so group 2 cannot
  // close it and channel 11 stays at its first word after A. It takes 147
  // hits after A's window, of which the first 127 are stored. Window B,
  // pending from S + 100, covers the dropped hits and must be flagged, and
  // window C, long after them, must be clean.
  task automatic review6_full_buffer();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 60000;
    order_start(1, 60, 16, 600, first);
    ro_mode = RO_HOLD;
    s = now_crossing() + 8;
    for (longint x = s; x < s + 36; x++)
      for (int c = 0; c < 32; c += 2)
        add_hit_at(c, model.edge_of(x, 0), c, 1);
    add_trigger(s + 1, 0);
    add_trigger(s + 101, 1);
    wait_crossing(s + 58);
    model.expect_drops(11, CAPACITY);
    for (longint x = s + 62; x < s + 111; x++)
      for (int p = 0; p < 3; p++)
        add_hit_at(11, model.edge_of(x, p), 10 * p, 1 + p);
    add_hit_at(11, model.edge_of(s + 449, 1), 5, 50);
    add_hit_at(9, model.edge_of(s + 450, 2), 6, 51);
    add_trigger(s + 450, 0);

    wait_crossing(s + 113);
    model.stop_drops();
    wait_crossing(s + 115);
    ro_mode = RO_ALWAYS;
    wait_crossing(s + 452);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    review_figures("review6_full_buffer, event A", index - 2);
    review_figures("review6_full_buffer, event B over the drops", index - 1);
    review_figures("review6_full_buffer, event C after them", index);
    if (!model.triggers[index - 1].flags[0])
      fail($sformatf("event %0d lacks the overflow flag", model.triggers[index - 1].number));
    expect_event(index, 2, 6'b000000);
    expect_drop_count(20);
  endtask

  // Core reset in mid-traffic, with two overlapping events in flight and
  // the stream held, a hit in the first edge after the reset, then the
  // aligning fc_bcr at edge k with a hit on every channel at k - 1, k,
  // k + 1, k + 2 and k + 3. Hits from k + 2 on must be matched, those at k
  // and k + 1 may be, the one at k - 1 never.
  task automatic review6_core_reset();
    longint first;
    longint s;
    longint k;
    longint second;
    int     index;
    cycle_limit = cycle + 60000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    for (int round = 0; round < 3; round++) begin
      ro_mode = RO_HOLD;
      s = now_crossing() + 4;
      for (longint x = s; x < s + 20; x++)
        for (int c = 0; c < 32; c++)
          add_hit(c, x, c, 1 + int'(x % 100));
      add_trigger(s + 40, 0);
      add_trigger(s + 44, 1);
      wait_crossing(s + 42 + round);
      wait_cycles(round);
      core_reset(4 + round);
      add_hit_at(4 * round, core_ready_cycle, 0, 77);
      wait_cycles(24);
      ro_mode = RO_ALWAYS;
      k = cycle + 6;
      add_bcr(k);
      for (int c = 0; c < 32; c++)
        for (int j = -1; j <= 3; j++)
          add_hit_stamped(c, model.crossing_of(k) + 8192, k + j, 2 + j, 30 + c);
      wait_until(k + 1);
      second = model.crossing_of(k);
      add_trigger(second + 40, round);
      wait_crossing(second + 42);
      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("review6_core_reset, round %0d", round), index);
      if (model.triggers[index].hits < 64 || model.triggers[index].hits > 128 || model.triggers[index].flags != 0)
        fail($sformatf("event %0d has %0d hits and flags %06b, expected 64 to 128 hits and none",
                       model.triggers[index].number, model.triggers[index].hits, model.triggers[index].flags));
      wait_idle();
    end
  endtask

  // fc_ecr and an fc_bcr at the first edge of crossing 0, which leaves the
  // count as it is, in mid-traffic on an orbit of 600 (D = 64). Channels 4
  // and 20 take a hit 69 late (dropped) in every third edge from k - 9 to
  // k + 9, and every channel takes hits on time. A trigger at the fc_ecr
  // edge has event number 0.
  task automatic review6_fast_reset();
    longint first;
    longint s;
    longint k;
    int     index;
    int     late;
    cycle_limit = cycle + 60000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, 600, first);
    ro_mode = RO_ALWAYS;
    late = 0;
    for (int round = 0; round < 2; round++) begin
      longint x;
      wait_idle();
      x = now_crossing() + 60;
      while (model.bx_of(x) != 0)
        x++;
      k = model.edge_of(x, 0);
      s = x - 45;
      for (longint y = s; y < x + 20; y++)
        for (int c = 0; c < 32; c += 3)
          add_hit(c, y, c, 1 + int'(y % 100));
      for (longint e = k - 9; e <= k + 9; e += 3) begin
        add_hit_at(4, e, 20, 90, 69);
        add_hit_at(20, e, 20, 91, 69);
        late += 2;
      end
      add_bcr(k);
      if (round == 1)
        add_ecr(k);
      add_trigger(x - 1, 2);
      add_trigger(x, 0);
      add_trigger(x + 2, 1);
      add_trigger(x + 40, 2);
      wait_crossing(x + 42);
      index = last_trigger();
      wait_event(index);
      for (int j = index - 3; j <= index; j++)
        review_figures($sformatf("review6_fast_reset, round %0d", round), j);
      if (round == 1 && model.triggers[index - 2].number != 0)
        fail($sformatf("trigger with fc_ecr has event number %0d", model.triggers[index - 2].number));
    end
    wait_idle();
    expect_drop_count(late);
  endtask

  // Overlapping windows across the orbit wrap (orbit 110, offset 24, width
  // 20, latency 1). Window A starts 12 to 7 crossings before the wrap, B
  // nine crossings later and C nine after B, so the marks of B and C and
  // the future mark are taken on either side of BX 0. Channel 0 has two
  // hits in every crossing, channels 1 to 3 one in every second crossing.
  task automatic review6_orbit_marks();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 80000;
    order_start(24, 20, 1, 110, first);
    ro_mode = RO_ALWAYS;
    for (int shift = 0; shift < 6; shift++) begin
      longint wrap;
      wait_idle();
      wrap = now_crossing() + 40;
      while (model.bx_of(wrap) != 0)
        wrap++;
      s = wrap - 12 + shift;
      for (longint x = s - 2; x < s + 40; x++) begin
        add_hit(0, x, 3, 10);
        add_hit(0, x, 17, 11);
        if ((x - s) % 2 == 0)
          for (int c = 1; c < 4; c++)
            add_hit(c, x, 5 * c, 20 + c);
      end
      add_hit(28, s + 9, 1, 30);
      add_trigger(s + 24, shift % 3);
      add_trigger(s + 33, (shift + 1) % 3);
      add_trigger(s + 42, (shift + 2) % 3);
      wait_crossing(s + 44);
      index = last_trigger();
      wait_event(index);
      for (int j = index - 2; j <= index; j++)
        review_figures($sformatf("review6_orbit_marks, A at BX %0d", model.bx_of(s)), j);
    end
    wait_idle();
  endtask

  // fc_bcr that moves the count from BX 1000 and from BX 2, in phase 1,
  // while hits of the old count are on their way. Channels 0 to 3 and 16
  // to 19 take an on-time hit in every second edge from k - 16 to k - 1
  // (old count), so the arbiters pick the last of them after k, and every
  // second edge from k + 1 to k + 20 (new count). A trigger at BX 40 of the
  // new count reads the new hits. From BX 2 the old hits of BX 0 and 1 have
  // the coarse times of the new window. +old_hits=0 leaves out the hits of
  // the old count, and +realign_from=N moves the count from BX N twice.
  task automatic review6_realign_flight();
    longint first;
    longint k;
    longint second;
    int     index;
    int     targets[2];
    int     channels[8];
    bit     old_hits;
    logic [31:0] drops;
    if (!$value$plusargs("old_hits=%d", old_hits))
      old_hits = 1;
    targets = '{1000, 2};
    if ($value$plusargs("realign_from=%d", targets[0]))
      targets = '{targets[0], targets[0]};
    channels = '{0, 1, 2, 3, 16, 17, 18, 19};
    cycle_limit = cycle + 60000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    foreach (targets[t]) begin
      longint x;
      int     count;
      wait_idle();
      x = now_crossing() + 12;
      while (model.bx_of(x) != targets[t])
        x++;
      k = model.edge_of(x, 1);
      second = model.crossing_of(k) + 8192;
      if (old_hits)
        foreach (channels[i])
          load_channel(channels[i], k - 16 + i % 2, k - 1, 0);
      count = 0;
      foreach (channels[i])
        for (longint at = k + 1 + i % 2; at <= k + 20; at += 2) begin
          add_hit_stamped(channels[i], second + (at - k) / 3, at, 10 + i, 100 + i);
          count++;
        end
      add_bcr(k);
      wait_until(k + 1);
      add_trigger(second + 40, 0);
      wait_crossing(second + 42);
      index = last_trigger();
      wait_event(index);
      read_register(ADDR_DROPS, drops);
      review_figures($sformatf("review6_realign_flight, from BX %0d, %0d new hits, HIT_DROP_COUNT %0d", targets[t], count,
                               drops), index);
    end
    wait_idle();
  endtask

  // Two fc_bcr that move the count, four edges apart, with an event in
  // flight and the stream held. Channels 4 to 7 take an on-time hit of the
  // count between them, channels 24 to 27 one at the second edge of the new
  // count, and both sets a hit at BX 11 or 12, read by trigger B at BX 50
  // (window 10 to 17).
  task automatic review6_realign_early();
    longint first;
    longint s;
    longint k;
    longint between;
    longint second;
    int     index;
    cycle_limit = cycle + 60000;
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_HOLD;
    s = now_crossing() + 4;
    for (longint x = s; x < s + 8; x++)
      for (int c = 0; c < 32; c++)
        add_hit(c, x, c, 1 + int'(x % 100));
    add_trigger(s + 40, 0);
    k = model.edge_of(s + 44, 2);
    between = model.crossing_of(k) + 8192;
    second = between + 1 + 8192;
    add_bcr(k);
    add_bcr(k + 4);
    for (int c = 4; c < 8; c++)
      add_hit_stamped(c, between, k + 2, 1, 40 + c);
    for (int c = 24; c < 28; c++)
      add_hit_stamped(c, second, k + 6, 2, 60 + c);
    wait_until(k + 5);
    for (int c = 4; c < 8; c++)
      add_hit_stamped(c, second + 11, model.edge_of(second + 11, c % 3), 3, 80 + c);
    for (int c = 24; c < 28; c++)
      add_hit_stamped(c, second + 12, model.edge_of(second + 12, c % 3), 4, 90 + c);
    add_trigger(second + 50, 1);
    wait_crossing(second + 10);
    ro_mode = RO_ALWAYS;
    wait_crossing(second + 42);
    index = last_trigger();
    wait_event(index);
    review_figures("review6_realign_early, event A before the moves", index - 1);
    review_figures("review6_realign_early, event B after them", index);
    wait_idle();
  endtask

  // Width and latency loads with hits on their way (orbit 3564, offset 40).
  // Latency 100 falls to 16, so D falls from 148 to 64 and the floors rise
  // under a hold of 16 cycles, while channel 6 (group 1) and channel 22
  // (group 5) take a hit 100 late in every third edge around the write
  // response. The width is then raised from 8 to 40, so D rises from 64 to
  // 96, with hits 80 late around the load. A trigger after each load reads
  // hits on time.
  task automatic review6_load_flight();
    longint first;
    longint answered;
    longint n;
    int     index;
    cycle_limit = cycle + 120000;
    order_start(40, 8, 100, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    for (int step = 0; step < 2; step++) begin
      wait_idle();
      wait_cycles(40);
      for (longint e = cycle + 4; e < cycle + 64; e += 3) begin
        add_hit_at(6, e, 0, 1 + int'(e % 200), step == 0 ? 100 : 80);
        add_hit_at(22, e, 0, 1 + int'(e % 200), step == 0 ? 100 : 80);
      end
      wait_cycles(20);
      if (step == 0)
        write_answered(ADDR_LATENCY, 16, 2, answered);
      else
        write_answered(ADDR_WIDTH, 40, 2, answered);
      n = model.crossing_of(answered);
      for (int c = 0; c < 32; c += 5)
        add_hit_at(c, model.edge_of(n + 60, c % 3), 1, 15 + c);
      add_trigger(n + 100, step);
      wait_crossing(n + 102);
      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("review6_load_flight, step %0d", step), index);
      expect_hits(index, 7);
    end
    wait_idle();
  endtask

  // Pending marks taken in and out of window order. Windows A, B and C
  // start 4 crossings apart with a width of 12 and latency 40, so all three
  // are open together and wait for completion. On groups 0 and 6, channel 0
  // has a hit in every crossing, channel 1 hits before B and after C only,
  // channel 2 hits between B and C only, and channel 3 takes hits 30 to 40
  // crossings late while A is read, whose times move across the starts of
  // B and C between rounds.
  task automatic review6_pending_order();
    longint first;
    longint s;
    int     index;
    int     groups[2];
    cycle_limit = cycle + 80000;
    groups = '{0, 6};
    fresh_start(40, 12, 40, first);
    ro_mode = RO_ALWAYS;
    foreach (groups[g])
      for (int round = 0; round < 6; round++) begin
        int     base;
        longint at;
        base = 4 * groups[g];
        wait_idle();
        wait_cycles(30);
        s = now_crossing() + 4;
        for (longint x = s - 2; x < s + 22; x++)
          add_hit(base, x, 7, 10);
        for (longint x = s; x < s + 4; x++)
          add_hit(base + 1, x, 3, 11);
        for (longint x = s + 10; x < s + 15; x++)
          add_hit(base + 1, x, 3, 12);
        for (longint x = s + 5; x < s + 8; x++)
          add_hit(base + 2, x, 11, 13);
        add_trigger(s + 40, round % 3);
        add_trigger(s + 44, (round + 1) % 3);
        add_trigger(s + 48, (round + 2) % 3);
        at = model.edge_of(s + 41, round % 3);
        for (int j = 0; j < 6; j++)
          add_hit_at(base + 3, at + 4 * j, 20 + j, 14 + j,
                     int'(model.crossing_of(at + 4 * j) - (s + 2 + round + j)));
        wait_crossing(s + 100);
        index = last_trigger();
        wait_event(index);
        for (int j = index - 2; j <= index; j++)
          review_figures($sformatf("review6_pending_order, group %0d, round %0d", groups[g], round), j);
      end
    wait_idle();
  endtask

  // The close of review21_wrapped_close swept over release times of 144 to
  // 156 crossings after the start of A and 8 to 12 hits a channel, so that
  // the close falls in the aged, wrapped and young bands of the floor of
  // group 7 and one step either side
  task automatic review6_wrapped_sweep();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 400000;
    for (int depth = 8; depth <= 12; depth += 2)
      for (int released = 144; released <= 156; released += 3) begin
        order_start(1, 60, 16, 240, first);
        ro_mode = RO_HOLD;
        s = first + 20;
        while (model.edge_of(s, 0) < cycle + 20)
          s += 240;
        for (longint x = s; x < s + depth; x++)
          for (int c = 0; c < 28; c++)
            add_hit_at(c, model.edge_of(x, c % 3), c, 1);
        for (int c = 28; c < 32; c++)
          add_hit_at(c, model.edge_of(s + 59, 0), c, 2);
        add_trigger(s + 1, 0);
        add_trigger(s + 150, 0);
        for (longint x = s + 170; x < s + 186; x++)
          add_hit_at(29, model.edge_of(x, 0), 1, 3);
        wait_until(model.edge_of(s + released, 0) - 1);
        ro_mode = RO_ALWAYS;
        wait_crossing(s + 212);
        index = last_trigger();
        wait_event(index);
        review_figures($sformatf("review6_wrapped_sweep, %0d hits a channel, released at S + %0d", depth, released),
                       index);
      end
    wait_idle();
  endtask

  // ==========================================================================
  // Review of the early idle threshold
  // ==========================================================================

  function automatic int first_hit_cycles(int index);
    return int'(model.triggers[index].first_hit_edge - 1 - model.triggers[index].cycle - FIFO_LATENCY);
  endfunction

  // First hit on an idle matcher, on groups 0 and 7, with the trigger in
  // each phase of its crossing. A trigger in the third phase is in the pin
  // register at the crossing end, so the early threshold is withheld, and
  // one in the first phase follows the threshold formed in the cycle
  // before. Every channel of the group holds a head one crossing before the
  // start, with four in-window hits behind it (layout 0) or one (layout 1).
  // In layout 2 channel 0 alone takes four hits of the crossing before the
  // start, sent about 35 crossings late at four edges that end 15, 11 or 7
  // edges before the trigger's crossing, so that they reach the buffer
  // around the crossing end that forms the early threshold, and channels 1
  // to 3 hold one hit at the start each.
  task automatic review19_first_hit();
    longint first;
    longint t;
    int     index;
    int     worst;
    int     groups[2];
    cycle_limit = cycle + 120000;
    groups = '{0, 7};
    worst = 0;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;
    foreach (groups[g])
      for (int layout = 0; layout < 3; layout++)
        for (int round = 0; round < 3; round++)
          for (int phase = 0; phase < 3; phase++) begin
            int     base;
            int     cycles;
            int     behind;
            int     expected;
            longint trigger_edge;
            if (layout < 2 && round > 0)
              continue;
            if (layout == 2 && groups[g] != 0)
              continue;
            base = 4 * groups[g];
            wait_idle();
            wait_cycles(60);
            t = now_crossing() + 4;
            if (layout < 2) begin
              behind = layout == 0 ? 4 : 1;
              for (int c = 0; c < 4; c++) begin
                add_hit(base + c, t, 4 + 8 * c, 10 + c);
                for (int k = 1; k <= behind; k++)
                  add_hit(base + c, t + k, 2 + c, 20 + k);
              end
              expected = 4 * behind;
            end
            else begin
              for (int c = 1; c < 4; c++)
                add_hit(base + c, t + 1, 3 * c, 30 + c);
              trigger_edge = model.edge_of(t + 1 + model.regs.offset, 0);
              for (int k = 0; k < 4; k++) begin
                longint at;
                at = trigger_edge - 18 + 4 * round + k;
                add_hit_at(base, at, 4 * k, 40 + k, int'(model.crossing_of(at) - t));
              end
              expected = 3;
            end
            add_trigger(t + 1 + model.regs.offset, phase);
            wait_crossing(t + 8 + model.regs.offset);
            index = last_trigger();
            wait_event(index);
            cycles = first_hit_cycles(index);
            review_figures($sformatf("review19_first_hit, group %0d, layout %0d, round %0d, phase %0d", groups[g], layout,
                                     round, phase), index);
            expect_event(index, expected, 6'b000000);
            if (cycles > worst)
              worst = cycles;
          end
    $display("review19_first_hit: worst first hit %0d cycles, model check over %0d triggers, worst %0d", worst,
             model.first_hit_count, model.first_hit_worst);
    if (worst > 13)
      fail($sformatf("first hit written %0d cycles after its trigger, the limit is 13", worst));
    wait_idle();
  endtask

  // A hit a cycle after each rewind and the gap of 19 cycles, with the
  // triggers moved through the phases. Five windows eight crossings apart
  // with a width of 12 over all channels of groups 1 and 4, each channel
  // with a hit in every crossing, so every close rewinds four channels. A
  // sixth trigger comes 16 crossings after the fifth, so that the group is
  // idle and the early threshold runs between the two events. Four hits a
  // crossing on one group outrun its arbiter, so the hits of the later
  // windows are accepted up to 20 crossings late. With latency 4
  // (rewind_gap) they come after their windows are complete, as in
  // review6_rewind_gap, and with latency 30 and offset 50 (rewind_ontime)
  // they are in time. Every window is complete at its trigger.
  task automatic review19_rewind(string name, int offset, int latency);
    longint first;
    longint s;
    int     index;
    int     groups[2];
    int     worst_gap;
    cycle_limit = cycle + 120000;
    groups = '{1, 4};
    worst_gap = 0;
    fresh_start(offset, 12, latency, first);
    ro_mode = RO_ALWAYS;
    foreach (groups[g])
      for (int round = 0; round < 3; round++) begin
        int base;
        base = 4 * groups[g];
        wait_idle();
        wait_cycles(30);
        s = now_crossing() + 4;
        for (longint x = s; x < s + 4 * 8 + 16 + 12; x++)
          for (int c = 0; c < 4; c++)
            add_hit(base + c, x, 4 * c + int'(x % 3), 40 + c);
        for (int j = 0; j < 5; j++)
          add_trigger(s + offset + 8 * j, (j + round) % 3);
        add_trigger(s + offset + 8 * 4 + 16, round);
        wait_crossing(s + 4 * 8 + 16 + offset + 20);
        index = last_trigger();
        wait_event(index);
        for (int j = index - 4; j <= index; j++) begin
          longint gap;
          gap = model.triggers[j].first_hit_edge - model.triggers[j - 1].last_hit_edge;
          $display("%s: group %0d, round %0d, event %0d, %0d hits, %0d late, %0d cycles after the last hit of event %0d",
                   name, groups[g], round, model.triggers[j].number, model.triggers[j].hits, model.triggers[j].late, gap,
                   model.triggers[j - 1].number);
          if (j < index) begin
            if (gap > worst_gap)
              worst_gap = int'(gap);
            if (gap > 19)
              fail($sformatf("first hit of event %0d %0d cycles after the last hit of event %0d, the limit is 19",
                             model.triggers[j].number, gap, model.triggers[j - 1].number));
          end
        end
        for (int j = index - 5; j <= index; j++)
          expect_event(j, 48, 6'b000000);
      end
    $display("%s: worst gap %0d cycles, model's rewind check over %0d pairs, worst %0d", name, worst_gap,
             model.rewind_count, model.rewind_worst);
    wait_idle();
  endtask

  // Idle discard against a trigger in the pipeline (design review DR-2),
  // with the trigger of window Q swept edge by edge from three edges before
  // the first edge of a crossing to three after it (latency 60, so late
  // hits are owed to Q). Every channel of groups 0, 3 and 7 holds a hit one
  // crossing before Q's start, which must be discarded, and one at the
  // start, and channels 0 and 3 of those groups take nine hits at the start
  // about 40 crossings late, from three edges before Q's trigger to five
  // after it. In the second pass window P, one crossing earlier and in the
  // second phase, holds the dispatch register when the crossing before Q's
  // ends.
  task automatic review19_discard_sweep();
    longint first;
    longint x;
    longint at;
    longint q;
    int     index;
    int     groups[3];
    cycle_limit = cycle + 200000;
    groups = '{0, 3, 7};
    order_start(40, 8, 60, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    for (int pass = 0; pass < 2; pass++)
      for (int shift = -3; shift <= 3; shift++) begin
        int expected;
        wait_idle();
        x = now_crossing() + 20;
        at = model.edge_of(x + 44, 0) + shift;
        q = model.crossing_of(at);
        expected = 0;
        foreach (groups[k]) begin
          int base;
          base = 4 * groups[k];
          for (int c = 0; c < 4; c++) begin
            add_hit(base + c, q - 41, 8 + c, 50 + c);
            add_hit(base + c, q - 40, 12 + c, 60 + c);
            expected++;
          end
        end
        for (int i = 0; i < 9; i++) begin
          int channel;
          channel = 4 * groups[i % 3] + 3 - (i / 3) % 2 * 3;
          add_hit_at(channel, at - 3 + i, 20, 80 + i, int'(model.crossing_of(at - 3 + i) - (q - 40)));
          expected++;
        end
        if (pass == 1)
          add_trigger(q - 1, 1);
        add_trigger(q, model.phase_of(at));
        wait_crossing(q + 70);
        index = last_trigger();
        wait_event(index);
        review_figures($sformatf("review19_discard_sweep, pass %0d, trigger %0d edges from the crossing's first, phase %0d",
                                 pass, shift, model.phase_of(at)), index);
        expect_event(index, expected, 6'b000000);
      end
    wait_idle();
    expect_drop_count(0);
  endtask

  // Full buffers while the early threshold discards. With an offset of 50
  // an idle channel holds the hits of the last 50 crossings, so channels 9
  // and 25, with a hit at every edge for 100 crossings, fill their buffers
  // of 127 after about 42 crossings and then drop while the threshold
  // frees an entry a cycle from each crossing end. Window A, from 44
  // crossings into the flood, lies over the drops and must carry the
  // overflow flag. Window B starts 20 crossings
  // after the flood, and its hits on the other channels of groups 2 and 6
  // must come out without a flag.
  task automatic review19_full_buffer();
    longint      first;
    longint      s;
    int          index;
    logic [31:0] drops;
    cycle_limit = cycle + 80000;
    order_start(50, 8, 16, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    s = now_crossing() + 8;
    for (longint x = s; x < s + 100; x++)
      for (int p = 0; p < 3; p++) begin
        add_hit_at(9, model.edge_of(x, p), 10 * p, 1 + p);
        add_hit_at(25, model.edge_of(x, p), 10 * p + 1, 4 + p);
      end
    add_trigger(s + 94, 1);
    for (int c = 0; c < 4; c++)
      if (c != 1) begin
        add_hit(8 + c, s + 120, c, 100 + c);
        add_hit(24 + c, s + 120, c, 110 + c);
      end
    add_trigger(s + 170, 2);
    wait_crossing(s + 172);
    index = last_trigger();
    wait_event(index);
    read_register(ADDR_DROPS, drops);
    review_figures($sformatf("review19_full_buffer, window A over the drops, HIT_DROP_COUNT %0d", drops), index - 1);
    review_figures("review19_full_buffer, window B after them", index);
    if (drops == 0)
      fail("no hit dropped, so the case does not fill a buffer");
    if (!model.triggers[index - 1].flags[0])
      fail($sformatf("event %0d lacks the overflow flag", model.triggers[index - 1].number));
    expect_event(index, 6, 6'b000000);
    wait_idle();
  endtask

  // Core reset alone in mid-traffic, with the early threshold armed, in
  // each phase of the crossing: hits on every channel and a trigger every
  // 12 crossings. A hit comes at the first edge after the reset, and a
  // trigger after the aligning fc_bcr reads a hit at its start on every
  // channel of group 0, behind a head one crossing before it. Then the AXI
  // reset alone in mid-traffic, with offset 44, width 6 and latency 12 held
  // by the copy, so that the return to the defaults is loaded while the
  // core runs: channels 6 and 22 take a hit 30 crossings late at every
  // third edge around the load, and a trigger after it reads hits on time.
  task automatic review19_reset();
    longint first;
    longint s;
    longint r;
    int     index;
    cycle_limit = cycle + 200000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    for (int round = 0; round < 3; round++) begin
      ro_mode = RO_ALWAYS;
      s = now_crossing() + 4;
      for (longint x = s; x < s + 120; x++)
        add_crossing_hits(x, 2, 32'hFFFF_FFFF);
      for (int j = 0; j < 6; j++)
        add_trigger(s + 50 + 12 * j, j % 3);
      wait_crossing(s + 100);
      wait_cycles(round);
      core_reset(4);
      add_hit_at(4 * round, core_ready_cycle, 0, 77);
      check_register(ADDR_OFFSET);
      wait_cycles(30);
      align(first);
      s = first + 4;
      for (int c = 0; c < 4; c++) begin
        add_hit(c, s + 1, c, 180 + c);
        add_hit(c, s + 2, c, 190 + c);
      end
      add_trigger(s + 42, round);
      wait_crossing(s + 44);
      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("review19_reset, core reset round %0d", round), index);
      expect_event(index, 4, 6'b000000);
      wait_idle();
    end

    for (int round = 0; round < 3; round++) begin
      longint n;
      fresh_start(44, 6, 12, first);
      ro_mode = RO_ALWAYS;
      wait_cycles(2 * round);
      for (longint e = cycle + 4; e < cycle + 200; e += 3) begin
        add_hit_at(6, e, 0, 1 + int'(e % 200), 30);
        add_hit_at(22, e, 0, 1 + int'(e % 200), 30);
      end
      wait_cycles(60);
      axi_reset(3, r);
      wait_until(r + 1);
      check_register(ADDR_OFFSET);
      n = model.crossing_of(r);
      for (int c = 0; c < 32; c += 5)
        add_hit_at(c, model.edge_of(n + 60, c % 3), 1, 15 + c);
      add_trigger(n + 100, round);
      wait_crossing(n + 102);
      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("review19_reset, AXI reset round %0d", round), index);
      expect_hits(index, 7);
    end
    wait_idle();
  endtask

  // fc_bcr that moves the count from BX b to 0, in phase 1. The floor of
  // the next crossing's start, registered from the count before the move,
  // lies b - 71 crossings from BX 0, and without the guard the early
  // threshold would send it out at the first crossing end after fc_bcr.
  // Every channel of groups 0, 2, 5 and 7 takes a hit of BX 0 or 1 of the
  // new count at every second edge from k + 3 to k + 22, up to six
  // crossings late, and a trigger at BX 40 reads them. bcr_move takes b
  // from 63 to 68 (+move_from=N takes N alone), and bcr_guard takes 64
  // alone, where the guard keeps every new hit.
  task automatic review19_move(string name, int low, int high);
    longint first;
    longint k;
    longint second;
    int     index;
    int     groups[4];
    int     from;
    cycle_limit = cycle + 200000;
    groups = '{0, 2, 5, 7};
    if ($value$plusargs("move_from=%d", from)) begin
      low = from;
      high = from;
    end
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    for (int b = low; b <= high; b++) begin
      longint      x;
      int          count;
      logic [31:0] drops;
      wait_idle();
      x = now_crossing() + 12;
      while (model.bx_of(x) != b)
        x++;
      k = model.edge_of(x, 1);
      second = model.crossing_of(k) + 8192;
      count = 0;
      foreach (groups[g])
        for (int c = 0; c < 4; c++)
          for (longint at = k + 3 + c % 2; at <= k + 22; at += 2) begin
            add_hit_stamped(4 * groups[g] + c, second + (at - k < 12 ? 0 : 1), at, c, 100 + c);
            count++;
          end
      add_bcr(k);
      wait_until(k + 1);
      add_trigger(second + 40, b % 3);
      wait_crossing(second + 42);
      index = last_trigger();
      wait_event(index);
      read_register(ADDR_DROPS, drops);
      review_figures($sformatf("%s, from BX %0d, %0d new hits, HIT_DROP_COUNT %0d", name, b, count, drops), index);
      expect_event(index, count, 6'b000000);
    end
    wait_idle();
  endtask

  // Loads of the copy at each phase of the crossing while the early
  // threshold is armed: width and latency raised (8 and 16 to 12 and 24),
  // the offset raised (40 to 48) and lowered again, and the latency
  // lowered (24 to 12), which holds the floors. Channels 6 and 22 take a
  // hit at every third edge around each load, late by one crossing less
  // than the sum before it, and a trigger after the load reads one hit on
  // time on every fifth channel. The write is moved by one AXI cycle
  // between the three rounds of each step.
  task automatic review19_load_phase();
    longint first;
    longint answered;
    longint n;
    int     index;
    int     sums[4];
    cycle_limit = cycle + 400000;
    sums = '{64, 76, 84, 76};
    for (int round = 0; round < 3; round++) begin
      order_start(40, 8, 16, ORBIT_RESET, first);
      ro_mode = RO_ALWAYS;
      for (int step = 0; step < 4; step++) begin
        wait_idle();
        wait_cycles(40 + 2 * round);
        for (longint e = cycle + 4; e < cycle + 64; e += 3) begin
          add_hit_at(6, e, 0, 1 + int'(e % 200), sums[step] - 1);
          add_hit_at(22, e, 0, 1 + int'(e % 200), sums[step] - 1);
        end
        wait_cycles(20);
        case (step)
          0: begin
            write_register(ADDR_WIDTH, 12);
            write_answered(ADDR_LATENCY, 24, 0, answered);
          end
          1: write_answered(ADDR_OFFSET, 48, 0, answered);
          2: write_answered(ADDR_OFFSET, 40, 0, answered);
          default: write_answered(ADDR_LATENCY, 12, 0, answered);
        endcase
        n = model.crossing_of(answered);
        for (int c = 0; c < 32; c += 5)
          add_hit_at(c, model.edge_of(n + 120 - (step == 1 ? 48 : 40), c % 3), 1, 15 + c);
        add_trigger(n + 120, step % 3);
        wait_crossing(n + 122);
        index = last_trigger();
        wait_event(index);
        review_figures($sformatf("review19_load_phase, round %0d, step %0d, answered in phase %0d", round, step,
                                 model.phase_of(answered)), index);
        expect_hits(index, 7);
      end
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Held hits, offset raises and fc_bcr
  // ==========================================================================

  // Hit words of an event read out before its trailer at edge trailer
  function automatic void event_hit_words(int index, longint trailer, ref logic [31:0] words[$]);
    words.delete();
    foreach (readout_edge[w])
      if (readout_edge[w] > model.triggers[index].header_edge && readout_edge[w] < trailer &&
          readout_word[w][31:30] == 2'b01)
        words.push_back(readout_word[w]);
  endfunction

  // Every hit of the window accepted in time must be in the event, and with
  // stray_check no other hit may be. Each miss is listed before the failure.
  function automatic void check_window(int index, longint trailer, logic [5:0] flags);
    trigger_t    t;
    logic [31:0] words[$];
    longint      start;
    longint      finish;
    int          missing;
    string       text;
    string       first_missing;
    int          strays;
    string       first_stray;
    t = model.triggers[index];
    start = t.crossing - t.cfg.offset;
    finish = start + t.cfg.width - 1;
    event_hit_words(index, trailer, words);

    // Hits from outside the window, each listed
    strays = 0;
    if (stray_check)
      foreach (words[w]) begin
        int member;
        int stray;
        member = -1;
        stray = -1;
        foreach (model.hits[i])
          if (model.hits[i].epoch == t.epoch && model.hit_word(i) == words[w]) begin
            if (model.hits[i].stamp >= start && model.hits[i].stamp <= finish)
              member = i;
            else
              stray = i;
          end
        if (member < 0) begin
          if (stray >= 0)
            text = $sformatf("event %0d holds channel %0d's hit of BX %0d taken at edge %0d, %0d crossings before its window opened, flags %06b",
                             t.number, model.hits[stray].channel, model.hits[stray].coarse,
                             model.hits[stray].accept_edge, start - model.hits[stray].accept_crossing, flags);
          else
            text = $sformatf("event %0d holds hit word %08h, which no channel sent", t.number, words[w]);
          $display("stray: %s", text);
          if (strays == 0)
            first_stray = text;
          strays++;
        end
      end

    // Missing hits, each listed
    missing = 0;
    foreach (model.hits[i]) begin
      hit_t h;
      bit   found;
      h = model.hits[i];
      if (h.epoch != t.epoch || !h.matchable || h.stamp < start || h.stamp > finish ||
          h.accept_crossing > finish + t.cfg.latency || h.accept_edge >= trailer || h.dropped ||
          h.late_order == ORDER_DROPPED)
        continue;
      found = 0;
      foreach (words[w])
        if (words[w] == model.hit_word(i))
          found = 1;
      if (!found) begin
        text = $sformatf("event %0d lacks channel %0d's hit of BX %0d taken at edge %0d, %0d crossings late, flags %06b",
                         t.number, h.channel, h.coarse, h.accept_edge, h.lateness, flags);
        $display("missing: %s", text);
        if (missing == 0)
          first_missing = text;
        missing++;
      end
    end
    if (strays > 0 || missing > 0)
      foreach (words[w])
        $display("held: event %0d word %08h", t.number, words[w]);
    if (strays > 0)
      fail($sformatf("%s (%0d strays, %0d missing)", first_stray, strays, missing));
    else if (missing > 0)
      fail($sformatf("%s (%0d missing)", first_missing, missing));
  endfunction

  // A hit at edge at, low to high crossings late, but never ahead of the
  // channel's previous hit
  function automatic void add_ordered_hit(int channel, longint at, int low, int high);
    longint stamp;
    int     fine;
    if (at < last_present[channel])
      return;
    stamp = model.crossing_of(at) - random_range(low, high);
    if (stamp < last_stamp[channel])
      stamp = last_stamp[channel];
    fine = random_range(0, 31);
    if (stamp == last_stamp[channel] && fine < last_fine[channel])
      fine = last_fine[channel];
    add_hit_at(channel, at, fine, random_range(1, 255), int'(model.crossing_of(at) - stamp));
  endfunction

  // One hit in about every so many edges on each channel of mask
  function automatic void add_sparse_hits(longint from, longint to, logic [31:0] mask, int every, int late);
    for (longint at = from > cycle + 2 ? from : cycle + 2; at <= to; at++)
      for (int c = 0; c < 32; c++)
        if (mask[c] && random_below(every) == 0)
          add_ordered_hit(c, at, 0, late);
  endfunction

  // Ten windows of thirty hits each, starting in consecutive crossings, are
  // triggered while the stream is held for two orbits, so every group holds
  // its window past the expiry of its floor, and every channel takes a hit
  // in about one edge of fifty, up to 19 crossings late. The stream then
  // runs free until every event is out, two orbits pass without a trigger,
  // and the last trigger's window holds twelve hits. That event must hold
  // exactly those.
  task automatic expiry_held(int offset, int width, int latency, int orbit);
    longint first;
    longint t0;
    longint next;
    longint stop;
    longint t;
    int     index;
    cycle_limit = cycle + 40 * orbit + 80000;
    order_start(offset, width, latency, orbit, first);
    ro_mode = RO_HOLD;

    // Backlog
    t0 = first + 10;
    for (longint x = t0; x < t0 + 30; x++)
      add_crossing_hits(x, 10, 32'hFFFF_FFFF);
    for (int k = 0; k < 10; k++)
      add_trigger(t0 + offset + k, k % 3);

    // Stream held, then free until every event is out
    next = model.edge_of(t0 + 30, 0);
    stop = model.edge_of(t0 + 2 * orbit, 0);
    add_sparse_hits(next, stop, 32'hFFFF_FFFF, 50, 19);
    next = stop + 1;
    wait_until(stop);
    ro_mode = RO_ALWAYS;
    while (model.events_due() > 0) begin
      add_sparse_hits(next, cycle + 300, 32'hFFFF_FFFF, 50, 19);
      next = cycle + 301;
      wait_cycles(150);
    end
    for (int j = 0; j <= last_trigger(); j++)
      review_figures("expiry_held, backlog", j);

    // Two quiet orbits, then the last window
    t = model.crossing_of(next) + 2 * orbit;
    add_sparse_hits(next, model.edge_of(t - 25, 0), 32'hFFFF_FFFF, 50, 19);
    for (int i = 0; i < 12; i++)
      add_crossing_hits(t + i * (width - 1) / 11, 1, 32'hFFFF_FFFF);
    window_check_from = t;
    stray_check = 1;
    add_trigger(t + offset, 0);
    wait_crossing(t + offset + width + 1);
    index = last_trigger();
    wait_event(index);
    review_figures("expiry_held, last window", index);
    expect_event(index, 12, 6'b000000);
    window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    stray_check = 0;
    wait_idle();
  endtask

  // Offset 40 raised to 170, then width 8 lowered to 4 and latency 16 to
  // 5, with hits on every channel (one edge in 40, and one in four on six
  // channels). Channel 17 (group 4) takes a hit at every edge from just
  // before the first write, 45 crossings late until the width load and 3
  // crossings late from then to well after the hold of the last load. The
  // late ones keep a head to discard in group 4 as the offset loads, so the
  // group cannot take the new threshold's floor then. Three triggers come
  // within 30 crossings of the loads and six more in consecutive crossings
  // from about offset + latency after the first, whose windows hold channel
  // 17's hits of the later edges. Each of the six must hold every hit of
  // its window.
  task automatic raise_held();
    longint      first;
    longint      start;
    longint      answered;
    longint      last;
    longint      n;
    longint      m;
    int          index;
    logic [31:0] busy;
    cycle_limit = cycle + 60000;
    busy = channel_bit(1) | channel_bit(6) | channel_bit(17) | channel_bit(22) | channel_bit(27) | channel_bit(30);
    order_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;

    // Traffic before, through and after the loads. The busy channels take
    // fewer hits after the loads, to stay clear of a full buffer while the
    // groups hold 170 crossings of them.
    start = cycle + 300;
    add_sparse_hits(cycle + 4, start - 11, ~busy, 40, 24);
    add_sparse_hits(cycle + 4, start - 11, busy & ~channel_bit(17), 4, 24);
    add_sparse_hits(cycle + 4, start - 150, channel_bit(17), 4, 24);
    for (longint at = start - 10; at < start + 20; at++)
      add_ordered_hit(17, at, 45, 45);
    for (longint at = start + 20; at < start + 50; at++)
      add_ordered_hit(17, at, 3, 3);
    add_sparse_hits(start - 10, start + 900, ~busy, 40, 9);
    add_sparse_hits(start - 10, start + 900, busy & ~channel_bit(17), 10, 9);
    add_sparse_hits(start + 50, start + 900, channel_bit(17), 10, 9);

    // Loads
    wait_until(start);
    write_answered(ADDR_OFFSET, 170, 0, answered);
    n = model.crossing_of(answered);
    write_register(ADDR_WIDTH, 4);
    write_answered(ADDR_LATENCY, 5, 0, last);
    $display("raise_held: writes from edge %0d, offset answered at edge %0d, latency at edge %0d", start, answered, last);

    // Triggers
    m = model.crossing_of(last);
    for (int k = 0; k < 3; k++)
      add_trigger(m + 4 + 10 * k, k);
    window_check_from = n + 172;
    for (int k = 0; k < 6; k++)
      add_trigger(n + 172 + k, k % 3);
    wait_crossing(n + 179);
    index = last_trigger();
    wait_event(index);
    for (int j = index - 8; j <= index; j++)
      review_figures("raise_held", j);
    window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int j = index - 5; j <= index; j++) begin
      if (model.triggers[j].flags[0])
        fail($sformatf("event %0d has flags %06b, with no hit dropped", model.triggers[j].number,
                       model.triggers[j].flags));
    end
    wait_idle();
  endtask

  // Offset 15, width 6, latency 12, and the offset written as 70. One
  // channel of each group holds a single head, sent one crossing late, 6
  // to 9 crossings before the crossing of the write response, so after
  // the idle threshold before the load. The trigger 61 crossings after the
  // response is flagged incomplete and its window holds every head.
  task automatic raise_alone();
    longint first;
    longint from;
    longint answered;
    longint latency;
    longint start;
    longint n;
    int     index;
    logic [31:0] probes;
    cycle_limit = cycle + 40000;
    order_start(15, 6, 12, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;

    // Write response time, from a write that changes nothing
    @(posedge axi_clk);
    from = cycle;
    write_answered(ADDR_OFFSET, 15, 0, answered);
    latency = answered - from;

    // Heads and traffic
    probes = 0;
    for (int g = 0; g < 8; g++)
      probes |= channel_bit(4 * g + g % 4);
    start = from + 400;
    n = model.crossing_of(start + latency);
    add_sparse_hits(cycle + 4, start + 600, ~probes, 40, 18);
    for (int g = 0; g < 8; g++) begin
      int channel;
      channel = 4 * g + g % 4;
      add_hit_at(channel, model.edge_of(n - 8 + g % 4, g % 3), g, 40 + g, 1);
    end
    add_sparse_hits(model.edge_of(n + 10, 0), start + 600, probes, 40, 18);

    // Load
    wait_until(start);
    write_answered(ADDR_OFFSET, 70, 0, answered);
    if (answered != start + latency)
      fail($sformatf("bench expects the write response at edge %0d, it came at %0d", start + latency, answered));
    window_check_from = n + 61;
    add_trigger(n + 61, 0);
    wait_crossing(n + 63);
    index = last_trigger();
    wait_event(index);
    review_figures("raise_alone", index);
    window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    if (model.triggers[index].flags != 6'b010000)
      fail($sformatf("event %0d has flags %06b, expected incomplete alone", model.triggers[index].number,
                     model.triggers[index].flags));
    wait_idle();
  endtask

  // Mid-traffic core reset, held low for 1 to 8 cycles, and the aligning
  // fc_bcr at edge k, 3 to 40 cycles after rst_n rises. With offset 40,
  // width 57 and latency 35 (D = 132), one channel takes a hit 163
  // crossings late at edge k + e, then every channel takes a hit in every
  // third crossing, 8 crossings late. The trigger at BX 25 must hold every
  // hit of its window with no flag. The late hit is dropped and counted
  // from k + 6 on channels 0 to 11 and from k + 8 on 12 to 31, and may be
  // from k + 3. +late_channel and +late_edge run one round.
  task automatic reset_late_hit();
    longint first;
    int     rounds[14][2];
    int     chosen_channel;
    int     chosen_after;
    cycle_limit = cycle + 300000;
    rounds = '{'{5, 6}, '{21, 8}, '{5, 3}, '{5, 4}, '{5, 5}, '{5, 7}, '{5, 8}, '{21, 3}, '{21, 4}, '{21, 5},
               '{21, 6}, '{21, 7}, '{21, 9}, '{21, 10}};
    if (!$value$plusargs("late_channel=%d", chosen_channel))
      chosen_channel = -1;
    if (!$value$plusargs("late_edge=%d", chosen_after))
      chosen_after = -1;
    fresh_start(40, 57, 35, first);
    foreach (rounds[r]) begin
      longint      s;
      longint      k;
      longint      second;
      int          channel;
      int          after;
      int          length;
      int          delay;
      int          index;
      bit          required;
      logic [31:0] drops;
      channel = rounds[r][0];
      after = rounds[r][1];
      if ((chosen_channel >= 0 && channel != chosen_channel) || (chosen_after >= 0 && after != chosen_after))
        continue;
      length = random_range(1, 8);
      delay = random_range(3, 40);

      // Events in flight, stream held
      wait_idle();
      ro_mode = RO_HOLD;
      s = now_crossing() + 4;
      for (longint x = s; x < s + 10; x++)
        for (int c = 0; c < 32; c++)
          add_hit(c, x, c, 1 + int'(x % 100));
      add_trigger(s + 40, 0);
      add_trigger(s + 44, 1);
      wait_crossing(s + 42);
      wait_cycles(r % 3);

      // Reset and alignment
      core_reset(length);
      k = cycle + delay;
      add_bcr(k);
      wait_until(k + 1);
      ro_mode = RO_ALWAYS;
      second = model.crossing_of(k);
      add_hit_at(channel, k + after, 31, 200, 163);
      for (longint x = second + 3; x <= second + 41; x++)
        for (int c = 0; c < 32; c++)
          if ((x + c) % 3 == 0)
            add_hit_at(c, model.edge_of(x + 8, (c + 1) % 3), c, 1 + int'(x % 200), 8);
      window_check_from = second + 25;
      add_trigger(second + 25, r % 3);

      wait_crossing(second + 27);
      index = last_trigger();
      wait_event(index);
      read_register(ADDR_DROPS, drops);
      review_figures($sformatf("reset_late_hit, channel %0d at k + %0d, reset %0d cycles, fc_bcr %0d cycles after, HIT_DROP_COUNT %0d",
                               channel, after, length, delay, drops), index);
      window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      expect_event(index, 416, 6'b000000);
      required = after >= (channel < 12 ? 6 : 8);
      if (drops > 1 || (required && drops != 1))
        fail($sformatf("HIT_DROP_COUNT reads %0d after a hit 163 crossings late on channel %0d at after k + %0d, expected %s",
                       drops, channel, after, required ? "1" : "0 or 1"));
    end
    wait_idle();
  endtask

  // Mid-traffic core reset and the aligning fc_bcr at edge k. In each
  // group one channel takes a hit 13 crossings late at k + 1, one at k + 2
  // and one at k + 3, and the trigger at BX 27 (window 3551 to 3558) must
  // hold all 24 with no flag.
  task automatic reset_aligned_write();
    longint first;
    cycle_limit = cycle + 60000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    for (int round = 0; round < 3; round++) begin
      longint s;
      longint k;
      longint second;
      int     length;
      int     delay;
      int     index;
      length = random_range(1, 8);
      delay = random_range(3, 40);

      // Events in flight, stream held
      wait_idle();
      ro_mode = RO_HOLD;
      s = now_crossing() + 4;
      for (longint x = s; x < s + 20; x++)
        for (int c = 0; c < 32; c++)
          add_hit(c, x, c, 1 + int'(x % 100));
      add_trigger(s + 40, 0);
      add_trigger(s + 44, 1);
      wait_crossing(s + 42);
      wait_cycles(round);

      // Reset, alignment and the late hits
      core_reset(length);
      k = cycle + delay;
      second = model.crossing_of(k) + 8192;
      add_bcr(k);
      for (int g = 0; g < 8; g++)
        for (int j = 1; j <= 3; j++)
          add_hit_stamped(4 * g + (g + j) % 4, second + j / 3 - 13, k + j, j, 100 + 4 * g + j);
      wait_until(k + 1);
      ro_mode = RO_ALWAYS;
      window_check_from = second + 27;
      add_trigger(second + 27, round);

      wait_crossing(second + 29);
      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("reset_aligned_write, reset %0d cycles, fc_bcr %0d cycles after", length, delay), index);
      window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      expect_event(index, 24, 6'b000000);
      expect_drop_count(0);
    end
    wait_idle();
  endtask

  // Orbit 200, offset 20, width 10, latency 10. With every channel idle
  // for more than 90 crossings, fc_bcr moves the count from BX 100, and
  // one hit on time comes at each of the edges k + 1 to k + 14 on channels
  // 0 to 13, then on channels 31 down to 18. A third round sends fc_bcr
  // at the orbit wrap, which leaves the count as it is. The trigger at BX
  // 20 of the new count must hold all fourteen, and nothing is dropped.
  // +move_round runs one round.
  task automatic bcr_move_ontime();
    longint first;
    int     chosen;
    if (!$value$plusargs("move_round=%d", chosen))
      chosen = -1;
    cycle_limit = cycle + 100000;
    order_start(20, 10, 10, 200, first);
    ro_mode = RO_ALWAYS;
    for (int round = 0; round < 3; round++) begin
      longint x;
      longint k;
      longint second;
      bit     moves;
      int     index;
      if (chosen >= 0 && round != chosen)
        continue;
      moves = round < 2;
      wait_idle();
      x = now_crossing() + 12;
      while (model.bx_of(x) != (moves ? 100 : 0))
        x++;
      k = model.edge_of(x, moves ? 1 + round : 0);
      second = moves ? model.crossing_of(k) + 8192 : x;
      for (int j = 1; j <= 14; j++)
        add_hit_stamped(round == 1 ? 32 - j : j - 1, second + j / 3, k + j, j, 10 * round + j);
      add_bcr(k);
      wait_until(k + 1);
      window_check_from = second + 20;
      add_trigger(second + 20, round);

      wait_crossing(second + 22);
      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("bcr_move_ontime, fc_bcr at BX %0d", moves ? 100 : 0), index);
      window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      expect_event(index, 14, 6'b000000);
      expect_drop_count(0);
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Restarts of the count with events in flight
  // ==========================================================================

  // Traffic of the restart cases, one count at a time: every channel takes
  // a hit in about one edge of 50 and channels 3, 10 and 17 in about one of
  // seven, each 0 to 10 crossings late. Each crossing from load_from to
  // load_to also takes load hits on groups 1 to 7. The channels of skip
  // take none.
  function automatic void flight_hits(longint from, longint to, logic [31:0] skip, longint load_from,
                                      longint load_to, int load);
    logic [31:0] busy;
    busy = channel_bit(3) | channel_bit(10) | channel_bit(17);
    for (longint x = model.crossing_of(from); x <= model.crossing_of(to); x++) begin
      longint low;
      longint high;
      low = model.edge_of(x, 0) > from ? model.edge_of(x, 0) : from;
      high = model.edge_of(x, 2) < to ? model.edge_of(x, 2) : to;
      add_sparse_hits(low, high, ~busy & ~skip, 50, 10);
      add_sparse_hits(low, high, busy & ~skip, 7, 10);
      if (x >= load_from && x <= load_to)
        add_crossing_hits(x, load, 32'hFFFF_FFF0 & ~busy & ~skip);
    end
  endfunction

  // Triggers in about one crossing of 32, in any phase
  function automatic void flight_triggers(longint from, longint to);
    for (longint x = from; x <= to; x++)
      if (random_below(32) == 0)
        add_trigger(x, random_range(0, 2));
  endfunction

  // Hit words of an event that must be there, each listed when missing
  function automatic void expect_words(int index, logic [31:0] wanted[$]);
    logic [31:0] words[$];
    int          missing;
    event_port_words(index, words);
    missing = 0;
    foreach (wanted[i]) begin
      bit found;
      found = 0;
      foreach (words[w])
        if (words[w] == wanted[i])
          found = 1;
      if (!found) begin
        $display("missing: event %0d lacks hit word %08h (channel %0d, BX %0d)", model.triggers[index].number,
                 wanted[i], wanted[i][29:25], wanted[i][24:13]);
        missing++;
      end
    end
    if (missing > 0)
      fail($sformatf("event %0d lacks %0d of its %0d directed hits", model.triggers[index].number, missing,
                     wanted.size()));
  endfunction

  function automatic void expect_clean(int index);
    if (model.triggers[index].flags != 0)
      fail($sformatf("event %0d (T %0d) has flags %06b, expected none", model.triggers[index].number,
                     model.triggers[index].bx, model.triggers[index].flags));
  endfunction

  function automatic logic [31:0] directed_word(int channel, longint stamp, int fine, int width);
    return {2'b01, 5'(channel), 12'(model.bx_of(stamp)), 5'(fine), 8'(width)};
  endfunction

  // Triggers at BX first_bx and second_bx, and fc_bcr at edge k, phase 0 of
  // BX bcr_bx, while both events are in flight. Let F be the floor of the
  // second window, M = width + latency + 8 crossings before its start. The
  // trigger of the new count opens a window from F + 8 - width to F + 7,
  // and channels 0, 3 and 18 take hits of F + 2, F + 3 and F + 5 of the
  // new count, the first on time and the others one crossing late. Every
  // event from one orbit after the aligning fc_bcr must hold every hit of
  // its window with no flag, and nothing is dropped. The plusargs
  // +flight_first, +flight_second, +flight_bcr and +flight_load replace the
  // arguments of the same names.
  task automatic bcr_flight(string name, int offset, int width, int latency, int orbit, int first_bx,
                            int second_bx, int bcr_bx, int load);
    longint      first;
    longint      base;
    longint      k;
    longint      second;
    longint      start;
    longint      t;
    longint      stamps[3];
    longint      edges[3];
    int          channels[3];
    int          floor_bx;
    int          old_index;
    int          index;
    logic [31:0] wanted[$];
    void'($value$plusargs("flight_first=%d", first_bx));
    void'($value$plusargs("flight_second=%d", second_bx));
    void'($value$plusargs("flight_bcr=%d", bcr_bx));
    void'($value$plusargs("flight_load=%d", load));
    cycle_limit = cycle + 100000;
    order_start(offset, width, latency, orbit, first);
    ro_mode = RO_ALWAYS;

    // Count before the restart
    base = first + 2 * orbit;
    k = model.edge_of(base + bcr_bx, 0);
    window_check_from = first + orbit;
    stray_check = 1;
    flight_triggers(first + orbit, base + first_bx - 45);
    add_trigger(base + first_bx, 0);
    add_trigger(base + second_bx, 1);
    flight_hits(cycle + 4, k - 9, 0, base + first_bx - offset, base + second_bx - offset + width - 1, load);
    add_bcr(k);
    wait_until(k + 1);
    old_index = last_trigger();
    second = model.crossing_of(k);
    $display("%s: fc_bcr at edge %0d from BX %0d, %0d events due", name, k, bcr_bx, model.events_due());

    // New count
    floor_bx = modulo(second_bx - offset - (width + latency + 8), orbit);
    start = second + floor_bx + 8 - width;
    t = start + offset;
    add_trigger(t, 1);
    channels = '{0, 3, 18};
    stamps = '{second + floor_bx + 2, second + floor_bx + 3, second + floor_bx + 5};
    edges[0] = model.edge_of(stamps[0], 2);
    edges[1] = model.edge_of(stamps[1] + 1, 1);
    edges[2] = model.edge_of(stamps[2] + 1, 0);
    flight_hits(k + 3, model.edge_of(stamps[0], 0) - 1, 0, 0, -1, 0);
    foreach (channels[i]) begin
      int fine;
      fine = random_range(0, 31);
      add_hit_stamped(channels[i], stamps[i], edges[i], fine, 200 + i);
      wanted.push_back(directed_word(channels[i], stamps[i], fine, 200 + i));
    end
    flight_hits(edges[2] + 1, model.edge_of(start + width + latency + 4, 2), 0, 0, -1, 0);

    wait_crossing(start + width + latency + 6);
    index = last_trigger();
    wait_event(index);
    for (int j = old_index - 1; j <= index; j++)
      review_figures($sformatf("%s, T %0d", name, model.triggers[j].bx), j);
    window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    stray_check = 0;
    expect_words(index, wanted);
    for (int j = old_index - 1; j <= index; j++)
      expect_clean(j);
    expect_drop_count(0);
    wait_idle();
  endtask

  // Offset 20, width 10, latency 10, orbit 200. Channel 12 (group 3) takes
  // a hit of BX 75, 9 crossings late, at edge k - 32, the trigger at BX 90
  // comes at k - 14, and fc_bcr at edge k, phase 0 of BX 95, moves the
  // count. The triggers at BX first_bx and second_bx hold that window back
  // until after the restart, so group 3 is idle at k. The event of BX 90
  // must hold the hit of channel 12 with no flag. +flight_first,
  // +flight_second and +flight_load replace the arguments.
  task automatic bcr_flight_idle(int first_bx, int second_bx, int load);
    longint      first;
    longint      base;
    longint      k;
    longint      stamp;
    int          fine;
    int          index;
    logic [31:0] wanted[$];
    void'($value$plusargs("flight_first=%d", first_bx));
    void'($value$plusargs("flight_second=%d", second_bx));
    void'($value$plusargs("flight_load=%d", load));
    cycle_limit = cycle + 100000;
    order_start(20, 10, 10, 200, first);
    ro_mode = RO_ALWAYS;

    // Count before the restart
    base = first + 400;
    k = model.edge_of(base + 95, 0);
    stamp = base + 75;
    window_check_from = first + 200;
    stray_check = 1;
    flight_triggers(first + 200, base + first_bx - 45);
    add_trigger(base + first_bx, 0);
    add_trigger(base + second_bx, 2);
    add_trigger(base + 90, 1);
    flight_hits(cycle + 4, model.edge_of(stamp, 0) - 1, 0, base + first_bx - 20, base + second_bx - 11, load);
    flight_hits(model.edge_of(stamp, 0), k - 33, channel_bit(12), base + first_bx - 20, base + second_bx - 11, load);
    fine = random_range(0, 31);
    add_hit_stamped(12, stamp, k - 32, fine, 175);
    wanted.push_back(directed_word(12, stamp, fine, 175));
    flight_hits(k - 31, k - 9, 0, base + first_bx - 20, base + second_bx - 11, load);
    add_bcr(k);
    wait_until(k + 1);
    $display("bcr_flight_idle: fc_bcr at edge %0d, %0d events due", k, model.events_due());
    flight_hits(k + 3, k + 150, 0, 0, -1, 0);

    index = last_trigger();
    wait_event(index);
    for (int j = index - 2; j <= index; j++)
      review_figures($sformatf("bcr_flight_idle, T %0d", model.triggers[j].bx), j);
    window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    stray_check = 0;
    expect_words(index, wanted);
    for (int j = index - 2; j <= index; j++)
      expect_clean(j);
    expect_drop_count(0);
    wait_idle();
  endtask

  // Offset 20, width 10, latency 10, orbit 200. fc_bcr at edge k of BX 91,
  // in phase 0, 1 and 2 over three rounds, with the events of BX first_bx
  // and second_bx in flight. At k + 1 channel 2 takes a hit of BX 196 of
  // the new count, 4 crossings late, and the trigger at BX 12 of the new
  // count opens the window 192 to 1, which must hold it and every other
  // hit of those crossings. +late_edge, +late_lateness and +late_trigger
  // move the hit and the trigger, and +flight_first, +flight_second and
  // +flight_load replace the arguments.
  task automatic bcr_late_new(int first_bx, int second_bx, int load);
    longint first;
    int     after;
    int     lateness;
    int     trigger_bx;
    if (!$value$plusargs("late_edge=%d", after))
      after = 1;
    if (!$value$plusargs("late_lateness=%d", lateness))
      lateness = 4;
    if (!$value$plusargs("late_trigger=%d", trigger_bx))
      trigger_bx = 12;
    void'($value$plusargs("flight_first=%d", first_bx));
    void'($value$plusargs("flight_second=%d", second_bx));
    void'($value$plusargs("flight_load=%d", load));
    cycle_limit = cycle + 150000;
    order_start(20, 10, 10, 200, first);
    ro_mode = RO_ALWAYS;
    for (int round = 0; round < 3; round++) begin
      longint      base;
      longint      k;
      longint      second;
      int          fine;
      int          index;
      logic [31:0] wanted[$];

      // Count before the restart, and the late hit
      wanted.delete();
      wait_idle();
      base = now_crossing() + 250;
      while (model.bx_of(base) != 0)
        base++;
      k = model.edge_of(base + 91, round);
      second = model.crossing_of(k) + 8192;
      window_check_from = base - 150;
      stray_check = 1;
      flight_triggers(base - 150, base + first_bx - 45);
      add_trigger(base + first_bx, 0);
      add_trigger(base + second_bx, 2);
      flight_hits(cycle + 4, k - 9, 0, base + first_bx - 20, base + second_bx - 11, load);
      fine = random_range(0, 31);
      add_hit_stamped(2, second + after / 3 - lateness, k + after, fine, 196);
      add_bcr(k);
      wait_until(k + 1);
      $display("bcr_late_new: fc_bcr at edge %0d, phase %0d, %0d events due", k, round, model.events_due());
      wanted.push_back(directed_word(2, second + after / 3 - lateness, fine, 196));

      // New count
      add_trigger(second + trigger_bx, random_range(0, 2));
      flight_hits(k + 3, model.edge_of(second + trigger_bx + 8, 2), 0, 0, -1, 0);

      wait_crossing(second + trigger_bx + 2);
      index = last_trigger();
      wait_event(index);
      for (int j = index - 2; j <= index; j++)
        review_figures($sformatf("bcr_late_new, T %0d", model.triggers[j].bx), j);
      window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      stray_check = 0;
      expect_words(index, wanted);
      for (int j = index - 2; j <= index; j++)
        expect_clean(j);
      expect_drop_count(0);
    end
    wait_idle();
  endtask

  // Offset 10, width 20, latency 10, orbit 200, idle. A trigger at BX T,
  // then fc_bcr at edge k, one to four crossings later in mid-orbit, in
  // phase 0, 1 and 2 over three rounds. Held form: one channel of each
  // group takes a hit on time at each of the edges k - 3 to k, and the
  // first two channels of the group a second one at k - 1 and k (40 hits).
  // Full form: every channel takes one at k - 3, k - 2 and k - 1 in the
  // three rounds (32 hits). The arbiter takes one hit of a group a cycle,
  // so some of them are still in their input buffers at k + 1. The event
  // of BX T must hold them all, none may be counted as dropped, and
  // traffic before the window varies with the seed.
  task automatic bcr_input(bit full);
    string  name;
    longint first;
    longint last_bcr;
    name = full ? "bcr_input_full" : "bcr_input_held";
    cycle_limit = cycle + 100000;
    order_start(10, 20, 10, 200, first);
    ro_mode = RO_ALWAYS;
    last_bcr = cycle;
    for (int round = 0; round < 3; round++) begin
      longint      t;
      longint      k;
      int          gap;
      int          index;
      logic [31:0] wanted[$];

      // Trigger in mid-orbit, at least 600 cycles after the last restart
      wanted.delete();
      wait_idle();
      wait_until(last_bcr + 620);
      t = now_crossing() + 40 + random_range(0, 20);
      while (model.bx_of(t) < 40 || model.bx_of(t) > 150)
        t++;
      gap = random_range(1, 4);
      k = model.edge_of(t + gap, round);
      flight_hits(cycle + 4, model.edge_of(t - 25, 2), 0, 0, -1, 0);
      window_check_from = t;
      stray_check = 1;
      add_trigger(t, random_range(0, 2));

      // Hits around the restart
      for (int c = 0; c < 32; c++) begin
        longint at;
        int     fine;
        at = full ? k - 3 + round : k - 3 + c % 4;
        fine = random_range(0, 15);
        add_hit_at(c, at, fine, 100 + c, 0);
        wanted.push_back({2'b01, 5'(c), 12'(model.bx_of(model.crossing_of(at))), 5'(fine), 8'(100 + c)});
      end
      if (!full)
        for (int c = 0; c < 32; c++)
          if (c % 4 < 2) begin
            longint at;
            int     fine;
            at = k - 1 + c % 4;
            fine = random_range(16, 31);
            add_hit_at(c, at, fine, 140 + c, 0);
            wanted.push_back({2'b01, 5'(c), 12'(model.bx_of(model.crossing_of(at))), 5'(fine), 8'(140 + c)});
          end
      add_bcr(k);
      wait_until(k + 1);
      last_bcr = k;

      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("%s, fc_bcr %0d crossings after T, phase %0d", name, gap, round), index);
      window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      stray_check = 0;
      expect_words(index, wanted);
      expect_event(index, wanted.size(), 6'b000000);
      expect_drop_count(0);
    end
    wait_idle();
  endtask

  // Takes of one group in a stream, from the transfers of its channels.
  // With ch_valid held at 1, ch_ready is 1 after an edge exactly when the
  // channel's input buffer gave up a hit at that edge, and hits leave in
  // the order of their transfer. The group takes the hits of the count
  // before the restart at k one an edge up to edge last_old, none of the
  // new count before edge k + 5 (k + 7 on channels 12 to 31) or before
  // last_old + 1, and from the later of the two one hit an edge again.
  function automatic void check_stream_group(int g, logic [31:0] mask, longint k, longint from, longint to,
                                             output longint last_old, output int last_channel,
                                             output longint first_new);
    longint taken_edge[$];
    longint taken_hit[$];
    int     taken_channel[$];
    longint bound;
    bound = g < 3 ? k + 5 : k + 7;
    for (int c = 4 * g; c < 4 * g + 4; c++) begin
      int pops;
      if (!mask[c] || accept_edges[c].size() == 0)
        continue;
      pops = 0;
      foreach (accept_edges[c][i])
        if (accept_edges[c][i] >= accept_edges[c][0] + 2) begin
          taken_edge.push_back(accept_edges[c][i] - 1);
          taken_hit.push_back(accept_edges[c][pops]);
          taken_channel.push_back(c);
          pops++;
        end
    end

    last_old = k + 1;
    last_channel = -1;
    foreach (taken_edge[i])
      if (taken_hit[i] <= k && taken_edge[i] >= last_old) begin
        last_old = taken_edge[i];
        last_channel = taken_channel[i];
      end
    first_new = last_old + 1 > bound ? last_old + 1 : bound;
    if (last_old > k + 8)
      fail($sformatf("group %0d takes a hit of the count before fc_bcr at edge %0d as late as edge k + %0d", g, k,
                     last_old - k));

    for (longint e = from; e <= to; e++) begin
      int     count;
      int     channel;
      longint hit;
      int     expected;
      count = 0;
      channel = -1;
      hit = -1;
      foreach (taken_edge[i])
        if (taken_edge[i] == e) begin
          count++;
          channel = taken_channel[i];
          hit = taken_hit[i];
        end
      expected = e > last_old && e < first_new ? 0 : 1;
      if (count != expected)
        fail($sformatf("group %0d takes %0d hits at edge k + %0d (fc_bcr at edge %0d), expected %0d: last hit of the count before at k + %0d, first of the new count due at k + %0d",
                       g, count, e - k, k, expected, last_old - k, first_new - k));
      else if (count == 1 && e > k && (hit <= k) != (e <= last_old))
        fail($sformatf("group %0d takes the hit of channel %0d transferred at edge k + %0d at edge k + %0d (fc_bcr at edge %0d), while hits of the count before wait until k + %0d",
                       g, channel, hit - k, e - k, k, last_old - k));
    end
  endfunction

  // Offset 10, width 20, latency 10, orbit 200, idle. A trigger at BX T in
  // mid-orbit, then fc_bcr at edge k, one crossing later. The channels of
  // each round's mask keep a hit at their port at every edge up to k + 24,
  // from edge s on the lowest channel of each group and from s + 1 on the
  // others, so that each group serves its channels in turn from s + 1 and
  // its input buffers are full of hits of both counts at the restart. With
  // every channel sending, each group still holds six hits of the count
  // before at k + 1, and the last of them is on its channel 2 in the first
  // round and on channel 3 in the second. With channels 2 and 3 alone it
  // holds two, and with channel 2 alone none. ch_ready is checked at every
  // edge from s + 2 to k + 20 against the takes of section 3 of the
  // interface description, and the event of T must hold every hit of its
  // window with no flag.
  task automatic bcr_input_stream();
    logic [31:0] masks[4];
    int          lead[4];
    longint      first;
    longint      last_bcr;
    masks = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hCCCC_CCCC, 32'h4444_4444};
    lead = '{12, 13, 12, 12};
    cycle_limit = cycle + 100000;
    order_start(10, 20, 10, 200, first);
    ro_mode = RO_ALWAYS;
    last_bcr = cycle;
    foreach (masks[round]) begin
      longint t;
      longint k;
      longint s;
      longint last_old[8];
      longint first_new[8];
      int     last_channel[8];
      int     index;
      string  text;

      // Trigger in mid-orbit, at least 600 cycles after the last restart
      wait_idle();
      wait_until(last_bcr + 620);
      t = now_crossing() + 10;
      while (model.bx_of(t) < 40 || model.bx_of(t) > 150)
        t++;
      k = model.edge_of(t + 1, round % 3);
      s = k - lead[round];
      window_check_from = t;
      stray_check = 1;
      add_trigger(t, random_range(0, 2));
      for (int c = 0; c < 32; c++) begin
        accept_edges[c].delete();
        stream_start[c] = s + 1;
      end
      for (int g = 0; g < 8; g++) begin
        int lowest;
        lowest = 4 * g;
        while (!masks[round][lowest])
          lowest++;
        stream_start[lowest] = s;
      end
      stream_mask = masks[round];
      stream_until = k + 24;
      add_bcr(k);
      wait_until(k + 1);
      last_bcr = k;

      // Takes around the restart
      wait_until(stream_until + 2);
      stream_mask = 0;
      text = "";
      for (int g = 0; g < 8; g++) begin
        check_stream_group(g, masks[round], k, s + 2, k + 20, last_old[g], last_channel[g], first_new[g]);
        text = {text, $sformatf(" %0d:%0d/%0d", last_channel[g], last_old[g] - k, first_new[g] - k)};
      end
      $display("bcr_input_stream: fc_bcr at edge %0d, channels %08h, last hit before and first after by group (channel:k+/k+)%s",
               k, masks[round], text);

      index = last_trigger();
      wait_event(index);
      review_figures($sformatf("bcr_input_stream, T %0d", model.triggers[index].bx), index);
      window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
      stray_check = 0;
      expect_clean(index);
      expect_drop_count(0);
    end
    wait_idle();
  endtask

  // ==========================================================================
  // Drops at a full buffer across a restart
  // ==========================================================================

  // Hits of one channel accepted from edge from whose time lies in the
  // window of an event first to last. Those that no such event holds go to
  // missed, and the others to held.
  function automatic void channel_misses(int channel, longint from, int first, int last, ref bit missed[int],
                                         ref bit held[int]);
    for (int j = first; j <= last; j++) begin
      logic [31:0] words[$];
      longint      start;
      longint      finish;
      event_port_words(j, words);
      start = model.triggers[j].crossing - model.triggers[j].cfg.offset;
      finish = start + model.triggers[j].cfg.width - 1;
      foreach (model.hits[i]) begin
        bit found;
        if (model.hits[i].channel != channel || model.hits[i].accept_edge < from || model.hits[i].stamp < start ||
            model.hits[i].stamp > finish)
          continue;
        found = 0;
        foreach (words[w])
          if (words[w] == model.hit_word(i))
            found = 1;
        if (found)
          held[i] = 1;
        else
          missed[i] = 1;
      end
    end
    foreach (held[i])
      if (missed.exists(i))
        missed.delete(i);
  endfunction

  // Hits of one channel in the window of an event that it lacks
  function automatic int event_misses(int channel, longint from, int index);
    bit missed[int];
    bit held[int];
    channel_misses(channel, from, index, index, missed, held);
    return missed.size();
  endfunction

  function automatic int channel_accepts(int channel, longint from);
    int count;
    count = 0;
    foreach (model.hits[i])
      if (model.hits[i].channel == channel && model.hits[i].accept_edge >= from)
        count++;
    return count;
  endfunction

  // Offset 40, width 60, latency 10, orbit 3564, count aligned at least
  // 700 cycles before. The stream is held from BX S - 10, and channel 17
  // takes a hit on time at every edge from BX S. The triggers at BX S + 40
  // to S + 49 fill the readout FIFO and channel 17's buffer, and fc_bcr at
  // edge k, phase 0 of BX S + 65, moves the count while their events wait.
  // Channel 17 goes on in the new count up to BX 150, the trigger at BX 70
  // opens the window 30 to 89, and the stream runs again from BX 250. Every
  // event lacks hits of its own count that were dropped at the full
  // buffer, so all eleven must carry the overflow flag.
  task automatic bcr_full_new(int old_start);
    string       name;
    longint      first;
    longint      from;
    longint      base;
    longint      k;
    longint      second;
    int          index;
    int          accepted;
    bit          missed[int];
    bit          held[int];
    logic [31:0] drops;
    name = $sformatf("bcr_full_new_%0d", old_start);
    cycle_limit = cycle + 60000;
    order_start(40, 60, 10, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    from = cycle;

    // Count before the restart
    base = first;
    if (3 * (old_start - 10) < 700)
      base += ORBIT_RESET;
    for (int i = 0; i < 10; i++)
      add_trigger(base + old_start + 40 + i, 0);
    k = model.edge_of(base + old_start + 65, 0);
    add_bcr(k);
    stream_start[17] = model.edge_of(base + old_start, 0);
    stream_until = 64'h7FFF_FFFF_FFFF_FFFF;
    stream_mask = channel_bit(17);
    wait_until(model.edge_of(base + old_start - 10, 0));
    ro_mode = RO_HOLD;
    wait_until(k + 1);
    second = model.crossing_of(k);
    $display("%s: fc_bcr at edge %0d from BX %0d, %0d events due", name, k, old_start + 65, model.events_due());

    // New count
    stream_until = model.edge_of(second + 150, 2);
    add_trigger(second + 70, 0);
    wait_until(model.edge_of(second + 250, 0));
    ro_mode = RO_ALWAYS;
    index = last_trigger();
    wait_event(index);
    stream_mask = 0;

    // Flags of every event, and the drop count against the missing hits
    for (int j = index - 10; j <= index; j++) begin
      int lacking;
      lacking = event_misses(17, from, j);
      review_figures($sformatf("%s, T %0d, %0d hits of channel 17 missing", name, model.triggers[j].bx, lacking), j);
      if (lacking == 0)
        fail($sformatf("event %0d (T %0d) lacks no hit, so channel 17's buffer never filled for it",
                       model.triggers[j].number, model.triggers[j].bx));
      else if (model.triggers[j].flags != 6'b000001)
        fail($sformatf("event %0d (T %0d) lacks %0d hits of channel 17 and has flags %06b, expected 000001",
                       model.triggers[j].number, model.triggers[j].bx, lacking, model.triggers[j].flags));
    end
    channel_misses(17, from, index - 10, index, missed, held);
    accepted = channel_accepts(17, from);
    read_register(ADDR_DROPS, drops);
    $display("%s: channel 17 sent %0d hits, %0d held in events, %0d missing from them, HIT_DROP_COUNT %0d", name,
             accepted, held.size(), missed.size(), drops);
    if (drops < missed.size() || drops > accepted - held.size())
      fail($sformatf("HIT_DROP_COUNT reads %0d, expected %0d to %0d", drops, missed.size(), accepted - held.size()));
    wait_idle();
  endtask

  // Offset 26, width 28, latency 51, orbit 3564. The stream is held from
  // BX 190, and channel 1 and the first channel of groups 1 to 7 take a
  // hit on time at every edge of BX 198 to 225. The trigger at BX 224
  // opens that window, whose 672 hits overfill the readout FIFO, so group
  // 0 still reads it, with its floor at BX 111, when fc_bcr at edge k,
  // phase 0 of BX 300, moves the count. Channel 0 then takes a hit at every
  // edge of BX 24 to 128 of the new count and its buffer fills near BX 67.
  // The triggers at BX 50, 78, 106 and 134 of the new count cover all of
  // those hits, and the stream runs again from BX 200. The event of BX 224
  // lost nothing and must hold all 672 hits with no flag. Every hit of
  // channel 0 missing from the new events was dropped, so the drop count
  // must equal their number. A new event that lacks hits must carry the
  // overflow flag, and one whose window lies clear of the dropped times
  // must not.
  task automatic bcr_full_old();
    longint      first;
    longint      from;
    longint      k;
    longint      second;
    int          old_index;
    int          index;
    longint      low;
    longint      high;
    bit          missed[int];
    bit          held[int];
    logic [31:0] mask;
    cycle_limit = cycle + 40000;
    order_start(26, 28, 51, ORBIT_RESET, first);
    ro_mode = RO_ALWAYS;
    from = cycle;

    // Count before the restart
    mask = 32'h1111_1112;
    add_trigger(first + 224, 0);
    k = model.edge_of(first + 300, 0);
    add_bcr(k);
    for (int c = 0; c < 32; c++)
      stream_start[c] = model.edge_of(first + 198, 0);
    stream_until = model.edge_of(first + 225, 2);
    stream_mask = mask;
    wait_until(model.edge_of(first + 190, 0));
    ro_mode = RO_HOLD;
    wait_until(k + 1);
    old_index = last_trigger();
    second = model.crossing_of(k);
    $display("bcr_full_old: fc_bcr at edge %0d from BX 300, %0d events due", k, model.events_due());

    // New count
    stream_mask = channel_bit(0);
    stream_start[0] = model.edge_of(second + 24, 0);
    stream_until = model.edge_of(second + 128, 2);
    for (int i = 0; i < 4; i++)
      add_trigger(second + 50 + 28 * i, 0);
    wait_until(model.edge_of(second + 200, 0));
    ro_mode = RO_ALWAYS;
    index = last_trigger();
    wait_event(index);
    stream_mask = 0;

    // Event of the count before
    review_figures($sformatf("bcr_full_old, T %0d", model.triggers[old_index].bx), old_index);
    expect_event(old_index, 672, 6'b000000);

    // Events of the new count against the dropped hits of channel 0
    channel_misses(0, from, old_index + 1, index, missed, held);
    low = 64'h7FFF_FFFF_FFFF_FFFF;
    high = -64'sd1000000000;
    foreach (missed[i]) begin
      if (model.hits[i].stamp < low)
        low = model.hits[i].stamp;
      if (model.hits[i].stamp > high)
        high = model.hits[i].stamp;
    end
    $display("bcr_full_old: channel 0 sent %0d hits, %0d held in events, %0d missing from them, BX %0d to %0d",
             channel_accepts(0, from), held.size(), missed.size(), model.bx_of(low), model.bx_of(high));
    if (missed.size() == 0)
      fail("no event lacks a hit of channel 0, so its buffer never filled");
    for (int j = old_index + 1; j <= index; j++) begin
      int     lacking;
      longint start;
      longint finish;
      lacking = event_misses(0, from, j);
      start = model.triggers[j].crossing - model.triggers[j].cfg.offset;
      finish = start + model.triggers[j].cfg.width - 1;
      review_figures($sformatf("bcr_full_old, T %0d, %0d hits of channel 0 missing", model.triggers[j].bx, lacking), j);
      if (model.triggers[j].flags[5:1] != 0)
        fail($sformatf("event %0d (T %0d) has flags %06b, expected no flag but overflow", model.triggers[j].number,
                       model.triggers[j].bx, model.triggers[j].flags));
      else if (lacking > 0 && !model.triggers[j].flags[0])
        fail($sformatf("event %0d (T %0d) lacks %0d hits of channel 0 without the overflow flag",
                       model.triggers[j].number, model.triggers[j].bx, lacking));
      else if ((finish < low || start > high) && model.triggers[j].flags[0])
        fail($sformatf("event %0d (T %0d) has the overflow flag with its window clear of the dropped times",
                       model.triggers[j].number, model.triggers[j].bx));
    end
    expect_drop_count(missed.size());
    wait_idle();
  endtask

  // Common start of the cases below: offset 40, width 40, latency 200, so D
  // is 280, and the given orbit. The trigger at BX 340 opens the window 300
  // to 339, which the first channel of every group but group 3 fills with a
  // hit at every edge while the stream is held. Channels 13 to 15 take 127
  // hits each at BX 339 and channel 12 takes 130. Group 3 passes the first
  // three of channel 12 on to its merge input at once, and the others fill
  // the four buffers and stay unread behind the 840 earlier hits, so group
  // 3 still reads that window when fc_bcr at edge k, phase 0 of BX 560,
  // moves the count. Every hit that group 3 takes in the new count is then
  // dropped.
  task automatic fill_group_three(int orbit, output longint first, output longint k, output int old_index);
    longint old_time;
    order_start(40, 40, 200, orbit, first);
    ro_mode = RO_ALWAYS;
    add_trigger(first + 340, 0);
    k = model.edge_of(first + 560, 0);
    add_bcr(k);
    for (int c = 0; c < 32; c++)
      stream_start[c] = model.edge_of(first + 300, 0);
    stream_until = model.edge_of(first + 339, 2);
    stream_mask = 32'h1111_0111;
    old_time = first + 339;
    for (int i = 0; i < 520; i++) begin
      longint at;
      at = model.edge_of(old_time, 0) + i;
      if (i < 508 || i % 4 == 0)
        add_hit_at(12 + i % 4, at, 31, i % 256, int'(model.crossing_of(at) - old_time));
    end
    wait_until(model.edge_of(first + 250, 0));
    ro_mode = RO_HOLD;
    wait_until(k + 1);
    old_index = last_trigger();
  endtask

  // Drops of group 3 in the new count against the flags of the events from
  // index first to last. The event of the count before must hold all its
  // 1351 hits with no flag, event first must lack exactly one hit of group
  // 3 and carry the overflow flag, and the others must lack none and carry
  // no flag.
  task automatic check_group_three(string name, longint from, int old_index, int first, int last, int drops);
    bit missed[int];
    bit held[int];
    review_figures($sformatf("%s, T %0d", name, model.triggers[old_index].bx), old_index);
    expect_event(old_index, 1351, 6'b000000);
    for (int c = 12; c < 16; c++)
      channel_misses(c, from, first, last, missed, held);
    $display("%s: group 3 sent %0d hits in the new count, %0d held in events, %0d missing from them", name,
             channel_accepts(12, from) + channel_accepts(13, from) + channel_accepts(14, from) +
             channel_accepts(15, from), held.size(), missed.size());
    for (int j = first; j <= last; j++) begin
      int lacking;
      int expected;
      lacking = 0;
      for (int c = 12; c < 16; c++)
        lacking += event_misses(c, from, j);
      expected = j == first ? 1 : 0;
      review_figures($sformatf("%s, T %0d, %0d hits of group 3 missing", name, model.triggers[j].bx, lacking), j);
      if (lacking != expected)
        fail($sformatf("event %0d (T %0d) lacks %0d hits of group 3, expected %0d", model.triggers[j].number,
                       model.triggers[j].bx, lacking, expected));
      else if (model.triggers[j].flags != 6'(expected))
        fail($sformatf("event %0d (T %0d) lacks %0d hits of group 3 and has flags %06b, expected %06b",
                       model.triggers[j].number, model.triggers[j].bx, lacking, model.triggers[j].flags,
                       6'(expected)));
    end
    expect_drop_count(drops);
  endtask

  // Orbit 3360, so the restart floor lies at BX 3072. Group 3 drops 19 hits
  // of the new count, one an edge from k + 7, up to 277 crossings late. They
  // do not arrive in time order, and their times differ from the latest in
  // each of bits 0 to 7. Only the latest, BX 3327, lies in the window 3327
  // to 6 of the trigger at BX 7, which must carry the overflow flag. The
  // window 7 to 46 of the trigger at BX 47 lost nothing.
  task automatic bcr_full_unordered();
    int     drop_channel[19] = '{12, 12, 12, 12, 12, 13, 14, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15};
    int     drop_time[19]    = '{-275, -268, -248, -218, -158, -88, -33, -273, -268, -248, -218, -161, -97, -65,
                                 -49, -41, -37, -35, -34};
    longint first;
    longint k;
    longint second;
    int     old_index;
    cycle_limit = cycle + 40000;
    fill_group_three(3360, first, k, old_index);
    second = model.crossing_of(k);
    $display("bcr_full_unordered: fc_bcr at edge %0d from BX 560, %0d events due", k, model.events_due());

    for (int j = 0; j < 19; j++) begin
      longint at;
      at = k + 7 + j;
      add_hit_at(drop_channel[j], at, 0, 100 + j, int'(model.crossing_of(at) - (second + drop_time[j])));
    end
    add_trigger(second + 7, 0);
    add_trigger(second + 47, 0);
    wait_until(model.edge_of(second + 100, 0));
    ro_mode = RO_ALWAYS;
    wait_event(last_trigger());
    check_group_three("bcr_full_unordered", k + 1, old_index, old_index + 1, old_index + 2, 19);
    wait_idle();
  endtask

  // Orbit 803, so the restart floor lies at BX 515. The readout stays held
  // until the new count reaches BX 514, the last crossing before that
  // floor, and group 3 then drops hits of BX 415, 514 and 425 in that
  // order. Only BX 514 lies in the window 475 to 514 of the trigger at BX
  // 515, which must carry the overflow flag. The window 515 to 554 of the
  // trigger at BX 555 lost nothing.
  task automatic bcr_full_orbit_end();
    longint first;
    longint k;
    longint second;
    int     old_index;
    cycle_limit = cycle + 40000;
    fill_group_three(803, first, k, old_index);
    second = model.crossing_of(k);
    $display("bcr_full_orbit_end: fc_bcr at edge %0d from BX 560, %0d events due", k, model.events_due());

    add_hit_at(12, model.edge_of(second + 514, 0), 0, 100, 99);
    add_hit_at(13, model.edge_of(second + 514, 1), 0, 101, 0);
    add_hit_at(14, model.edge_of(second + 514, 2), 0, 102, 89);
    add_trigger(second + 515, 0);
    add_trigger(second + 555, 0);
    wait_until(model.edge_of(second + 610, 0));
    ro_mode = RO_ALWAYS;
    wait_event(last_trigger());
    check_group_three("bcr_full_orbit_end", k + 1, old_index, old_index + 1, old_index + 2, 3);
    wait_idle();
  endtask

  // ==========================================================================
  // Late hits, idle double errors and expired heads
  // ==========================================================================

  // Hit words of one event as taken at the port, in order
  function automatic void event_port_words(int index, ref logic [31:0] words[$]);
    longint header_edge;
    longint trailer_edge;
    words.delete();
    header_edge = model.triggers[index].header_edge;
    trailer_edge = model.triggers[index].trailer_edge;
    foreach (ro_words[w])
      if (model.word_edges[w] > header_edge && model.word_edges[w] < trailer_edge)
        words.push_back(ro_words[w]);
  endfunction

  // Hit words in time order from the window start, equal times in channel
  // order. Returns the position of the word given, or -1.
  function automatic int check_time_order(int index, logic [31:0] marked);
    logic [31:0] words[$];
    longint      start;
    longint      previous;
    int          position;
    event_port_words(index, words);
    start = model.triggers[index].crossing - model.triggers[index].cfg.offset;
    previous = -1;
    position = -1;
    foreach (words[w]) begin
      longint key;
      key = (longint'(modulo(longint'(words[w][24:13]) - model.bx_of(start), model.triggers[index].cfg.orbit)) << 10) |
            (longint'(words[w][12:8]) << 5) | longint'(words[w][29:25]);
      if (key < previous)
        fail($sformatf("event %0d: hit word %0d (%08h) comes after a later hit (%08h)", model.triggers[index].number, w,
                       words[w], words[w - 1]));
      previous = key;
      if (words[w] == marked)
        position = w;
    end
    return position;
  endfunction

  // Channel 3 drains at its fence after one hit at the window start, then
  // takes a hit of S + 2 kept at a lateness of 54 to 74 while the event's
  // 150 hits on channels 0 to 2 are merged. That hit may be missing from
  // the event, but if it is there it must be in time order.
  task automatic test_late_order();
    longint      first;
    longint      s;
    int          index;
    int          position;
    logic [31:0] marked;
    cycle_limit = cycle + 120000;
    fresh_start(50, 40, 10, first);
    ro_mode = RO_ALWAYS;

    for (int arrival = 56; arrival <= 76; arrival += 4) begin
      wait_idle();
      wait_cycles(30);
      s = now_crossing() + 4;
      for (int k = 0; k < 40; k++)
        add_crossing_hits(s + k, (k + 1) * 150 / 40 - k * 150 / 40, 32'h7);
      add_hit(3, s + 1, 5, 31);
      add_hit_stamped(3, s + 2, model.edge_of(s + arrival, arrival % 3), 6, 32);
      add_trigger(s + 50, 0);
      wait_crossing(s + arrival + 2);
      index = last_trigger();
      wait_event(index);
      marked = {2'b01, 5'd3, 12'(model.bx_of(s + 2)), 5'd6, 8'd32};
      position = check_time_order(index, marked);
      $display("late_order: S + 2 hit taken in crossing S + %0d, event %0d has %0d hits, the late hit at position %0d",
               arrival, model.triggers[index].number, model.triggers[index].hits, position);
    end
    wait_idle();
  endtask

  // A double-error word of group 2 or 6 with time S + 10, read while the
  // group tracks no window, and four triggers two crossings apart whose
  // windows all hold that time. Every one of the four events lacks the hit
  // and must carry the ecc flag.
  task automatic test_ecc_idle_double();
    longint      first;
    longint      s;
    int          index;
    int          groups[2];
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    cycle_limit = cycle + 60000;
    groups = '{2, 6};
    fresh_start(40, 20, 10, first);
    ro_mode = RO_ALWAYS;

    foreach (groups[i]) begin
      int          g;
      int          channel;
      logic [31:0] others;
      g = groups[i];
      channel = 4 * g + 1;
      others = ~(32'hF << (4 * g));
      wait_idle();
      wait_cycles(30);
      read_register(ADDR_ECC_DOUBLE, count_before);
      write_register(ADDR_ECC_INJECT, {25'd0, 3'(g), 4'h3});
      wait_cycles(8);
      s = now_crossing() + 4;
      model.expect_ecc_double(channel);
      add_hit(channel, s + 10, 9, 120 + g);
      for (int k = 0; k < 20; k++)
        add_crossing_hits(s + k * 28 / 20, 1, others);
      for (int k = 0; k < 4; k++)
        add_trigger(s + 40 + 2 * k, k % 3);
      wait_crossing(s + 14);
      read_register(ADDR_ECC_INJECT, data);
      if (data != {25'd0, 3'(g), 4'h2})
        fail($sformatf("ECC_INJECT reads %08h after the corrupted word of group %0d was written", data, g));
      model.ecc_double_min += 1;
      model.ecc_double_max += 4;
      wait_crossing(s + 48);
      index = last_trigger();
      wait_event(index);
      wait_idle();
      read_register(ADDR_ECC_DOUBLE, count_after);
      for (int k = index - 3; k <= index; k++) begin
        $display("ecc_idle_double: group %0d, event %0d, window S + %0d, %0d hits, flags %06b", g,
                 model.triggers[k].number, 2 * (k - index + 3), model.triggers[k].hits, model.triggers[k].flags);
        if (!model.triggers[k].flags[1])
          fail($sformatf("event %0d lacks the hit of S + 10 read with a double error in group %0d, and its ecc flag is clear",
                         model.triggers[k].number, g));
      end
      $display("ecc_idle_double: ECC_DOUBLE_COUNT went from %0d to %0d", count_before, count_after);
      if (count_after < count_before + 1 || count_after > count_before + 4)
        fail($sformatf("ECC_DOUBLE_COUNT went from %0d to %0d over one double error, expected 1 to 4 more",
                       count_before, count_after));
    end
    wait_idle();
  endtask

  // A double-error word of channel 14 with time T - 8, and triggers at
  // the first edge of crossing T and in crossings T + 1 and T + 2, whose
  // windows all hold that time. Group 3 takes no other hit, and twelve hits
  // of the other groups fall in the first window. The word is transferred
  // from 24 edges before the first trigger's edge to 4 after it, one edge
  // later each round, so that its group reads it before, while and after
  // the first window arrives. Each of the three events lacks the hit and
  // must carry the ecc flag, and the word must be counted.
  // +ecc_shift=N runs the round with the transfer N edges after the
  // trigger's edge alone.
  task automatic ecc_idle_read_late();
    longint first;
    int     chosen;
    bit     one_round;
    cycle_limit = cycle + 200000;
    one_round = $value$plusargs("ecc_shift=%d", chosen);
    fresh_start(10, 20, 10, first);
    ro_mode = RO_ALWAYS;

    for (int shift = -24; shift <= 4; shift++) begin
      longint      t;
      longint      at;
      int          index;
      logic [31:0] data;
      logic [31:0] count_before;
      logic [31:0] count_after;
      logic [31:0] drops_before;
      logic [31:0] drops_after;
      if (one_round && shift != chosen)
        continue;

      // Armed injection, nothing pending
      wait_idle();
      wait_cycles(30);
      read_register(ADDR_ECC_DOUBLE, count_before);
      read_register(ADDR_DROPS, drops_before);
      write_register(ADDR_ECC_INJECT, {25'd0, 3'd3, 4'h3});
      wait_cycles(8);

      // Word, other hits and triggers
      t = now_crossing() + 20;
      at = model.edge_of(t, 0) + shift;
      model.expect_ecc_double(14);
      add_hit_stamped(14, t - 8, at, 9, 114);
      for (int k = 0; k < 12; k++)
        add_crossing_hits(t - 10 + k * 20 / 12, 1, ~32'h0000_F000);
      add_trigger(t, 0);
      add_trigger(t + 1, random_range(0, 2));
      add_trigger(t + 2, random_range(0, 2));
      model.ecc_double_min += 1;
      model.ecc_double_max += 4;

      wait_crossing(t + 4);
      read_register(ADDR_ECC_INJECT, data);
      if (data != {25'd0, 3'd3, 4'h2})
        fail($sformatf("ECC_INJECT reads %08h after the corrupted word of group 3 was written", data));
      index = last_trigger();
      wait_event(index);
      wait_idle();
      read_register(ADDR_ECC_DOUBLE, count_after);
      read_register(ADDR_DROPS, drops_after);

      // Every window holds T - 8
      for (int k = index - 2; k <= index; k++) begin
        $display("ecc_idle_read_late: transfer at T %s %0d edges, event %0d, window T - %0d to T + %0d, %0d hits, flags %06b",
                 shift < 0 ? "-" : "+", shift < 0 ? -shift : shift, model.triggers[k].number, 10 - (k - index + 2),
                 9 + (k - index + 2), model.triggers[k].hits, model.triggers[k].flags);
        if (!model.triggers[k].flags[1])
          fail($sformatf("event %0d lacks the hit of T - 8 read with a double error in group 3, transferred %0d edges %s the first trigger's edge, and its ecc flag is clear",
                         model.triggers[k].number, shift < 0 ? -shift : shift, shift < 0 ? "before" : "after"));
      end
      $display("ecc_idle_read_late: ECC_DOUBLE_COUNT went from %0d to %0d, HIT_DROP_COUNT from %0d to %0d",
               count_before, count_after, drops_before, drops_after);
      if (count_after < count_before + 1 || count_after > count_before + 4)
        fail($sformatf("ECC_DOUBLE_COUNT went from %0d to %0d over one double error, expected 1 to 4 more",
                       count_before, count_after));
      if (drops_after != drops_before)
        fail($sformatf("HIT_DROP_COUNT went from %0d to %0d, although no hit was late or met a full buffer",
                       drops_before, drops_after));
    end
    wait_idle();
  endtask

  // Power-up with a reset of three clk edges, after which fc_bcr, hits and
  // triggers follow with the default configuration and no register is
  // written. The registers must read their reset values and no event may
  // carry the incomplete flag, since the offset was never raised.
  task automatic power_up_short_reset();
    longint first;
    int     index;
    cycle_limit = cycle + 60000;
    ro_mode = RO_ALWAYS;
    check_configuration();
    align(first);
    add_event_series(first + 8, 14, 60);
    wait_crossing(first + 8 + 13 * 60 + OFFSET_RESET + 2);
    index = last_trigger();
    wait_event(index);
    wait_idle();
    check_configuration();
    for (int k = 0; k <= index; k++) begin
      $display("power_up_short_reset: event %0d, trigger at BX %0d, %0d hits, flags %06b", model.triggers[k].number,
               model.triggers[k].bx, model.triggers[k].hits, model.triggers[k].flags);
      if (model.triggers[k].flags[4])
        fail($sformatf("event %0d (T %0d) carries the incomplete flag after a power-up with WINDOW_OFFSET at its reset value",
                       model.triggers[k].number, model.triggers[k].bx));
    end
  endtask

  // N hits of S - 1 on channel 0 sent in the ten crossings before the
  // trigger, then four hits of the window behind them, with nothing
  // pending. The idle threshold passes S - 1 only with the window, so every
  // one of those heads is discarded after it arrives. The window hits come
  // after end + latency + 1 and may be missing, but the case needs one of
  // them to measure the first hit. With moved set, one fc_bcr moves the
  // count 700 to 760 cycles before the first trigger, which flips the
  // epoch bit that the stored words carry, and each event must also be
  // free of flags and strays.
  task automatic test_first_hit_expired(bit moved = 0);
    string  name;
    longint first;
    longint t;
    longint s;
    longint from;
    int     expired;
    int     spacing;
    int     index;
    int     cycles;
    name = moved ? "first_hit_expired_moved" : "first_hit_expired";
    if (!$value$plusargs("expired=%d", expired))
      expired = 8;
    cycle_limit = cycle + 60000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    // Count moved, then idle
    if (moved) begin
      longint k;
      int     phase;
      phase = random_range(1, 2);
      k = cycle + 20;
      while (model.phase_of(k) != phase)
        k++;
      add_bcr(k);
      wait_until(k + 700 + random_range(0, 60));
      $display("%s: fc_bcr at edge %0d, from BX %0d", name, k, model.bx_of(model.crossing_of(k - 1)));
      window_check_from = now_crossing();
      stray_check = 1;
    end

    for (int phase = 0; phase < 3; phase++) begin
      int fine;
      wait_idle();
      wait_cycles(60);
      t = now_crossing() + 16;
      s = t - model.regs.offset;
      from = model.edge_of(t - 10, 0);
      spacing = 30 / (expired + 4);
      fine = moved ? random_range(0, 31 - expired % 32) : 0;
      for (int k = 0; k < expired; k++)
        add_hit_stamped(0, s - 1, from + k * spacing, (fine + k) % 32, 10 + k);
      for (int k = 0; k < 4; k++)
        add_hit_stamped(0, s + k, from + (expired + k) * spacing, moved ? random_range(0, 31) : 2, 40 + k);
      add_trigger(t, phase);
      wait_crossing(t + 6);
      index = last_trigger();
      wait_event(index);
      cycles = model.triggers[index].hits > 0 ? first_hit_cycles(index) : -1;
      $display("%s: %0d expired heads, trigger in phase %0d, %0d hits, flags %06b, first hit %0d cycles",
               name, expired, phase, model.triggers[index].hits, model.triggers[index].flags, cycles);
      if (model.triggers[index].hits == 0)
        fail($sformatf("event %0d has none of its four hits, so the first hit is not measured", model.triggers[index].number));
      else if (cycles > 13)
        fail($sformatf("first hit of event %0d written %0d cycles after its trigger with %0d expired heads, the limit is 13",
                       model.triggers[index].number, cycles, expired));
      if (moved && model.triggers[index].flags != 0)
        fail($sformatf("event %0d has flags %06b, expected none", model.triggers[index].number,
                       model.triggers[index].flags));
    end
    window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    stray_check = 0;
    wait_idle();
  endtask

  // The most expired heads that a group can hold for a trigger with
  // nothing pending: with offset 200 each channel of group 0 fills its 127
  // entries with hits of S - 1, all within the hit latency, and one hit of
  // the window on each of S to S + 3 comes on time on channel 4.
  task automatic test_first_hit_expired_full();
    longint first;
    longint t;
    longint s;
    longint from;
    longint last;
    int     index;
    int     cycles;
    cycle_limit = cycle + 60000;
    fresh_start(200, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    wait_idle();
    wait_cycles(60);
    t = now_crossing() + 208;
    s = t - 200;
    from = model.edge_of(s - 1, 0);
    last = model.edge_of(t, 0) - 1;
    for (int c = 0; c < 4; c++) begin
      int k;
      k = 0;
      for (longint at = from + c; at <= last && k < CAPACITY; at += 4) begin
        add_hit_stamped(c, s - 1, at, k * 31 / CAPACITY, 1 + k);
        k++;
      end
    end
    for (int k = 0; k < 4; k++)
      add_hit(4, s + k, 2, 40 + k);
    add_trigger(t, 0);
    wait_crossing(t + 6);
    index = last_trigger();
    wait_event(index);
    cycles = model.triggers[index].hits > 0 ? first_hit_cycles(index) : -1;
    $display("first_hit_expired_full: %0d expired heads in group 0, %0d hits, flags %06b, first hit %0d cycles",
             4 * CAPACITY, model.triggers[index].hits, model.triggers[index].flags, cycles);
    expect_event(index, 4, 6'b000000);
    if (cycles > 13)
      fail($sformatf("first hit of event %0d written %0d cycles after its trigger behind %0d expired heads, the limit is 13",
                     model.triggers[index].number, cycles, 4 * CAPACITY));
    wait_idle();
  endtask

  // First hit with a run of expired heads of one time on every channel of
  // every group, and two hits of the window behind the run on one channel
  // of each group. Every group must skip its four runs before the merge can
  // pass the earliest hit.
  task automatic expired_runs_every_group();
    longint first;
    longint t;
    longint s;
    longint from;
    int     expired;
    int     index;
    int     cycles;
    if (!$value$plusargs("expired=%d", expired))
      expired = 8;
    cycle_limit = cycle + 60000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    for (int phase = 0; phase < 3; phase++) begin
      wait_idle();
      wait_cycles(60);
      t = now_crossing() + 45;
      s = t - model.regs.offset;
      from = model.edge_of(t - 40, 0);

      // Four channels of a group share one write a cycle
      for (int c = 0; c < 32; c++) begin
        int lead;
        lead = (c % 4 == (c / 4) % 4) ? 2 : 0;
        for (int k = 0; k < expired; k++)
          add_hit_stamped(c, s - 1, from + (c % 4) + 8 * k, k % 32, 10 + k);
        for (int k = 0; k < lead; k++)
          add_hit_stamped(c, s + k, from + (c % 4) + 8 * (expired + k), 3 + c % 4, 60 + c);
      end
      add_trigger(t, phase);
      wait_crossing(t + 6);
      index = last_trigger();
      wait_event(index);
      cycles = model.triggers[index].hits > 0 ? first_hit_cycles(index) : -1;
      $display("expired_runs_every_group: %0d expired heads a channel, trigger in phase %0d, %0d hits, flags %06b, first hit %0d cycles",
               expired, phase, model.triggers[index].hits, model.triggers[index].flags, cycles);
      expect_event(index, 16, 6'b000000);
      if (cycles > 13)
        fail($sformatf("first hit of event %0d written %0d cycles after its trigger behind runs of %0d expired heads on every channel, the limit is 13",
                       model.triggers[index].number, cycles, expired));
    end
    wait_idle();
  endtask

  // An AXI reset with every request toggle of slow control at 1 returns the
  // toggles to 0. The core must not take that as a counter clear, an upset
  // or an ECC injection, so the counters and the next event stay as before.
  task automatic axi_reset_toggles();
    longint first;
    longint h;
    longint r;
    int     index;
    cycle_limit = cycle + 40000;
    fresh_start(OFFSET_RESET, WIDTH_RESET, LATENCY_RESET, first);
    ro_mode = RO_ALWAYS;

    // Toggles to 1
    write_register(ADDR_CLEAR, 1);
    wait_cycles(20);
    write_register(ADDR_UPSET_INJECT, 1);
    wait_cycles(20);

    // Counted traffic
    h = now_crossing() + 4;
    add_noise(h, h + 60, 32'hFFFF_FFFF, 1);
    add_trigger(h + 50, 0);
    add_trigger(h + 56, 1);
    wait_crossing(h + 64);
    wait_idle();
    check_counters();

    // Reset in mid-traffic, with the ECC request toggle also at 1. The
    // injection corrupts the first word that the noise writes into group 1,
    // which is read and corrected once or, after rewinds, a few times.
    write_register(ADDR_ECC_INJECT, 32'h1 | (32'h1 << 4));
    model.ecc_single_min += 1;
    model.ecc_single_max += 4;
    wait_cycles(60);
    h = now_crossing() + 4;
    add_noise(h, h + 90, 32'hFFFF_FFFF, 1);
    add_trigger(h + 45, 2);
    add_trigger(h + 85, 0);
    wait_crossing(h + 30);
    axi_reset(4, r);
    wait_crossing(h + 95);
    wait_idle();
    for (index = last_trigger() - 1; index <= last_trigger(); index++)
      if (model.triggers[index].flags != 0)
        fail($sformatf("event %0d after the AXI reset has flags %06b", model.triggers[index].number,
                       model.triggers[index].flags));
    check_counters();
  endtask

  // A window held by the stream for more than half an orbit leaves every
  // floor young. With an orbit of 2400, event A starts at S, BX 1200, and
  // has 960 hits on the even channels, so every group holds the floor of A
  // at BX 1116 while the stream is held. Channels 9 and 21 then take a hit
  // in every crossing from S + 1290 to S + 1300, 1374 to 1384 crossings
  // after that floor and far short of L - 6. All of them must reach event
  // B, and no hit may be dropped.
  task automatic held_floor_young();
    longint first;
    longint s;
    int     index;
    cycle_limit = cycle + 60000;
    order_start(1, 60, 16, 2400, first);
    ro_mode = RO_HOLD;
    s = first + 1200;

    for (longint x = s; x < s + 60; x++)
      for (int c = 0; c < 32; c += 2)
        add_hit_at(c, model.edge_of(x, 0), c, 1);
    add_trigger(s + 1, 0);
    for (int i = 0; i <= 10; i++) begin
      add_hit_at(9, model.edge_of(s + 1290 + i, 0), 9, 100 + i);
      add_hit_at(21, model.edge_of(s + 1290 + i, 0), 21, 200 + i);
    end
    add_trigger(s + 1291, 0);

    wait_until(model.edge_of(s + 1305, 0) - 1);
    ro_mode = RO_ALWAYS;
    index = last_trigger();
    wait_event(index);
    wait_idle();
    $display("held floor: events of %0d and %0d hits, flags %06b and %06b", model.triggers[index - 1].hits,
             model.triggers[index].hits, model.triggers[index - 1].flags, model.triggers[index].flags);
    expect_event(index - 1, 960, 6'b000000);
    expect_event(index, 22, 6'b000000);
    expect_drop_count(0);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int seed;
    model = new();
    model.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    idle_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    cycle_limit = 200000;
    if (!$value$plusargs("trace_from=%d", trace_from))
      trace_from = -1;
    // The overlap run always carries the heavier load on the lagging
    // channels, which is the one that showed the rewind and idle-cycle misses
    heavy_overlap = 1;
    if (!$value$plusargs("trace_to=%d", trace_to))
      trace_to = -1;
    ro_mode = RO_ALWAYS;
    ro_percent = 100;
    withdraw = 0;
    load_base = -1;
    stream_mask = 0;
    stream_until = 0;
    upset_armed = 0;
    upset_done = 0;
    last_scheduled = 0;
    measure_from = 0;
    measure_until = 0;
    measured_words = 0;
    window_check_from = 64'h7FFF_FFFF_FFFF_FFFF;
    stray_check = 0;
    previous_valid = 0;
    previous_ready = 0;
    previous_data = 0;
    for (int c = 0; c < 32; c++) begin
      channel_stamp[c] = 0;
      last_accept[c] = 0;
    end
    clear_stimulus();
    withdraw = 0;
    reset_accept_counts();
    if (short_power_up())
      power_up_short();
    else
      power_up();
    if ($test$plusargs("dump_registers"))
      dump_registers();
    // Tests separated by commas run one after the other
    begin
      string part;
      part = "";
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(part, seed);
          part = "";
        end
        else begin
          part = {part, string'(test_name[i])};
        end
    end
    finish_test();
  end

  task automatic run_test(string name, int seed);
    case (name)
      "workload":          test_workload();
      "merge":             test_merge();
      "orbit":             test_orbit();
      "idle_edge":         test_idle_edge();
      "config":            test_config();
      "reset_axi":         test_reset_axi();
      "reset_core":        test_reset_core();
      "overflow":          test_overflow();
      "overlap":           test_overlap();
      "errors":            test_errors();
      "backpressure":      test_backpressure();
      "random":            test_random(seed);
      "first_hit_discard": test_first_hit_discard();
      "ecc_double_head":   test_ecc_double_head();
      "rewind_refill":     test_rewind_refill();
      "orbit_backlog":     test_orbit_backlog();
      "orbit_bound":       orbit_bound();
      "overlap_start":     overlap_start();
      "orbit_change":      orbit_change();
      "ecc_single_group":  test_ecc_single_group();
      "refill_order":      test_refill_order();
      "floor_rewind":      test_floor_rewind();
      "first_hit_refill":  test_first_hit_refill();
      "dr19_late_expired": test_dr19_late_expired();
      "dr19_two_expired":  test_dr19_two_expired();
      "upset":             test_upset();
      "hit_too_new":       test_hit_too_new();
      "hit_too_new_middle": test_hit_too_new(21);
      "hit_late":          test_hit_late();
      "mutant_mark_stale": test_mutant_mark_stale(1);
      "mutant_mark_stale_two_heads": test_mutant_mark_stale(2);
      "mutant_axi_sync":   test_mutant_axi_sync();
      "mutant_orbit_leftover": test_mutant_orbit_leftover();
      "mutant_discard_in_time": test_mutant_discard_in_time();
      "discard_in_time_channel26": test_mutant_discard_in_time(26, 4);
      "hit_too_new_moved": test_hit_too_new_moved();
      "hit_bound_lowered": test_hit_bound_lowered();
      "hit_unaligned":     test_hit_unaligned();
      "hit_bound_raised":  test_hit_bound_raised();
      "hit_first_bcr":     test_hit_first_bcr();
      "hit_same_sum":      test_hit_same_sum();
      "review21_late_bound":   review21_late_bound();
      "review21_offset_zero":  review21_offset_zero();
      "review21_top_bound":    review21_top_bound();
      "review21_realign":      review21_realign();
      "review21_first_bcr":    review21_first_bcr();
      "review21_lowered_sum":  review21_lowered_sum();
      "review21_keep_sum":     review21_keep_sum();
      "review21_aged_edges":   review21_aged_edges();
      "review21_full_too_new": review21_full_too_new();
      "review21_core_reset":   review21_core_reset();
      "review21_first_hit":    review21_first_hit();
      "review21_aligned_write": review21_aligned_write();
      "review21_raise_between": review21_raise_between();
      "review21_raised_sum":   review21_raised_sum();
      "review21_wrapped_close": review21_wrapped_close();
      "review21_discard":      review21_discard();
      "review21_axi_reset":    review21_axi_reset();
      "review45_floor_lag": review45_floor_lag();
      "review45_first_hit": review45_first_hit();
      "review45_rewind_gap": review45_rewind_gap();
      "review45_idle_edge": review45_idle_edge();
      "review45_full_buffer": review45_full_buffer();
      "review45_reset":     review45_reset();
      "review45_double_error": review45_double_error();
      "review45_idle_floor": review45_idle_floor();
      "review6_first_hit":        review6_first_hit();
      "review6_rewind_pair":      review6_rewind_pair();
      "review6_rewind_gap":       review6_rewind_gap();
      "review6_discard_edge":     review6_discard_edge();
      "review6_full_buffer":      review6_full_buffer();
      "review6_core_reset":       review6_core_reset();
      "review6_fast_reset":       review6_fast_reset();
      "review6_orbit_marks":      review6_orbit_marks();
      "review6_realign_flight":   review6_realign_flight();
      "review6_realign_early":    review6_realign_early();
      "review6_load_flight":      review6_load_flight();
      "review6_pending_order":   review6_pending_order();
      "review6_wrapped_sweep":    review6_wrapped_sweep();
      "review19_first_hit":       review19_first_hit();
      "review19_rewind_gap":      review19_rewind("review19_rewind_gap", 40, 4);
      "review19_rewind_ontime":   review19_rewind("review19_rewind_ontime", 50, 30);
      "review19_discard_sweep":   review19_discard_sweep();
      "review19_full_buffer":     review19_full_buffer();
      "review19_reset":           review19_reset();
      "review19_bcr_move":        review19_move("review19_bcr_move", 63, 68);
      "late_order":               test_late_order();
      "ecc_idle_double":          test_ecc_idle_double();
      "first_hit_expired":        test_first_hit_expired();
      "first_hit_expired_moved":  test_first_hit_expired(1);
      "first_hit_expired_full":   test_first_hit_expired_full();
      "review19_bcr_guard":       review19_move("review19_bcr_guard", 64, 64);
      "review19_load_phase":      review19_load_phase();
      "expiry_held":              expiry_held(0, 21, 0, 189);
      "expiry_held_offset":       expiry_held(30, 12, 10, 200);
      "raise_held":               raise_held();
      "raise_alone":              raise_alone();
      "reset_late_hit":           reset_late_hit();
      "reset_aligned_write":      reset_aligned_write();
      "bcr_move_ontime":          bcr_move_ontime();
      "bcr_flight_new":           bcr_flight("bcr_flight_new", 10, 20, 10, 200, 69, 78, 87, 0);
      "bcr_flight_new_offset":    bcr_flight("bcr_flight_new_offset", 20, 10, 10, 200, 44, 50, 53, 0);
      "bcr_flight_idle":          bcr_flight_idle(82, 87, 0);
      "bcr_late_new":             bcr_late_new(84, 88, 0);
      "bcr_input_held":           bcr_input(0);
      "bcr_input_full":           bcr_input(1);
      "bcr_input_stream":         bcr_input_stream();
      "bcr_full_new_30":          bcr_full_new(30);
      "bcr_full_new_120":         bcr_full_new(120);
      "bcr_full_new_200":         bcr_full_new(200);
      "bcr_full_new_400":         bcr_full_new(400);
      "bcr_full_old":             bcr_full_old();
      "bcr_full_unordered":       bcr_full_unordered();
      "bcr_full_orbit_end":       bcr_full_orbit_end();
      "ecc_idle_read_late":       ecc_idle_read_late();
      "power_up_short_reset":     power_up_short_reset();
      "expired_runs_every_group": expired_runs_every_group();
      "axi_reset_toggles":        axi_reset_toggles();
      "held_floor_young":         held_floor_young();
      default:             fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
