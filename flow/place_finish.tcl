# ============================================================================
# place_finish.tcl  Supply connections of cells added during placement
# ============================================================================

# Port, repair and scan buffers join the supply nets before the database is
# written, since the grid check reads every supply pin.
global_connect
