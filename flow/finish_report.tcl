# ============================================================================
# finish_report.tcl  Figures of the final database, extracted
# ============================================================================

source [file join [file dirname [info script]] route_report.tcl]

stage_report final
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
