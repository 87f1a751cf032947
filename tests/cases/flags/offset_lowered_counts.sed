# ============================================================================
# offset_lowered_counts.sed  Incomplete countdown also started by a lowered offset
# ============================================================================

s/assign offset_raised = config_load \&\& (cfg_offset > offset);/assign offset_raised = config_load \&\& (cfg_offset != offset);/
