# ============================================================================
# layer_rc.tcl  Wire resistance and capacitance of the estimates, by layer
# ============================================================================

# In place of the platform's setRC.tcl (LAYER_PARASITICS_FILE). Resistances
# and the placement estimate (set_wire_rc) are the platform's. The layer
# capacitances of the global-route estimate are fitted to the extraction
# that the sign-off times. On run full4, flow/net_caps.tcl gave each of
# 116,120 nets its wire capacitance in the flow's extraction of the first
# detailed route at the slow corner (capacitance times 1.12, as the
# sign-off scales it), and its global-route length on each layer
# (flow/layer_rc_unit.tcl); scripts/layer_cap_fit.py fitted one value a
# layer (coefficient of determination 0.969):
#
#   layer    fitted   platform (fF/um)
#   Metal2   0.1203   0.1691
#   Metal3   0.1718   0.1828
#   Metal4   0.1836   0.1665
#   Metal5   0.1951   0.0857
#
# With the platform's values, nets of 50 to 100, 100 to 200 and over 200 fF
# routed had 1.30, 1.47 and 1.56 times the estimated capacitance, most of
# their length on Metal5, and the estimate was high on short nets; with the
# fitted values the ratios are 0.97, 1.01 and 1.06, and 0.71 on nets under
# 5 fF (runs/full4.rst, section 7). The fast corner takes the values times
# 0.88/1.12, as the sign-off scales its extraction there.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
foreach {corner factor} {slow 1.0 fast 0.785714} {
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.203E-04
    Metal3 1.54329E-03 1.718E-04
    Metal4 6.31424E-04 1.836E-04
    Metal5 6.84051E-04 1.951E-04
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
