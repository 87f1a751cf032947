# ============================================================================
# eco_drivers.tcl  Buffers at slow drivers on failing setup paths
# ============================================================================

# repair_timing leaves a weak gate on a long wire where no larger size of
# the cell exists: on run full8's ECO stage the one failing path (-0.020
# ns) ran through an sg13g2_nand4_1 at 1.04 ns and an sg13g2_a22oi_1 at
# 0.63 ns output slew, and the repair made no move. Each output on a
# failing path whose slew is over this limit (ns) gets a buffer at its
# driver, so that the gate drives one short wire and the buffer the net.
set ::eco_driver_slew 0.4
set ::eco_driver_paths 100
set ::eco_driver_index 0

proc eco_driver_names {} {
  set block [ord::get_db_block]
  while {[$block findInst eco_driver_buffer_$::eco_driver_index] ne "NULL"
         || [$block findNet eco_driver_net_$::eco_driver_index] ne "NULL"} {
    incr ::eco_driver_index
  }
  return [list -buffer_name eco_driver_buffer_$::eco_driver_index \
            -net_name eco_driver_net_$::eco_driver_index]
}

proc repair_slow_drivers {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered [dict create]

  set path_ends [find_timing_paths -path_delay max -group_path_count $::eco_driver_paths \
                   -endpoint_path_count 1 -slack_max 0.0]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      set net [get_nets -of_objects $pin]
      set db_net [$block findNet [get_full_name $net]]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $buffered $name]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $::eco_driver_slew} {
        continue
      }
      set db_inst [$block findInst [get_full_name [$pin instance]]]
      if {$db_inst eq "NULL"} {
        utl::error FLW 341 "$name: no instance in the database"
      }
      lassign [$db_inst getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      utl::info FLW 340 "$name ([get_property [$pin instance] ref_name]): slew [format %.3f $slew] ns, buffered at $location"
      insert_buffer -net $net -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -location $location \
        {*}[eco_driver_names]
      dict set buffered $name 1
    }
  }
  utl::info FLW 342 "repair_slow_drivers: [dict size $buffered] drivers buffered on [llength $path_ends] failing paths"
}
