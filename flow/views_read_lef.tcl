# ============================================================================
# views_read_lef.tcl  LEF abstract and Liberty read back into OpenROAD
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

# The Liberty models beside the abstract, as the chip's session reads them
foreach file $::env(VIEWS_LIBERTY) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $file
  foreach library [get_libs *] {
    if {[get_name $library] in $known} continue
    foreach cell [get_lib_cells [get_name $library]/*] {
      foreach pin [get_lib_pins -of_objects $cell] {
        if {[$pin is_bus]} continue
        puts $out "liberty\t[get_name $library]\t[get_name $cell]\t[get_name $pin]"
      }
    }
  }
}
close $out
