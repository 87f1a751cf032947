# ============================================================================
# route_report.tcl  Timing, clock and cell figures of a stage
# ============================================================================

if {[info commands ::clock_arrival::measure] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Latency of one clock's registers at each corner: mean, earliest, latest
proc clock_figures {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set figures {}
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    dict set figures $corner [list $mean [tcl::mathfunc::min {*}$times] \
                                   [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  return $figures
}

# Arrival of each SRAM clock pin at each corner
proc sram_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name {A_CLK B_CLK} {
      set pin [get_pins [$inst getName]/$name]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {[dict exists $found clk]} {
        dict set arrivals "[$inst getName]/$name" [dict get $found clk]
      }
    }
  }
  return $arrivals
}

proc in_ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc stage_report {stage} {
  set_propagated_clock [all_clocks]

  # Cells by kind
  set kinds {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match sg13g2_fill* $master]} {
      dict incr kinds fill
    } elseif {[string match sg13g2_antenna* $master]} {
      dict incr kinds antenna
    } elseif {[regexp {^(clkbuf|clkinv|clkload|clock_balance|sram_clock)} $name]} {
      dict incr kinds clock
    } elseif {[string match hold* $name]} {
      dict incr kinds hold
    } else {
      dict incr kinds other
    }
  }
  utl::info FLW 301 "$stage cells: $kinds"

  # Slack by corner
  foreach corner [sta::get_scenes] {
    set scene [sta::find_scene $corner]
    utl::info FLW 302 [format "%s %s: setup WNS %s TNS %.1f, hold WNS %s TNS %.3f ns" \
      $stage $corner \
      [in_ns [sta::worst_slack_scene $scene max]] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [in_ns [sta::worst_slack_scene $scene min]] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }

  # Insertion delay of each tree and the skew between them
  set clk [clock_figures clk]
  set axi [clock_figures axi_clk]
  dict for {corner figures} $clk {
    lassign $figures clk_mean clk_min clk_max clk_count
    lassign [dict get $axi $corner] axi_mean axi_min axi_max axi_count
    utl::info FLW 303 "$stage $corner: clk mean [in_ns $clk_mean] ([in_ns $clk_min] to [in_ns $clk_max], $clk_count registers),\
      axi_clk mean [in_ns $axi_mean] ([in_ns $axi_min] to [in_ns $axi_max], $axi_count registers),\
      skew between means [in_ns [expr {$clk_mean - $axi_mean}]] ns"
  }

  # SRAM clock pins against the mean register clock
  set advances {}
  dict for {pin corners} [sram_clock_arrivals] {
    dict for {corner time} $corners {
      dict lappend advances $corner [expr {[lindex [dict get $clk $corner] 0] - $time}]
    }
  }
  dict for {corner values} $advances {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    utl::info FLW 304 "$stage $corner: SRAM clock pins lead the mean register clock by\
      [in_ns [tcl::mathfunc::min {*}$values]] to [in_ns [tcl::mathfunc::max {*}$values]] ns,\
      mean [in_ns $mean], [llength $values] pins"
  }
}
