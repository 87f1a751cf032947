# ============================================================================
# Makefile  Build, check and hand-off targets of Cursa-EVB
# ============================================================================

SHELL        := /bin/bash
DESIGN       := cursa_evb
BUILD        := build
SIGNOFF_OUT  := $(BUILD)/signoff-ci

.PHONY: all test check-function check-early check-floorplan check-floorplan-bad check-pins check-unknowns \
        check-merge-upset miss-first-hit-refill clean

all: place

# ============================================================================
# Flow and models
# ============================================================================

include flow/flow.mk
include model/model.mk
include flow/signoff.mk
include flow/views.mk

# ============================================================================
# Checks run on every landing
# ============================================================================

# Sign-off's function checks with mutants, the flow through placement with its own checks,
# sign-off's early checks on the placed database, and the floorplan rules. The
# function checks (8 threads) run beside synthesis and placement (FLOW_CORES),
# and the checks on the placed database beside each other.
TEST_CHECKS = check-function check-early check-floorplan check-floorplan-bad check-pins check-unknowns \
              check-merge-upset

test:
	$(MAKE) -j 6 --output-sync=target $(TEST_CHECKS)

check-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

check-early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

check-floorplan: place
	python3 scripts/floorplan_check.py --odb $(PLACED_ODB)

# The floorplan check must fail on the settings kept as a bad input
check-floorplan-bad: place
	! python3 scripts/floorplan_check.py --odb $(PLACED_ODB) \
	    --settings flow/outline.mk flow/config.mk tests/cases/floorplan/wrong_settings.mk

# Pins by edge and track, on the placed database and on a copy with four
# pins misplaced, which must fail
CHECKS = $(BUILD)/checks

check-pins: place
	@mkdir -p $(CHECKS)
	python3 scripts/pin_report.py --odb $(PLACED_ODB) --table $(CHECKS)/pins.tsv
	GOOD_ODB=$(PLACED_ODB) BAD_ODB=$(CHECKS)/misplaced_pins.odb \
	  openroad -no_init -no_splash -exit tests/cases/pin_report/misplaced_pins.tcl > $(CHECKS)/misplaced_pins.log
	! python3 scripts/pin_report.py --odb $(CHECKS)/misplaced_pins.odb --table $(CHECKS)/misplaced_pins.tsv

# No control output unknown after reset, on the synthesized netlist and on a
# copy whose AXI domain is never reset, which must fail
check-unknowns: synth
	@mkdir -p $(CHECKS)
	python3 scripts/xcheck_sim.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --work $(CHECKS)/xcheck
	sed -f tests/cases/xcheck_sim/axi_reset_lost.sed $(FLOW_RESULTS)/1_2_yosys.v > $(CHECKS)/axi_reset_lost.v
	! python3 scripts/xcheck_sim.py --netlist $(CHECKS)/axi_reset_lost.v --work $(CHECKS)/xcheck_bad

# Root merge node with one upset of an end marker that waits through a
# stall, and without it as a control: the events must stay aligned and the
# upset must be reported
MERGE_UPSET = $(BUILD)/merge_upset

check-merge-upset:
	@mkdir -p $(MERGE_UPSET)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -y rtl +libext+.sv \
	  --Mdir $(MERGE_UPSET)/obj --top-module cursa_merge_upset_tb -o merge_upset_tb \
	  tb/cursa_merge_upset_tb.sv > $(MERGE_UPSET)/build.log 2>&1
	$(MERGE_UPSET)/obj/merge_upset_tb +no_upset > $(MERGE_UPSET)/control.log 2>&1
	grep -q '^MERGE UPSET PASS' $(MERGE_UPSET)/control.log || { cat $(MERGE_UPSET)/control.log; exit 1; }
	$(MERGE_UPSET)/obj/merge_upset_tb > $(MERGE_UPSET)/upset.log 2>&1
	grep -q '^MERGE UPSET PASS' $(MERGE_UPSET)/upset.log || { cat $(MERGE_UPSET)/upset.log; exit 1; }

# Listed misses of the first-hit limit (design review DR-19): expired heads
# with in-window hits behind them on every channel of a group (15 cycles
# against 13 with four hits behind each head), and random seed 3 (14 cycles).
# They fail on the design as it stands, so they are not part of make test.
MISS_DIR = $(BUILD)/miss
KIT_REF  = $(PDK_ROOT)/ihp-sg13g2/libs.ref

miss-first-hit-refill:
	@mkdir -p $(MISS_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -y rtl +libext+.sv \
	  --Mdir $(MISS_DIR)/obj --top-module cursa_evb_tb -o evb_tb \
	  -DFUNCTIONAL --timescale 1ns/1ps -Wno-MODDUP -Wno-TIMESCALEMOD \
	  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(shell python3 -c "import json; d=json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	  > $(MISS_DIR)/build.log 2>&1
	$(MISS_DIR)/obj/evb_tb +test=first_hit_refill +period_ns=8.3167 > $(MISS_DIR)/first_hit_refill.log 2>&1 || true
	$(MISS_DIR)/obj/evb_tb +test=random +seed=3 +period_ns=8.3167 > $(MISS_DIR)/random_seed3.log 2>&1 || true
	grep -h 'first hit\|BENCH' $(MISS_DIR)/first_hit_refill.log $(MISS_DIR)/random_seed3.log
	for run in first_hit_refill random_seed3; do \
	  grep -q '^BENCH PASS' $(MISS_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(MISS_DIR)/$$run.log || exit 1; \
	done

clean:
	rm -rf $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
