# ============================================================================
# route_detail_finish.tcl  Database after the first detailed route, timing
# repair on extracted parasitics, then bounded antenna rounds
# ============================================================================

# The stock route step writes nothing between its first detailed route and the
# end of its antenna rounds, so a stopped run lost the whole detailed route.
# The flow skips that loop (SKIP_ANTENNA_REPAIR_POST_DRT) and runs it here,
# after writing the routed database as it stands.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb

source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] route_global.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]

# Timing repair on extracted parasitics, in this session, with the wires of
# the nets at changed instances destroyed before the detailed route. A detailed route
# that started from a stored first route met wires that it could not read
# (DRT-1010, non-orthogonal wires on SRAM tie nets and two ports, in run
# full1's ECO stage and in a trial on run full2's first route); rerouting
# every net that ends on a pin with an extension point instead gave over a
# million violations in the first pass. Here the router goes on from the
# routes that it holds, as the antenna rounds of run full2 did (660
# violations in their first pass, all mended).
set_propagated_clock [all_clocks]
extract_routed route_first
stage_report route_first

# Antenna diodes for the first route's misses and the timing repair are
# routed by one detailed route; the antenna rounds follow if any miss is left
set before [instance_states]
if {[check_antennas]} {
  repair_antennas
}
eco_repair
if {[destroy_changed_wires $before] > 0} {
  detailed_route {*}$::all_args
}

set rounds 0
while { [check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS) } {
  repair_antennas
  detailed_route {*}$::all_args
  incr rounds
}
puts "route_detail_finish: $rounds antenna round(s) after the repair's detailed route"

extract_routed route_repaired
stage_report route_repaired
