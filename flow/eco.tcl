# ============================================================================
# eco.tcl  Extracted timing of the routed, filled database, in a work area of
# its own
# ============================================================================

# Timing repair on extracted parasitics runs in the route stage's session
# (route_detail_finish.tcl). A detailed route started from a stored first
# route, as this stage did before, stopped on DRT-1010 errors (non-orthogonal
# wires on SRAM tie nets and two ports) in run full1 and in a trial on run
# full2; rerouting every net that ends on a pin with an extension point gave
# over a million violations in the first pass. This stage therefore changes
# nothing: it extracts, reports, and passes the database on to the final
# report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]
load_design 5_3_eco_source.odb 5_route.sdc

# The database goes on before the extraction, which drops the wires'
# patches (metal added for minimum area): run full4 wrote it after, and
# sign-off's routing check found 19,357 shapes under the minimum area
# (runs/full4.rst, section 3).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set_propagated_clock [all_clocks]
extract_routed eco_before
stage_report eco_before
