# ============================================================================
# cts_prepare.tcl  SRAM clock pins taken off the tree
# ============================================================================

# The tree builder would balance the SRAM clock pins with the registers. They
# are disconnected here and hung on an earlier point of the finished tree by
# cts_finish.tcl, so that they lead the registers by SRAM_CLOCK_ADVANCE.
set block [ord::get_db_block]
set held 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 201 "[$inst getName]/$name has no clock net"
    }
    if {[$net getName] ne "clk"} {
      utl::error FLW 204 "[$inst getName]/$name is on [$net getName], the taps expect clk"
    }
    $iterm disconnect
    incr held
  }
}

if {$held != 18} {
  utl::error FLW 202 "found $held SRAM clock pins, expected 18"
}
utl::info FLW 203 "$held SRAM clock pins held back from the tree"
