# ============================================================================
# north_pin_moved.tcl  Copy of a database with one north pin off its place
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ch_data[0] moves one Metal2 track (0.48 um) east, layer and size kept
set bterm [$block findBTerm {ch_data[0]}]
foreach bpin [$bterm getBPins] {
  set shapes {}
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set moved [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set track [expr {round(0.48 * $dbu)}]
    odb::dbBox_create $moved $layer [expr {$x1 + $track}] $y1 [expr {$x2 + $track}] $y2
  }
  $moved setPlacementStatus $status
}

write_db $::env(BAD_ODB)
