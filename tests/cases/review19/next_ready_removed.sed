# ============================================================================
# next_ready_removed.sed  Early idle threshold without its fc_bcr and load guard
# ============================================================================

s/assign next_ready   = next_moved == 2'b00;/assign next_ready   = 1'b1;/
