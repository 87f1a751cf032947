# ============================================================================
# cts_prepare.tcl  SRAM clock pins taken off the tree
# ============================================================================

# The tree builder would balance the SRAM clock pins with the registers. They
# are disconnected here and hung on an earlier point of the finished tree by
# cts_finish.tcl, so that they lead the registers by SRAM_CLOCK_ADVANCE.
set block [ord::get_db_block]
set held 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 201 "[$inst getName]/$name has no clock net"
    }
    if {[$net getName] ne "clk"} {
      utl::error FLW 204 "[$inst getName]/$name is on [$net getName], the taps expect clk"
    }
    $iterm disconnect
    incr held
  }
}

if {$held != 18} {
  utl::error FLW 202 "found $held SRAM clock pins, expected 18"
}
utl::info FLW 203 "$held SRAM clock pins held back from the tree"

# ============================================================================
# Clock bands
# ============================================================================

# The SRAM rows split the core into bands that the tree can only cross
# through the gaps between macros. Built over the whole core, the H-tree
# reached the north band through trunk wires of over 1,000 um that detour
# around the rows, and its registers were clocked up to 0.5 ns after the
# rest. Each band's sinks are moved onto a buffer at their centre here, so
# that the tree builder makes one tree a band below the top tree.
set dbu [$block getDbUnitsPerMicron]
set rows {}
set macro_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    set macro_east [expr {max($macro_east, [$box xMax])}]
  }
}

# Rows less than 100 um apart count as one
set row_centres {}
set merged {}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row low high
  if {[llength $merged] > 0 && $low - [lindex $merged 1] < 100 * $dbu} {
    lset merged 1 [expr {max($high, [lindex $merged 1])}]
    continue
  }
  if {[llength $merged] > 0} {
    lappend row_centres [expr {([lindex $merged 0] + [lindex $merged 1]) / 2}]
  }
  set merged [list $low $high]
}
lappend row_centres [expr {([lindex $merged 0] + [lindex $merged 1]) / 2}]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

set band_pins {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $macro_east} {
    set band [expr {$y > $die_middle ? "east_north" : "east_south"}]
  } else {
    set band 0
    foreach centre $row_centres {
      if {$y > $centre} {
        incr band
      }
    }
    set band west_$band
  }
  dict lappend band_pins $band [list $pin $x $y]
}

# Each band hangs on a clock gate held open by a tie cell, because the tree
# builder makes a tree of its own below a gate and times it into the tree
# above, while it skips a net that already holds a buffer (CTS-0105) and
# repair_clock_inverters copies an inverter to every load.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set clock_net [$block findNet clk]
dict for {band members} $band_pins {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set count [llength $members]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]

  set gate [odb::dbInst_create $block $gate_master clock_band_$band]
  set tie [odb::dbInst_create $block $tie_master clock_band_${band}_open]
  set open_net [odb::dbNet_create $block clock_band_${band}_open]
  set band_net [odb::dbNet_create $block clock_band_$band]
  $band_net setSigType CLOCK
  [$tie findITerm L_HI] connect $open_net
  [$gate findITerm GATE] connect $open_net
  [$gate findITerm SCE] connect $open_net
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm GCLK] connect $band_net
  $gate setLocation $x $y
  $tie setLocation [expr {$x - [$tie_master getWidth]}] $y
  $gate setPlacementStatus PLACED
  $tie setPlacementStatus PLACED

  foreach member $members {
    set iterm [sta::sta_to_db_pin [lindex $member 0]]
    $iterm disconnect
    $iterm connect $band_net
  }
  utl::info FLW 205 "clock band $band: $count sinks on a gate at\
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
global_connect
