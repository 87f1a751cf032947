// ============================================================================
// select_probe.sv      Group 1 select and prefetch trace for review19
// ============================================================================

module review19_select_probe;
  longint from;
  longint to;
  initial begin
    if (!$value$plusargs("probe_from=%d", from)) from = -1;
    if (!$value$plusargs("probe_to=%d", to)) to = -1;
  end
  always @(posedge cursa_evb_tb.clk)
    if (cursa_evb_tb.cycle >= from && cursa_evb_tb.cycle <= to)
      $display("select %0d: track %b bus %b present %b keep %b inwin %b cand %b ready %b all %b done %b prep %b credit %b send %b close %b disc %b unread %b held %0d %0d %0d %0d ro %b%b",
        cursa_evb_tb.cycle, cursa_evb_tb.dut.u_group_1.u_matcher.tracking, cursa_evb_tb.dut.u_group_1.u_matcher.bus_valid,
        cursa_evb_tb.dut.u_group_1.u_matcher.present, cursa_evb_tb.dut.u_group_1.u_matcher.keep,
        cursa_evb_tb.dut.u_group_1.u_matcher.in_window, cursa_evb_tb.dut.u_group_1.u_matcher.candidate,
        cursa_evb_tb.dut.u_group_1.u_matcher.ready, cursa_evb_tb.dut.u_group_1.u_matcher.ready_all,
        cursa_evb_tb.dut.u_group_1.u_matcher.done_all, cursa_evb_tb.dut.u_group_1.u_matcher.prepared,
        cursa_evb_tb.dut.u_group_1.u_matcher.credit_next, cursa_evb_tb.dut.u_group_1.u_matcher.send_hit,
        cursa_evb_tb.dut.u_group_1.u_matcher.close, cursa_evb_tb.dut.u_group_1.u_matcher.discard_wanted,
        cursa_evb_tb.dut.u_group_1.u_matcher.unread,
        cursa_evb_tb.dut.u_group_1.u_matcher.held_count[0], cursa_evb_tb.dut.u_group_1.u_matcher.held_count[1],
        cursa_evb_tb.dut.u_group_1.u_matcher.held_count[2], cursa_evb_tb.dut.u_group_1.u_matcher.held_count[3],
        cursa_evb_tb.ro_valid, cursa_evb_tb.ro_ready);
endmodule
bind cursa_evb_tb review19_select_probe u_select_probe ();
