# ============================================================================
# views_liberty.tcl  Liberty timing model of one corner
# ============================================================================

set corner $::env(VIEWS_CORNER)

# One corner a session: with several corners loaded, write_timing_model
# takes the slow delays into the fast model too, which hides hold misses.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set cell [[ord::get_db_block] getName]
read_spef $::env(VIEWS_SPEF)

# The func constraints without set_driving_cell, so that no arc carries the
# delay of a driver the chip will replace with its own
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(VIEWS_OUT).raw

# write_timing_model lists the supply ports as inputs without arcs. They are
# removed, as in the kit's own Liberty, and the LEF carries them.
set file [open $::env(VIEWS_OUT).raw]
set text [read $file]
close $file
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pattern [string map [list NAME $name] {\n    pin\("NAME"\) \{\n      direction : input;\n      capacitance : [0.]+;\n    \}}]
  if {[regsub $pattern $text {} text] != 1} {
    error "views_liberty: no plain pin group for the supply $name"
  }
}
set file [open $::env(VIEWS_OUT) w]
puts -nonewline $file $text
close $file
file delete $::env(VIEWS_OUT).raw

# ============================================================================
# Clock insertion delay
# ============================================================================

# Early and late arrival at the clock pins of flip-flops and SRAMs, with the
# 5% derate of the constraints, in ns from the clock port. Clock gates are
# part of the tree and left out.
set table [open $::env(VIEWS_INSERTION) w]
puts $table "clock\tkind\tpins\tearly_min\tmean\tlate_max"
foreach clock [lmap object [all_clocks] {get_name $object}] {
  foreach kind {register sram} {
    set count 0
    set sum 0.0
    set early_min 1e9
    set late_max -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match sg13g2_slgcp* $master]} continue
      if {[string match RM_IHPSG13_* $master] != ($kind eq "sram")} continue
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      set early_min [expr {min($early_min, $early)}]
      set late_max  [expr {max($late_max, $late)}]
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
    if {$count == 0} continue
    puts $table [format "%s\t%s\t%d\t%.4f\t%.4f\t%.4f" $clock $kind $count $early_min [expr {$sum / $count}] $late_max]
  }
}
close $table
