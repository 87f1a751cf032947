# ============================================================================
# net_caps.tcl  Wire and pin capacitance of every signal net at the slow corner
# ============================================================================

# Run through the flow's 'run' target with the run's own RESULTS_DIR:
#   NET_CAPS_MODE  grt (the global route's estimate) or spef (a SPEF read in)
#   NET_CAPS_ODB, NET_CAPS_SDC  database and constraints in RESULTS_DIR
#   NET_CAPS_SPEF  the SPEF, for the spef mode
#   NET_CAPS_OUT   output: one line a net, name, wire and pin capacitance (F)
# For the grt mode with one layer's unit capacitance, pass
# LAYER_PARASITICS_FILE=flow/layer_rc_unit.tcl on the make command line
# (config.mk sets it, so the environment cannot) and NET_CAPS_UNIT_LAYER in
# the environment. scripts/layer_cap_fit.py fits
# the layer capacitances of flow/layer_rc.tcl from these outputs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NET_CAPS_ODB) $::env(NET_CAPS_SDC)
set scene [sta::find_scene slow]
switch -- $::env(NET_CAPS_MODE) {
  grt  { estimate_parasitics -global_routing }
  spef { read_spef -corner slow $::env(NET_CAPS_SPEF) }
  default { error "net_caps: NET_CAPS_MODE must be grt or spef" }
}
set out [open $::env(NET_CAPS_OUT) w]
set count 0
foreach net [get_nets *] {
  if {[$net is_power] || [$net is_ground]} {
    continue
  }
  puts $out "[get_full_name $net] [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]"
  incr count
}
close $out
if {$count == 0} {
  error "net_caps: no signal net found"
}
puts "net_caps: $count nets written to $::env(NET_CAPS_OUT)"
