# ============================================================================
# narrow.mk  Narrow revision as a stage on the base's final database
# ============================================================================

include flow/outline_narrow.mk

# The stage starts from the base's ECO database. NARROW_BASE may name
# another base work area, which is then only read.
NARROW_WORK    ?= $(BUILD)/cursa_evb_narrow
NARROW_BASE    ?= $(FLOW_WORK)
NARROW_SOURCE  ?= $(NARROW_BASE)/eco/results/6_final.odb
NARROW_SDC     ?= $(NARROW_BASE)/results/5_route.sdc
NARROW_NETLIST ?= $(NARROW_BASE)/results/1_2_yosys.v
NARROW_RESULTS  = $(NARROW_WORK)/results
NARROW_ODB      = $(NARROW_RESULTS)/6_final.odb

# The cells east of x 2,400 um are moved west in proportion to their
# distance from that line, so that the region loses the strip's width, and
# then legalized, as the trials of runs/narrow_trials.rst chose. The
# density applies to the modes that place again.
NARROW_REPLACE       ?= compress
NARROW_COMPRESS_FROM ?= 2400
NARROW_DENSITY       ?= 0.8

# Rounds of the base's ECO stage (extraction in a session of its own, then
# repair of what it shows, route, antennas and filler); a round that finds
# no miss ends them
NARROW_ECO_ROUNDS ?= 2

NARROW_SCRIPTS = flow/narrow_outline.py flow/narrow.tcl flow/outline_narrow.mk flow/eco.tcl \
                 flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_loads.tcl flow/route_report.tcl \
                 flow/finish_report.tcl flow/final_prepare.tcl

define orfs_narrow
$(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(1)) NUM_CORES=$(FLOW_CORES) RTL_FILES="$(RTL_FILES)" \
  RESULTS_DIR=$(abspath $(1))/results LOG_DIR=$(abspath $(1))/logs \
  REPORTS_DIR=$(abspath $(1))/reports OBJECTS_DIR=$(abspath $(1))/objects \
  NARROW_WIDTH=$(NARROW_WIDTH)
endef

# A work area with the base's database, constraints and netlist
define narrow_start
rm -rf $(1) && mkdir -p $(1)/results $(1)/logs $(1)/reports
cp $(2) $(1)/results/5_0_narrow_source.odb
cp $(3) $(1)/results/5_route.sdc
cp $(NARROW_NETLIST) $(1)/results/1_2_yosys.v
$(call orfs_narrow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/narrow_outline.py RUN_LOG_NAME_STEM=5_0_narrow_outline
endef

.PHONY: narrow narrow-trials

# ============================================================================
# Stage
# ============================================================================

# Outline, rows and east pins; grid, placement, far clock sinks, route,
# antennas and filler; then rounds of the base's ECO stage on the result,
# and the final report and GDS. No file of the flow may change while the
# stage runs, because OpenROAD reads its top-level script line by line.
# A caller that has just built the base sets NARROW_BASE_BUILT=1, so that no
# second make looks at the base's stages while its sign-off reads them
ifeq ($(NARROW_BASE),$(FLOW_WORK))
ifneq ($(NARROW_BASE_BUILT),1)
$(NARROW_SOURCE): eco
endif
endif

$(NARROW_ODB): $(NARROW_SOURCE) $(NARROW_SCRIPTS)
	$(call narrow_start,$(NARROW_WORK),$(NARROW_SOURCE),$(NARROW_SDC))
	$(call orfs_narrow,$(NARROW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/narrow.tcl RUN_LOG_NAME_STEM=5_1_narrow \
	  NARROW_REPLACE=$(NARROW_REPLACE) NARROW_DENSITY=$(NARROW_DENSITY) NARROW_COMPRESS_FROM=$(NARROW_COMPRESS_FROM)
	cp $(NARROW_RESULTS)/5_1_narrow.odb $(NARROW_RESULTS)/5_3_eco_source.odb
	for round in $(shell seq 1 $(NARROW_ECO_ROUNDS)); do \
	  $(call orfs_narrow,$(NARROW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_extract_$$round || exit 1; \
	  $(call orfs_narrow,$(NARROW_WORK)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_$$round || exit 1; \
	  grep -q 'FLW-0331' $(NARROW_WORK)/logs/6_0_eco_$$round.log && break; \
	  cp $(NARROW_RESULTS)/6_1_fill.odb $(NARROW_RESULTS)/5_3_eco_source.odb; \
	done
	$(call orfs_narrow,$(NARROW_WORK)) do-6_final.sdc do-6_report do-gds
	test -f $(NARROW_RESULTS)/6_final.gds

narrow: $(NARROW_ODB)

# A first ECO round that finds no miss writes no eco_after parasitics, and
# its eco_before extraction is then that of the final database
ifeq ($(wildcard $(NARROW_RESULTS)/eco_after_slow.spef),)
VIEWS_SPEF_SLOW_cursa_evb_narrow ?= $(NARROW_RESULTS)/eco_before_slow.spef
VIEWS_SPEF_FAST_cursa_evb_narrow ?= $(NARROW_RESULTS)/eco_before_fast.spef
endif

# ============================================================================
# Trials
# ============================================================================

# Each way of placing again, from the outline to global route, on a base
# database given as NARROW_TRIAL_SOURCE with its NARROW_TRIAL_SDC. A trial
# named MODE_dense places at NARROW_DENSITY_DENSE in place of PLACE_DENSITY,
# and one named compress_X compresses from x X um (compress alone from the
# SRAM column 3 keep-out).
NARROW_TRIALS       = displaced east all displaced_dense compress compress_2400 compress_2500 \
                      compress_2600 compress_2700 compress_2900
NARROW_DENSITY_DENSE ?= 0.8
NARROW_TRIAL_HOME  ?= $(BUILD)/narrow_trials
NARROW_TRIAL_SOURCE ?= $(FLOW_RESULTS)/5_1_grt.odb
NARROW_TRIAL_SDC    ?= $(FLOW_RESULTS)/5_1_grt.sdc

narrow-trials: $(addprefix narrow-trial-,$(NARROW_TRIALS))

narrow-trial-%:
	$(call narrow_start,$(NARROW_TRIAL_HOME)/$*,$(NARROW_TRIAL_SOURCE),$(NARROW_TRIAL_SDC))
	$(call orfs_narrow,$(NARROW_TRIAL_HOME)/$*) run RUN_SCRIPT=$(CURDIR)/flow/narrow.tcl \
	  RUN_LOG_NAME_STEM=5_1_narrow NARROW_REPLACE=$(firstword $(subst _, ,$*)) NARROW_TRIAL=$* \
	  $(if $(findstring _dense,$*),NARROW_DENSITY=$(NARROW_DENSITY_DENSE)) \
	  NARROW_COMPRESS_FROM=$(if $(filter compress,$(firstword $(subst _, ,$*))),$(word 2,$(subst _, ,$*)))
	python3 scripts/floorplan_check.py --odb $(NARROW_TRIAL_HOME)/$*/results/trial_$*.odb --narrow --stage final \
	  --settings flow/outline.mk flow/config.mk flow/outline_narrow.mk \
	  | tee $(NARROW_TRIAL_HOME)/$*/floorplan_check.txt

# ============================================================================
# Checks of the narrow revision
# ============================================================================

# Pins and SRAMs against the base's final database, and the floorplan rules
# with the narrow outline, each also on a bad input that must fail
NARROW_CHECKS     = $(BUILD)/narrow_checks
NARROW_BASE_FINAL ?= $(NARROW_SOURCE)
NARROW_SETTINGS    = flow/outline.mk flow/config.mk flow/outline_narrow.mk

.PHONY: check-narrow check-narrow-pins check-narrow-macros check-narrow-floorplan

check-narrow: check-narrow-pins check-narrow-macros check-narrow-floorplan

check-narrow-pins:
	@mkdir -p $(NARROW_CHECKS)
	python3 scripts/pin_compare.py --base $(NARROW_BASE_FINAL) --narrow $(NARROW_ODB) \
	  --table $(NARROW_CHECKS)/pin_compare.tsv
	GOOD_ODB=$(NARROW_ODB) BAD_ODB=$(NARROW_CHECKS)/north_pin_moved.odb \
	  openroad -no_init -no_splash -exit tests/cases/pin_compare/north_pin_moved.tcl > $(NARROW_CHECKS)/north_pin_moved.log
	! python3 scripts/pin_compare.py --base $(NARROW_BASE_FINAL) --narrow $(NARROW_CHECKS)/north_pin_moved.odb

check-narrow-macros:
	@mkdir -p $(NARROW_CHECKS)
	python3 scripts/macro_compare.py --base $(NARROW_BASE_FINAL) --narrow $(NARROW_ODB)
	GOOD_ODB=$(NARROW_ODB) BAD_ODB=$(NARROW_CHECKS)/sram_moved.odb \
	  openroad -no_init -no_splash -exit tests/cases/macro_compare/sram_moved.tcl > $(NARROW_CHECKS)/sram_moved.log
	! python3 scripts/macro_compare.py --base $(NARROW_BASE_FINAL) --narrow $(NARROW_CHECKS)/sram_moved.odb

check-narrow-floorplan:
	python3 scripts/floorplan_check.py --odb $(NARROW_ODB) --narrow --stage final --settings $(NARROW_SETTINGS)
	! python3 scripts/floorplan_check.py --odb $(NARROW_ODB) --narrow --stage final \
	  --settings $(NARROW_SETTINGS) tests/cases/floorplan/narrow_base_width.mk

# ============================================================================
# Sign-off of the narrow revision
# ============================================================================

# The narrow stage, the whole sign-off on its layout with the base's final
# database as the frozen start, the comparisons and the project's scripts
# on its final views. Each step's verdict is kept, as in make signoff.
NARROW_SIGNOFF_DIR  = $(BUILD)/signoff-narrow
NARROW_VERDICTS    ?= $(NARROW_CHECKS)/steps.txt
NARROW_BASE_RESULTS = $(patsubst %/,%,$(dir $(NARROW_BASE_FINAL)))
NARROW_SIGNOFF_FLAGS ?=
NARROW_RELEASE       ?=

define narrow_step
@echo "== $(1)"; \
if $(2); then echo "pass  $(1)" >> $(NARROW_VERDICTS); else echo "FAIL  $(1)" >> $(NARROW_VERDICTS); fi
endef

.PHONY: signoff-narrow signoff-narrow-checks

signoff-narrow:
	@rm -rf $(NARROW_CHECKS)
	@mkdir -p $(NARROW_CHECKS)

	$(call narrow_step,narrow stage,$(MAKE) narrow)

	@$(MAKE) --no-print-directory signoff-narrow-checks NARROW_BASE_BUILT=1 || true

	@echo "== verdicts"
	@cat $(NARROW_VERDICTS)
	@! grep -q '^FAIL' $(NARROW_VERDICTS)

# Every step after the stage; make signoff runs these with its own verdicts
signoff-narrow-checks:
	@mkdir -p $(NARROW_CHECKS)

	$(call narrow_step,narrow signoff,signoff run signoff/cursa_evb_narrow.toml -D results=$(NARROW_RESULTS) \
	  -D layout=$(NARROW_RESULTS) -D base=$(NARROW_BASE_RESULTS) -j $(FLOW_CORES) $(NARROW_SIGNOFF_FLAGS) \
	  --out $(NARROW_SIGNOFF_DIR))

	$(if $(NARROW_RELEASE),$(call narrow_step,narrow release,signoff run signoff/cursa_evb_narrow.toml \
	  -D results=$(NARROW_RESULTS) -D layout=$(NARROW_RESULTS) -D base=$(NARROW_BASE_RESULTS) -j $(FLOW_CORES) \
	  --release --out build/signoff-narrow-release > $(NARROW_CHECKS)/release.log 2>&1))

	$(call narrow_step,narrow pins against the base,$(MAKE) check-narrow-pins)

	$(call narrow_step,narrow SRAMs against the base,$(MAKE) check-narrow-macros)

	$(call narrow_step,narrow floorplan and utilization,$(MAKE) check-narrow-floorplan)

	$(call narrow_step,narrow clock trees,python3 scripts/clock_report.py --odb $(NARROW_ODB) \
	  --parasitics $(NARROW_SIGNOFF_DIR)/parasitics --work $(NARROW_CHECKS)/clock_report)

	$(call narrow_step,narrow scan shift,python3 scripts/scan_shift_sim.py --odb $(NARROW_ODB) \
	  --work $(NARROW_CHECKS)/scan_shift_sim)

	$(call narrow_step,narrow control outputs after reset,python3 scripts/xcheck_sim.py \
	  --netlist $(NARROW_RESULTS)/1_2_yosys.v --work $(NARROW_CHECKS)/xcheck_sim)
