# ============================================================================
# views_read_lef.tcl  LEF abstract read back into OpenROAD
# ============================================================================

read_lef $::env(VIEWS_TECH_LEF)
read_lef -library $::env(VIEWS_LEF)

set out [open $::env(VIEWS_OUT) w]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc box {box} {
  return "[um [$box xMin]]\t[um [$box yMin]]\t[um [$box xMax]]\t[um [$box yMax]]"
}

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "macro\t[$master getName]\t[$master getType]\t[um [$master getWidth]]\t[um [$master getHeight]]"
    foreach mterm [$master getMTerms] {
      set pin "[$mterm getName]\t[$mterm getIoType]\t[$mterm getSigType]"
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          puts $out "pin\t$pin\t[[$shape getTechLayer] getName]\t[box $shape]"
        }
      }
    }
    foreach shape [$master getObstructions] {
      puts $out "obs\t[[$shape getTechLayer] getName]\t[box $shape]"
    }
  }
}
close $out
