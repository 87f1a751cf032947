# ============================================================================
# views_sdc.tcl  Standalone SDC of one mode for chip integration
# ============================================================================

set mode $::env(VIEWS_MODE)
set out  $::env(VIEWS_OUT)

# All three corners in one session, so that the register chosen as each
# clock's reference pin lies near the mean arrival at every corner
define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}

# The project's constraints, as the sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(VIEWS_PROJECT_SDC)
set_propagated_clock [all_clocks]

# Every figure and reference pin resolved by the timer
write_sdc -no_timestamp -digits 4 $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body

set file [open $out w]
puts $file "# $mode mode of [current_design], written by flow/views_sdc.tcl from"
puts $file "# constraints/cursa_evb.sdc on the final netlist with its extracted parasitics."
puts $file "# Input and output delays count from a register clock pin near each clock's"
puts $file "# mean arrival (-reference_pin), so the file needs the block's netlist."
puts -nonewline $file $text
close $file
