# ============================================================================
# cursa_evb.toml  Sign-off configuration of the base revision
# ============================================================================

include = "signoff/cursa_evb.limits.toml"
design = "design.json"
patience = 4

# Both clocks come from the chip's clock multiplier, axi_clk divided by two
related_clocks = [["clk", "axi_clk"]]

# ============================================================================
# Flow outputs
# ============================================================================

# make signoff builds into build/cursa_evb; -D results=..., -D layout=... and
# -D final=... point the same checks at another work area or stage, such as
# the ECO stage's build/cursa_evb/eco/results
[vars]
results = "build/cursa_evb/results"
layout  = "build/cursa_evb/results"
final   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$layout/$final.odb"
gds   = "$layout/$final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cursa_evb.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cursa_evb.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/cursa_evb.sdc"]

# ============================================================================
# Ports that the specification's limits leave to the project
# ============================================================================

# The tester drives and strobes scan ports at 20% of their chain's clock
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0.0, 20.0]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0.0, 20.0]

# With the synchronizers bypassed in capture, the tester times both resets
[[timing.port]]
name      = ["rst_n", "axi_rst_n"]
modes     = ["capture"]
input_pct = [0.0, 20.0]

# While the chains shift, every functional port is the tester's too
[[timing.port]]
name       = ["ch_*", "fc_*", "ro_*", "s_axi_*"]
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ============================================================================
# Rule decks
# ============================================================================

# The kit's extra rules run flat on one thread each. On run full4's GDS the
# n-well and latch-up decks had not ended after 103 minutes, which puts a
# full sign-off past its time budget, and a release of over 10,000 cells
# leaves them out as well. They run on their own with --only drc and this
# key removed (runs/full4.rst, section 3).
[decks]
extra_rules = false

# ============================================================================
# Scan
# ============================================================================

# The RTL declares the scan ports and ties scan_out low. The flow swaps every
# flip-flop for its scan twin at the floorplan and stitches eight chains after
# global placement, so the synthesized netlist has no scan.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops, chains and scan port buffers are added by the flow after synthesis"

# Each matcher channel's one-hot selects reset to 0001. The kit has no
# flip-flop with a set only, so synthesis holds bit 0 as its complement in a
# reset flip-flop ($_DFF_PN1_) while bits 1 to 3 keep their polarity. The rtl
# check paired no register of these vectors by proof: on the synthesized
# netlist of commit f0105e8 it reported 7,799 of 18,717 registers' next
# states as different, starting at these selects, and with them listed here
# the same netlist passed, with 71 of 62,246 compare points resting on the
# random cycles. gatesim runs every bench run on the netlists as well.
[[retimed]]
registers = ["u_group_*.u_matcher.g_channel*.u_channel.head_select",
             "u_group_*.u_matcher.g_channel*.u_channel.stale_select",
             "u_group_*.u_matcher.g_channel*.u_channel.write_select"]
reason = "synthesis holds bit 0 of each one-hot select, which resets to 1, as its complement in a reset flip-flop while bits 1 to 3 keep their polarity, so no register of these vectors finds a partner by proof and what they feed rests on the random cycles"

# ============================================================================
# Structure
# ============================================================================

# AXI4-Lite answers OKAY or SLVERR only, and ID is the one register with
# bits above bit 15
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[18]", "s_axi_rdata[21]",
          "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[28]", "s_axi_rdata[29]"]
reason = "responses are 00 or 10, and these read-data bits are 0 in ID and absent from every other register"

# No writable field reaches above bit 11
[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the widest writable register, ORBIT_LENGTH, holds bits 11:0, so write data bits 31:12 and the strobes of bytes 2 and 3 are never used"

# ============================================================================
# Crossings and asynchronous inputs
# ============================================================================

# clk and axi_clk are related, so only the resets cross asynchronously. The
# entry covers each port up to its own synchronizer. Where an assertion then
# reaches the other domain, make check-resets covers axi_rst_n, and the core
# registers that the AXI domain reads clear at once on rst_n (interface
# description, section 9).
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each port reaches only the two-stage synchronizer of its own domain, which releases the reset on that domain's clock. The paths of the assertion from there into the other domain are not covered by this entry"

# In test mode the synchronizers are bypassed and the tester drives both
# resets on its own cycle (held at 1 while the chains shift)
[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers; the tester times the resets as data in capture and holds them at 1 in shift"

# ============================================================================
# Power
# ============================================================================

# The chip's TopMetal2 straps feed the grid where they cross the block's
# TopMetal1 straps, at the pitch that the integration notes state. The
# points below are written by scripts/power_sources.py --pitch 151.2 --first 75.6
[power.sources]
VDD = [
  ["TopMetal1",    17.42,   378.0], ["TopMetal1",    17.42,   982.8], ["TopMetal1",    17.42,  1134.0], ["TopMetal1",    17.42,  1285.2],
  ["TopMetal1",    66.78,   226.8], ["TopMetal1",    66.78,   378.0], ["TopMetal1",    66.78,   529.2], ["TopMetal1",    66.78,   680.4],
  ["TopMetal1",    66.78,   831.6], ["TopMetal1",    66.78,   982.8], ["TopMetal1",    66.78,  1134.0], ["TopMetal1",    66.78,  1285.2],
  ["TopMetal1",    66.78,  1436.4], ["TopMetal1",    66.78,  1587.6], ["TopMetal1",    66.78,  1738.8], ["TopMetal1",   142.38,   226.8],
  ["TopMetal1",   142.38,   378.0], ["TopMetal1",   142.38,   529.2], ["TopMetal1",   142.38,   680.4], ["TopMetal1",   142.38,   831.6],
  ["TopMetal1",   142.38,   982.8], ["TopMetal1",   142.38,  1134.0], ["TopMetal1",   142.38,  1285.2], ["TopMetal1",   142.38,  1436.4],
  ["TopMetal1",   142.38,  1587.6], ["TopMetal1",   142.38,  1738.8], ["TopMetal1",   217.98,   226.8], ["TopMetal1",   217.98,   378.0],
  ["TopMetal1",   217.98,   529.2], ["TopMetal1",   217.98,   680.4], ["TopMetal1",   217.98,   831.6], ["TopMetal1",   217.98,   982.8],
  ["TopMetal1",   217.98,  1134.0], ["TopMetal1",   217.98,  1285.2], ["TopMetal1",   217.98,  1436.4], ["TopMetal1",   217.98,  1587.6],
  ["TopMetal1",   217.98,  1738.8], ["TopMetal1",   293.58,   226.8], ["TopMetal1",   293.58,   378.0], ["TopMetal1",   293.58,   529.2],
  ["TopMetal1",   293.58,   680.4], ["TopMetal1",   293.58,   831.6], ["TopMetal1",   293.58,   982.8], ["TopMetal1",   293.58,  1134.0],
  ["TopMetal1",   293.58,  1285.2], ["TopMetal1",   293.58,  1436.4], ["TopMetal1",   293.58,  1587.6], ["TopMetal1",   293.58,  1738.8],
  ["TopMetal1",   369.18,   226.8], ["TopMetal1",   369.18,   378.0], ["TopMetal1",   369.18,   529.2], ["TopMetal1",   369.18,   680.4],
  ["TopMetal1",   369.18,   831.6], ["TopMetal1",   369.18,   982.8], ["TopMetal1",   369.18,  1134.0], ["TopMetal1",   369.18,  1285.2],
  ["TopMetal1",   369.18,  1436.4], ["TopMetal1",   369.18,  1587.6], ["TopMetal1",   369.18,  1738.8], ["TopMetal1",   444.78,   226.8],
  ["TopMetal1",   444.78,   378.0], ["TopMetal1",   444.78,   529.2], ["TopMetal1",   444.78,   680.4], ["TopMetal1",   444.78,   831.6],
  ["TopMetal1",   444.78,   982.8], ["TopMetal1",   444.78,  1134.0], ["TopMetal1",   444.78,  1285.2], ["TopMetal1",   444.78,  1436.4],
  ["TopMetal1",   444.78,  1587.6], ["TopMetal1",   444.78,  1738.8], ["TopMetal1",   520.38,   226.8], ["TopMetal1",   520.38,   378.0],
  ["TopMetal1",   520.38,   529.2], ["TopMetal1",   520.38,   680.4], ["TopMetal1",   520.38,   831.6], ["TopMetal1",   520.38,   982.8],
  ["TopMetal1",   520.38,  1134.0], ["TopMetal1",   520.38,  1285.2], ["TopMetal1",   520.38,  1436.4], ["TopMetal1",   520.38,  1587.6],
  ["TopMetal1",   520.38,  1738.8], ["TopMetal1",   595.98,   226.8], ["TopMetal1",   595.98,   378.0], ["TopMetal1",   595.98,   529.2],
  ["TopMetal1",   595.98,   680.4], ["TopMetal1",   595.98,   831.6], ["TopMetal1",   595.98,   982.8], ["TopMetal1",   595.98,  1134.0],
  ["TopMetal1",   595.98,  1285.2], ["TopMetal1",   595.98,  1436.4], ["TopMetal1",   595.98,  1587.6], ["TopMetal1",   595.98,  1738.8],
  ["TopMetal1",   671.58,    75.6], ["TopMetal1",   671.58,   226.8], ["TopMetal1",   671.58,   378.0], ["TopMetal1",   671.58,   529.2],
  ["TopMetal1",   671.58,   680.4], ["TopMetal1",   671.58,   831.6], ["TopMetal1",   671.58,   982.8], ["TopMetal1",   671.58,  1134.0],
  ["TopMetal1",   671.58,  1285.2], ["TopMetal1",   671.58,  1436.4], ["TopMetal1",   671.58,  1587.6], ["TopMetal1",   671.58,  1738.8],
  ["TopMetal1",   747.18,    75.6], ["TopMetal1",   747.18,   226.8], ["TopMetal1",   747.18,   378.0], ["TopMetal1",   747.18,   529.2],
  ["TopMetal1",   747.18,   680.4], ["TopMetal1",   747.18,   831.6], ["TopMetal1",   747.18,   982.8], ["TopMetal1",   747.18,  1134.0],
  ["TopMetal1",   747.18,  1285.2], ["TopMetal1",   747.18,  1436.4], ["TopMetal1",   747.18,  1587.6], ["TopMetal1",   747.18,  1738.8],
  ["TopMetal1",   822.78,    75.6], ["TopMetal1",   822.78,   226.8], ["TopMetal1",   822.78,   378.0], ["TopMetal1",   822.78,   529.2],
  ["TopMetal1",   822.78,   680.4], ["TopMetal1",   822.78,   831.6], ["TopMetal1",   822.78,   982.8], ["TopMetal1",   822.78,  1134.0],
  ["TopMetal1",   822.78,  1285.2], ["TopMetal1",   822.78,  1436.4], ["TopMetal1",   822.78,  1587.6], ["TopMetal1",   822.78,  1738.8],
  ["TopMetal1",   898.38,    75.6], ["TopMetal1",   898.38,   226.8], ["TopMetal1",   898.38,   378.0], ["TopMetal1",   898.38,   529.2],
  ["TopMetal1",   898.38,   680.4], ["TopMetal1",   898.38,   831.6], ["TopMetal1",   898.38,   982.8], ["TopMetal1",   898.38,  1134.0],
  ["TopMetal1",   898.38,  1285.2], ["TopMetal1",   898.38,  1436.4], ["TopMetal1",   898.38,  1587.6], ["TopMetal1",   898.38,  1738.8],
  ["TopMetal1",   973.98,    75.6], ["TopMetal1",   973.98,   226.8], ["TopMetal1",   973.98,   378.0], ["TopMetal1",   973.98,   529.2],
  ["TopMetal1",   973.98,   680.4], ["TopMetal1",   973.98,   831.6], ["TopMetal1",   973.98,   982.8], ["TopMetal1",   973.98,  1134.0],
  ["TopMetal1",   973.98,  1285.2], ["TopMetal1",   973.98,  1436.4], ["TopMetal1",   973.98,  1587.6], ["TopMetal1",   973.98,  1738.8],
  ["TopMetal1",  1049.58,    75.6], ["TopMetal1",  1049.58,   226.8], ["TopMetal1",  1049.58,   378.0], ["TopMetal1",  1049.58,   529.2],
  ["TopMetal1",  1049.58,   680.4], ["TopMetal1",  1049.58,   831.6], ["TopMetal1",  1049.58,   982.8], ["TopMetal1",  1049.58,  1134.0],
  ["TopMetal1",  1049.58,  1285.2], ["TopMetal1",  1049.58,  1436.4], ["TopMetal1",  1049.58,  1587.6], ["TopMetal1",  1049.58,  1738.8],
  ["TopMetal1",  1125.18,    75.6], ["TopMetal1",  1125.18,   226.8], ["TopMetal1",  1125.18,   378.0], ["TopMetal1",  1125.18,   529.2],
  ["TopMetal1",  1125.18,   680.4], ["TopMetal1",  1125.18,   831.6], ["TopMetal1",  1125.18,   982.8], ["TopMetal1",  1125.18,  1134.0],
  ["TopMetal1",  1125.18,  1285.2], ["TopMetal1",  1125.18,  1436.4], ["TopMetal1",  1125.18,  1587.6], ["TopMetal1",  1125.18,  1738.8],
  ["TopMetal1",  1200.78,    75.6], ["TopMetal1",  1200.78,   226.8], ["TopMetal1",  1200.78,   378.0], ["TopMetal1",  1200.78,   529.2],
  ["TopMetal1",  1200.78,   680.4], ["TopMetal1",  1200.78,   831.6], ["TopMetal1",  1200.78,   982.8], ["TopMetal1",  1200.78,  1134.0],
  ["TopMetal1",  1200.78,  1285.2], ["TopMetal1",  1200.78,  1436.4], ["TopMetal1",  1200.78,  1587.6], ["TopMetal1",  1200.78,  1738.8],
  ["TopMetal1",  1276.38,    75.6], ["TopMetal1",  1276.38,   226.8], ["TopMetal1",  1276.38,   378.0], ["TopMetal1",  1276.38,   529.2],
  ["TopMetal1",  1276.38,   680.4], ["TopMetal1",  1276.38,   831.6], ["TopMetal1",  1276.38,   982.8], ["TopMetal1",  1276.38,  1134.0],
  ["TopMetal1",  1276.38,  1285.2], ["TopMetal1",  1276.38,  1436.4], ["TopMetal1",  1276.38,  1587.6], ["TopMetal1",  1276.38,  1738.8],
  ["TopMetal1",  1351.98,    75.6], ["TopMetal1",  1351.98,   226.8], ["TopMetal1",  1351.98,   378.0], ["TopMetal1",  1351.98,   529.2],
  ["TopMetal1",  1351.98,   680.4], ["TopMetal1",  1351.98,   831.6], ["TopMetal1",  1351.98,   982.8], ["TopMetal1",  1351.98,  1134.0],
  ["TopMetal1",  1351.98,  1285.2], ["TopMetal1",  1351.98,  1436.4], ["TopMetal1",  1351.98,  1587.6], ["TopMetal1",  1351.98,  1738.8],
  ["TopMetal1",  1427.58,    75.6], ["TopMetal1",  1427.58,   226.8], ["TopMetal1",  1427.58,   378.0], ["TopMetal1",  1427.58,   529.2],
  ["TopMetal1",  1427.58,   680.4], ["TopMetal1",  1427.58,   831.6], ["TopMetal1",  1427.58,   982.8], ["TopMetal1",  1427.58,  1134.0],
  ["TopMetal1",  1427.58,  1285.2], ["TopMetal1",  1427.58,  1436.4], ["TopMetal1",  1427.58,  1587.6], ["TopMetal1",  1427.58,  1738.8],
  ["TopMetal1",  1503.18,    75.6], ["TopMetal1",  1503.18,   226.8], ["TopMetal1",  1503.18,   378.0], ["TopMetal1",  1503.18,   529.2],
  ["TopMetal1",  1503.18,   680.4], ["TopMetal1",  1503.18,   831.6], ["TopMetal1",  1503.18,   982.8], ["TopMetal1",  1503.18,  1134.0],
  ["TopMetal1",  1503.18,  1285.2], ["TopMetal1",  1503.18,  1436.4], ["TopMetal1",  1503.18,  1587.6], ["TopMetal1",  1503.18,  1738.8],
  ["TopMetal1",  1578.78,    75.6], ["TopMetal1",  1578.78,   226.8], ["TopMetal1",  1578.78,   378.0], ["TopMetal1",  1578.78,   529.2],
  ["TopMetal1",  1578.78,   680.4], ["TopMetal1",  1578.78,   831.6], ["TopMetal1",  1578.78,   982.8], ["TopMetal1",  1578.78,  1134.0],
  ["TopMetal1",  1578.78,  1285.2], ["TopMetal1",  1578.78,  1436.4], ["TopMetal1",  1578.78,  1587.6], ["TopMetal1",  1578.78,  1738.8],
  ["TopMetal1",  1654.38,    75.6], ["TopMetal1",  1654.38,   226.8], ["TopMetal1",  1654.38,   378.0], ["TopMetal1",  1654.38,   529.2],
  ["TopMetal1",  1654.38,   680.4], ["TopMetal1",  1654.38,   831.6], ["TopMetal1",  1654.38,   982.8], ["TopMetal1",  1654.38,  1134.0],
  ["TopMetal1",  1654.38,  1285.2], ["TopMetal1",  1654.38,  1436.4], ["TopMetal1",  1654.38,  1587.6], ["TopMetal1",  1654.38,  1738.8],
  ["TopMetal1",  1729.98,    75.6], ["TopMetal1",  1729.98,   226.8], ["TopMetal1",  1729.98,   378.0], ["TopMetal1",  1729.98,   529.2],
  ["TopMetal1",  1729.98,   680.4], ["TopMetal1",  1729.98,   831.6], ["TopMetal1",  1729.98,   982.8], ["TopMetal1",  1729.98,  1134.0],
  ["TopMetal1",  1729.98,  1285.2], ["TopMetal1",  1729.98,  1436.4], ["TopMetal1",  1729.98,  1587.6], ["TopMetal1",  1729.98,  1738.8],
  ["TopMetal1",  1805.58,    75.6], ["TopMetal1",  1805.58,   226.8], ["TopMetal1",  1805.58,   378.0], ["TopMetal1",  1805.58,   529.2],
  ["TopMetal1",  1805.58,   680.4], ["TopMetal1",  1805.58,   831.6], ["TopMetal1",  1805.58,   982.8], ["TopMetal1",  1805.58,  1134.0],
  ["TopMetal1",  1805.58,  1285.2], ["TopMetal1",  1805.58,  1436.4], ["TopMetal1",  1805.58,  1587.6], ["TopMetal1",  1805.58,  1738.8],
  ["TopMetal1",  1881.18,    75.6], ["TopMetal1",  1881.18,   226.8], ["TopMetal1",  1881.18,   378.0], ["TopMetal1",  1881.18,   529.2],
  ["TopMetal1",  1881.18,   680.4], ["TopMetal1",  1881.18,   831.6], ["TopMetal1",  1881.18,   982.8], ["TopMetal1",  1881.18,  1134.0],
  ["TopMetal1",  1881.18,  1285.2], ["TopMetal1",  1881.18,  1436.4], ["TopMetal1",  1881.18,  1587.6], ["TopMetal1",  1881.18,  1738.8],
  ["TopMetal1",  1956.78,    75.6], ["TopMetal1",  1956.78,   226.8], ["TopMetal1",  1956.78,   378.0], ["TopMetal1",  1956.78,   529.2],
  ["TopMetal1",  1956.78,   680.4], ["TopMetal1",  1956.78,   831.6], ["TopMetal1",  1956.78,   982.8], ["TopMetal1",  1956.78,  1134.0],
  ["TopMetal1",  1956.78,  1285.2], ["TopMetal1",  1956.78,  1436.4], ["TopMetal1",  1956.78,  1587.6], ["TopMetal1",  1956.78,  1738.8],
  ["TopMetal1",  2032.38,    75.6], ["TopMetal1",  2032.38,   226.8], ["TopMetal1",  2032.38,   378.0], ["TopMetal1",  2032.38,   529.2],
  ["TopMetal1",  2032.38,   680.4], ["TopMetal1",  2032.38,   831.6], ["TopMetal1",  2032.38,   982.8], ["TopMetal1",  2032.38,  1134.0],
  ["TopMetal1",  2032.38,  1285.2], ["TopMetal1",  2032.38,  1436.4], ["TopMetal1",  2032.38,  1587.6], ["TopMetal1",  2032.38,  1738.8],
  ["TopMetal1",  2107.98,    75.6], ["TopMetal1",  2107.98,   226.8], ["TopMetal1",  2107.98,   378.0], ["TopMetal1",  2107.98,   529.2],
  ["TopMetal1",  2107.98,   680.4], ["TopMetal1",  2107.98,   831.6], ["TopMetal1",  2107.98,   982.8], ["TopMetal1",  2107.98,  1134.0],
  ["TopMetal1",  2107.98,  1285.2], ["TopMetal1",  2107.98,  1436.4], ["TopMetal1",  2107.98,  1587.6], ["TopMetal1",  2107.98,  1738.8],
  ["TopMetal1",  2183.58,    75.6], ["TopMetal1",  2183.58,   226.8], ["TopMetal1",  2183.58,   378.0], ["TopMetal1",  2183.58,   529.2],
  ["TopMetal1",  2183.58,   680.4], ["TopMetal1",  2183.58,   831.6], ["TopMetal1",  2183.58,   982.8], ["TopMetal1",  2183.58,  1134.0],
  ["TopMetal1",  2183.58,  1285.2], ["TopMetal1",  2183.58,  1436.4], ["TopMetal1",  2183.58,  1587.6], ["TopMetal1",  2183.58,  1738.8],
  ["TopMetal1",  2259.18,    75.6], ["TopMetal1",  2259.18,   226.8], ["TopMetal1",  2259.18,   378.0], ["TopMetal1",  2259.18,   529.2],
  ["TopMetal1",  2259.18,   680.4], ["TopMetal1",  2259.18,   831.6], ["TopMetal1",  2259.18,   982.8], ["TopMetal1",  2259.18,  1134.0],
  ["TopMetal1",  2259.18,  1285.2], ["TopMetal1",  2259.18,  1436.4], ["TopMetal1",  2259.18,  1587.6], ["TopMetal1",  2259.18,  1738.8],
  ["TopMetal1",  2334.78,    75.6], ["TopMetal1",  2334.78,   226.8], ["TopMetal1",  2334.78,   378.0], ["TopMetal1",  2334.78,   529.2],
  ["TopMetal1",  2334.78,   680.4], ["TopMetal1",  2334.78,   831.6], ["TopMetal1",  2334.78,   982.8], ["TopMetal1",  2334.78,  1134.0],
  ["TopMetal1",  2334.78,  1285.2], ["TopMetal1",  2334.78,  1436.4], ["TopMetal1",  2334.78,  1587.6], ["TopMetal1",  2334.78,  1738.8],
  ["TopMetal1",  2410.38,    75.6], ["TopMetal1",  2410.38,   226.8], ["TopMetal1",  2410.38,   378.0], ["TopMetal1",  2410.38,   529.2],
  ["TopMetal1",  2410.38,   680.4], ["TopMetal1",  2410.38,   831.6], ["TopMetal1",  2410.38,   982.8], ["TopMetal1",  2410.38,  1134.0],
  ["TopMetal1",  2410.38,  1285.2], ["TopMetal1",  2410.38,  1436.4], ["TopMetal1",  2410.38,  1587.6], ["TopMetal1",  2410.38,  1738.8],
  ["TopMetal1",  2485.98,    75.6], ["TopMetal1",  2485.98,   226.8], ["TopMetal1",  2485.98,   378.0], ["TopMetal1",  2485.98,   529.2],
  ["TopMetal1",  2485.98,   680.4], ["TopMetal1",  2485.98,   831.6], ["TopMetal1",  2485.98,   982.8], ["TopMetal1",  2485.98,  1134.0],
  ["TopMetal1",  2485.98,  1285.2], ["TopMetal1",  2485.98,  1436.4], ["TopMetal1",  2485.98,  1587.6], ["TopMetal1",  2485.98,  1738.8],
  ["TopMetal1",  2561.58,    75.6], ["TopMetal1",  2561.58,   226.8], ["TopMetal1",  2561.58,   378.0], ["TopMetal1",  2561.58,   529.2],
  ["TopMetal1",  2561.58,   680.4], ["TopMetal1",  2561.58,   831.6], ["TopMetal1",  2561.58,   982.8], ["TopMetal1",  2561.58,  1134.0],
  ["TopMetal1",  2561.58,  1285.2], ["TopMetal1",  2561.58,  1436.4], ["TopMetal1",  2561.58,  1587.6], ["TopMetal1",  2561.58,  1738.8],
  ["TopMetal1",  2637.18,    75.6], ["TopMetal1",  2637.18,   226.8], ["TopMetal1",  2637.18,   378.0], ["TopMetal1",  2637.18,   529.2],
  ["TopMetal1",  2637.18,   680.4], ["TopMetal1",  2637.18,   831.6], ["TopMetal1",  2637.18,   982.8], ["TopMetal1",  2637.18,  1134.0],
  ["TopMetal1",  2637.18,  1285.2], ["TopMetal1",  2637.18,  1436.4], ["TopMetal1",  2637.18,  1587.6], ["TopMetal1",  2637.18,  1738.8],
  ["TopMetal1",  2712.78,    75.6], ["TopMetal1",  2712.78,   226.8], ["TopMetal1",  2712.78,   378.0], ["TopMetal1",  2712.78,   529.2],
  ["TopMetal1",  2712.78,   680.4], ["TopMetal1",  2712.78,   831.6], ["TopMetal1",  2712.78,   982.8], ["TopMetal1",  2712.78,  1134.0],
  ["TopMetal1",  2712.78,  1285.2], ["TopMetal1",  2712.78,  1436.4], ["TopMetal1",  2712.78,  1587.6], ["TopMetal1",  2712.78,  1738.8],
  ["TopMetal1",  2788.38,    75.6], ["TopMetal1",  2788.38,   226.8], ["TopMetal1",  2788.38,   378.0], ["TopMetal1",  2788.38,   529.2],
  ["TopMetal1",  2788.38,   680.4], ["TopMetal1",  2788.38,   831.6], ["TopMetal1",  2788.38,   982.8], ["TopMetal1",  2788.38,  1134.0],
  ["TopMetal1",  2788.38,  1285.2], ["TopMetal1",  2788.38,  1436.4], ["TopMetal1",  2788.38,  1587.6], ["TopMetal1",  2788.38,  1738.8],
  ["TopMetal1",  2863.98,    75.6], ["TopMetal1",  2863.98,   226.8], ["TopMetal1",  2863.98,   378.0], ["TopMetal1",  2863.98,   529.2],
  ["TopMetal1",  2863.98,   680.4], ["TopMetal1",  2863.98,   831.6], ["TopMetal1",  2863.98,   982.8], ["TopMetal1",  2863.98,  1134.0],
  ["TopMetal1",  2863.98,  1285.2], ["TopMetal1",  2863.98,  1436.4], ["TopMetal1",  2863.98,  1587.6], ["TopMetal1",  2863.98,  1738.8],
  ["TopMetal1",  2939.58,    75.6], ["TopMetal1",  2939.58,   226.8], ["TopMetal1",  2939.58,   378.0], ["TopMetal1",  2939.58,   529.2],
  ["TopMetal1",  2939.58,   680.4], ["TopMetal1",  2939.58,   831.6], ["TopMetal1",  2939.58,   982.8], ["TopMetal1",  2939.58,  1134.0],
  ["TopMetal1",  2939.58,  1285.2], ["TopMetal1",  2939.58,  1436.4], ["TopMetal1",  2939.58,  1587.6], ["TopMetal1",  2939.58,  1738.8],
  ["TopMetal1",  3015.18,    75.6], ["TopMetal1",  3015.18,   226.8], ["TopMetal1",  3015.18,   378.0], ["TopMetal1",  3015.18,   529.2],
  ["TopMetal1",  3015.18,   680.4], ["TopMetal1",  3015.18,   831.6], ["TopMetal1",  3015.18,   982.8], ["TopMetal1",  3015.18,  1134.0],
  ["TopMetal1",  3015.18,  1285.2], ["TopMetal1",  3015.18,  1436.4], ["TopMetal1",  3015.18,  1587.6], ["TopMetal1",  3015.18,  1738.8],
  ["TopMetal1",  3090.78,    75.6], ["TopMetal1",  3090.78,   226.8], ["TopMetal1",  3090.78,   378.0], ["TopMetal1",  3090.78,   529.2],
  ["TopMetal1",  3090.78,   680.4], ["TopMetal1",  3090.78,   831.6], ["TopMetal1",  3090.78,   982.8], ["TopMetal1",  3090.78,  1134.0],
  ["TopMetal1",  3090.78,  1285.2], ["TopMetal1",  3090.78,  1436.4], ["TopMetal1",  3090.78,  1587.6], ["TopMetal1",  3090.78,  1738.8],
]
VSS = [
  ["TopMetal1",    12.86,   302.4], ["TopMetal1",    12.86,   453.6], ["TopMetal1",    12.86,   907.2], ["TopMetal1",    12.86,  1058.4],
  ["TopMetal1",    12.86,  1209.6], ["TopMetal1",    28.98,   302.4], ["TopMetal1",    28.98,   453.6], ["TopMetal1",    28.98,   604.8],
  ["TopMetal1",    28.98,   756.0], ["TopMetal1",    28.98,   907.2], ["TopMetal1",    28.98,  1058.4], ["TopMetal1",    28.98,  1209.6],
  ["TopMetal1",    28.98,  1360.8], ["TopMetal1",    28.98,  1512.0], ["TopMetal1",    28.98,  1663.2], ["TopMetal1",    28.98,  1814.4],
  ["TopMetal1",   104.58,   302.4], ["TopMetal1",   104.58,   453.6], ["TopMetal1",   104.58,   604.8], ["TopMetal1",   104.58,   756.0],
  ["TopMetal1",   104.58,   907.2], ["TopMetal1",   104.58,  1058.4], ["TopMetal1",   104.58,  1209.6], ["TopMetal1",   104.58,  1360.8],
  ["TopMetal1",   104.58,  1512.0], ["TopMetal1",   104.58,  1663.2], ["TopMetal1",   104.58,  1814.4], ["TopMetal1",   180.18,   302.4],
  ["TopMetal1",   180.18,   453.6], ["TopMetal1",   180.18,   604.8], ["TopMetal1",   180.18,   756.0], ["TopMetal1",   180.18,   907.2],
  ["TopMetal1",   180.18,  1058.4], ["TopMetal1",   180.18,  1209.6], ["TopMetal1",   180.18,  1360.8], ["TopMetal1",   180.18,  1512.0],
  ["TopMetal1",   180.18,  1663.2], ["TopMetal1",   180.18,  1814.4], ["TopMetal1",   255.78,   302.4], ["TopMetal1",   255.78,   453.6],
  ["TopMetal1",   255.78,   604.8], ["TopMetal1",   255.78,   756.0], ["TopMetal1",   255.78,   907.2], ["TopMetal1",   255.78,  1058.4],
  ["TopMetal1",   255.78,  1209.6], ["TopMetal1",   255.78,  1360.8], ["TopMetal1",   255.78,  1512.0], ["TopMetal1",   255.78,  1663.2],
  ["TopMetal1",   255.78,  1814.4], ["TopMetal1",   331.38,   302.4], ["TopMetal1",   331.38,   453.6], ["TopMetal1",   331.38,   604.8],
  ["TopMetal1",   331.38,   756.0], ["TopMetal1",   331.38,   907.2], ["TopMetal1",   331.38,  1058.4], ["TopMetal1",   331.38,  1209.6],
  ["TopMetal1",   331.38,  1360.8], ["TopMetal1",   331.38,  1512.0], ["TopMetal1",   331.38,  1663.2], ["TopMetal1",   331.38,  1814.4],
  ["TopMetal1",   406.98,   302.4], ["TopMetal1",   406.98,   453.6], ["TopMetal1",   406.98,   604.8], ["TopMetal1",   406.98,   756.0],
  ["TopMetal1",   406.98,   907.2], ["TopMetal1",   406.98,  1058.4], ["TopMetal1",   406.98,  1209.6], ["TopMetal1",   406.98,  1360.8],
  ["TopMetal1",   406.98,  1512.0], ["TopMetal1",   406.98,  1663.2], ["TopMetal1",   406.98,  1814.4], ["TopMetal1",   482.58,   302.4],
  ["TopMetal1",   482.58,   453.6], ["TopMetal1",   482.58,   604.8], ["TopMetal1",   482.58,   756.0], ["TopMetal1",   482.58,   907.2],
  ["TopMetal1",   482.58,  1058.4], ["TopMetal1",   482.58,  1209.6], ["TopMetal1",   482.58,  1360.8], ["TopMetal1",   482.58,  1512.0],
  ["TopMetal1",   482.58,  1663.2], ["TopMetal1",   482.58,  1814.4], ["TopMetal1",   558.18,   302.4], ["TopMetal1",   558.18,   453.6],
  ["TopMetal1",   558.18,   604.8], ["TopMetal1",   558.18,   756.0], ["TopMetal1",   558.18,   907.2], ["TopMetal1",   558.18,  1058.4],
  ["TopMetal1",   558.18,  1209.6], ["TopMetal1",   558.18,  1360.8], ["TopMetal1",   558.18,  1512.0], ["TopMetal1",   558.18,  1663.2],
  ["TopMetal1",   558.18,  1814.4], ["TopMetal1",   633.78,   151.2], ["TopMetal1",   633.78,   302.4], ["TopMetal1",   633.78,   453.6],
  ["TopMetal1",   633.78,   604.8], ["TopMetal1",   633.78,   756.0], ["TopMetal1",   633.78,   907.2], ["TopMetal1",   633.78,  1058.4],
  ["TopMetal1",   633.78,  1209.6], ["TopMetal1",   633.78,  1360.8], ["TopMetal1",   633.78,  1512.0], ["TopMetal1",   633.78,  1663.2],
  ["TopMetal1",   633.78,  1814.4], ["TopMetal1",   709.38,   151.2], ["TopMetal1",   709.38,   302.4], ["TopMetal1",   709.38,   453.6],
  ["TopMetal1",   709.38,   604.8], ["TopMetal1",   709.38,   756.0], ["TopMetal1",   709.38,   907.2], ["TopMetal1",   709.38,  1058.4],
  ["TopMetal1",   709.38,  1209.6], ["TopMetal1",   709.38,  1360.8], ["TopMetal1",   709.38,  1512.0], ["TopMetal1",   709.38,  1663.2],
  ["TopMetal1",   709.38,  1814.4], ["TopMetal1",   784.98,   151.2], ["TopMetal1",   784.98,   302.4], ["TopMetal1",   784.98,   453.6],
  ["TopMetal1",   784.98,   604.8], ["TopMetal1",   784.98,   756.0], ["TopMetal1",   784.98,   907.2], ["TopMetal1",   784.98,  1058.4],
  ["TopMetal1",   784.98,  1209.6], ["TopMetal1",   784.98,  1360.8], ["TopMetal1",   784.98,  1512.0], ["TopMetal1",   784.98,  1663.2],
  ["TopMetal1",   784.98,  1814.4], ["TopMetal1",   860.58,   151.2], ["TopMetal1",   860.58,   302.4], ["TopMetal1",   860.58,   453.6],
  ["TopMetal1",   860.58,   604.8], ["TopMetal1",   860.58,   756.0], ["TopMetal1",   860.58,   907.2], ["TopMetal1",   860.58,  1058.4],
  ["TopMetal1",   860.58,  1209.6], ["TopMetal1",   860.58,  1360.8], ["TopMetal1",   860.58,  1512.0], ["TopMetal1",   860.58,  1663.2],
  ["TopMetal1",   860.58,  1814.4], ["TopMetal1",   936.18,   151.2], ["TopMetal1",   936.18,   302.4], ["TopMetal1",   936.18,   453.6],
  ["TopMetal1",   936.18,   604.8], ["TopMetal1",   936.18,   756.0], ["TopMetal1",   936.18,   907.2], ["TopMetal1",   936.18,  1058.4],
  ["TopMetal1",   936.18,  1209.6], ["TopMetal1",   936.18,  1360.8], ["TopMetal1",   936.18,  1512.0], ["TopMetal1",   936.18,  1663.2],
  ["TopMetal1",   936.18,  1814.4], ["TopMetal1",  1011.78,   151.2], ["TopMetal1",  1011.78,   302.4], ["TopMetal1",  1011.78,   453.6],
  ["TopMetal1",  1011.78,   604.8], ["TopMetal1",  1011.78,   756.0], ["TopMetal1",  1011.78,   907.2], ["TopMetal1",  1011.78,  1058.4],
  ["TopMetal1",  1011.78,  1209.6], ["TopMetal1",  1011.78,  1360.8], ["TopMetal1",  1011.78,  1512.0], ["TopMetal1",  1011.78,  1663.2],
  ["TopMetal1",  1011.78,  1814.4], ["TopMetal1",  1087.38,   151.2], ["TopMetal1",  1087.38,   302.4], ["TopMetal1",  1087.38,   453.6],
  ["TopMetal1",  1087.38,   604.8], ["TopMetal1",  1087.38,   756.0], ["TopMetal1",  1087.38,   907.2], ["TopMetal1",  1087.38,  1058.4],
  ["TopMetal1",  1087.38,  1209.6], ["TopMetal1",  1087.38,  1360.8], ["TopMetal1",  1087.38,  1512.0], ["TopMetal1",  1087.38,  1663.2],
  ["TopMetal1",  1087.38,  1814.4], ["TopMetal1",  1162.98,   151.2], ["TopMetal1",  1162.98,   302.4], ["TopMetal1",  1162.98,   453.6],
  ["TopMetal1",  1162.98,   604.8], ["TopMetal1",  1162.98,   756.0], ["TopMetal1",  1162.98,   907.2], ["TopMetal1",  1162.98,  1058.4],
  ["TopMetal1",  1162.98,  1209.6], ["TopMetal1",  1162.98,  1360.8], ["TopMetal1",  1162.98,  1512.0], ["TopMetal1",  1162.98,  1663.2],
  ["TopMetal1",  1162.98,  1814.4], ["TopMetal1",  1238.58,   151.2], ["TopMetal1",  1238.58,   302.4], ["TopMetal1",  1238.58,   453.6],
  ["TopMetal1",  1238.58,   604.8], ["TopMetal1",  1238.58,   756.0], ["TopMetal1",  1238.58,   907.2], ["TopMetal1",  1238.58,  1058.4],
  ["TopMetal1",  1238.58,  1209.6], ["TopMetal1",  1238.58,  1360.8], ["TopMetal1",  1238.58,  1512.0], ["TopMetal1",  1238.58,  1663.2],
  ["TopMetal1",  1238.58,  1814.4], ["TopMetal1",  1314.18,   151.2], ["TopMetal1",  1314.18,   302.4], ["TopMetal1",  1314.18,   453.6],
  ["TopMetal1",  1314.18,   604.8], ["TopMetal1",  1314.18,   756.0], ["TopMetal1",  1314.18,   907.2], ["TopMetal1",  1314.18,  1058.4],
  ["TopMetal1",  1314.18,  1209.6], ["TopMetal1",  1314.18,  1360.8], ["TopMetal1",  1314.18,  1512.0], ["TopMetal1",  1314.18,  1663.2],
  ["TopMetal1",  1314.18,  1814.4], ["TopMetal1",  1389.78,   151.2], ["TopMetal1",  1389.78,   302.4], ["TopMetal1",  1389.78,   453.6],
  ["TopMetal1",  1389.78,   604.8], ["TopMetal1",  1389.78,   756.0], ["TopMetal1",  1389.78,   907.2], ["TopMetal1",  1389.78,  1058.4],
  ["TopMetal1",  1389.78,  1209.6], ["TopMetal1",  1389.78,  1360.8], ["TopMetal1",  1389.78,  1512.0], ["TopMetal1",  1389.78,  1663.2],
  ["TopMetal1",  1389.78,  1814.4], ["TopMetal1",  1465.38,   151.2], ["TopMetal1",  1465.38,   302.4], ["TopMetal1",  1465.38,   453.6],
  ["TopMetal1",  1465.38,   604.8], ["TopMetal1",  1465.38,   756.0], ["TopMetal1",  1465.38,   907.2], ["TopMetal1",  1465.38,  1058.4],
  ["TopMetal1",  1465.38,  1209.6], ["TopMetal1",  1465.38,  1360.8], ["TopMetal1",  1465.38,  1512.0], ["TopMetal1",  1465.38,  1663.2],
  ["TopMetal1",  1465.38,  1814.4], ["TopMetal1",  1540.98,   151.2], ["TopMetal1",  1540.98,   302.4], ["TopMetal1",  1540.98,   453.6],
  ["TopMetal1",  1540.98,   604.8], ["TopMetal1",  1540.98,   756.0], ["TopMetal1",  1540.98,   907.2], ["TopMetal1",  1540.98,  1058.4],
  ["TopMetal1",  1540.98,  1209.6], ["TopMetal1",  1540.98,  1360.8], ["TopMetal1",  1540.98,  1512.0], ["TopMetal1",  1540.98,  1663.2],
  ["TopMetal1",  1540.98,  1814.4], ["TopMetal1",  1616.58,   151.2], ["TopMetal1",  1616.58,   302.4], ["TopMetal1",  1616.58,   453.6],
  ["TopMetal1",  1616.58,   604.8], ["TopMetal1",  1616.58,   756.0], ["TopMetal1",  1616.58,   907.2], ["TopMetal1",  1616.58,  1058.4],
  ["TopMetal1",  1616.58,  1209.6], ["TopMetal1",  1616.58,  1360.8], ["TopMetal1",  1616.58,  1512.0], ["TopMetal1",  1616.58,  1663.2],
  ["TopMetal1",  1616.58,  1814.4], ["TopMetal1",  1692.18,   151.2], ["TopMetal1",  1692.18,   302.4], ["TopMetal1",  1692.18,   453.6],
  ["TopMetal1",  1692.18,   604.8], ["TopMetal1",  1692.18,   756.0], ["TopMetal1",  1692.18,   907.2], ["TopMetal1",  1692.18,  1058.4],
  ["TopMetal1",  1692.18,  1209.6], ["TopMetal1",  1692.18,  1360.8], ["TopMetal1",  1692.18,  1512.0], ["TopMetal1",  1692.18,  1663.2],
  ["TopMetal1",  1692.18,  1814.4], ["TopMetal1",  1767.78,   151.2], ["TopMetal1",  1767.78,   302.4], ["TopMetal1",  1767.78,   453.6],
  ["TopMetal1",  1767.78,   604.8], ["TopMetal1",  1767.78,   756.0], ["TopMetal1",  1767.78,   907.2], ["TopMetal1",  1767.78,  1058.4],
  ["TopMetal1",  1767.78,  1209.6], ["TopMetal1",  1767.78,  1360.8], ["TopMetal1",  1767.78,  1512.0], ["TopMetal1",  1767.78,  1663.2],
  ["TopMetal1",  1767.78,  1814.4], ["TopMetal1",  1843.38,   151.2], ["TopMetal1",  1843.38,   302.4], ["TopMetal1",  1843.38,   453.6],
  ["TopMetal1",  1843.38,   604.8], ["TopMetal1",  1843.38,   756.0], ["TopMetal1",  1843.38,   907.2], ["TopMetal1",  1843.38,  1058.4],
  ["TopMetal1",  1843.38,  1209.6], ["TopMetal1",  1843.38,  1360.8], ["TopMetal1",  1843.38,  1512.0], ["TopMetal1",  1843.38,  1663.2],
  ["TopMetal1",  1843.38,  1814.4], ["TopMetal1",  1918.98,   151.2], ["TopMetal1",  1918.98,   302.4], ["TopMetal1",  1918.98,   453.6],
  ["TopMetal1",  1918.98,   604.8], ["TopMetal1",  1918.98,   756.0], ["TopMetal1",  1918.98,   907.2], ["TopMetal1",  1918.98,  1058.4],
  ["TopMetal1",  1918.98,  1209.6], ["TopMetal1",  1918.98,  1360.8], ["TopMetal1",  1918.98,  1512.0], ["TopMetal1",  1918.98,  1663.2],
  ["TopMetal1",  1918.98,  1814.4], ["TopMetal1",  1994.58,   151.2], ["TopMetal1",  1994.58,   302.4], ["TopMetal1",  1994.58,   453.6],
  ["TopMetal1",  1994.58,   604.8], ["TopMetal1",  1994.58,   756.0], ["TopMetal1",  1994.58,   907.2], ["TopMetal1",  1994.58,  1058.4],
  ["TopMetal1",  1994.58,  1209.6], ["TopMetal1",  1994.58,  1360.8], ["TopMetal1",  1994.58,  1512.0], ["TopMetal1",  1994.58,  1663.2],
  ["TopMetal1",  1994.58,  1814.4], ["TopMetal1",  2070.18,   151.2], ["TopMetal1",  2070.18,   302.4], ["TopMetal1",  2070.18,   453.6],
  ["TopMetal1",  2070.18,   604.8], ["TopMetal1",  2070.18,   756.0], ["TopMetal1",  2070.18,   907.2], ["TopMetal1",  2070.18,  1058.4],
  ["TopMetal1",  2070.18,  1209.6], ["TopMetal1",  2070.18,  1360.8], ["TopMetal1",  2070.18,  1512.0], ["TopMetal1",  2070.18,  1663.2],
  ["TopMetal1",  2070.18,  1814.4], ["TopMetal1",  2145.78,   151.2], ["TopMetal1",  2145.78,   302.4], ["TopMetal1",  2145.78,   453.6],
  ["TopMetal1",  2145.78,   604.8], ["TopMetal1",  2145.78,   756.0], ["TopMetal1",  2145.78,   907.2], ["TopMetal1",  2145.78,  1058.4],
  ["TopMetal1",  2145.78,  1209.6], ["TopMetal1",  2145.78,  1360.8], ["TopMetal1",  2145.78,  1512.0], ["TopMetal1",  2145.78,  1663.2],
  ["TopMetal1",  2145.78,  1814.4], ["TopMetal1",  2221.38,   151.2], ["TopMetal1",  2221.38,   302.4], ["TopMetal1",  2221.38,   453.6],
  ["TopMetal1",  2221.38,   604.8], ["TopMetal1",  2221.38,   756.0], ["TopMetal1",  2221.38,   907.2], ["TopMetal1",  2221.38,  1058.4],
  ["TopMetal1",  2221.38,  1209.6], ["TopMetal1",  2221.38,  1360.8], ["TopMetal1",  2221.38,  1512.0], ["TopMetal1",  2221.38,  1663.2],
  ["TopMetal1",  2221.38,  1814.4], ["TopMetal1",  2296.98,   151.2], ["TopMetal1",  2296.98,   302.4], ["TopMetal1",  2296.98,   453.6],
  ["TopMetal1",  2296.98,   604.8], ["TopMetal1",  2296.98,   756.0], ["TopMetal1",  2296.98,   907.2], ["TopMetal1",  2296.98,  1058.4],
  ["TopMetal1",  2296.98,  1209.6], ["TopMetal1",  2296.98,  1360.8], ["TopMetal1",  2296.98,  1512.0], ["TopMetal1",  2296.98,  1663.2],
  ["TopMetal1",  2296.98,  1814.4], ["TopMetal1",  2372.58,   151.2], ["TopMetal1",  2372.58,   302.4], ["TopMetal1",  2372.58,   453.6],
  ["TopMetal1",  2372.58,   604.8], ["TopMetal1",  2372.58,   756.0], ["TopMetal1",  2372.58,   907.2], ["TopMetal1",  2372.58,  1058.4],
  ["TopMetal1",  2372.58,  1209.6], ["TopMetal1",  2372.58,  1360.8], ["TopMetal1",  2372.58,  1512.0], ["TopMetal1",  2372.58,  1663.2],
  ["TopMetal1",  2372.58,  1814.4], ["TopMetal1",  2448.18,   151.2], ["TopMetal1",  2448.18,   302.4], ["TopMetal1",  2448.18,   453.6],
  ["TopMetal1",  2448.18,   604.8], ["TopMetal1",  2448.18,   756.0], ["TopMetal1",  2448.18,   907.2], ["TopMetal1",  2448.18,  1058.4],
  ["TopMetal1",  2448.18,  1209.6], ["TopMetal1",  2448.18,  1360.8], ["TopMetal1",  2448.18,  1512.0], ["TopMetal1",  2448.18,  1663.2],
  ["TopMetal1",  2448.18,  1814.4], ["TopMetal1",  2523.78,   151.2], ["TopMetal1",  2523.78,   302.4], ["TopMetal1",  2523.78,   453.6],
  ["TopMetal1",  2523.78,   604.8], ["TopMetal1",  2523.78,   756.0], ["TopMetal1",  2523.78,   907.2], ["TopMetal1",  2523.78,  1058.4],
  ["TopMetal1",  2523.78,  1209.6], ["TopMetal1",  2523.78,  1360.8], ["TopMetal1",  2523.78,  1512.0], ["TopMetal1",  2523.78,  1663.2],
  ["TopMetal1",  2523.78,  1814.4], ["TopMetal1",  2599.38,   151.2], ["TopMetal1",  2599.38,   302.4], ["TopMetal1",  2599.38,   453.6],
  ["TopMetal1",  2599.38,   604.8], ["TopMetal1",  2599.38,   756.0], ["TopMetal1",  2599.38,   907.2], ["TopMetal1",  2599.38,  1058.4],
  ["TopMetal1",  2599.38,  1209.6], ["TopMetal1",  2599.38,  1360.8], ["TopMetal1",  2599.38,  1512.0], ["TopMetal1",  2599.38,  1663.2],
  ["TopMetal1",  2599.38,  1814.4], ["TopMetal1",  2674.98,   151.2], ["TopMetal1",  2674.98,   302.4], ["TopMetal1",  2674.98,   453.6],
  ["TopMetal1",  2674.98,   604.8], ["TopMetal1",  2674.98,   756.0], ["TopMetal1",  2674.98,   907.2], ["TopMetal1",  2674.98,  1058.4],
  ["TopMetal1",  2674.98,  1209.6], ["TopMetal1",  2674.98,  1360.8], ["TopMetal1",  2674.98,  1512.0], ["TopMetal1",  2674.98,  1663.2],
  ["TopMetal1",  2674.98,  1814.4], ["TopMetal1",  2750.58,   151.2], ["TopMetal1",  2750.58,   302.4], ["TopMetal1",  2750.58,   453.6],
  ["TopMetal1",  2750.58,   604.8], ["TopMetal1",  2750.58,   756.0], ["TopMetal1",  2750.58,   907.2], ["TopMetal1",  2750.58,  1058.4],
  ["TopMetal1",  2750.58,  1209.6], ["TopMetal1",  2750.58,  1360.8], ["TopMetal1",  2750.58,  1512.0], ["TopMetal1",  2750.58,  1663.2],
  ["TopMetal1",  2750.58,  1814.4], ["TopMetal1",  2826.18,   151.2], ["TopMetal1",  2826.18,   302.4], ["TopMetal1",  2826.18,   453.6],
  ["TopMetal1",  2826.18,   604.8], ["TopMetal1",  2826.18,   756.0], ["TopMetal1",  2826.18,   907.2], ["TopMetal1",  2826.18,  1058.4],
  ["TopMetal1",  2826.18,  1209.6], ["TopMetal1",  2826.18,  1360.8], ["TopMetal1",  2826.18,  1512.0], ["TopMetal1",  2826.18,  1663.2],
  ["TopMetal1",  2826.18,  1814.4], ["TopMetal1",  2901.78,   151.2], ["TopMetal1",  2901.78,   302.4], ["TopMetal1",  2901.78,   453.6],
  ["TopMetal1",  2901.78,   604.8], ["TopMetal1",  2901.78,   756.0], ["TopMetal1",  2901.78,   907.2], ["TopMetal1",  2901.78,  1058.4],
  ["TopMetal1",  2901.78,  1209.6], ["TopMetal1",  2901.78,  1360.8], ["TopMetal1",  2901.78,  1512.0], ["TopMetal1",  2901.78,  1663.2],
  ["TopMetal1",  2901.78,  1814.4], ["TopMetal1",  2977.38,   151.2], ["TopMetal1",  2977.38,   302.4], ["TopMetal1",  2977.38,   453.6],
  ["TopMetal1",  2977.38,   604.8], ["TopMetal1",  2977.38,   756.0], ["TopMetal1",  2977.38,   907.2], ["TopMetal1",  2977.38,  1058.4],
  ["TopMetal1",  2977.38,  1209.6], ["TopMetal1",  2977.38,  1360.8], ["TopMetal1",  2977.38,  1512.0], ["TopMetal1",  2977.38,  1663.2],
  ["TopMetal1",  2977.38,  1814.4], ["TopMetal1",  3052.98,   151.2], ["TopMetal1",  3052.98,   302.4], ["TopMetal1",  3052.98,   453.6],
  ["TopMetal1",  3052.98,   604.8], ["TopMetal1",  3052.98,   756.0], ["TopMetal1",  3052.98,   907.2], ["TopMetal1",  3052.98,  1058.4],
  ["TopMetal1",  3052.98,  1209.6], ["TopMetal1",  3052.98,  1360.8], ["TopMetal1",  3052.98,  1512.0], ["TopMetal1",  3052.98,  1663.2],
  ["TopMetal1",  3052.98,  1814.4], ["TopMetal1",  3128.58,   151.2], ["TopMetal1",  3128.58,   302.4], ["TopMetal1",  3128.58,   453.6],
  ["TopMetal1",  3128.58,   604.8], ["TopMetal1",  3128.58,   756.0], ["TopMetal1",  3128.58,   907.2], ["TopMetal1",  3128.58,  1058.4],
  ["TopMetal1",  3128.58,  1209.6], ["TopMetal1",  3128.58,  1360.8], ["TopMetal1",  3128.58,  1512.0], ["TopMetal1",  3128.58,  1663.2],
  ["TopMetal1",  3128.58,  1814.4],
]
