# ============================================================================
# eco.tcl  Timing and electrical repair of the routed, filled database on its
# own extraction, in a work area of its own
# ============================================================================

# The route stage repairs first, in the session of its first detailed route
# (route_detail_finish.tcl). This stage repairs what is left on the finished
# database, on the extraction that flow/eco_extract.tcl wrote in a session of
# its own. A detailed route in the session of an extraction stopped on
# DRT-1010 (non-orthogonal wires at SRAM and port pin accesses) in runs full1
# to full3 and in run full6's trial of this stage; a trial that read a SPEF
# instead, on run full5's finished database, buffered 19 SRAM pins, routed
# them with no DRT-1010 and ended with 0 violations in 26 minutes at 3
# threads (runs/full6.rst, section 3).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_source.odb 5_route.sdc
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] route_global.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]
source [file join [file dirname [info script]] eco_loads.tcl]
source [file join [file dirname [info script]] eco_drivers.tcl]

set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef

# Loads and slews within this fraction of their limit, in percent, count as
# misses here, since sign-off's extraction reads a little above the flow's:
# on run full6 one NOR2 output read 300.2 fF at sign-off against 300, and
# under 300 on this stage's extraction.
set ::eco_final_margin 2

proc worst_slack_all {min_max} {
  set worst 1.0
  foreach corner [sta::get_scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] $min_max])}]
  }
  return $worst
}

# The repair, its detailed route, antenna rounds and filler, then the
# database and its extraction. Only the loads within the margin above are
# buffered, and setup or hold repair runs only where they miss: on run
# full6's finished database, which met both, the route stage's full repair
# with its 10% and 0.05 ns margins read -0.221 ns once routed
# (runs/full6.rst, section 3).
proc eco_round {} {
  remove_fillers
  set before [instance_states]
  detailed_placement

  # Reset synchronizers clocked far from their clock's mean get a chain of
  # their own first, before the estimate below: the pass edits a net that a
  # port drives, and after that estimate it stopped on EST-0104
  # (inconsistent parasitics state).
  if {[llength [late_port_clock_pins]] > 0} {
    repair_pass repair_port_clocks
  }

  # The estimate for the nets that the repair makes is taken only now, with
  # the filler gone. Filler with joined supply pins, removed after an
  # estimate, stopped the first repair on EST-0104 (inconsistent parasitics
  # state), and a second estimate did not clear it (runs/narrow_trials.rst,
  # section 4). The extraction then stands again for every other net.
  estimate_parasitics -global_routing
  read_spef -corner slow $::env(RESULTS_DIR)/eco_before_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/eco_before_fast.spef

  # SRAM outputs whose extracted load passed the route stage's estimate, as
  # u_group_5's B_DOUT[8] at 66.9 fF against 64 on run full11
  repair_pass repair_macro_pins
  repair_pass repair_loads
  if {[llength [clock_pins_over_slew]] > 0} {
    repair_pass repair_clock_slew
  }
  if {[llength [reset_pins_without_delay]] > 0} {
    repair_pass repair_reset_delay
  }
  # Setup repair sizes only: its rebuffering stopped on RSZ-0074 (no tree
  # from the global routes of a net) after the reset synchronizers' pass,
  # and on run full15 its six buffers left the worst slack where it was
  # (-0.926 ns); the buffers at slow drivers below took it to -0.301.
  set timing_args [list -skip_buffer_removal -skip_gate_cloning -skip_pin_swap]
  if {[worst_slack_all max] < 0} {
    repair_pass repair_timing -setup -setup_margin 0 \
      -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_buffering {*}$timing_args
    # Last, since the nets it splits keep the extraction of the whole net
    repair_pass repair_slow_drivers
    # What sizing and buffers leave is taken by an earlier clock at the
    # launching register, where the paths around it have the room
    if {[worst_slack_all max] < 0} {
      repair_pass repair_launch_skew
    }
  }
  if {[worst_slack_all min] < 0} {
    repair_pass repair_timing -hold -hold_margin 0 {*}$timing_args
  }
  destroy_changed_wires $before

  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  estimate_parasitics -placement
  set rounds 0
  while { [check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS) } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  utl::info FLW 330 "eco: $rounds antenna round(s) after the repair's detailed route"

  filler_placement $::env(FILL_CELLS)
  check_placement

  # The database goes on before the extraction below, which drops the wires'
  # patches: run full4 wrote it after, and sign-off's routing check found
  # 19,357 shapes under the minimum area (runs/full4.rst, section 3).
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  extract_routed eco_after
  stage_report eco_after
  report_check_types -max_slew -max_capacitance -violators -format end
}

# The repair runs only where the extraction shows a miss: setup or hold at
# either corner, or a slew or load within the margin above of its limit.
# Fanout is left out, since the timer counts antenna diodes as loads and
# sign-off does not.
set misses {}
foreach corner [sta::get_scenes] {
  set scene [sta::find_scene $corner]
  foreach {kind min_max} {setup max hold min} {
    set slack [sta::worst_slack_scene $scene $min_max]
    if {$slack < 0} {
      lappend misses "$kind $corner [in_ns $slack] ns"
    }
  }
}
# The worst slack over the limit, as a fraction of the limit
foreach {kind ratio} [list slew [sta::max_slew_check_slack_limit] load [sta::max_capacitance_check_slack_limit]] {
  if {$ratio < $::eco_final_margin / 100.0} {
    lappend misses "$kind within [format %.1f [expr {$ratio * 100}]]% of its limit"
  }
}

set clock_pins [llength [clock_pins_over_slew]]
if {$clock_pins > 0} {
  lappend misses "$clock_pins register clock pins over [format %.2f $::eco_clock_slew] ns slew"
}

set late_clocks [llength [late_port_clock_pins]]
if {$late_clocks > 0} {
  lappend misses "$late_clocks reset synchronizer clock pins over [format %.2f $::eco_port_clock_late] ns from their clock's mean"
}

set reset_pins [llength [reset_pins_without_delay]]
if {$reset_pins > 0} {
  lappend misses "$reset_pins reset pins without their delay cell"
}

# A top-level return stops the run target's session with an error, so the
# stage branches here
if {[llength $misses] == 0} {
  utl::info FLW 331 "eco: no miss on the extraction, the database goes on unchanged"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  utl::info FLW 332 "eco: repair for [join $misses {, }]"
  eco_round
}
