# ============================================================================
# eco_extract.tcl  Extraction of the routed, filled database before the ECO
# stage's repair, in a session of its own
# ============================================================================

# Writes eco_before_slow.spef and eco_before_fast.spef for flow/eco.tcl and
# reports the database's figures on them. The extraction rewrites the wires
# of the session that runs it: a detailed route that followed it in the same
# session of a stored database stopped on DRT-1010 (non-orthogonal wires at
# SRAM pin accesses) in run full6's ECO trial, as in runs full1 to full3,
# while a detailed route in a session that only read a SPEF met none.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_source.odb 5_route.sdc

# A net that shares its name with an instance (the clock band gates and ties
# of flow/cts_prepare.tcl and their nets) makes the written netlist
# unreadable to Yosys and its SPEF entries unmatched, so sign-off's netlist
# and parasitics checks stop on it. Such a net takes a suffix, in the
# database that both sessions of this stage read.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    utl::info FLW 351 "net $name renamed ${name}_net"
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_3_eco_source.odb

source [file join [file dirname [info script]] route_report.tcl]
source [file join [file dirname [info script]] eco_repair.tcl]

set_propagated_clock [all_clocks]
extract_routed eco_before
stage_report eco_before
