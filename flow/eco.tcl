# ============================================================================
# eco.tcl  Timing repair on the routed, filled database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_report.tcl]
load_design 5_3_eco_source.odb 5_route.sdc

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics of the routed layout
# ============================================================================

proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

extract_routed eco_before
stage_report eco_before

# ============================================================================
# Repair
# ============================================================================

remove_fillers
source [file join [file dirname [info script]] route_global.tcl]

# Placement and master of every instance
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

proc unchanged {states inst} {
  set name [$inst getName]
  set state [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  return [expr {[dict exists $states $name] && [dict get $states $name] eq $state}]
}

set before [instance_states]

# Each pass is closed by an incremental global route, so that the next pass
# finds routes for the nets that this one made. Buffer removal, cloning and
# pin swaps change nets without moving an instance, so they are left out and
# every change shows at an instance.
#
# Instances that a pass left alone are locked while the new and resized ones
# are legalized. In run full1 the legalizer moved their neighbours too, whose
# clock and signal wires then ended off their pins, and the detailed route
# stopped after 59 DRT-1010 errors on non-orthogonal wires.
proc repair_pass {command args} {
  set states [instance_states]
  global_route -start_incremental
  $command {*}$args -verbose
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $states $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

set timing_args [list -skip_buffer_removal -skip_gate_cloning -skip_pin_swap]

# Slew and load misses on long routed nets are mended first
repair_pass repair_design
repair_pass repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$timing_args
repair_pass repair_timing -setup -setup_margin 0 -max_iterations $::env(ECO_SETUP_ITERATIONS) \
  {*}$timing_args
repair_pass repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$timing_args
check_placement -verbose

# ============================================================================
# Reroute the nets at changed instances
# ============================================================================

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  if {[unchanged $before $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 310 "eco: $changed instances new, moved or resized, [dict size $touched] nets rerouted"

# Wires that end on a pin with an extension point (macro and port pins) are
# routed again too. Read back from the database, the detailed router turns
# some of them into a diagonal segment and stops (DRT-1010): in run full2's
# trial, 66 nets on SRAM pins and ports that the repair had not touched,
# every one of them among the nets with such a point.
proc has_extension_point {wire decoder} {
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$op == $::odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
}

set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [has_extension_point $wire $decoder]} {
    dict set touched [$net getName] $net
    incr extended
  }
}
utl::info FLW 311 "eco: $extended more nets with an extension point rerouted"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Antenna rounds, which the route stage leaves to this stage
set rounds 0
while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  incr rounds
}

# ============================================================================
# Fill and figures
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed eco_after
stage_report eco_after

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
