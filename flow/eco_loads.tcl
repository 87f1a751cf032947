# ============================================================================
# eco_loads.tcl  Loads near their cell limit, and their buffers
# ============================================================================

# Each standard cell's max_capacitance, the first in its Liberty entry (the
# cells here have one output), from the slow corner's Liberty
proc cell_load_limits {} {
  set limits [dict create]
  foreach lib $::env(SLOW_LIB_FILES) {
    set file [open $lib]
    set text [read $file]
    close $file
    foreach chunk [lrange [split [string map [list "\n  cell (" "\x01"] $text] "\x01"] 1 end] {
      if {[regexp {^"?([A-Za-z0-9_]+)"?\)} $chunk -> name]
          && [regexp {max_capacitance\s*:\s*([0-9.]+)} $chunk -> value]} {
        dict set limits $name $value
      }
    }
  }
  return $limits
}

# Every standard-cell output whose load is within keep (a fraction) of the
# design limit under the smallest cell limit (0.3 pF), as a list of
# {name iterm load_pF cell_limit_pF}. The driver is found through the timer's
# pin: a lookup by name in the database misses the 28 flip-flop outputs whose
# names hold brackets (u_window_bus.q[47]$_DFF_PN0_/Q), which the database
# keeps escaped.
proc load_candidates {keep} {
  set scene [sta::find_scene slow]
  set limits [cell_load_limits]
  set_max_capacitance [expr {0.3 * $keep}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set report [sta::redirect_string_end]
  set_max_capacitance 1000 [current_design]
  set candidates {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[string first / $name] < 0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::error FLW 335 "load_candidates: the timer has no pin named $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      utl::error FLW 336 "load_candidates: no database pin for $name"
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![dict exists $limits [$master getName]]} {
      continue
    }
    set cap [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e12}]
    lappend candidates [list $name $iterm $cap [dict get $limits [$master getName]]]
  }
  return $candidates
}

# A buffer at the driver of each net whose load is within the margin of its
# driver's Liberty limit. The timer's own check, against a design limit
# under the smallest cell limit (0.3 pF), names the candidates, and each is
# then held to its own cell's limit. repair_design is not used here: it takes
# the fanout limit from Liberty's default_max_fanout, counts antenna diodes
# as loads, and on run full6's finished database it buffered 9 nets that had
# more than 8 loads only with their diodes, after which setup read -0.216 ns
# on the estimate (trial eco6t, runs/full6.rst, section 3).
proc repair_loads {args} {
  set keep [expr {1 - $::eco_final_margin / 100.0}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach candidate [load_candidates $keep] {
    lassign $candidate name iterm cap limit
    if {$cap <= $limit * $keep} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 333 "$name: [format %.1f [expr {$cap * 1e3}]] fF against [format %.0f [expr {$limit * 1e3}]], buffered at $location"
    insert_buffer -net [get_nets -of_objects [get_pins $name]] -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) \
      -location $location {*}[macro_pin_buffer_names]
    incr count
  }
  utl::info FLW 334 "repair_loads: $count nets buffered"
}
