# ============================================================================
# outline.tcl  Floorplan geometry derived from the outline size
# ============================================================================

namespace eval plan {

  # ==========================================================================
  # Outline
  # ==========================================================================

  # Bounding box and south-west notch, from the flow settings
  variable width        $::env(OUTLINE_WIDTH)
  variable height       $::env(OUTLINE_HEIGHT)
  variable notch_width  $::env(NOTCH_WIDTH)
  variable notch_height $::env(NOTCH_HEIGHT)
  variable core_margin  $::env(OUTLINE_CORE_MARGIN)

  # Die and core as L polygons, counter-clockwise from the notch's inner corner
  proc l_polygon {inset} {
    variable width
    variable height
    variable notch_width
    variable notch_height
    set low  $inset
    set east [expr {$width - $inset}]
    set top  [expr {$height - $inset}]
    set nx   [expr {$notch_width + $inset}]
    set ny   [expr {$notch_height + $inset}]
    return [list $nx $ny $nx $low $east $low $east $top $low $top $low $ny]
  }
  variable die_polygon  [l_polygon 0]
  variable core_polygon [l_polygon $core_margin]

  # The narrow revision gives up this strip along the east edge
  variable narrow_strip [expr {0.04 * $width}]
  variable narrow_width [expr {$width - $narrow_strip}]

  # North and south pins stay west of the narrow outline's eastern tenth
  variable pin_east_limit [expr {0.9 * $narrow_width}]

  # ==========================================================================
  # SRAM array
  # ==========================================================================

  variable sram_master   RM_IHPSG13_2P_512x32_c2_bm_bist
  variable sram_width    685.49
  variable sram_height   219.77

  # Columns start 20 um in from the west edge and stand 79.51 um apart, so the
  # east strip beyond column 3 takes whatever width the outline adds.
  variable west_offset   20.0
  variable column_gap    79.51
  variable column_x      {}
  for {set column 0} {$column < 3} {incr column} {
    lappend column_x [expr {$west_offset + $column * ($sram_width + $column_gap)}]
  }

  # Row C stands on a strip above the notch for the FIFO control and stream
  # registers. Rows A and B stand back to back across a 20.23 um slot.
  # Of the height left, channel BC gets 37.7% (groups 3 to 5) and the north
  # band the rest (channel inputs, write arbiters and groups 0 to 2).
  variable fifo_strip    $::env(FIFO_STRIP)
  variable slot          20.23
  variable bc_share      0.377
  set free [expr {$height - $notch_height - $fifo_strip - 3 * $sram_height - $slot}]
  variable channel_bc    [expr {$bc_share * $free}]
  variable north_band    [expr {$free - $channel_bc}]
  variable row_y [dict create]
  dict set row_y C [expr {$notch_height + $fifo_strip}]
  dict set row_y B [expr {[dict get $row_y C] + $sram_height + $channel_bc}]
  dict set row_y A [expr {[dict get $row_y B] + $sram_height + $slot}]
  variable row_orient [dict create A MX B R0 C R0]

  # Instance patterns by row and column
  variable macro_table {
    A 0 {*u_group_0*u_sram*}
    A 1 {*u_group_1*u_sram*}
    A 2 {*u_group_2*u_sram*}
    B 0 {*u_group_3*u_sram*}
    B 1 {*u_group_4*u_sram*}
    B 2 {*u_group_5*u_sram*}
    C 0 {*u_readout_fifo*u_sram*}
    C 1 {*u_group_6*u_sram*}
    C 2 {*u_group_7*u_sram*}
  }

  # ==========================================================================
  # Keep-outs
  # ==========================================================================

  # Halos on the pin edge and elsewhere; column 1 also keeps the strip
  # between it and the west edge
  variable halo_pin      $::env(MACRO_HALO_PIN)
  variable halo_side     $::env(MACRO_HALO_SIDE)

  # Keep-out rectangles {x1 y1 x2 y2} around the SRAMs as placed: halos,
  # column gaps and the slot. boxes maps "row column" to an SRAM's outline.
  proc keepouts {boxes} {
    variable row_orient
    variable halo_pin
    variable halo_side
    variable core_margin
    set result {}
    dict for {key box} $boxes {
      lassign $key row column
      lassign $box x1 y1 x2 y2
      if {[dict get $row_orient $row] eq "MX"} {
        set below $halo_side
        set above $halo_pin
      } else {
        set below $halo_pin
        set above $halo_side
      }
      set west [expr {$column == 0 ? $core_margin : $x1 - $halo_side}]
      lappend result [list $west [expr {$y1 - $below}] [expr {$x2 + $halo_side}] [expr {$y2 + $above}]]
    }
    foreach column {0 1} {
      set next [expr {$column + 1}]
      set x1 [lindex [dict get $boxes "B $column"] 2]
      set x2 [lindex [dict get $boxes "B $next"] 0]
      lappend result [list $x1 [lindex [dict get $boxes "B $column"] 1] $x2 [lindex [dict get $boxes "A $column"] 3]]
      set x1 [lindex [dict get $boxes "C $column"] 2]
      set x2 [lindex [dict get $boxes "C $next"] 0]
      lappend result [list $x1 [lindex [dict get $boxes "C $column"] 1] $x2 [lindex [dict get $boxes "C $column"] 3]]
    }
    lappend result [list [lindex [dict get $boxes "B 0"] 0] [lindex [dict get $boxes "B 0"] 3] \
                         [lindex [dict get $boxes "B 2"] 2] [lindex [dict get $boxes "A 0"] 1]]
    return $result
  }
}
