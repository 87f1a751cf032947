# ============================================================================
# layer_rc.tcl  Wire resistance and capacitance of the estimates, by layer
# ============================================================================

# In place of the platform's setRC.tcl (LAYER_PARASITICS_FILE). Resistances
# and the placement estimate (set_wire_rc) are the platform's. The layer
# capacitances of the global-route estimate are fitted to the extraction
# that the sign-off times: on run full4's first detailed route, the flow's
# extraction at the slow corner (capacitance times 1.12) gave each of
# 116,120 nets a wire capacitance, and scripts/layer_cap_fit.py fitted it to
# the nets' routed lengths on Metal2 to Metal5 (coefficient of
# determination 0.971): 0.1696, 0.1803, 0.1839 and 0.1955 fF/um. The
# platform's values are 0.169, 0.183, 0.166 and 0.086 fF/um, so its
# estimate gave Metal5 less than half its capacitance, and nets of over
# 100 fF, most of their length on Metal5, came out 1.4 to 1.6 times larger
# routed than estimated (section 7 of runs/full4.rst). With the fitted values
# the estimate of those nets lies within 5% of the extraction. The fast
# corner takes the same values times 0.88/1.12, as the sign-off scales its
# extraction there.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
foreach {corner factor} {slow 1.0 fast 0.785714} {
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.696E-04
    Metal3 1.54329E-03 1.803E-04
    Metal4 6.31424E-04 1.839E-04
    Metal5 6.84051E-04 1.955E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $factor}]
  }
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04

set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
set_layer_rc -via Via3 -resistance 2.0E-3
set_layer_rc -via Via4 -resistance 2.0E-3
set_layer_rc -via TopVia1 -resistance 0.4E-3
set_layer_rc -via TopVia2 -resistance 0.22E-3
