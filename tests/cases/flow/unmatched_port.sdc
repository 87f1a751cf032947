# ============================================================================
# unmatched_port.sdc  Constraints with a name that matches nothing
# ============================================================================

source [file join [file dirname [info script]] ../../../constraints/cursa_evb.sdc]

# Deliberately wrong: no such port
set_input_delay -clock clk 1.0 [get_ports ch_strobe]
