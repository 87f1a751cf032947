# ============================================================================
# layer_rc_unit.tcl  Unit capacitance on one routing layer, for the fit
# ============================================================================

# LAYER_PARASITICS_FILE for flow/net_caps.tcl in its grt mode: 1 fF/um on
# NET_CAPS_UNIT_LAYER and next to none on the others, so that each net's
# estimated wire capacitance in fF is its global-route length on that layer
# in um. scripts/layer_cap_fit.py reads one such file for each layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer eq $::env(NET_CAPS_UNIT_LAYER)} {
    set capacitance 1.0e-3
  } else {
    set capacitance 1.0e-12
  }
  set_layer_rc -layer $layer -resistance 1.0e-6 -capacitance $capacitance
}
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
