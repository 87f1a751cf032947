# ============================================================================
# cursa_evb.toml  Sign-off configuration of the base revision
# ============================================================================

include = "signoff/cursa_evb.limits.toml"
design = "design.json"
patience = 4

# Both clocks come from the chip's clock multiplier, axi_clk divided by two
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/cursa_evb/results/1_synth.v"
odb = "build/cursa_evb/results/6_final.odb"
gds = "build/cursa_evb/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/cursa_evb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cursa_evb.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cursa_evb.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
