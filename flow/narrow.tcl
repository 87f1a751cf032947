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

# Rails cut at the new edge lie inside their base shapes. Any other shape
# would be new metal under the base's routed wires, so the stage stops.
set rows [dict create]
dict for {shape unused} $base_shapes {
  lassign $shape layer x1 y1 x2 y2
  dict lappend rows [list $layer $y1 $y2] [list $x1 $x2]
}
set added {}
dict for {shape unused} [supply_shapes] {
  if {[dict exists $base_shapes $shape]} {
    continue
  }
  lassign $shape layer x1 y1 x2 y2
  set inside 0
  if {[dict exists $rows [list $layer $y1 $y2]]} {
    foreach span [dict get $rows [list $layer $y1 $y2]] {
      if {[lindex $span 0] <= $x1 && $x2 <= [lindex $span 1]} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    lappend added [lrange $shape 1 end]
  }
}
utl::info FLW 401 "narrow: [dict size $base_shapes] grid shapes before, [llength $added] new ones"
if {[llength $added]} {
  utl::error FLW 405 "narrow: the grid adds metal outside the base grid, first at [lindex $added 0],\
    where routed wires may cross it"
}

# ============================================================================
# Placement
# ============================================================================

# NARROW_REPLACE chooses the cells placed again: those that reach into the
# strip (displaced), every cell east of the SRAM column 3 keep-out (east),
# every standard cell with SRAMs and pins fixed (all), or every cell east of
# NARROW_COMPRESS_FROM, moved in x only (compress)
set column_east [expr {round(([lindex $plan::column_x 2] + $plan::sram_width + $plan::halo_side) * $dbu)}]
set compress_from $column_east
if {[info exists ::env(NARROW_COMPRESS_FROM)] && $::env(NARROW_COMPRESS_FROM) ne ""} {
  set compress_from [expr {round($::env(NARROW_COMPRESS_FROM) * $dbu)}]
}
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
    compress  { set chosen [expr {[$box xMin] + [$box xMax] > 2 * $compress_from}] }
    default   { utl::error FLW 402 "NARROW_REPLACE must be displaced, east, all or compress, not $mode" }
  }
  if {$chosen} {
    $inst setPlacementStatus PLACED
    lappend movable $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
utl::info FLW 403 "narrow: $mode, [llength $movable] cells to place"

if {$mode eq "compress"} {
  # The east region shrinks in x by the strip: each cell centre between
  # compress_from and the base core's edge keeps its relative place between
  # compress_from and the narrow core's edge, on the site grid, and y stays.
  # The legalizer then removes the overlaps that the denser rows get.
  set base_east [expr {round(($::env(OUTLINE_WIDTH) - $::env(OUTLINE_CORE_MARGIN)) * $dbu)}]
  set scale [expr {double($core_east - $compress_from) / ($base_east - $compress_from)}]
  set site [[lindex [$block getRows] 0] getSite]
  set pitch [$site getWidth]
  foreach inst $movable {
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set x [expr {$compress_from + ($center - $compress_from) * $scale - [$box getDX] / 2.0}]
    set x [expr {min(max($x, $compress_from), $core_east - [$box getDX])}]
    $inst setLocation [expr {int(round($x / $pitch)) * $pitch}] [$box yMin]
  }
  utl::info FLW 406 [format "narrow: x from %.2f um scaled by %.4f" [expr {$compress_from / double($dbu)}] $scale]
  detailed_placement -max_displacement {500 100}
} else {
  # Cells in the strip start at the narrow core's edge
  foreach inst $movable {
    set box [$inst getBBox]
    if {[$box xMax] > $core_east} {
      $inst setLocation [expr {$core_east - [$box getDX]}] [$box yMin]
    }
  }

  # Legalizing the displaced cells alone left 9 of 2,589 unplaced within 500
  # um (DPL-0036), so these choices go through global placement first. Its
  # timing-driven mode stopped on the base's global routes (RSZ-0074), so
  # timing is left to the ECO rounds that follow the stage.
  set density $::env(PLACE_DENSITY)
  if {[info exists ::env(NARROW_DENSITY)] && $::env(NARROW_DENSITY) ne ""} {
    set density $::env(NARROW_DENSITY)
  }
  global_placement -skip_initial_place -density $density -routability_driven
  detailed_placement -max_displacement {500 100}
}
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

# The moved cells' old wires go now, so that the global route below takes
# their nets too
destroy_changed_wires $before

# ============================================================================
# Global route
# ============================================================================

# On a routed database the global route takes only the nets without wires,
# and the report below times the routed nets without wire parasitics. The
# trials ran on a database that held no wires yet.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_narrow.rpt -verbose
estimate_parasitics -global_routing
stage_report narrow_placed

if {[info exists ::env(NARROW_TRIAL)] && $::env(NARROW_TRIAL) ne ""} {
  write_db $::env(RESULTS_DIR)/trial_$::env(NARROW_TRIAL).odb
  exit
}

# ============================================================================
# Clock tree repair
# ============================================================================

# Registers, gates and SRAMs further than CLOCK_NET_REACH from the driver of
# their clock net move onto a buffer of the driver's cell at their centre,
# as after the tree was built. Tree buffers among the loads stay on the net.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_far_sinks {args} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_NET_REACH) * $dbu}]
  set far_sinks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [center $driver] driver_x driver_y
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" || [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        continue
      }
      lassign [center $load] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend pins [$load getName]/[[$iterm getMTerm] getName]
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {[llength $pins] > 0} {
      set location [list [expr {$sum_x / [llength $pins] / double($dbu)}] \
                         [expr {$sum_y / [llength $pins] / double($dbu)}]]
      lappend far_sinks [list [$net getName] [[$driver getMaster] getName] $location $pins]
    }
  }

  set index 0
  foreach far $far_sinks {
    lassign $far name cell location pins
    while {[$block findInst narrow_clock_reach_$index] ne "NULL"} {
      incr index
    }
    utl::info FLW 410 "clock net $name: [llength $pins] sinks over $::env(CLOCK_NET_REACH) um away, buffered at $location"
    insert_buffer -load_pins [lmap pin $pins {sta::find_pin $pin}] -buffer_cell $cell -location $location \
      -buffer_name narrow_clock_reach_$index -net_name narrow_clock_reach_$index
    incr index
  }
  utl::info FLW 411 "[llength $far_sinks] clock nets with far sinks buffered"
}

repair_pass clock_far_sinks
estimate_parasitics -global_routing
stage_report narrow_clock

# ============================================================================
# Detailed route
# ============================================================================

# Wires go for every net at a new or moved cell. Those past the narrow core
# and those of the east pins went with the outline (flow/narrow_outline.py).
# The router keeps every other wire. Timing repair follows in the ECO stage's
# sessions, on an extraction made in a session of its own: a repair here on
# global-route estimates of the routed nets stopped on RSZ-0074 (found route
# to 1 pins, expected 2).
destroy_changed_wires $before

set route_args [list -output_drc $::env(REPORTS_DIR)/5_narrow_drc.rpt -droute_end_iter 64 -verbose 1]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_narrow_route.rpt
detailed_route {*}$route_args

# ============================================================================
# Antennas, filler and database
# ============================================================================

estimate_parasitics -placement
set rounds 0
while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
utl::info FLW 413 "narrow: $rounds antenna round(s) after the detailed route"

# Supplies are joined before the filler goes in, so that the filler's supply
# pins stay open until the final report joins them, as in the base's route
# stage. Filler joined here and removed by the ECO stage after its estimate
# stopped that stage's first repair on EST-0104 (run narrow2).
global_connect
filler_placement $::env(FILL_CELLS)
check_placement

write_db $::env(RESULTS_DIR)/5_1_narrow.odb
