# ============================================================================
# signoff.mk  Full run: flow to GDS, sign-off, own checks
# ============================================================================

SIGNOFF_DIR   = build/signoff
CHECKS_DIR    = build/signoff-checks
FINAL_ODB     = $(ECO_WORK)/results/6_final.odb
SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
STEP_VERDICTS = $(CHECKS_DIR)/steps.txt

.PHONY: signoff

# The sign-off writes its figures to runs/signoff.csv (--record), which the
# record check of later runs compares against; commit it after a full run.
# Each step runs whatever came before, and its verdict is kept, so that one
# failure hides none of the others; the target fails at the end.
define signoff_step
@echo "== $(1)"; \
if $(2); then echo "pass  $(1)" >> $(STEP_VERDICTS); else echo "FAIL  $(1)" >> $(STEP_VERDICTS); fi
endef

signoff:
	@rm -rf $(CHECKS_DIR)
	@mkdir -p $(CHECKS_DIR)

	$(call signoff_step,flow to GDS and ECO,$(MAKE) eco)

	$(call signoff_step,signoff,signoff run signoff/$(DESIGN).toml -D results=$(FLOW_RESULTS) -D layout=$(ECO_WORK)/results \
	  -j $(FLOW_CORES) --record --out $(SIGNOFF_DIR))

	$(call signoff_step,floorplan and utilization,python3 scripts/floorplan_check.py --odb $(FINAL_ODB) --stage final)

	$(call signoff_step,pins,python3 scripts/pin_report.py --odb $(FINAL_ODB) --table $(CHECKS_DIR)/pins.tsv)

	$(call signoff_step,clock trees,python3 scripts/clock_report.py --odb $(FINAL_ODB) \
	  --parasitics $(SIGNOFF_DIR)/parasitics --work $(CHECKS_DIR)/clock_report)

	$(call signoff_step,scan shift,python3 scripts/scan_shift_sim.py --odb $(FINAL_ODB) \
	  --work $(CHECKS_DIR)/scan_shift_sim)

	$(call signoff_step,control outputs after reset,python3 scripts/xcheck_sim.py --netlist $(SYNTH_NETLIST) \
	  --work $(CHECKS_DIR)/xcheck_sim)

	@echo "== verdicts"
	@cat $(STEP_VERDICTS)
	@! grep -q '^FAIL' $(STEP_VERDICTS)
