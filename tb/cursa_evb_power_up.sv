// ============================================================================
// cursa_evb_power_up.sv  Power-up contents of unreset flip-flops
// ============================================================================

// The simulator starts every flip-flop at 0. For the short power-up run the
// configuration registers instead come up holding arbitrary contents, and
// the flip-flops without a reset (the two level stages of the AXI reset
// synchronizer and the core's two stages of registers_valid) come up
// reading 1. The offset is drawn above its reset value, and is 711
// with seed 1.
module cursa_evb_power_up;

  function automatic int drawn(int seed, int salt, int low, int high);
    longint unsigned state;
    state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3) ^ longint'(salt);
    repeat (3) begin
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
    end
    return low + int'(state % longint'(high - low + 1));
  endfunction

  task automatic uncleared_power_up(int seed);
    cursa_evb_tb.dut.u_slow_control.cfg_offset  = 10'(seed == 1 ? 711 : drawn(seed, 1, 41, 1023));
    cursa_evb_tb.dut.u_slow_control.cfg_width   = 8'(drawn(seed, 2, 0, 255));
    cursa_evb_tb.dut.u_slow_control.cfg_latency = 8'(drawn(seed, 3, 0, 255));
    cursa_evb_tb.dut.u_slow_control.cfg_orbit   = 12'(drawn(seed, 4, 0, 4095));
    cursa_evb_tb.dut.u_axi_reset.level_1        = 1'b1;
    cursa_evb_tb.dut.u_axi_reset.level_2        = 1'b1;
    cursa_evb_tb.dut.u_valid_sync.stage_1       = 1'b1;
    cursa_evb_tb.dut.u_valid_sync.q             = 1'b1;
    cursa_evb_tb.power_up_loaded = 1;
    $display("power-up contents: WINDOW_OFFSET %0d, WINDOW_WIDTH %0d, HIT_LATENCY %0d, ORBIT_LENGTH %0d, stages without reset 1",
             cursa_evb_tb.dut.u_slow_control.cfg_offset, cursa_evb_tb.dut.u_slow_control.cfg_width,
             cursa_evb_tb.dut.u_slow_control.cfg_latency, cursa_evb_tb.dut.u_slow_control.cfg_orbit);
  endtask

  // Loaded at time 0, before the resets fall at 1 ns
  initial begin
    string tests;
    int    seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("test=%s", tests) && tests.substr(0, 19) == "power_up_short_reset")
      uncleared_power_up(seed);
  end

endmodule

bind cursa_evb_tb cursa_evb_power_up u_power_up ();
