# ============================================================================
# pdn.tcl  Power grid: Metal1 rails, Metal5 and TopMetal1 straps
# ============================================================================

# ============================================================================
# Supply connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram.*} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Block pins on TopMetal1 only; TopMetal2 belongs to the chip, whose straps
# feed the block where they cross these. The rails reach TopMetal1 through
# via stacks. Metal5 straps stay over the SRAMs, because in the core grid they
# left the rows above the notch unconnected (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.9

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs' VDD!, VDDARRAY! and VSS! run upright on Metal4. Horizontal
# Metal5 straps every 20 um cross them, so that each VDD! segment (47 um
# tall at the pin edge) gets at least two straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
