# ============================================================================
# cursa_evb_narrow.toml  Sign-off configuration of the narrow revision
# ============================================================================

include = "signoff/cursa_evb_narrow.limits.toml"
design = "design.json"
patience = 4

# Both clocks come from the chip's clock multiplier, axi_clk divided by two
related_clocks = [["clk", "axi_clk"]]

# ============================================================================
# Flow outputs
# ============================================================================

# make narrow builds into build/cursa_evb_narrow from the base's ECO stage in
# build/cursa_evb/eco; -D results=..., -D layout=... and -D base=... point
# the checks at other work areas
[vars]
results = "build/cursa_evb_narrow/results"
layout  = "build/cursa_evb_narrow/results"
final   = "6_final"
base    = "build/cursa_evb/eco/results"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$layout/$final.odb"
gds   = "$layout/$final.gds"

# ============================================================================
# Frozen design
# ============================================================================

# The narrow revision is the base's final layout in a smaller outline. Its
# logic is frozen but for repair buffering and sizing, and every port keeps
# its edge and its order along it.
#
# Left out, each with its cause:
#   netlist     repair and clock buffers are added and cells resized
#   clock_tree  sinks in the east region move, and far sinks get buffers
#   placement   every cell east of the SRAM column 3 keep-out is placed again
#   base_layers cells move, so their wires and the fill change
#   pins        east pins move west by 125.6 um with the edge
#   outline     die and core lose the 125.6 um strip on the east
[frozen]
start  = "$base/6_final.odb"
keep   = ["logic", "ports", "pin_order"]
reason = "the narrow outline moves the east pins and the east region's cells, whose clock sinks, wires and fill change with them, and its repair adds buffers and resizes cells, so netlist, clock_tree, placement, base_layers, pins and outline cannot hold"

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

# clk and axi_clk are related, so only the resets cross asynchronously
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in each domain"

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
# on the narrow revision's database, whose grid ends at its own east edge.
