# ============================================================================
# stuck_enable.tcl  Copy of a database with one scan enable tied low
# ============================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The next scan flip-flop behind a net, breadth first through buffers
proc next_flop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[lsearch -exact $seen [$current getName]] >= 0} {
      continue
    }
    lappend seen [$current getName]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return $inst
      }
      if {$pin eq "A" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return "NULL"
}

# Chain 2's 100th flip-flop from its scan input
set net [[$block findBTerm {scan_in[2]}] getNet]
for {set step 0} {$step < 100} {incr step} {
  set flop [next_flop $net]
  if {$flop eq "NULL"} {
    error "stuck_enable.tcl: chain 2 ends after $step flip-flops"
  }
  set net [[$flop findITerm Q] getNet]
}

# Its scan enable from a tie-low cell beside it, so it never shifts
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] stuck_enable_tie]
$tie setLocation {*}[$flop getLocation]
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block stuck_enable_low]
[$tie findITerm L_LO] connect $low
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "stuck_enable.tcl: [$flop getName] no longer shifts"

write_db $::env(BAD_ODB)
