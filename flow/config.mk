# ============================================================================
# config.mk  ORFS settings of cursa_evb by flow stage
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         := RM_IHPSG13_2P_512x32_c2_bm_bist

# ============================================================================
# Design
# ============================================================================

export DESIGN_NAME     = cursa_evb
export DESIGN_NICKNAME = cursa_evb
export PLATFORM        = ihp-sg13g2

# RTL_FILES comes from the file list of design.json (flow.mk reads it)
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/cursa_evb.sdc

# ============================================================================
# Libraries and corners
# ============================================================================

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 8316.7

# ============================================================================
# Floorplan
# ============================================================================

include $(FLOW_SCRIPTS)/outline.mk

OUTLINE = $(OUTLINE_WIDTH) $(OUTLINE_HEIGHT) $(NOTCH_WIDTH) $(NOTCH_HEIGHT)
export DIE_AREA  = $(shell $(FLOW_SCRIPTS)/l_polygon.sh $(OUTLINE) 0)
export CORE_AREA = $(shell $(FLOW_SCRIPTS)/l_polygon.sh $(OUTLINE) $(OUTLINE_CORE_MARGIN))

export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export REMOVE_ABC_BUFFERS  = 1
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pin_place.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY = 0.60

# The stock metric reports time every path of a far-missed design twice per
# stage; the project's own timing summary stands in for them.
export SKIP_REPORT_METRICS = 1

# Timing-driven placement took the placed slack of the matcher from -6.75 to
# -1.54 ns (flow mode, run place6-td). The scan inputs are still open during
# global placement, which only leaves the shift paths out of its weights.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains 0 to 5 on clk and 6 and 7 on axi_clk, stitched by placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS           = clk 6 axi_clk 2
export SCAN_NO_END           = *_reset.* *_sync.*

export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_finish.tcl

# Moves of the functional setup repair after detailed placement
export PLACE_SETUP_REPAIR_ITERATIONS = 500

# ============================================================================
# Clock tree
# ============================================================================

# The flow's own copy of the constraints, read again once the tree is built
export FLOW_SDC_FILE = $(SDC_FILE)

# The Liberty fanout limit of 8 binds the tree too
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1


# SRAM clock pins arrive this much (ns, slow corner) ahead of the mean
# register clock, for the read data path and the SRAM input hold. The
# specification, section 4, derives it.
export SRAM_CLOCK_ADVANCE = 0.8

# The earlier of the two trees is delayed at its root by a chain of this
# buffer until the mean register arrivals agree within half a stage, clk
# leading axi_clk by CLOCK_BALANCE_OFFSET (ns, slow corner) on the placement
# estimate. Extraction moved clk 0.248 ns later than axi_clk in run full1.
export CLOCK_BALANCE_CELL   = sg13g2_buf_8

# Delay of one such buffer ahead of a clock band's gate (ns, slow corner),
# from the chain ahead of axi_clk
export CLOCK_BAND_STEP = 0.094
export CLOCK_BALANCE_OFFSET = 0.20

# Registers further than this (um, Manhattan) from the driver of their clock
# net get a buffer of their own at their centre
export CLOCK_NET_REACH = 400

# Timing repair after the tree. The setup pass is bounded at 3000 moves over
# every failing endpoint, which took 27 minutes on the netlist of run cts6;
# set CTS_SETUP_REPAIR_ARGS empty for an unbounded repair. Hold repair is
# never bounded.
export HOLD_SLACK_MARGIN     = 0.03
export CTS_SETUP_REPAIR_ARGS = -max_iterations 3000 -repair_tns 100

# ============================================================================
# Routing
# ============================================================================

# Repair at global route mends slew and load on the routed estimates (run
# full1 skipped it and signed off 104 slew and 101 load misses) and then
# takes at most ROUTE_SETUP_REPAIR_ITERATIONS setup moves, a bound that
# flow/route_global.tcl adds to the stock repair.
# Layer resistance and capacitance of the estimates: the platform's, with
# the global route's layer capacitances fitted to the routed extraction
# (flow/layer_rc.tcl gives the fit). Stages before global route read only
# its set_wire_rc values, which are the platform's, so the file is an input
# of the route stage alone.
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

export PRE_GLOBAL_ROUTE_TCL          = $(FLOW_SCRIPTS)/route_global.tcl
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)/route_global_report.tcl
export SKIP_INCREMENTAL_REPAIR       = 0
export ROUTE_SETUP_REPAIR_ITERATIONS = 2000

# Antenna repair with sg13g2_antennanp at global route. After the first
# detailed route the hook writes 5_2_route_first.odb, extracts, repairs
# timing on the extracted parasitics (at most ECO_SETUP_ITERATIONS setup
# moves), routes the changes in the same session, and then runs at most
# ECO_ANTENNA_ROUNDS rounds of antenna repair and detailed route, in place of
# the stock loop, which writes nothing until it ends. Each round took 32
# minutes in run full2; its first route left 18 nets over the antenna rule,
# and three rounds left 1.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(FLOW_SCRIPTS)/route_detail_finish.tcl
export ECO_SETUP_ITERATIONS         = 1000
export ECO_ANTENNA_ROUNDS           = 3

# The stock detailed-route step unsets HOLD_SLACK_MARGIN (not one of its
# variables), which stopped run full3's repair there, so the repair takes
# its hold margin under a name of its own
export ECO_HOLD_MARGIN              = $(HOLD_SLACK_MARGIN)

# The nets that the repair makes are timed on their global route, which
# read 0.90 to 1.21 times a fresh estimate on run full4's first route, so
# the repair keeps these margins on slew, load and setup. The repair of run
# full4's first route ended at 0.000 ns in its own view (runs/full4.rst,
# section 8).
export ECO_SLEW_MARGIN              = 10
export ECO_CAP_MARGIN               = 10
export ECO_SETUP_MARGIN             = 0.05

# Rounds of extraction, repair and detailed route in the route stage's
# session; each round after the first times the nets that the one before
# made on their own extraction (flow/route_detail_finish.tcl)
export ECO_REPAIR_ROUNDS            = 2

# SRAM pin limits as sign-off holds them: the max_transition of the SRAM's
# Liberty on its inputs (ns) and the range of its output tables (pF).
# repair_design leaves a macro's pins alone, so the repair buffers pins over
# these, less the margins above, with this cell (flow/eco_repair.tcl)
export SRAM_PIN_MAX_SLEW            = 0.5952
export SRAM_PIN_MAX_CAP             = 0.064
export ECO_MACRO_PIN_BUFFER         = sg13g2_buf_4

# ============================================================================
# Finishing
# ============================================================================

# Filler only, because decap cells can break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Standard-cell area over the placeable L in the final database, in percent.
# Clock trees, hold buffers, repair and antenna diodes added 7.8 points to
# the placed figure in run full1.
export UTILIZATION_FINAL_MIN = 45
export UTILIZATION_FINAL_MAX = 65

export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/finish_report.tcl

# ECO stage (make eco): extraction and report of the routed, filled
# database in a work area of its own, then the final report and GDS there
