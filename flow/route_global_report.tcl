# ============================================================================
# route_global_report.tcl  Figures after global routing
# ============================================================================

source [file join [file dirname [info script]] route_report.tcl]

stage_report grt
