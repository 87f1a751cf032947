# ============================================================================
# check_placed.tcl  Constraint, macro and supply checks after placement
# ============================================================================
#
# Bad input: tests/cases/flow/unmatched_port.sdc names a port that does not
# exist; with SDC_FILE set to it the check stops on STA-0366.

set mode     $::env(SIGNOFF_MODE)
set failures {}

read_db $::env(PLACED_ODB)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================

# Every name in the SDC must match an object
set sdc_file [file normalize $::env(SDC_FILE)]
tee -quiet -variable sdc_log [list read_sdc $sdc_file]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|matches nothing|No such} $line]} {
    lappend failures "sdc: $line"
  }
}

# Every endpoint constrained, every register clocked, no loop
tee -quiet -variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
foreach line [split [string trim $setup_log] "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# ============================================================================
# Placement
# ============================================================================

# Macros fixed, on the manufacturing grid, inside the L core, clear of each
# other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set notch_x [expr {round(($::env(NOTCH_WIDTH) + $::env(OUTLINE_CORE_MARGIN)) * $dbu)}]
set notch_y [expr {round(($::env(NOTCH_HEIGHT) + $::env(OUTLINE_CORE_MARGIN)) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not FIRM (DEF FIXED)"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at $x $y is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] < $notch_x && [$box yMin] < $notch_y} {
    lappend failures "macro $name reaches into the notch"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Legal rows, sites and no overlap for every cell
if {[catch { check_placement -verbose } message]} {
  lappend failures "check_placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin on a supply net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

# Every supply net reaches its pins through the grid
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  puts "FAIL $mode $failure"
}
if {[llength $failures]} {
  puts "check_placed $mode: [llength $failures] failures"
  exit 1
}
puts "check_placed $mode: pass"
