// ============================================================================
// floor_probe.sv       Trigger unit and group 0 floor trace for review19
// ============================================================================

module review19_floor_probe;
  longint from;
  longint to;
  initial begin
    if (!$value$plusargs("probe_from=%d", from)) from = -1;
    if (!$value$plusargs("probe_to=%d", to)) to = -1;
  end
  always @(posedge cursa_evb_tb.clk)
    if (cursa_evb_tb.cycle >= from && cursa_evb_tb.cycle <= to)
      $display("probe %0d: bx %0d phase %0d bcr_pin %b early %b thr %0d ifloor %0d | g0 thr_q %0d thr_floor %0d floor %0d load %b clean %b disc %b present %b | low %0d top %0d wrap %b",
        cursa_evb_tb.cycle, cursa_evb_tb.dut.u_trigger.bx, cursa_evb_tb.dut.u_trigger.phase,
        cursa_evb_tb.dut.u_trigger.bcr_pin, cursa_evb_tb.dut.u_trigger.threshold_early,
        cursa_evb_tb.dut.u_trigger.idle_threshold, cursa_evb_tb.dut.u_trigger.idle_floor,
        cursa_evb_tb.dut.u_group_0.u_matcher.threshold_q, cursa_evb_tb.dut.u_group_0.u_matcher.threshold_floor,
        cursa_evb_tb.dut.u_group_0.u_matcher.floor, cursa_evb_tb.dut.u_group_0.u_matcher.floor_load,
        cursa_evb_tb.dut.u_group_0.u_matcher.clean, cursa_evb_tb.dut.u_group_0.u_matcher.discard_wanted,
        cursa_evb_tb.dut.u_group_0.u_matcher.present,
        cursa_evb_tb.dut.u_group_0.u_admission.group_low, cursa_evb_tb.dut.u_group_0.u_admission.group_top,
        cursa_evb_tb.dut.u_group_0.u_admission.group_wrap);
endmodule
bind cursa_evb_tb review19_floor_probe u_floor_probe ();
