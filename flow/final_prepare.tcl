# ============================================================================
# final_prepare.tcl  Keep the outline's own obstructions at the final report
# ============================================================================

# The stock final report deletes every obstruction before it writes the DEF.
# The L outline's notch is covered by obstructions that the database makes
# itself and refuses to delete (ODB-1111), so those are skipped.
if {[info commands ::odb::dbObstruction_destroy_stock] eq ""} {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_stock
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::odb::dbObstruction_destroy_stock $obstruction
    }
  }
}
