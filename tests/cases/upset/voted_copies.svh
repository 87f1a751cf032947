// ============================================================================
// voted_copies.svh     Upset targets in copy 0 of each voted register
// ============================================================================

`define UPSET_GROUP         3
`define UPSET_STAGE_VALID   cursa_evb_tb.dut.u_group_3.bus_win_valid

`define UPSET_GROUP_VALID   cursa_evb_tb.dut.u_group_3.u_matcher.u_out_valid.copy_0[0]
`define UPSET_GROUP_END     cursa_evb_tb.dut.u_group_3.u_matcher.u_out_end.copy_0[0]
`define UPSET_WINDOW_SOURCE cursa_evb_tb.dut.u_trigger.u_window_valid.copy_0[0]
`define UPSET_WINDOW_BUS    cursa_evb_tb.dut.u_window_bus_valid.copy_0[0]
`define UPSET_WINDOW_STAGE  cursa_evb_tb.dut.u_group_3.u_window_stage_valid.copy_0[0]
`define UPSET_HEADER        cursa_evb_tb.dut.u_trigger.u_header_valid.copy_0[0]
`define UPSET_NO_WINDOW     cursa_evb_tb.dut.u_trigger.u_header_no_window.copy_0[0]
`define UPSET_WINDOW_INPUT  cursa_evb_tb.dut.u_group_3.u_matcher.u_bus_valid.copy_0[0]
