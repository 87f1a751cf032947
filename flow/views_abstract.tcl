# ============================================================================
# views_abstract.tcl  LEF abstract of the finished block
# ============================================================================

read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell  [$block getName]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Outline of the L, as the database holds it, with its closing point dropped
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [um [$point getX]] [um [$point getY]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "views_abstract: die area does not start at the origin"
}

set lef [open $::env(VIEWS_OUT) w]
puts $lef "# Abstract of $cell, written by flow/views_abstract.tcl from the final database"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $cell"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $cell 0 0 ;"
puts $lef "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"

# ============================================================================
# Pins
# ============================================================================

# Signal pins as placed. The supplies keep only their TopMetal1 straps,
# where the chip's TopMetal2 grid drops its vias.
set clocks {clk axi_clk}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  switch [$bterm getIoType] {
    INPUT   { set direction INPUT }
    OUTPUT  { set direction OUTPUT }
    default { set direction INOUT }
  }
  switch $type {
    POWER   { set use POWER }
    GROUND  { set use GROUND }
    default { set use [expr {$name in $clocks ? "CLOCK" : "SIGNAL"}] }
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$use in {POWER GROUND} && $layer ne "TopMetal1"} continue
      dict lappend shapes $layer "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  if {![dict size $shapes]} {
    error "views_abstract: pin $name has no shape"
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  dict for {layer rects} $shapes {
    puts $lef "      LAYER $layer ;"
    foreach rect $rects {
      puts $lef "        RECT $rect ;"
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# ============================================================================
# Obstructions
# ============================================================================

# The whole L on every signal layer. The pins lie on its edge and are
# reached from outside. TopMetal1 carries only the supply straps and
# TopMetal2 is the chip's, so neither is obstructed. The OVERLAP shape gives
# placers the L, so that the notch stays free for the serializer.
puts $lef "  OBS"
foreach layer {OVERLAP Metal1 Metal2 Metal3 Metal4 Metal5} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      POLYGON $outline ;"
}
puts $lef "  END"
puts $lef "END $cell"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
