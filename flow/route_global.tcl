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
