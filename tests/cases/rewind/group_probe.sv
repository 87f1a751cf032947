// ============================================================================
// group_probe.sv       Select, fetch, floor and admission trace of a group
// ============================================================================

// One line a cycle for the group named by +probe_group, from +probe_from to
// +probe_to. Per-channel fields are printed channel 3 first, as a vector.
`define GROUP_TRACE(N) \
  always @(posedge cursa_evb_tb.clk) \
    if (group == N && cursa_evb_tb.cycle >= from && cursa_evb_tb.cycle <= to) \
      $display("g%0d %0d: bx %0d act %b bus %b hold %b %0d st %b prep %b %b rdy %b done %b send %b close %b cred %0d | pres %b keep %b inwin %b early %b stale %b disc %b safe %b after %b unread %b drain %b fetched %b | held %0d %0d %0d %0d fl %0d %0d %0d %0d rp %0d %0d %0d %0d wp %0d %0d %0d %0d | rd %b %0d.%0d | floor %0d thr %0d load %b clean %b | adm %b age %0d low %0d top %0d | t %0d %0d %0d %0d mk %b %0d %0d %0d %0d fu %b | out %b%b", \
        N, cursa_evb_tb.cycle, cursa_evb_tb.dut.u_trigger.bx, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.active, cursa_evb_tb.dut.u_group_``N.u_matcher.bus_valid, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.holding, cursa_evb_tb.dut.u_group_``N.u_matcher.hold_count, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.start_next, cursa_evb_tb.dut.u_group_``N.u_matcher.prepared, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.prepared_channel, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.ready, cursa_evb_tb.dut.u_group_``N.u_matcher.done, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.send_hit, cursa_evb_tb.dut.u_group_``N.u_matcher.close, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.credits, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.present, cursa_evb_tb.dut.u_group_``N.u_matcher.keep, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.in_window, cursa_evb_tb.dut.u_group_``N.u_matcher.early, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.stale, cursa_evb_tb.dut.u_group_``N.u_matcher.discard_wanted, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.safe, cursa_evb_tb.dut.u_group_``N.u_matcher.head_after, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.unread, cursa_evb_tb.dut.u_group_``N.u_matcher.drained, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.fetched, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.held_count[0], cursa_evb_tb.dut.u_group_``N.u_matcher.held_count[1], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.held_count[2], cursa_evb_tb.dut.u_group_``N.u_matcher.held_count[3], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.in_flight[0], cursa_evb_tb.dut.u_group_``N.u_matcher.in_flight[1], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.in_flight[2], cursa_evb_tb.dut.u_group_``N.u_matcher.in_flight[3], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.held_pointer[0], cursa_evb_tb.dut.u_group_``N.u_matcher.held_pointer[1], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.held_pointer[2], cursa_evb_tb.dut.u_group_``N.u_matcher.held_pointer[3], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.write_pointer_q[0], cursa_evb_tb.dut.u_group_``N.u_matcher.write_pointer_q[1], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.write_pointer_q[2], cursa_evb_tb.dut.u_group_``N.u_matcher.write_pointer_q[3], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.read_en, cursa_evb_tb.dut.u_group_``N.u_matcher.read_addr[8:7], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.read_addr[6:0], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.floor, cursa_evb_tb.dut.u_group_``N.u_matcher.threshold_q, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.floor_load, cursa_evb_tb.dut.u_group_``N.u_matcher.clean, \
        cursa_evb_tb.dut.u_group_``N.u_admission.state, cursa_evb_tb.dut.u_group_``N.u_admission.difference, \
        cursa_evb_tb.dut.u_group_``N.u_admission.group_low, cursa_evb_tb.dut.u_group_``N.u_admission.group_top, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.hit[0][24:13], cursa_evb_tb.dut.u_group_``N.u_matcher.hit[1][24:13], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.hit[2][24:13], cursa_evb_tb.dut.u_group_``N.u_matcher.hit[3][24:13], \
        {cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[3].u_channel.mark_set[1], cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[2].u_channel.mark_set[1], \
         cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[1].u_channel.mark_set[1], cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[0].u_channel.mark_set[1]}, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[0].u_channel.mark[1], cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[1].u_channel.mark[1], \
        cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[2].u_channel.mark[1], cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[3].u_channel.mark[1], \
        {cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[3].u_channel.future_set, cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[2].u_channel.future_set, \
         cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[1].u_channel.future_set, cursa_evb_tb.dut.u_group_``N.u_matcher.g_channel[0].u_channel.future_set}, \
        cursa_evb_tb.dut.u_group_``N.u_matcher.out_valid, cursa_evb_tb.dut.u_group_``N.u_matcher.out_end);

module rewind_group_probe;
  longint from;
  longint to;
  int     group;
  initial begin
    if (!$value$plusargs("probe_from=%d", from)) from = -1;
    if (!$value$plusargs("probe_to=%d", to)) to = -1;
    if (!$value$plusargs("probe_group=%d", group)) group = -1;
  end
  `GROUP_TRACE(0)
  `GROUP_TRACE(1)
  `GROUP_TRACE(2)
  `GROUP_TRACE(3)
  `GROUP_TRACE(4)
  `GROUP_TRACE(5)
  `GROUP_TRACE(6)
  `GROUP_TRACE(7)
endmodule
bind cursa_evb_tb rewind_group_probe u_group_probe ();
