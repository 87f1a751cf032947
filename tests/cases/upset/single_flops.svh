// ============================================================================
// single_flops.svh     Upset targets where each bit is one flip-flop
// ============================================================================

`define UPSET_GROUP         3
`define UPSET_STAGE_VALID   cursa_evb_tb.dut.u_group_3.bus_win_valid

`define UPSET_GROUP_VALID   cursa_evb_tb.dut.u_group_3.u_matcher.out_valid
`define UPSET_GROUP_END     cursa_evb_tb.dut.u_group_3.u_matcher.out_end
`define UPSET_WINDOW_SOURCE cursa_evb_tb.dut.u_trigger.win_valid
`define UPSET_WINDOW_BUS    cursa_evb_tb.dut.u_window_bus.g_stages.stage[0][75]
`define UPSET_WINDOW_STAGE  cursa_evb_tb.dut.u_group_3.u_window_stage.g_stages.stage[0][75]
`define UPSET_HEADER        cursa_evb_tb.dut.u_trigger.header_valid
`define UPSET_NO_WINDOW     cursa_evb_tb.dut.u_trigger.header_no_window
`define UPSET_WINDOW_INPUT  cursa_evb_tb.dut.u_group_3.u_matcher.bus_valid
