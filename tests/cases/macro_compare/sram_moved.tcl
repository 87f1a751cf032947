# ============================================================================
# sram_moved.tcl  Copy of a database with one SRAM off its place
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Group 7's SRAM moves 10 um west, orientation kept
foreach inst [$block getInsts] {
  if {[string match {*u_group_7*u_sram*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 10 * $dbu}] $y
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(BAD_ODB)
