# ============================================================================
# views_netlist.tcl  Final netlist with and without supply pins
# ============================================================================

read_db $::env(VIEWS_ODB)

# Filler and decap cells hold no logic and no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_OUT)
write_verilog -remove_cells $physical -include_pwr_gnd $::env(VIEWS_OUT_SUPPLY)
