# ============================================================================
# eco_repair.tcl  Timing repair on extracted parasitics of a routed database
# ============================================================================

# Sourced by route_detail_finish.tcl, in the session that made the first
# detailed route, and by eco.tcl. Procedures only.

# Parasitics of the routed layout. The kit's extraction rules are nominal
# only, and the sign-off times the slow corner with their capacitance times
# 1.12 and the fast corner with it times 0.88, so the flow scales its
# extraction the same way for each corner. On run full2's filled database
# the nominal extraction read setup at -0.378 ns; so scaled it reads
# -0.883 ns (TNS -298.9 ns), hold -0.101 ns slow and -0.063 ns fast, where
# the sign-off read -0.883 ns (TNS -294.2 ns), -0.101 ns and -0.064 ns.
#
# adjust_rc takes a factor against the extraction, not against the values
# as they stand, and a new extraction does not clear the last factor: run
# full4's route stage, with the factors chained (1.12, then 0.88/1.12), wrote
# its fast corner at 0.786 times the extraction, and its second extraction
# in the same session at 1.4255 times (1.12/0.786), so that its report after
# the repair read setup -1.460 ns, TNS -1183.6 ns, where a session of its own
# read -0.446 ns, TNS -3.1 ns (runs/full4.rst, section 4). The factors are
# therefore given absolute, and set back to 1 after each extraction.
set ::cap_scale_slow 1.12
set ::cap_scale_fast 0.88

proc extract_routed {name} {
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {corner factor} [list slow $::cap_scale_slow fast $::cap_scale_fast] {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${name}_${corner}.spef
  }
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  read_spef -corner slow $::env(RESULTS_DIR)/${name}_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${name}_fast.spef
}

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

# Each pass is closed by an incremental global route, so that the next pass
# finds routes for the nets that this one made. Buffer removal, cloning and
# pin swaps change nets without moving an instance, so they are left out and
# every change shows at an instance.
#
# Instances that a pass left alone are locked while the new and resized ones
# are legalized. In run full1 the legalizer moved their neighbours too, whose
# clock and signal wires then ended off their pins.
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

# SRAM pins over their limits, less the repair's margins, each get a
# buffer outside the halo on the pin edge: an output pin a buffer that
# drives its whole net, an input pin a buffer that drives that pin alone.
# repair_design leaves nets at a macro's pins as they are: in run full5 it
# found 72 load misses on the extraction and mended none of the SRAM output
# pins, which sign-off then read at up to 76.9 fF against 64 fF, and two
# SRAM inputs at 0.606 ns against 0.595 ns (runs/full5.rst, section 3).
# The limits are the SRAM's own as sign-off holds them: its Liberty's
# max_transition on inputs and the range of its output tables.
# insert_buffer with no names stopped on a segmentation fault in
# makeNewInstName, so each buffer and net is named here
proc macro_pin_buffer_names {} {
  set block [ord::get_db_block]
  while {[$block findInst sram_pin_buffer_$::macro_pin_index] ne "NULL"
         || [$block findNet sram_pin_net_$::macro_pin_index] ne "NULL"} {
    incr ::macro_pin_index
  }
  return [list -buffer_name sram_pin_buffer_$::macro_pin_index -net_name sram_pin_net_$::macro_pin_index]
}
set ::macro_pin_index 0

proc repair_macro_pins {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(MACRO_HALO_PIN) * $dbu)}]
  set scene [sta::find_scene slow]
  set cap_limit [expr {$::env(SRAM_PIN_MAX_CAP) * 1e-12 * (1 - $::env(ECO_CAP_MARGIN) / 100.0)}]
  set slew_limit [expr {$::env(SRAM_PIN_MAX_SLEW) * 1e-9 * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set sta_net [get_nets -of_objects $pin]
      lassign [$iterm getAvgXY] ok x y
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $halo + $dbu}]
      } else {
        set y [expr {[$box yMin] - $halo - 5 * $dbu}]
      }
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      if {[$iterm isOutputSignal]} {
        set cap [$sta_net capacitance $scene max]
        if {$cap > $cap_limit} {
          utl::info FLW 320 "[get_full_name $pin]: [format %.1f [expr {$cap * 1e15}]] fF, buffered at $location"
          insert_buffer -net $sta_net -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -location $location \
            {*}[macro_pin_buffer_names]
          incr count
        }
      } elseif {[$iterm isInputSignal]} {
        # get_property gives the slew in the user's unit, ns
        set slew [expr {[get_property $pin slew_max] * 1e-9}]
        if {$slew > $slew_limit} {
          utl::info FLW 321 "[get_full_name $pin]: slew [format %.3f [expr {$slew * 1e9}]] ns, buffered at $location"
          insert_buffer -load_pins $pin -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -location $location \
            {*}[macro_pin_buffer_names]
          incr count
        }
      }
    }
  }
  utl::info FLW 322 "repair_macro_pins: $count SRAM pins buffered"
}

# SRAM pins, slew and load, then hold, a bounded setup pass, and hold again
proc eco_repair {} {
  set timing_args [list -skip_buffer_removal -skip_gate_cloning -skip_pin_swap]
  repair_pass repair_macro_pins
  repair_pass repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  repair_pass repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$timing_args
  repair_pass repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -max_iterations $::env(ECO_SETUP_ITERATIONS) \
    {*}$timing_args
  repair_pass repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$timing_args
  check_placement -verbose
}

# Destroys the wires of every signal and clock net at an instance that is
# new, moved or resized since states were taken, so that the detailed route
# routes them again. Returns the number of such instances.
proc destroy_changed_wires {states} {
  set touched [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $states $inst]} {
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
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 310 "repair: $changed instances new, moved or resized, [dict size $touched] nets to route again"
  return $changed
}
