# ============================================================================
# macro_place.tcl  SRAM placement by row and column, and keep-outs
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# ============================================================================
# SRAMs
# ============================================================================

# Each SRAM is found by its master and its hierarchical name
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $plan::sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 9} {
  utl::error FLW 101 "found [llength $srams] instances of $plan::sram_master, expected 9"
}

set dbu [$block getDbUnitsPerMicron]
set placed [dict create]
foreach {row column pattern} $plan::macro_table {
  set found {}
  foreach inst $srams {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 102 "pattern $pattern matches [llength $found] SRAMs"
  }
  set name [[lindex $found 0] getName]
  set x [lindex $plan::column_x $column]
  set y [dict get $plan::row_y $row]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [dict get $plan::row_orient $row]
  [lindex $found 0] setPlacementStatus FIRM
  set box [[lindex $found 0] getBBox]
  dict set placed "$row $column" [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                       [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  utl::info FLW 103 "row $row column [expr {$column + 1}]: $name at $x $y"
}

# ============================================================================
# Keep-outs
# ============================================================================

# Hard placement blockages over halos, column gaps and the slot between rows
# A and B, so that no cell, buffer or filler lands there.
foreach box [plan::keepouts $placed] {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
