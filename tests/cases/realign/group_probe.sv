// ============================================================================
// group_probe.sv       Floor, admission and heads of one group
// ============================================================================

module realign_group_probe #(
  parameter int GROUP = 0
) ();
  longint from;
  longint to;
  int     chosen;

  initial begin
    if (!$value$plusargs("probe_from=%d", from)) from = -1;
    if (!$value$plusargs("probe_to=%d", to)) to = -1;
    if (!$value$plusargs("probe_group=%d", chosen)) chosen = -1;
  end

  always @(posedge cursa_evb_tb.clk)
    if (GROUP == chosen && cursa_evb_tb.cycle >= from && cursa_evb_tb.cycle <= to)
      $display("group %0d %0d: bx %0d | al %b%b floor %0d load %b idle %b thr %0d tfloor %0d track %b clean %b disc %b pres %b | hd %0d %0d %0d %0d | wp %0d %0d %0d %0d rp %0d %0d %0d %0d | st %0d low %0d top %0d wrap %b admit %b | enc %b/%b kind %b time %0d al %b",
        GROUP, cursa_evb_tb.cycle, cursa_evb_tb.dut.u_trigger.bx,
        u_matcher.aligned_q, u_matcher.aligned_qq, u_matcher.floor, u_matcher.floor_load, u_matcher.floor_idle,
        u_matcher.threshold_q, u_matcher.threshold_floor, u_matcher.tracking, u_matcher.clean,
        u_matcher.discard_wanted, u_matcher.present,
        u_matcher.hit[0][24:13], u_matcher.hit[1][24:13], u_matcher.hit[2][24:13], u_matcher.hit[3][24:13],
        u_write.write_pointer[0], u_write.write_pointer[1], u_write.write_pointer[2], u_write.write_pointer[3],
        u_matcher.held_pointer[0], u_matcher.held_pointer[1], u_matcher.held_pointer[2], u_matcher.held_pointer[3],
        u_admission.state, u_write.admit_low, u_write.admit_top, u_write.admit_wrap, u_write.admit_aligned,
        u_write.encode_write, u_write.encode_drop, u_write.encode_kind, u_write.encode_hit[24:13],
        u_write.encode_aligned);
endmodule

bind cursa_group realign_group_probe #(.GROUP(GROUP)) u_group_probe ();
