# ============================================================================
# narrow.tcl  Narrow revision: grid, placement, repair and route
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_narrow_outline.odb 5_route.sdc
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] route_global.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_east [[$block getCoreArea] xMax]
set die_east  [[$block getDieArea] xMax]

set_propagated_clock [all_clocks]
remove_fillers
set before [instance_states]

# ============================================================================
# Tracks and power grid
# ============================================================================

source $::env(MAKE_TRACKS)

# Special shapes of the base grid, by layer and box, so that the shapes
# that the narrow grid adds can be found
proc supply_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set layer via
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict set shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
  return $shapes
}

set base_shapes [supply_shapes]
pdngen -ripup
source $::env(PDN_TCL)
pdngen
set added {}
dict for {shape unused} [supply_shapes] {
  if {![dict exists $base_shapes $shape]} {
    lappend added [lrange $shape 1 end]
  }
}
foreach shape [lrange $added 0 9] {
  utl::info FLW 405 "narrow: new grid shape $shape"
}
set added_west [tcl::mathfunc::min {*}[lmap shape $added {lindex $shape 1}] $die_east]
utl::info FLW 401 "narrow: [dict size $base_shapes] grid shapes before, [llength $added] new ones,\
  none west of x [expr {$added_west / double($dbu)}]"

# ============================================================================
# Placement
# ============================================================================

# NARROW_REPLACE chooses the cells placed again: those that reach into the
# strip (displaced), every cell east of the SRAM column 3 keep-out (east),
# or every standard cell with SRAMs and pins fixed (all)
set column_east [expr {round(([lindex $plan::column_x 2] + $plan::sram_width + $plan::halo_side) * $dbu)}]
set mode $::env(NARROW_REPLACE)
set movable {}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set statuses $inst [$inst getPlacementStatus]
  set box [$inst getBBox]
  switch $mode {
    displaced { set chosen [expr {[$box xMax] > $core_east}] }
    east      { set chosen [expr {[$box xMin] >= $column_east || [$box xMax] > $core_east}] }
    all       { set chosen 1 }
    default   { utl::error FLW 402 "NARROW_REPLACE must be displaced, east or all, not $mode" }
  }
  if {$chosen} {
    $inst setPlacementStatus PLACED
    lappend movable $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 403 "narrow: $mode, [llength $movable] cells to place"

# Cells in the strip start at the narrow core's edge
foreach inst $movable {
  set box [$inst getBBox]
  if {[$box xMax] > $core_east} {
    $inst setLocation [expr {$core_east - [$box getDX]}] [$box yMin]
  }
}

# Legalizing the displaced cells alone left 9 of 2,589 unplaced within 500
# um (DPL-0036), so every choice goes through global placement first. Its
# timing-driven mode stopped on the base's global routes (RSZ-0074), so
# timing is left to the repair below.
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -routability_driven
detailed_placement -max_displacement {500 100}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# Displacement of every cell that moved, against the base database
set moved 0
set total 0.0
set largest 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {$distance > 0} {
    incr moved
    set total [expr {$total + $distance}]
    set largest [expr {max($largest, $distance)}]
  }
}
utl::info FLW 404 [format "narrow: %d cells moved, mean %.1f um, largest %.1f um" \
  $moved [expr {$moved ? $total / $moved : 0.0}] $largest]

# ============================================================================
# Global route
# ============================================================================

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_narrow.rpt -verbose
estimate_parasitics -global_routing
stage_report narrow_placed

if {[info exists ::env(NARROW_TRIAL)] && $::env(NARROW_TRIAL) ne ""} {
  write_db $::env(RESULTS_DIR)/trial_$::env(NARROW_TRIAL).odb
  exit
}
