# ============================================================================
# place_finish.tcl  Functional setup repair, supply connections after placement
# ============================================================================

# Setup repair on placement parasitics. The scan enable is held at 0 for it,
# as in the functional mode, so that the moves go to the functional paths;
# the shift paths are repaired after the clock tree.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.1 -repair_tns 100 \
  -max_iterations $::env(PLACE_SETUP_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]

detailed_placement
optimize_mirroring
utl::info FLW 120 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# Port, repair and scan buffers join the supply nets before the database is
# written, since the grid check reads every supply pin.
global_connect
