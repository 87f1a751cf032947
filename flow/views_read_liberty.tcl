# ============================================================================
# views_read_liberty.tcl  Liberty models read back into OpenSTA
# ============================================================================

set out [open $::env(VIEWS_OUT) w]
foreach file $::env(VIEWS_LIBERTY) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  set library {}
  foreach candidate [get_libs *] {
    if {[get_name $candidate] ni $known} {
      set library $candidate
    }
  }
  if {$library eq ""} {
    error "views_read_liberty: $file holds no new library"
  }
  set corner [file rootname [file tail $file]]
  set cells [get_lib_cells [get_name $library]/*]
  puts $out "library\t$corner\t[get_name $library]\t[llength $cells]"
  foreach cell $cells {
    set view [$library find_liberty_cell [get_name $cell]]
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[$pin is_bus]} continue
      puts $out "port\t$corner\t[get_name $pin]\t[sta::liberty_port_direction $pin]\t[get_property $pin is_clock]"
    }
    foreach arcs [$view timing_arc_sets] {
      set from [expr {[$arcs from] eq "NULL" ? "-" : [[$arcs from] bus_name]}]
      puts $out "arc\t$corner\t$from\t[[$arcs to] bus_name]\t[$arcs role]"
    }
  }
}
close $out
