# ============================================================================
# late_sram_clock.tcl  Copy of a database with one SRAM clocked late
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# Group 4's channel buffer
set sram "NULL"
foreach inst [$block getInsts] {
  if {[string match *u_group_4*u_sram [$inst getName]]} {
    set sram $inst
  }
}
if {$sram eq "NULL"} {
  error "late_sram_clock.tcl: no SRAM of group 4"
}

# Four delay cells in series between its clock net and both clock pins
set clock_net [[$sram findITerm A_CLK] getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net $clock_net
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $master late_sram_clock_$stage]
  $delay setLocation {*}[$sram getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_sram_clock_net_$stage]
  [$delay findITerm X] connect $net
}
foreach pin {A_CLK B_CLK} {
  set iterm [$sram findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
puts "late_sram_clock.tcl: [$sram getName] clocked through four delay cells"

write_db $::env(BAD_ODB)
