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
      set db_net [[sta::sta_to_db_pin $pin] getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $buffered $name]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew <= $::eco_driver_slew} {
        continue
      }
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      utl::info FLW 340 "$name ([get_property [$pin instance] ref_name]): slew [format %.3f $slew] ns, buffered at $location"
      insert_buffer -net $net -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -location $location \
        {*}[eco_driver_names]
      dict set buffered $name 1
    }
  }
  utl::info FLW 342 "repair_slow_drivers: [dict size $buffered] drivers buffered on [llength $path_ends] failing paths"

  # A strong driver on a long wire keeps a fast edge at its output and
  # still brings a slow one to the far load, which the check above misses:
  # on run full11c the one failing path (-0.111 ns) ended on a buf_16 that
  # drove 0.415 pF of wire to a single flip-flop D pin at 0.665 ns slew,
  # which also cost that scan flip-flop 0.53 ns of setup time. Each such
  # load gets a repeater halfway along the wire.
  set repeated 0
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $::eco_driver_slew} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set db_net [$iterm getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $drivers] != 1 || [get_property $drivers slew_max] > $::eco_driver_slew} {
        continue
      }
      lassign [[[sta::sta_to_db_pin $drivers] getInst] getLocation] x0 y0
      lassign [[$iterm getInst] getLocation] x1 y1
      set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      utl::info FLW 349 "[get_full_name $pin]: slew [format %.3f [get_property $pin slew_max]] ns from\
        [get_full_name $drivers], repeater at $location"
      insert_buffer -load_pins $pin -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -location $location \
        {*}[eco_driver_names]
      incr repeated
    }
  }
  utl::info FLW 350 "repair_slow_drivers: $repeated far loads given a repeater"
}

# A register that clock tree synthesis hangs on a trunk net sees the slew at
# the far end of that net: on run full8 two clock pins read 0.25 and 0.23 ns
# at the slow corner (208 ps at the typical, against the 150 ps of the
# specification). Each register clock pin over this slew (ns, slow corner)
# gets a buffer of its own at the register, which delays that register's
# clock by one buffer and leaves every other load of the net alone.
set ::eco_clock_slew 0.15
set ::eco_clock_index 0

proc clock_pins_over_slew {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::eco_clock_slew} {
      lappend pins $pin
    }
  }
  return $pins
}

proc repair_clock_slew {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin [clock_pins_over_slew] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    while {[$block findInst eco_clock_buffer_$::eco_clock_index] ne "NULL"
           || [$block findNet eco_clock_net_$::eco_clock_index] ne "NULL"} {
      incr ::eco_clock_index
    }
    utl::info FLW 343 "[get_full_name $pin]: slew [format %.3f [get_property $pin slew_max]] ns, buffered at $location"
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -location $location \
      -buffer_name eco_clock_buffer_$::eco_clock_index -net_name eco_clock_net_$::eco_clock_index
    [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    incr count
  }
  utl::info FLW 344 "repair_clock_slew: $count register clock pins buffered"
}

# In capture the tester times rst_n and axi_rst_n as data against a register
# clock that the sign-off picks, while the reset synchronizers' own clocks
# may arrive later: on run full8 the removal check of u_core_reset missed by
# 0.015 ns at the fast corner, the synchronizer's clock 0.10 ns behind the
# reference register's and up to 0.23 ns behind the earliest. A delay cell
# before the reset pins of the registers that a reset port's input buffer
# drives covers that spread. The rest of the net, which feeds the reset
# tree through the test bypass, keeps its timing, because its recovery in
# capture had only 0.17 ns (run full8c, where a delay cell on the whole net
# left it at -0.447 ns).
set ::eco_reset_ports {rst_n axi_rst_n}
set ::eco_reset_delay_cell sg13g2_dlygate4sd3_1
set ::eco_reset_index 0

proc reset_pins_without_delay {} {
  set pins {}
  foreach port $::eco_reset_ports {
    foreach buffer_pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
      # Antenna diodes of the route stage sit on the port's net as well
      if {[string match sg13g2_antennanp* [get_property [$buffer_pin instance] ref_name]]} continue
      set buffered [get_nets -of_objects [get_pins -of_objects [$buffer_pin instance] -filter "direction == output"]]
      if {[llength $buffered] != 1} {
        utl::error FLW 348 "$port: [get_full_name $buffer_pin] is not an input buffer"
      }
      foreach load [get_pins -of_objects $buffered -filter "direction == input"] {
        if {[get_property $load lib_pin_name] eq "RESET_B"} {
          lappend pins $load
        }
      }
    }
  }
  return $pins
}

proc repair_reset_delay {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [reset_pins_without_delay]
  if {[llength $pins] == 0} {
    utl::info FLW 347 "repair_reset_delay: no reset pin without its delay cell"
    return
  }

  # One delay cell for each reset port's buffered net
  set by_net [dict create]
  foreach pin $pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net net_pins} $by_net {
    lassign [[[sta::sta_to_db_pin [lindex $net_pins 0]] getInst] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    while {[$block findInst eco_reset_delay_$::eco_reset_index] ne "NULL"
           || [$block findNet eco_reset_net_$::eco_reset_index] ne "NULL"} {
      incr ::eco_reset_index
    }
    utl::info FLW 346 "$net: [llength $net_pins] reset pins behind $::eco_reset_delay_cell at $location: [join [lmap pin $net_pins {get_full_name $pin}] {, }]"
    insert_buffer -load_pins $net_pins -buffer_cell $::eco_reset_delay_cell -location $location \
      -buffer_name eco_reset_delay_$::eco_reset_index -net_name eco_reset_net_$::eco_reset_index
  }
  utl::info FLW 347 "repair_reset_delay: [llength $pins] reset pins delayed on [dict size $by_net] nets"
}
