# ============================================================================
# pin_place.tcl  Top-level pins by edge and interface
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# Every pin is moved half its length inward from the given edge point
suppress_message PPL 70

# Bus bits by index, scalars as they are
proc port_names {pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  if {![llength $names]} {
    utl::error FLW 110 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# A row of pins along the die's outer edge, x steps for the north and south
# edges and y steps for the east and west edges
proc pin_row {names layer edge start step fixed} {
  set position $start
  foreach name $names {
    if {$edge eq "x"} {
      set location [list $position $fixed]
    } else {
      set location [list $fixed $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Round to the track grid of a layer
proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set vertical_layer   Metal2
set horizontal_layer Metal3
set x_pitch          0.48
set y_pitch          0.42

# ============================================================================
# North: channels
# ============================================================================

# Per channel from the west: its 25 data bits, valid, ready
set channel_pins {}
for {set channel 0} {$channel < 32} {incr channel} {
  for {set bit 0} {$bit < 25} {incr bit} {
    lappend channel_pins "ch_data\[[expr {25 * $channel + $bit}]\]"
  }
  lappend channel_pins "ch_valid\[$channel\]" "ch_ready\[$channel\]"
}

# Widest whole-track pitch that fits 20 um inside the west edge and the
# narrow outline's eastern tenth, the row centred in that span
set north_span  [expr {$plan::pin_east_limit - 40.0}]
set north_pitch [expr {floor($north_span / [llength $channel_pins] / $x_pitch) * $x_pitch}]
set north_start [on_track [expr {($plan::pin_east_limit - $north_pitch * ([llength $channel_pins] - 1)) / 2}] $x_pitch]
pin_row $channel_pins $vertical_layer x $north_start $north_pitch $plan::height
utl::info FLW 111 "north: [llength $channel_pins] pins at $north_pitch um from x $north_start"

# ============================================================================
# South: fast commands
# ============================================================================

# Centred on the south edge between the notch and the pin limit
set command_pins  {fc_trigger fc_bcr fc_ecr}
set command_pitch [expr {10 * $x_pitch}]
set command_start [on_track [expr {($plan::notch_width + $plan::pin_east_limit) / 2 - $command_pitch}] $x_pitch]
pin_row $command_pins $vertical_layer x $command_start $command_pitch 0

# ============================================================================
# Notch: readout stream
# ============================================================================

# On the notch's north edge, ending 20 um short of the inner corner. The
# placer's -force_to_die_boundary moves a pin to the bounding box, so these
# pins get an explicit size and a centre half a pin length above the edge.
set stream_pins  [concat [port_names {ro_data*}] ro_valid ro_ready]
set stream_pitch [expr {5 * $x_pitch}]
set stream_end   [on_track [expr {$plan::notch_width - 20.0}] $x_pitch]
set position     [expr {$stream_end - $stream_pitch * ([llength $stream_pins] - 1)}]
set pin_length   0.72
foreach name $stream_pins {
  place_pin -pin_name $name -layer $vertical_layer -pin_size [list 0.2 $pin_length] \
    -location [list $position [expr {$plan::notch_height + $pin_length / 2}]]
  set position [expr {$position + $stream_pitch}]
}

# ============================================================================
# East: AXI4-Lite
# ============================================================================

# From north to south in channel order (AW, W, B, AR, R), centred on the edge
set axi_pins {}
foreach pattern {s_axi_awaddr* s_axi_awvalid s_axi_awready s_axi_wdata* s_axi_wstrb*
                 s_axi_wvalid s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_bready
                 s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_rdata* s_axi_rresp*
                 s_axi_rvalid s_axi_rready} {
  set axi_pins [concat $axi_pins [port_names $pattern]]
}
set axi_pitch [expr {6 * $y_pitch}]
set axi_start [on_track [expr {$plan::height / 2 + $axi_pitch * ([llength $axi_pins] - 1) / 2}] $y_pitch]
pin_row $axi_pins $horizontal_layer y $axi_start [expr {-$axi_pitch}] $plan::width

# ============================================================================
# West: clocks, resets and test
# ============================================================================

# Centred on channel BC, clocks in the middle of the group
set west_pins [concat [port_names scan_in*] test_mode scan_en rst_n clk axi_clk \
                      axi_rst_n [port_names scan_out*]]
set west_pitch  [expr {12 * $y_pitch}]
set bc_centre   [expr {[dict get $plan::row_y C] + $plan::sram_height + $plan::channel_bc / 2}]
set west_start  [on_track [expr {$bc_centre + $west_pitch * ([llength $west_pins] - 1) / 2}] $y_pitch]
pin_row $west_pins $horizontal_layer y $west_start [expr {-$west_pitch}] 0

# ============================================================================
# Check
# ============================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 112 "port [$bterm getName] has no place on the edge plan"
  }
}
