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

# ----------------------------------------------------------------------------
# Ports that the specification's limits leave to the project
# ----------------------------------------------------------------------------

# The tester drives and strobes scan ports at 20% of their chain's clock
[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 20.0]

# With the synchronizers bypassed in capture, the tester times both resets
[[timing.port]]
name = ["rst_n", "axi_rst_n"]
modes = ["capture"]
input_pct = [0.0, 20.0]

# While the chains shift, every functional port is the tester's too
[[timing.port]]
name = ["ch_*", "fc_*", "ro_*", "s_axi_*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
