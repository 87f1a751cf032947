# ============================================================================
# route_detail_finish.tcl  Database after the first detailed route, then
# bounded antenna rounds
# ============================================================================

# The stock route step writes nothing between its first detailed route and the
# end of its antenna rounds, so a stopped run lost the whole detailed route.
# The flow skips that loop (SKIP_ANTENNA_REPAIR_POST_DRT) and runs it here,
# after writing the routed database as it stands.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb

set rounds 0
while { [check_antennas] && $rounds < $::env(ROUTE_ANTENNA_ROUNDS) } {
  repair_antennas
  detailed_route {*}$::all_args
  incr rounds
}
puts "route_detail_finish: $rounds antenna round(s) after the first detailed route"
