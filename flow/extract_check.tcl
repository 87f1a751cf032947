# ============================================================================
# extract_check.tcl  Two scaled extractions in one session must agree
# ============================================================================

# Runs flow/eco_repair.tcl's extract_routed twice on a routed database, as
# the route stage's hook does, and fails unless each corner's total wire
# capacitance is the same in both calls and fast over slow is 0.88/1.12.
# Through the flow's 'run' target, with:
#   CHECK_ODB, CHECK_SDC  routed database and constraints in RESULTS_DIR
#   CHECK_OUT             folder for the SPEF files it writes
# On run full4's first route the procedure of commit 6db2ac2 fails it
# (section 4 of runs/full4.rst); the corrected procedure passes it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)
source [file join [file dirname [info script]] eco_repair.tcl]
set ::env(RESULTS_DIR) $::env(CHECK_OUT)

proc total_wire_cap {corner} {
  set scene [sta::find_scene $corner]
  set sum 0.0
  foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} {
      continue
    }
    set sum [expr {$sum + [$net wire_capacitance $scene max]}]
  }
  if {$sum <= 0} {
    error "extract_check: FAIL, no wire capacitance at $corner"
  }
  return $sum
}

set totals {}
foreach call {1 2} {
  extract_routed extract_check_$call
  foreach corner {slow fast} {
    dict set totals $call $corner [total_wire_cap $corner]
  }
  puts [format "extract_check: call %d slow %.2f pF fast %.2f pF" $call \
          [expr {[dict get $totals $call slow] * 1e12}] [expr {[dict get $totals $call fast] * 1e12}]]
}
set failed 0
foreach corner {slow fast} {
  set ratio [expr {[dict get $totals 2 $corner] / [dict get $totals 1 $corner]}]
  if {abs($ratio - 1.0) > 1e-3} {
    puts [format "extract_check: FAIL, the second call's %s corner is %.4f times the first's" $corner $ratio]
    set failed 1
  }
}
set ratio [expr {[dict get $totals 1 fast] / [dict get $totals 1 slow]}]
if {abs($ratio - 0.88 / 1.12) > 1e-3} {
  puts [format "extract_check: FAIL, fast over slow is %.4f, not 0.88/1.12 = 0.7857" $ratio]
  set failed 1
}
if {$failed} {
  error "extract_check: FAIL"
}
puts "extract_check: PASS"
