# ============================================================================
# route_global.tcl  Global routing layers and capacity reserves
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 takes most of the cells' pin access and every SRAM pin, so it keeps
# the largest reserve, which keeps the detailed router out of a crowded Metal2.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Bounded repair at global route
# ============================================================================

# The stock repair at this stage sets no bound on its setup moves, so the
# route stage adds ROUTE_SETUP_REPAIR_ITERATIONS to the stock arguments. The
# ECO stage sources this file too, hence the test.
if {[info procs ::repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper {args} {
    ::repair_timing_stock {*}$args -max_iterations $::env(ROUTE_SETUP_REPAIR_ITERATIONS)
  }
}
