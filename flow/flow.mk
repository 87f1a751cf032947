# ============================================================================
# flow.mk  Implementation targets from RTL to GDS
# ============================================================================

# Work area, thread count and the database that later steps read
FLOW_WORK    ?= build/cursa_evb
FLOW_CORES   ?= 6
FLOW_RESULTS  = $(FLOW_WORK)/results
PLACED_ODB   ?= $(FLOW_RESULTS)/3_place.odb

include flow/outline.mk

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

# ORFS folders flattened, so that results/3_place.odb sits in the work area.
# ORFS runs one job at a time even under make test's -j, because the steps of
# its floorplan stage depend on each other beyond what its makefile declares.
FLOW_ROOT = $(abspath $(FLOW_WORK))
ORFS = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(FLOW_ROOT) NUM_CORES=$(FLOW_CORES) RTL_FILES="$(RTL_FILES)" \
         RESULTS_DIR=$(FLOW_ROOT)/results LOG_DIR=$(FLOW_ROOT)/logs \
         REPORTS_DIR=$(FLOW_ROOT)/reports OBJECTS_DIR=$(FLOW_ROOT)/objects

# ============================================================================
# Stages
# ============================================================================

# Each ORFS stage writes its own database under $(FLOW_RESULTS), and make
# restarts from the first one whose inputs changed.
.PHONY: synth floorplan place cts route finish eco flow-check flow-clean

STAMP = flow/stamp.sh

# config.mk is hashed by stage, split at its placement, clock tree, routing
# and finishing titles, so that a setting restarts only its own stage and
# those after it.
CONFIG_FRONT  = $(FLOW_WORK)/stamps/config_front.mk
CONFIG_PLACE  = $(FLOW_WORK)/stamps/config_place.mk
CONFIG_CTS    = $(FLOW_WORK)/stamps/config_cts.mk
CONFIG_ROUTE  = $(FLOW_WORK)/stamps/config_route.mk
CONFIG_FINISH = $(FLOW_WORK)/stamps/config_finish.mk

define split_config
@mkdir -p $(FLOW_WORK)/stamps
@for title in 'Placement' 'Clock tree' 'Routing' 'Finishing'; do \
  grep -qx "# $$title" flow/config.mk || { echo "flow.mk: no section '$$title' in flow/config.mk"; exit 1; }; \
done
@sed '/^# Placement$$/,$$d' flow/config.mk > $(CONFIG_FRONT)
@sed -n '/^# Placement$$/,/^# Clock tree$$/p' flow/config.mk > $(CONFIG_PLACE)
@sed -n '/^# Clock tree$$/,/^# Routing$$/p' flow/config.mk > $(CONFIG_CTS)
@sed -n '/^# Routing$$/,/^# Finishing$$/p' flow/config.mk > $(CONFIG_ROUTE)
@sed -n '/^# Finishing$$/,$$p' flow/config.mk > $(CONFIG_FINISH)
endef

# Synthesis reads the file list and top of design.json, not its bench or
# goals, so only those keys go into its stamp
DESIGN_SYNTH     = $(FLOW_WORK)/stamps/design_synth.json
SYNTH_INPUTS     = $(RTL_FILES) $(DESIGN_SYNTH) constraints/cursa_evb.sdc $(CONFIG_FRONT)
FLOORPLAN_INPUTS = $(FLOW_WORK)/stamps/synth.sha flow/outline.mk flow/outline.tcl \
                   flow/l_polygon.sh flow/tracks.tcl flow/scan.tcl flow/macro_place.tcl \
                   flow/pdn.tcl flow/pin_place.tcl
PLACE_INPUTS     = $(FLOW_WORK)/stamps/floorplan.sha $(CONFIG_PLACE) flow/scan_stitch.tcl \
                   flow/place_finish.tcl flow/fastroute.tcl
CTS_INPUTS       = $(FLOW_WORK)/stamps/place.sha $(CONFIG_CTS) flow/cts_prepare.tcl \
                   flow/cts_finish.tcl flow/route_report.tcl
ROUTE_INPUTS     = $(FLOW_WORK)/stamps/cts.sha $(CONFIG_ROUTE) flow/route_global.tcl \
                   flow/route_global_report.tcl flow/route_report.tcl \
                   flow/route_detail_finish.tcl flow/eco_repair.tcl flow/layer_rc.tcl
FINISH_INPUTS    = $(FLOW_WORK)/stamps/route.sha $(CONFIG_FINISH) flow/finish_report.tcl \
                   flow/route_report.tcl flow/final_prepare.tcl
ECO_INPUTS       = $(FLOW_WORK)/stamps/finish.sha $(CONFIG_FINISH) flow/eco.tcl flow/eco_loads.tcl flow/eco_drivers.tcl flow/eco_extract.tcl \
                   flow/eco_repair.tcl flow/route_report.tcl flow/finish_report.tcl \
                   flow/final_prepare.tcl
SYNTH_VARS       = ABC_AREA SYNTH_HIERARCHICAL
OUTLINE_VARS     = OUTLINE_WIDTH OUTLINE_HEIGHT NOTCH_WIDTH NOTCH_HEIGHT PLACE_DENSITY FIFO_STRIP

synth:
	$(split_config)
	@python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  json.dump({k: d[k] for k in ("top", "files", "inc", "clocks", "macros", "platform", "flow")}, \
	            open(sys.argv[1], "w"), indent=1, sort_keys=True)' $(DESIGN_SYNTH)
	STAMP_VARS="$(SYNTH_VARS)" $(STAMP) check $(FLOW_WORK) synth 1 $(SYNTH_INPUTS)
	$(ORFS) synth
	$(STAMP) write $(FLOW_WORK) synth

# Floorplan, scan flip-flops, SRAMs and keep-outs, power grid
floorplan: synth
	STAMP_VARS="$(OUTLINE_VARS)" $(STAMP) check $(FLOW_WORK) floorplan 2 $(FLOORPLAN_INPUTS)
	$(ORFS) floorplan
	$(STAMP) write $(FLOW_WORK) floorplan

# Pins, global placement, chains, repair, legal placement, then the checks
place: floorplan
	STAMP_VARS="$(OUTLINE_VARS)" $(STAMP) check $(FLOW_WORK) place 3 $(PLACE_INPUTS)
	$(ORFS) place
	$(STAMP) write $(FLOW_WORK) place
	$(flow_checks)

# Clock trees, SRAM clock taps and timing repair
cts: place
	$(split_config)
	$(STAMP) check $(FLOW_WORK) cts 4 $(CTS_INPUTS)
	$(ORFS) cts
	$(STAMP) write $(FLOW_WORK) cts

# Global route, antenna repair, detailed route and filler
route: cts
	$(split_config)
	$(STAMP) check $(FLOW_WORK) route 5 $(ROUTE_INPUTS)
	$(ORFS) route
	$(STAMP) write $(FLOW_WORK) route

# Extraction, final database and report, GDS
finish: route
	$(split_config)
	$(STAMP) check $(FLOW_WORK) finish 6 $(FINISH_INPUTS)
	$(ORFS) finish
	$(STAMP) write $(FLOW_WORK) finish

# Timing and electrical repair of the routed, filled database on its own
# extraction, detailed route of the changes, filler, then the final report
# and GDS again, in a work area of its own (flow/eco.tcl). The route stage
# repairs first, in the session of its first detailed route
# (flow/route_detail_finish.tcl).
ECO_WORK = $(FLOW_WORK)/eco
ECO_ROOT = $(abspath $(ECO_WORK))
ORFS_ECO = $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(ECO_ROOT) NUM_CORES=$(FLOW_CORES) RTL_FILES="$(RTL_FILES)" \
             RESULTS_DIR=$(ECO_ROOT)/results LOG_DIR=$(ECO_ROOT)/logs \
             REPORTS_DIR=$(ECO_ROOT)/reports OBJECTS_DIR=$(ECO_ROOT)/objects

eco: finish
	$(split_config)
	$(STAMP) check $(FLOW_WORK) eco 7 $(ECO_INPUTS)
	if [ -f $(FLOW_WORK)/stamps/eco.sha ] && [ -f $(ECO_WORK)/results/6_final.gds ]; then \
	  echo "eco: results kept"; \
	else \
	  rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK)/results $(ECO_WORK)/logs && \
	  cp $(FLOW_RESULTS)/6_1_fill.odb $(ECO_WORK)/results/5_3_eco_source.odb && \
	  cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/1_2_yosys.v $(ECO_WORK)/results/ && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco && \
	  $(ORFS_ECO) do-6_final.sdc do-6_report do-gds; \
	fi
	test -f $(ECO_WORK)/results/6_final.gds
	$(STAMP) write $(FLOW_WORK) eco

# ============================================================================
# Checks on the placed database
# ============================================================================

# Fails on an unconstrained endpoint or a constraint that matches nothing in
# any mode, an illegal macro or cell placement, or an unconnected supply pin.
FLOW_MODES = flow func shift capture

# The four modes run side by side, two threads each, and every one is waited
# for before the verdict.
define flow_checks
@pids=""; \
for mode in $(FLOW_MODES); do \
  SIGNOFF_MODE=$$mode PLACED_ODB=$(PLACED_ODB) \
  SDC_FILE=constraints/cursa_evb.sdc \
  openroad -no_init -no_splash -exit -threads 2 \
    -log $(FLOW_WORK)/check_$$mode.log flow/check_placed.tcl >/dev/null & \
  pids="$$pids $$!"; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
for mode in $(FLOW_MODES); do \
  tail -1 $(FLOW_WORK)/check_$$mode.log; \
  grep -q "^check_placed $$mode: pass" $(FLOW_WORK)/check_$$mode.log \
  || { grep -h 'FAIL\|Error' $(FLOW_WORK)/check_$$mode.log | head -20; status=1; }; \
done; \
exit $$status
endef

flow-check:
	$(flow_checks)

flow-clean:
	$(ORFS) clean_all
