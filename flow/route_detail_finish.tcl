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
#
# Antenna diodes for the first route's misses and the timing repair are
# routed by one detailed route; the antenna rounds follow if any miss is left
set before [instance_states]
if {[check_antennas]} {
  repair_antennas
}

# The resizer estimates each net that the repair makes or changes from its
# global route, with the layer capacitances fitted to the extraction
# (flow/layer_rc.tcl); the extraction read in afterwards stands for every
# other net. With no source of estimates in this session, the resizer fell
# back on wire load models (EST-0027) and saw the nets that it made at
# their pin loads only: run full4's repair inserted 57 buffers in 126 nets,
# and its buffers drove up to 637 fF routed against the 300 fF limit. On
# run full4's first route, the order below keeps the extraction of the
# existing nets unchanged, and its repair_design inserted 125 buffers in
# 125 nets and saw the first 31 new nets at 17 to 265 fF of wire, 0.90 to
# 1.21 times a fresh estimate of the whole layout (runs/full4.rst,
# section 8).
#
# The diodes go in first: with the estimate and the extraction in place,
# the first repair pass after repair_antennas stopped on EST-0104
# (inconsistent parasitics state) in run full5, and in this order a trial on
# that run's first route passed (runs/full5.rst, section 2).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
extract_routed route_first
stage_report route_first
eco_repair
destroy_changed_wires $before

# extract_parasitics drops the wires' patches (the router's metal added for
# minimum area), so the detailed route runs even when the repair changed
# nothing: its pass over the whole layout puts them back. Run full4's
# stage extracted once more after its last detailed route, and sign-off's
# routing check then found 15,718 Metal2, 2,592 Metal3 and 1,047 Metal4
# shapes under the minimum area (runs/full4.rst, section 3).
detailed_route {*}$::all_args

# Later rounds repeat the extraction and the repair on the routed result of
# the round before, so that the nets that a round made are timed on their
# own extraction. In run full5 the one round read +0.053 ns in its own view,
# and the ECO stage's extraction -0.124 ns: its worst path ran through a
# buf_1 of the repair that drove 152 fF routed (runs/full5.rst, section 3).
# A round that stops on an error leaves the routed result of the round
# before; the detailed route then routes whatever it changed.
for {set round 2} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set before [instance_states]
  estimate_parasitics -global_routing
  extract_routed route_repair[expr {$round - 1}]
  stage_report route_repair[expr {$round - 1}]
  if {[catch {eco_repair} message]} {
    utl::warn FLW 312 "repair round $round stopped: $message"
    catch {global_route -end_incremental}
  }
  destroy_changed_wires $before
  detailed_route {*}$::all_args
}

# The antenna rounds run on the placement estimate, the order that the
# same trial passed, since nothing in this session is timed after the repair
estimate_parasitics -placement
set rounds 0
while { [check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS) } {
  repair_antennas
  detailed_route {*}$::all_args
  incr rounds
}
puts "route_detail_finish: $rounds antenna round(s) after the repair's detailed route"

# No extraction after the last detailed route, which would drop the patches
# again: the ECO stage extracts and reports in a session of its own.
