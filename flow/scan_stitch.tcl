# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement, one clock each
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Chains by clock port, in scan port order, and the flip-flops that may not
# end a chain (synchronizer stages)
set chain_plan  $::env(SCAN_CHAINS)
set no_end      $::env(SCAN_NO_END)

# ============================================================================
# Scan flip-flops by clock
# ============================================================================

# The clock port behind a pin, through buffers, inverters and clock gates,
# and whether an odd number of inverters lies on the way
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set input "NULL"
    foreach pin {A CLK GATE} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return {}
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {![llength $source]} {
    utl::error FLW 120 "scan flip-flop [$inst getName] has no clock port behind it"
  }
  lassign $source port inverted
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y $inverted]
}

# ============================================================================
# Order and split
# ============================================================================

# Serpentine over 40 um bands from the south, so that each chain stays in
# one region and neighbours in the chain are neighbours on the die
proc serpentine {members} {
  set band_height [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $member]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Port connections
# ============================================================================

# A buffer between each scan port and the logic, near the logic end
proc port_buffer_at {name x y} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 121 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drop whatever drove an output port (the RTL's tie-off or its port buffer)
proc free_output_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [llength [$old getITerms]] == 1} {
        set inst [$iterm getInst]
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] ni {POWER GROUND}} {
            $other disconnect
          }
        }
        odb::dbInst_destroy $inst
      }
    }
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $block $name]
  $bterm connect $net
  return $net
}

# Scan enable through one port buffer to every SCE pin
set enable_port [net_of_port scan_en]
set enable_pin [[$block findBTerm scan_en] getBBox]
set enable_buffer [port_buffer_at scan_en_port_buffer \
  [expr {[$enable_pin xMin] + 20 * $dbu}] [$enable_pin yMin]]
[$enable_buffer findITerm A] connect $enable_port
set enable_net [odb::dbNet_create $block scan_en_buffered]
[$enable_buffer findITerm X] connect $enable_net

# ============================================================================
# Stitch
# ============================================================================

set chain 0
foreach {clock count} $chain_plan {
  if {![dict exists $flops $clock]} {
    utl::error FLW 122 "no scan flip-flops on clock $clock"
  }
  set ordered [serpentine [dict get $flops $clock]]
  set total   [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # Falling-edge flip-flops shift first; no synchronizer stage ends a chain
    set falling {}
    set rising  {}
    foreach member $members {
      if {[lindex $member 3]} {
        lappend falling $member
      } else {
        lappend rising $member
      }
    }
    set members [concat $falling $rising]
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      if {![matches_any [[lindex $members $index 0] getName] $no_end]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 123 "chain $chain holds only synchronizer stages"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    # scan_in through a port buffer to the first flip-flop
    set head [lindex $members 0 0]
    lassign [$head getLocation] x y
    set in_buffer [port_buffer_at "scan_in_${chain}_port_buffer" $x $y]
    [$in_buffer findITerm A] connect [net_of_port "scan_in\[$chain\]"]
    set link [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm X] connect $link

    # Q to SCD along the chain, every SCE on the buffered enable
    set position 0
    foreach member $members {
      set inst [lindex $member 0]
      [$inst findITerm SCD] connect $link
      [$inst findITerm SCE] connect $enable_net
      set q [$inst findITerm Q]
      set link [$q getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_chain_${chain}_${position}"]
        $q connect $link
      }
      incr position
    }

    # Last Q through a port buffer to scan_out
    set tail [lindex $members end 0]
    lassign [$tail getLocation] x y
    set out_buffer [port_buffer_at "scan_out_${chain}_port_buffer" $x $y]
    [$out_buffer findITerm A] connect $link
    [$out_buffer findITerm X] connect [free_output_port "scan_out\[$chain\]"]

    utl::info FLW 124 "chain $chain on $clock: [llength $members] flip-flops, [llength $falling] on the falling edge"
    incr chain
  }
}

if {$chain != 8} {
  utl::error FLW 125 "$chain chains stitched, expected 8"
}
foreach inst [$block getInsts] {
  foreach pin {SCD SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      utl::error FLW 126 "[$inst getName]/$pin is left open"
    }
  }
}

# Supplies of the new buffers
global_connect
