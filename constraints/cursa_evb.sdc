# ============================================================================
# cursa_evb.sdc  Constraints of the func, shift and capture modes
# ============================================================================

# Mode from the environment; the implementation flow reads the file without
# one and gets func timing with the scan enable left free (mode "flow"), so
# that scan paths are seen by hold repair.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift capture flow}} {
  error "cursa_evb.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================

set clk_period     8.3167
set axi_clk_period 16.6334
if {$mode eq "shift"} {
  set clk_period     50.0
  set axi_clk_period 50.0
}

# clk and axi_clk come from one source, 2:1 with rising edges aligned, so
# every path between them is timed single-cycle and no clock groups are set.
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The two clock pins may differ by up to 0.10 ns at the boundary, either way
# (integration notes, section 2), and nothing inside the block sees it, so
# the paths between the clocks carry it on top of the uncertainty.
set port_skew 0.10
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {0.25 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold  [expr {0.05 + $port_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test control
# ============================================================================

# Case analysis per mode
set test_mode_value 0
set scan_en_value   0
if {$mode eq "shift" || $mode eq "capture"} {
  set test_mode_value 1
}
if {$mode eq "shift"} {
  set scan_en_value 1
}

# test_mode is static on the tester and in the system, so it is held by
# case analysis in every mode and needs no delay.
set_case_analysis $test_mode_value [get_ports test_mode]

# scan_en is held per mode for sign-off. The flow leaves it free so that
# the shift paths into the scan inputs get hold repair.
if {$mode ne "flow"} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# Resets are held inactive while the chains shift.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {rst_n axi_rst_n}]
}

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ============================================================================
# clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Port budgets of the specification at speed. While the chains shift, the
# tester drives and strobes every port at 20% of the 50 ns period.
set channel_delay 3.3
set command_delay 4.2
set stream_delay  3.7
set axi_delay     7.5
if {$mode eq "shift"} {
  set channel_delay [expr {0.2 * $clk_period}]
  set command_delay [expr {0.2 * $clk_period}]
  set stream_delay  [expr {0.2 * $clk_period}]
  set axi_delay     [expr {0.2 * $axi_clk_period}]
}

# Channels
set channel_inputs  [get_ports {ch_data[*] ch_valid[*]}]
set channel_outputs [get_ports {ch_ready[*]}]
set_input_delay  {*}$clk_outside -max $channel_delay $channel_inputs
set_input_delay  {*}$clk_outside -min 0.0 $channel_inputs
set_output_delay {*}$clk_outside -max $channel_delay $channel_outputs
set_output_delay {*}$clk_outside -min 0.0 $channel_outputs

# Fast commands
set command_inputs [get_ports {fc_trigger fc_bcr fc_ecr}]
set_input_delay {*}$clk_outside -max $command_delay $command_inputs
set_input_delay {*}$clk_outside -min 0.0 $command_inputs

# Readout stream
set stream_inputs  [get_ports ro_ready]
set stream_outputs [get_ports {ro_data[*] ro_valid}]
set_input_delay  {*}$clk_outside -max $stream_delay $stream_inputs
set_input_delay  {*}$clk_outside -min 0.0 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_delay $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# ============================================================================
# axi_clk interfaces
# ============================================================================

# AXI4-Lite
set axi_inputs  [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                            s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay  {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# ============================================================================
# Resets
# ============================================================================

# In func and in the flow, rst_n and axi_rst_n are asynchronous and reach
# only the first stages of their synchronizers. Bound the wire to half a core
# cycle and drop hold, because assertion has no clock to be held against.
if {$mode eq "func" || $mode eq "flow"} {
  set_max_delay 4.15 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
  set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
}

# In capture the synchronizers are bypassed and the tester drives both resets
# on its cycle, so they are timed like the scan ports at 20% of the period.
if {$mode eq "capture"} {
  set_input_delay {*}$clk_outside -max [expr {0.2 * $clk_period}] [get_ports rst_n]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
  set_input_delay {*}$axi_outside -max [expr {0.2 * $axi_clk_period}] [get_ports axi_rst_n]
  set_input_delay {*}$axi_outside -min 0.0 [get_ports axi_rst_n]
}

# ============================================================================
# Scan ports
# ============================================================================

# The tester drives and strobes the scan ports at 20% of the period of the
# chain's clock: chains 0 to 5 on clk, chains 6 and 7 on axi_clk.
set clk_chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set axi_chain_inputs  [get_ports {scan_in[6] scan_in[7]}]
set axi_chain_outputs [get_ports {scan_out[6] scan_out[7]}]
set clk_test_delay    [expr {0.2 * $clk_period}]
set axi_test_delay    [expr {0.2 * $axi_clk_period}]

set_input_delay  {*}$clk_outside -max $clk_test_delay $clk_chain_inputs
set_input_delay  {*}$clk_outside -min 0.0 $clk_chain_inputs
set_output_delay {*}$clk_outside -max $clk_test_delay $clk_chain_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_chain_outputs
set_input_delay  {*}$axi_outside -max $axi_test_delay $axi_chain_inputs
set_input_delay  {*}$axi_outside -min 0.0 $axi_chain_inputs
set_output_delay {*}$axi_outside -max $axi_test_delay $axi_chain_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_chain_outputs

# The scan enable reaches flip-flops of both clocks, on the core clock's cycle.
if {$mode eq "flow"} {
  set_input_delay {*}$clk_outside -max $clk_test_delay [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
}
