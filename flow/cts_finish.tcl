# ============================================================================
# cts_finish.tcl  Tree balance, SRAM clock taps and timing repair
# ============================================================================

source [file join [file dirname [info script]] route_report.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean register latency of each clock at the slow corner, timing updated
proc slow_means {} {
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
    dict set means $clock [expr {$sum / $count}]
  }
  return $means
}

proc mean_latency {clock} {
  return [dict get [slow_means] $clock]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

# ============================================================================
# Far clock sinks
# ============================================================================

# A tree net can reach registers far from its driver. In run full1
# clkbuf_9_150_0_clk_regs drove four leaf buffers and one register 500 um
# away, which saw 254 ps of clock slew at the typical corner. The registers,
# gates and macros of a clock net that lie further than CLOCK_NET_REACH from
# its driver are moved onto a buffer of the driver's cell at their centre.
# Tree buffers among the loads stay where they are, so the trunk keeps its
# balance (buffering whole trunk nets spread the clk arrivals from 0.84 to
# 1.85 ns in a trial).
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reach [expr {$::env(CLOCK_NET_REACH) * $dbu}]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [center $driver] driver_x driver_y
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] eq "OUTPUT" || [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
      continue
    }
    lassign [center $load] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend pins [$load getName]/[[$iterm getMTerm] getName]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $pins] > 0} {
    set location [list [expr {$sum_x / [llength $pins] / double($dbu)}] \
                       [expr {$sum_y / [llength $pins] / double($dbu)}]]
    lappend far_sinks [list [$net getName] [[$driver getMaster] getName] $location $pins]
  }
}

set index 0
foreach far $far_sinks {
  lassign $far name cell location pins
  utl::info FLW 215 "clock net $name: [llength $pins] sinks over $::env(CLOCK_NET_REACH) um away, buffered at $location"
  set load_pins [lmap pin $pins {sta::find_pin $pin}]
  insert_buffer -load_pins $load_pins -buffer_cell $cell -location $location \
    -buffer_name clock_reach_$index -net_name clock_reach_$index
  incr index
}
utl::info FLW 216 "$index clock nets with far sinks buffered"
estimate_parasitics -placement

# ============================================================================
# Balance between the clock bands
# ============================================================================

# The tree builder times each band's tree into the top tree only in part:
# in a trial the middle band's registers were clocked 0.33 ns before the
# north band's. The earlier bands get buffers ahead of their gate until
# their mean register arrival at the slow corner is within half a buffer
# of the latest band's.
proc band_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set output [output_iterm $inst]
      if {[regexp {^sg13g2_(buf|inv)_|^sg13g2_slgcp} [[$inst getMaster] getName]] && $output ne "NULL"} {
        lappend nets [$output getNet]
      } else {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}

proc band_means {gates} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set means {}
  foreach gate $gates {
    set members [band_registers $gate]
    set sum 0.0
    set count 0
    dict for {pin corners} $latencies {
      if {[dict exists $members [get_full_name [$pin instance]]]} {
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
      }
    }
    dict set means [$gate getName] [expr {$sum / $count}]
  }
  return $means
}

set band_gates {}
foreach inst [$block getInsts] {
  if {[string match clock_band_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend band_gates $inst
  }
}
for {set round 0} {$round < 3} {incr round} {
  set means [band_means $band_gates]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  foreach gate $band_gates {
    set gap [expr {$latest - [dict get $means [$gate getName]]}]
    set count [expr {int(round($gap / ($::env(CLOCK_BAND_STEP) * 1e-9)))}]
    utl::info FLW 218 "round $round: [$gate getName] [in_ns $gap] ns before the latest band, $count buffers"
    lassign [[$gate getBBox] xMin] x
    set location [list [expr {$x / double($dbu) - 5}] [expr {[[$gate getBBox] yMin] / double($dbu)}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -load_pins [list [sta::find_pin [$gate getName]/CLK]] -buffer_cell $::env(CLOCK_BALANCE_CELL) \
        -location $location -buffer_name [$gate getName]_delay -net_name [$gate getName]_delay
      incr added
    }
  }
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}

# ============================================================================
# Balance between clk and axi_clk
# ============================================================================

# Paths between the two clocks are timed single-cycle, so the earlier tree
# gets a chain of buffers ahead of its root until the mean register arrivals
# at the slow corner agree within half a buffer. The delay per buffer grows
# along the chain, so it is measured again each round, each round closes
# four fifths of the gap, and an overshoot takes the newest buffer out.
#
# The target leaves the clk tree CLOCK_BALANCE_OFFSET ahead of the axi_clk
# tree on placement estimates, because extraction moved the clk tree's mean
# arrival 0.248 ns later than the axi_clk tree's (run full1).
set offset [expr {$::env(CLOCK_BALANCE_OFFSET) * 1e-9}]
set means [slow_means]
set gap [expr {[dict get $means clk] - [dict get $means axi_clk] + $offset}]
if {$gap > 0} {
  lassign {axi_clk clk} early late
  set sign 1
} else {
  lassign {clk axi_clk} early late
  set sign -1
  set gap [expr {-$gap}]
}
utl::info FLW 210 "tree of $early leads $late by [in_ns $gap] ns against the target before balancing"

set root_load [lindex [[[$block findBTerm $early] getNet] getITerms] 0]
lassign [[$root_load getInst] getLocation] root_x root_y
set root_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# The newest buffer of the chain is the one on the port's net. It is taken
# out by moving its loads back onto that net.
proc remove_balance_buffer {port} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {[string match clock_balance_* [$buffer getName]]} {
      break
    }
  }
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

set stage_delay 0.0
set chain 0
set rounds 0
while {$gap > ($stage_delay > 0.0 ? $stage_delay / 2 : 0.025e-9) ||
       $gap < ($stage_delay > 0.0 ? -$stage_delay / 2 : -0.025e-9)} {
  set previous $gap
  if {$gap > 0} {
    set step 1
    if {$stage_delay > 0.0} {
      set step [expr {max(1, int(0.8 * $gap / $stage_delay))}]
    }
    for {set i 0} {$i < $step} {incr i} {
      set root_net [[$block findBTerm $early] getNet]
      insert_buffer -net [$root_net getName] -buffer_cell $::env(CLOCK_BALANCE_CELL) \
        -location $root_location -buffer_name clock_balance_$chain -net_name clock_balance_$chain
      incr chain
    }
  } else {
    set step 1
    incr chain -1
    remove_balance_buffer $early
  }
  estimate_parasitics -placement
  set means [slow_means]
  set gap [expr {$sign * ([dict get $means clk] - [dict get $means axi_clk] + $offset)}]
  set stage_delay [expr {abs($previous - $gap) / $step}]
  incr rounds
  if {$stage_delay <= 0.0 || $rounds > 12} {
    utl::error FLW 211 "balance buffers do not close the gap ([in_ns $gap] ns after $chain)"
  }
}
utl::info FLW 212 "$chain $::env(CLOCK_BALANCE_CELL) ahead of $early, [in_ns $stage_delay] ns each,\
  [in_ns $gap] ns from the target"

# ============================================================================
# SRAM clock taps
# ============================================================================

# Every SRAM gets one buffer for A_CLK and B_CLK beside its pins, fed from the
# clk tree net whose arrival puts the pins SRAM_CLOCK_ADVANCE ahead of the
# mean register clock at the slow corner.
set target [expr {[mean_latency clk] - $::env(SRAM_CLOCK_ADVANCE) * 1e-9}]

# Tree nets of clk that take one more load within the fanout limit
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set iterm [output_iterm $inst]
  set net [$iterm getNet]
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= 8} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict set tree_nets [$net getName] [list [dict get $found clk slow] $x $y $loads]
}
utl::info FLW 213 "[dict size $tree_nets] clk tree nets can take an SRAM tap"

# The tree net that best gives the wanted arrival at a buffer input, among
# those not yet tried. A longer wire to the buffer counts 0.2 ps per um, and
# 800 um is the limit.
proc choose_tap {tree_nets x y wanted tried} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1.0
  dict for {name figures} $tree_nets {
    lassign $figures arrival tree_x tree_y loads
    set distance [expr {(abs($tree_x - $x) + abs($tree_y - $y)) / double($dbu)}]
    if {$loads >= 8 || $distance > 800 || $name in $tried} {
      continue
    }
    set cost [expr {abs($arrival - $wanted) + $distance * 0.2e-12}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
    }
  }
  return $best
}

proc connect_tap {buffer net_name} {
  upvar tree_nets tree_nets
  set input [$buffer findITerm A]
  set old [$input getNet]
  if {$old ne "NULL"} {
    $input disconnect
    set figures [dict get $tree_nets [$old getName]]
    dict set tree_nets [$old getName] [lreplace $figures 3 3 [expr {[lindex $figures 3] - 1}]]
  }
  $input connect [[ord::get_db_block] findNet $net_name]
  set figures [dict get $tree_nets $net_name]
  dict set tree_nets $net_name [lreplace $figures 3 3 [expr {[lindex $figures 3] + 1}]]
}

# Mean arrival of an SRAM's two clock pins
proc sram_arrival {sram} {
  set times {}
  foreach name {A_CLK B_CLK} {
    set pin [get_pins [$sram getName]/$name]
    lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# One buffer per SRAM, outside the halo on the pin edge
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set halo [expr {round($::env(MACRO_HALO_PIN) * $dbu)}]
set taps {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 215 "[$inst getName]/$name was not held back from the tree"
    }
    lassign [$iterm getAvgXY] ok pin_x pin_y
    lappend xs $pin_x
  }
  set box [$inst getBBox]
  set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMax] + $halo + $dbu}]
  } else {
    set y [expr {[$box yMin] - $halo - 5 * $dbu}]
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach name {A_CLK B_CLK} {
    [$inst findITerm $name] connect $net
  }
  dict set taps [$inst getName] [list $buffer $x $y]
  incr index
}

# Up to four passes. The first assumes 0.15 ns for the buffer and its wire,
# the later ones take each SRAM's own figure and a tree net not yet tried for
# the SRAMs still more than 50 ps off. Each SRAM keeps the best net found.
set advance [expr {$::env(SRAM_CLOCK_ADVANCE) * 1e-9}]
set tap_delay {}
set tried {}
set best {}
for {set pass 1} {$pass <= 4} {incr pass} {
  set moved 0
  dict for {name tap} $taps {
    if {[dict exists $best $name] && abs([lindex [dict get $best $name] 1]) < 0.05e-9} {
      continue
    }
    lassign $tap buffer x y
    set delay [expr {[dict exists $tap_delay $name] ? [dict get $tap_delay $name] : 0.15e-9}]
    set earlier [expr {[dict exists $tried $name] ? [dict get $tried $name] : {}}]
    set net [choose_tap $tree_nets $x $y [expr {$target - $delay}] $earlier]
    if {$net eq ""} {
      if {$pass == 1} {
        utl::error FLW 214 "no clk tree net within 800 um of $name takes an SRAM tap"
      }
      continue
    }
    connect_tap $buffer $net
    dict lappend tried $name $net
    incr moved
  }
  if {!$moved} {
    break
  }

  estimate_parasitics -placement
  set clk_mean [mean_latency clk]
  dict for {name tap} $taps {
    set buffer [lindex $tap 0]
    set source [[[$buffer findITerm A] getNet] getName]
    set arrival [sram_arrival [$block findInst $name]]
    set error [expr {$clk_mean - $arrival - $advance}]
    dict set tap_delay $name [expr {$arrival - [lindex [dict get $tree_nets $source] 0]}]
    if {![dict exists $best $name] || abs($error) < abs([lindex [dict get $best $name] 1])} {
      dict set best $name [list $source $error]
    }
    utl::info FLW 216 "pass $pass: $name on $source, clock pins [in_ns [expr {$clk_mean - $arrival}]] ns\
      ahead of the mean register clock"
  }
}

dict for {name tap} $taps {
  lassign [dict get $best $name] source error
  set buffer [lindex $tap 0]
  if {[[[$buffer findITerm A] getNet] getName] ne $source} {
    connect_tap $buffer $source
  }
  utl::info FLW 217 "$name on $source, [in_ns [expr {$advance + $error}]] ns ahead"
}

global_connect
detailed_placement

# ============================================================================
# Constraints and timing repair
# ============================================================================

# Port budgets count from the mean register clock, which exists only now.
# SDC_FILE is unset in this stage, hence the flow's own name for it.
set ::env(SIGNOFF_MODE) flow
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report tree

# The setup pass is bounded by CTS_SETUP_REPAIR_ARGS; hold is repaired in full
repair_timing_helper -setup {*}$::env(CTS_SETUP_REPAIR_ARGS)
repair_timing_helper -hold

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
stage_report cts
