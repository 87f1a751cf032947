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

# A reset synchronizer sits at its reset port, while its clock's registers
# may sit across the core: on run full15 the two stages of u_axi_reset, at
# the west edge beside axi_rst_n, hung on a branch that the tree built to
# the AXI registers at the east edge and carried back by three repeaters
# and a far-sink buffer. Their clock arrived 0.97 ns after the mean of
# axi_clk's registers (5.165 against 4.195 ns, slow corner), which failed
# sign-off's port skew (0.839 ns against 0.5) and the removal check of
# axi_rst_n in capture (-0.403 ns), since the tester's reset is timed from
# the mean arrival. Each such register whose clock arrives more than
# eco_port_clock_late (ns) from its clock's mean at either corner is taken
# off its branch and clocked from the point of its own clock path nearest
# to it, through a chain of the balance chain's buffers sized to reach the
# mean less eco_port_clock_lead (ns) at the slow corner. The lead keeps a
# margin for removal. Buffers of the old branch left without a load go.
set ::eco_port_clock_late 0.3
set ::eco_port_clock_lead 0.1
set ::eco_port_clock_cell sg13g2_buf_8
set ::eco_port_clock_index 0
set ::eco_port_clock_group 100

# Registers whose RESET_B a reset port reaches through buffers and delay
# cells alone: the first stages of the reset synchronizers
proc reset_port_registers {} {
  set registers [dict create]
  foreach port $::eco_reset_ports {
    set nets [list [get_nets $port]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$load instance]
        if {[get_property $load lib_pin_name] eq "RESET_B"} {
          dict set registers [get_full_name $inst] $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [get_property $inst ref_name]]} {
          lappend nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
        }
      }
    }
  }
  return [dict values $registers]
}

# Clock pins of those registers more than eco_port_clock_late from their
# clock's mean at some corner: a list of {pin clock offset-at-worst-corner}
proc late_port_clock_pins {} {
  set wanted [dict create]
  foreach inst [reset_port_registers] {
    foreach pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] {
      dict set wanted [get_full_name $pin] 1
    }
  }
  set late {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set pin_name [get_full_name $pin]
      if {![dict exists $wanted $pin_name]} continue
      set worst 0
      dict for {corner time} $corners {
        set offset [expr {($time - [dict get $means $corner]) * 1e9}]
        if {abs($offset) > abs($worst)} { set worst $offset }
      }
      if {abs($worst) > $::eco_port_clock_late} {
        lappend late [list $pin_name $name $worst]
      }
    }
  }
  return $late
}

# Rising arrival (ns) of a clock at a pin, slow corner
proc clock_arrival_slow {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $found $clock slow] * 1e9}]
}

proc db_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc port_chain_stage {pins location} {
  set block [ord::get_db_block]
  while {[$block findInst clock_balance_port_$::eco_port_clock_index] ne "NULL"
         || [$block findNet clock_balance_port_net_$::eco_port_clock_index] ne "NULL"} {
    incr ::eco_port_clock_index
  }
  insert_buffer -load_pins $pins -buffer_cell $::eco_port_clock_cell -location $location \
    -buffer_name clock_balance_port_$::eco_port_clock_index \
    -net_name clock_balance_port_net_$::eco_port_clock_index
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
}

proc repair_port_clocks {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Late pins of one clock within eco_port_clock_group (um) of a group's
  # first register share its chain
  set groups {}
  foreach item [late_port_clock_pins] {
    lassign $item pin_name clock offset
    set pin [get_pins $pin_name]
    lassign [db_location [[sta::sta_to_db_pin $pin] getInst]] x y
    utl::info FLW 352 "$pin_name: clock $clock [format %+.3f $offset] ns from its mean, on net [get_full_name [get_nets -of_objects $pin]]"
    set found -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] group_clock gx gy names
      if {$group_clock eq $clock && abs($x - $gx) + abs($y - $gy) <= $::eco_port_clock_group} {
        set found $i
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $clock $x $y [list $pin_name]]
    } else {
      lassign [lindex $groups $found] group_clock gx gy names
      lset groups $found [list $group_clock $gx $gy [concat $names [list $pin_name]]]
    }
  }
  set emptied {}
  foreach group $groups {
    lassign $group clock rx ry pin_names
    set pins [lmap name $pin_names {get_pins $name}]
    set old_nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
    set old_net [join $old_nets ", "]
    set mean [sta::time_sta_ui [dict get [lindex [::clock_arrival::measure $clock] 2] slow]]
    set target [expr {$mean - $::eco_port_clock_lead}]
    set reg_location [list $rx $ry]

    # The clock path back through buffers alone, to the port or a gate:
    # each point as {net arrival distance location}
    set points {}
    set net [get_nets -of_objects [lindex $pins 0]]
    while {1} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] == 1} {
        set inst [$drivers instance]
        if {![regexp {^sg13g2_buf_} [get_property $inst ref_name]]} break
        lassign [db_location [sta::sta_to_db_inst $inst]] x y
        lappend points [list [get_full_name $net] [clock_arrival_slow $drivers $clock] \
                          [expr {abs($x - $rx) + abs($y - $ry)}] [list $x $y] [get_property $inst ref_name]]
        set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        continue
      }
      set ports [get_ports -quiet -of_objects $net]
      if {[llength $ports] == 1 && [get_property $ports direction] eq "input"} {
        set box [[lindex [[$block findBTerm [get_full_name $ports]] getBPins] 0] getBBox]
        set x [expr {[$box xCenter] / double($dbu)}]
        set y [expr {[$box yCenter] / double($dbu)}]
        lappend points [list [get_full_name $net] 0.0 [expr {abs($x - $rx) + abs($y - $ry)}] [list $x $y] port]
      }
      break
    }
    # The nearest point at least half a nanosecond before the target
    set tap {}
    foreach point $points {
      lassign $point net_name arrival distance location cell
      if {$arrival > $target - 0.5} continue
      if {$tap eq "" || $distance < [lindex $tap 2]} { set tap $point }
    }
    if {$tap eq ""} {
      utl::error FLW 353 "$old_net: no point of $clock's path arrives before [format %.3f $target] ns"
    }
    lassign $tap tap_net tap_arrival tap_distance tap_location tap_cell
    utl::info FLW 354 "[llength $pins] pins of $old_net: tap $tap_net at [format %.3f $tap_arrival] ns,\
      [format %.0f $tap_distance] um away, target [format %.3f $target] ns (mean of $clock [format %.3f $mean])"

    # The delay of one stage, from the run of the chain's cell that the
    # path holds (the clock's balance chain): its stages are neighbours like
    # the new chain's, and their extracted delay stands for it. The first
    # stage sits at the tap and the others at the registers.
    set deltas {}
    for {set i 0} {$i + 1 < [llength $points]} {incr i} {
      lassign [lindex $points $i] net_a arrival_a distance_a location_a cell_a
      lassign [lindex $points [expr {$i + 1}]] net_b arrival_b distance_b location_b cell_b
      lassign $location_a xa ya
      lassign $location_b xb yb
      if {$cell_a eq $::eco_port_clock_cell && $cell_b eq $::eco_port_clock_cell
          && abs($xa - $xb) + abs($ya - $yb) < 30} {
        lappend deltas [expr {$arrival_a - $arrival_b}]
      }
    }
    if {[llength $deltas] < 3} {
      utl::error FLW 355 "$old_net: the clock path holds no run of $::eco_port_clock_cell to time a chain by"
    }
    set step [expr {[tcl::mathop::+ {*}$deltas] / [llength $deltas]}]
    set stages [expr {max(2, int(round(($target - $tap_arrival) / $step)))}]

    # Off the old branch onto the tap, then the chain
    foreach pin $pins {
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin $tap_net $pin
    }
    lappend emptied {*}$old_nets
    port_chain_stage $pins $tap_location
    for {set i 1} {$i < $stages} {incr i} {
      port_chain_stage $pins $reg_location
    }
    utl::info FLW 356 "[llength $pins] pins of $old_net: $stages stages of $::eco_port_clock_cell at\
      [format %.3f $step] ns each (the mean of [llength $deltas] stages of the balance chain),\
      [format %.3f [expr {$tap_arrival + $stages * $step}]] ns expected against [format %.3f $target]"
  }

  # Buffers of the old branches left without a load go, back towards the
  # tree; the net where that stops is routed again
  foreach net_name $emptied {
    set net [get_nets $net_name]
    while {1} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $loads] > 0 || [llength $drivers] != 1} {
        set wire [[sta::sta_to_db_net $net] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        break
      }
      set inst [$drivers instance]
      set input [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
      utl::info FLW 357 "[get_full_name $inst] ([get_property $inst ref_name]) left without a load, removed"
      delete_instance $inst
      delete_net $net
      set net $input
    }
  }
  utl::info FLW 358 "repair_port_clocks: [llength $groups] groups of reset synchronizers given a chain of their own"
}

# Where sizing and buffers leave a setup miss, the register that launches
# it may take its clock from a higher level of its tree, which starts its
# data earlier by the delay of the levels it skips. On run full15 the paths
# left failing after the ECO stage (-0.301 ns) ran from three registers of
# group 6's matcher (read_scan, read_en and a channel's select register),
# on leaves that clocked them up to 0.44 ns after the mean register. A
# register moves up while, at each corner, the paths into it keep
# eco_skew_setup_margin (ns) of setup slack beyond that corner's gain and
# the paths from it keep eco_skew_hold_margin of hold slack beyond it; only
# through buffers, and onto nets with fewer than eco_skew_fanout loads (the
# fanout limit is 8). Hold repair runs after this pass.
set ::eco_skew_setup_margin 0.05
set ::eco_skew_hold_margin 0.02
set ::eco_skew_fanout 8
set ::eco_skew_paths 200
set ::eco_skew_paths_per_end 10

# Worst slack (ns) of the paths given, at one corner
proc worst_path_slack {min_max corner args} {
  set worst 1.0
  foreach path_end [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 \
                      -endpoint_path_count 1 {*}$args] {
    set worst [expr {min($worst, [$path_end slack] * 1e9)}]
  }
  return $worst
}

# Rising arrival (ns) of a clock at a pin, {corner ns}
proc clock_arrivals {pin clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict map {corner time} [dict get $found $clock] {expr {$time * 1e9}}]
}

proc repair_launch_skew {args} {
  # The gain each launching register needs: the worst miss it starts
  set needs [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::eco_skew_paths \
                      -endpoint_path_count $::eco_skew_paths_per_end -slack_max 0.0] {
    set launch ""
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output"
          && [regexp {^sg13g2_s?df} [get_property [$pin instance] ref_name]]} {
        set launch [$pin instance]
      }
    }
    if {$launch eq ""} continue
    set name [get_full_name $launch]
    set need [expr {-[$path_end slack] * 1e9 + $::eco_skew_setup_margin}]
    if {![dict exists $needs $name] || [dict get $needs $name] < $need} {
      dict set needs $name $need
    }
  }
  set corners [sta::get_scenes]
  set moved 0
  dict for {name need} $needs {
    set inst [get_cells $name]
    set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} continue
    sta::worst_slack_cmd max
    set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise 1]] 0]
    if {$clock eq ""} continue
    set data_pins [get_pins -of_objects $inst -filter "direction == input && lib_pin_name != CLK && lib_pin_name != RESET_B"]
    set start [clock_arrivals $clock_pin $clock]
    set room [dict create]
    foreach corner $corners {
      dict set room $corner [expr {min([worst_path_slack max $corner -to $data_pins] - $::eco_skew_setup_margin,
                                       [worst_path_slack min $corner -from $clock_pin] - $::eco_skew_hold_margin)}]
    }
    # Up the tree through buffers while every corner's gain stays within
    # its room
    set net [get_nets -of_objects $clock_pin]
    set target ""
    while {1} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} break
      set buffer [$drivers instance]
      if {![regexp {^sg13g2_buf_} [get_property $buffer ref_name]]} break
      set parent [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
      set parent_driver [get_pins -quiet -of_objects $parent -filter "direction == output"]
      if {[llength $parent_driver] != 1} break
      set arrivals [clock_arrivals $parent_driver $clock]
      set gains [dict map {corner time} $start {expr {$time - [dict get $arrivals $corner]}}]
      set fits 1
      foreach corner $corners {
        if {[dict get $gains $corner] > [dict get $room $corner]} { set fits 0 }
      }
      if {!$fits} break
      set net $parent
      if {[llength [get_pins -of_objects $parent -filter "direction == input"]] < $::eco_skew_fanout} {
        set target [list $parent $gains]
        if {[dict get $gains slow] >= $need} break
      }
    }
    set room_text [join [lmap corner $corners {format "%s %.3f" $corner [dict get $room $corner]}] ", "]
    if {$target eq "" || [dict get [lindex $target 1] slow] < $need} {
      utl::info FLW 361 "$name: needs [format %.3f $need] ns earlier (slow), room $room_text: left"
      continue
    }
    lassign $target parent gains
    set old [get_nets -of_objects $clock_pin]
    disconnect_pin $old $clock_pin
    connect_pin $parent $clock_pin
    foreach changed [list $old $parent] {
      set wire [[sta::sta_to_db_net $changed] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set gain_text [join [lmap corner $corners {format "%s %.3f" $corner [dict get $gains $corner]}] ", "]
    utl::info FLW 362 "$name: clock from [get_full_name $parent], earlier by $gain_text ns\
      (needs [format %.3f $need], room $room_text)"
    incr moved
  }
  utl::info FLW 363 "repair_launch_skew: $moved of [dict size $needs] launching registers clocked earlier"
}
