# ============================================================================
# views_ports.tcl  Timing at the ports, flat or through the model
# ============================================================================

set out [open $::env(VIEWS_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(VIEWS_NETLISTS) {
  read_verilog $netlist
}
# The top level is the first module of the first netlist, unless named
set top $::env(VIEWS_TOP)
if {$top eq ""} {
  set file [open [lindex $::env(VIEWS_NETLISTS) 0]]
  while {[gets $file line] >= 0 && ![regexp {^\s*module\s+(\S+)} $line -> top]} {}
  close $file
}
link_design $top

# Parasitics of every loaded net, or none for a top level around the model.
# Drivers of no load (unused SRAM outputs, the tree's dummy loads, unread
# inputs) have no parasitics and are counted apart.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $report] != 2} {
    error "views_ports: no counts in\n$report"
  }
  set loaded 0
  set floating 0
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "views_ports: unannotated driver $name not found"
    }
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ni {"" NULL} && [llength [sta::net_load_pins $net]] > 0} {
      incr loaded
    } else {
      incr floating
    }
  }
  emit unannotated $loaded
  emit floating $floating
}

# Constraints, with every warning kept
sta::redirect_string_begin
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set warnings [sta::redirect_string_end]
foreach line [split $warnings \n] {
  if {[string trim $line] ne ""} {
    emit sdc_message $line
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set checks [sta::redirect_string_end]
foreach line [split $checks \n] {
  if {[string trim $line] ne ""} {
    emit check $line
  }
}

foreach {side check} {max setup min hold} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 4
  set report [sta::redirect_string_end]
  if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $report -> worst]} {
    error "views_ports: no worst slack in $report"
  }
  emit worst $check $worst
}

# Worst setup and hold slack of the paths through each port. An input that
# nothing reads has no path, which the timer gives as slack 0.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set net [get_nets -quiet $name]
  if {$direction eq "input" && ($net eq "" || [llength [sta::net_load_pins $net]] == 0)} {
    emit port $name $direction INF INF
    continue
  }
  emit port $name $direction [get_property $port slack_max] [get_property $port slack_min]
}
close $out
