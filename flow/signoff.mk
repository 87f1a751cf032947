# ============================================================================
# signoff.mk  Full run of both revisions: flow, sign-off, views
# ============================================================================

SIGNOFF_DIR   = build/signoff
CHECKS_DIR    = build/signoff-checks
FINAL_ODB     = $(ECO_WORK)/results/6_final.odb
SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
STEP_VERDICTS = $(CHECKS_DIR)/steps.txt

# Both revisions with the release bars by default. SIGNOFF_NARROW=0 runs the
# base alone, and SIGNOFF_RELEASE= without the bars while closing. The
# release run compares its figures with runs/signoff.csv, which signoff
# writes only in a run without the bars, so each revision gets a record run
# first and a release run of its own after it.
SIGNOFF_NARROW  ?= 1
SIGNOFF_RELEASE ?= --release

# The narrow stage runs beside the base's sign-off, so the two share the cores
NARROW_CORES ?= 6

.PHONY: signoff

# The sign-off writes its figures to runs/signoff.csv (--record), which the
# record check of later runs compares against; commit it after a full run.
# Each step runs whatever came before, and its verdict is kept, so that one
# failure hides none of the others; the target fails at the end.
define verdict
echo "== $(1)"; \
if $(2); then echo "pass  $(1)" >> $(STEP_VERDICTS); else echo "FAIL  $(1)" >> $(STEP_VERDICTS); fi
endef

define signoff_step
@$(call verdict,$(1),$(2))
endef

BASE_SIGNOFF = signoff run signoff/$(DESIGN).toml -D results=$(FLOW_RESULTS) -D layout=$(ECO_WORK)/results \
  -j $(FLOW_CORES) --record --out $(SIGNOFF_DIR)
BASE_RELEASE = signoff run signoff/$(DESIGN).toml -D results=$(FLOW_RESULTS) -D layout=$(ECO_WORK)/results \
  -j $(FLOW_CORES) --release --out build/signoff-release

signoff:
	@rm -rf $(CHECKS_DIR) $(NARROW_CHECKS)
	@mkdir -p $(CHECKS_DIR) $(NARROW_CHECKS)

	$(call signoff_step,flow to GDS and ECO,$(MAKE) eco)

ifeq ($(SIGNOFF_NARROW),1)
	@( $(call verdict,signoff,$(BASE_SIGNOFF) > $(CHECKS_DIR)/signoff.log 2>&1); \
	   tail -40 $(CHECKS_DIR)/signoff.log ) & \
	 ( $(call verdict,narrow stage,$(MAKE) narrow NARROW_BASE_BUILT=1 FLOW_CORES=$(NARROW_CORES) \
	     > $(CHECKS_DIR)/narrow.log 2>&1); tail -20 $(CHECKS_DIR)/narrow.log ) & \
	 wait
else
	$(call signoff_step,signoff,$(BASE_SIGNOFF))
endif

	$(call signoff_step,floorplan and utilization,python3 scripts/floorplan_check.py --odb $(FINAL_ODB) --stage final)

	$(call signoff_step,pins,python3 scripts/pin_report.py --odb $(FINAL_ODB) --table $(CHECKS_DIR)/pins.tsv)

	$(call signoff_step,clock trees,python3 scripts/clock_report.py --odb $(FINAL_ODB) \
	  --parasitics $(SIGNOFF_DIR)/parasitics --work $(CHECKS_DIR)/clock_report)

	$(call signoff_step,scan shift,python3 scripts/scan_shift_sim.py --odb $(FINAL_ODB) \
	  --work $(CHECKS_DIR)/scan_shift_sim)

	$(call signoff_step,control outputs after reset,python3 scripts/xcheck_sim.py --netlist $(SYNTH_NETLIST) \
	  --work $(CHECKS_DIR)/xcheck_sim)

ifneq ($(SIGNOFF_RELEASE),)
	$(call signoff_step,release,$(BASE_RELEASE) > $(CHECKS_DIR)/release.log 2>&1)
endif

ifeq ($(SIGNOFF_NARROW),1)
	@$(MAKE) --no-print-directory signoff-narrow-checks NARROW_BASE_BUILT=1 NARROW_VERDICTS=$(abspath $(STEP_VERDICTS)) \
	  NARROW_SIGNOFF_FLAGS="--record" NARROW_RELEASE="$(SIGNOFF_RELEASE)" || true

	@( $(call verdict,views of cursa_evb,$(MAKE) -j 3 views-cursa_evb > $(CHECKS_DIR)/views_base.log 2>&1); \
	   tail -5 $(CHECKS_DIR)/views_base.log ) & \
	 ( $(call verdict,views of cursa_evb_narrow,test -f $(NARROW_ODB) && \
	     $(MAKE) -j 3 views-cursa_evb_narrow NARROW_BASE_BUILT=1 > $(CHECKS_DIR)/views_narrow.log 2>&1); \
	   tail -5 $(CHECKS_DIR)/views_narrow.log ) & \
	 wait
endif

	@echo "== verdicts"
	@cat $(STEP_VERDICTS)
	@! grep -q '^FAIL' $(STEP_VERDICTS)
