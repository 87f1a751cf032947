// ============================================================================
// write_probe.sv       Aligned bit and admission at two arbiters
// ============================================================================

module realign_write_probe;
  longint from;
  longint to;

  initial begin
    if (!$value$plusargs("probe_from=%d", from)) from = -1;
    if (!$value$plusargs("probe_to=%d", to)) to = -1;
  end

  always @(posedge cursa_evb_tb.clk)
    if (cursa_evb_tb.cycle >= from && cursa_evb_tb.cycle <= to)
      $display("probe %0d: bcr %b pin %b bx %0d aligned %b | g0 bus %b pop %b enc %b/%b al %b admit %b low %0d top %0d aged %b | g3 bus %b pop %b enc %b/%b al %b admit %b low %0d top %0d aged %b",
        cursa_evb_tb.cycle, cursa_evb_tb.fc_bcr, cursa_evb_tb.dut.u_trigger.bcr_pin, cursa_evb_tb.dut.u_trigger.bx,
        cursa_evb_tb.dut.u_trigger.aligned,
        cursa_evb_tb.dut.u_group_0.bus_aligned, cursa_evb_tb.dut.u_group_0.u_write.hit_pop,
        cursa_evb_tb.dut.u_group_0.u_write.encode_write, cursa_evb_tb.dut.u_group_0.u_write.encode_drop,
        cursa_evb_tb.dut.u_group_0.u_write.encode_aligned, cursa_evb_tb.dut.u_group_0.admit_aligned,
        cursa_evb_tb.dut.u_group_0.admit_group_low, cursa_evb_tb.dut.u_group_0.admit_group_top,
        cursa_evb_tb.dut.u_group_0.admit_aged,
        cursa_evb_tb.dut.u_group_3.bus_aligned, cursa_evb_tb.dut.u_group_3.u_write.hit_pop,
        cursa_evb_tb.dut.u_group_3.u_write.encode_write, cursa_evb_tb.dut.u_group_3.u_write.encode_drop,
        cursa_evb_tb.dut.u_group_3.u_write.encode_aligned, cursa_evb_tb.dut.u_group_3.admit_aligned,
        cursa_evb_tb.dut.u_group_3.admit_group_low, cursa_evb_tb.dut.u_group_3.admit_group_top,
        cursa_evb_tb.dut.u_group_3.admit_aged);
endmodule

bind cursa_evb_tb realign_write_probe u_write_probe ();
