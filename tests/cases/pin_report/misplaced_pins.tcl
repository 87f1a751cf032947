# ============================================================================
# misplaced_pins.tcl  Copy of a database with four misplaced pins
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Move a pin's only shape to a box in um, keeping or changing its layer
proc move_pin {name layer x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $bpin setPlacementStatus PLACED
}

proc pin_box {name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set box   [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [$box getTechLayer] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# clk on the west line, but beside the notch, where the L has no edge
move_pin clk Metal3 0.0 99.9 0.8 100.1

# s_axi_awvalid on the east edge in its place, on Metal2
lassign [pin_box s_axi_awvalid] layer x1 y1 x2 y2
move_pin s_axi_awvalid Metal2 $x1 $y1 $x2 $y2

# s_axi_bvalid and s_axi_arvalid swapped
lassign [pin_box s_axi_bvalid] layer bx1 by1 bx2 by2
lassign [pin_box s_axi_arvalid] layer ax1 ay1 ax2 ay2
move_pin s_axi_bvalid Metal3 $ax1 $ay1 $ax2 $ay2
move_pin s_axi_arvalid Metal3 $bx1 $by1 $bx2 $by2

# ch_data[0] 0.1 um east of its track
lassign [pin_box {ch_data[0]}] layer x1 y1 x2 y2
move_pin {ch_data[0]} Metal2 [expr {$x1 + 0.1}] $y1 [expr {$x2 + 0.1}] $y2

write_db $::env(BAD_ODB)
