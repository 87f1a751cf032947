# ============================================================================
# Makefile  Build, check and hand-off targets of Cursa-EVB
# ============================================================================

SHELL        := /bin/bash
DESIGN       := cursa_evb
BUILD        := build
SIGNOFF_OUT  := $(BUILD)/signoff-ci

.PHONY: all test check-function check-early check-floorplan check-floorplan-bad check-pins check-unknowns \
        check-merge-upset check-upset miss-first-hit-refill miss-hits-out-of-order clean

all: place

# ============================================================================
# Flow and models
# ============================================================================

include flow/flow.mk
include flow/narrow.mk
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
              check-merge-upset check-upset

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

# The bench as the sign-off builds it, with the kit's cell and SRAM models.
# Its C++ is compiled without optimization, which cuts the build from about
# eight minutes to one and leaves each run at a few seconds.
KIT_REF       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SOURCES = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(shell python3 -c "import json; d=json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
VERILATE_BENCH = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -y rtl +libext+.sv \
                 --top-module cursa_evb_tb -o evb_tb -DFUNCTIONAL --timescale 1ns/1ps -Wno-MODDUP -Wno-TIMESCALEMOD \
                 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0

# Listed misses of the first-hit limit (design review DR-19): expired heads
# with in-window hits behind them on every channel of a group (15 cycles
# against 13 with four hits behind each head), and random seed 3 (14 cycles).
# They fail on the design as it stands, so they are not part of make test.
MISS_DIR = $(BUILD)/miss

miss-first-hit-refill:
	@mkdir -p $(MISS_DIR)
	$(VERILATE_BENCH) --Mdir $(MISS_DIR)/obj $(BENCH_SOURCES) > $(MISS_DIR)/build.log 2>&1
	$(MISS_DIR)/obj/evb_tb +test=first_hit_refill +period_ns=8.3167 > $(MISS_DIR)/first_hit_refill.log 2>&1 || true
	$(MISS_DIR)/obj/evb_tb +test=random +seed=3 +period_ns=8.3167 > $(MISS_DIR)/random_seed3.log 2>&1 || true
	grep -h 'first hit\|BENCH' $(MISS_DIR)/first_hit_refill.log $(MISS_DIR)/random_seed3.log
	for run in first_hit_refill random_seed3; do \
	  grep -q '^BENCH PASS' $(MISS_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(MISS_DIR)/$$run.log || exit 1; \
	done

# One upset of each bit that keeps the groups and the packer on one event
# (design review DR-20), in the whole block against the reference model,
# and a control run without it. Every run must pass with the bits voted.
# UPSET_TARGETS=tests/cases/upset/single_flops.svh names the flip-flops of
# an RTL that holds each bit once, where every upset run must fail.
UPSET         = $(BUILD)/upset
UPSET_TARGETS = tests/cases/upset/voted_copies.svh
UPSET_RUNS    = group_valid_set group_valid_clear group_end_set group_end_clear \
                window_source_set window_source_clear window_bus_set window_bus_clear \
                window_stage_set window_stage_clear window_input_set window_input_clear \
                header_set header_clear header_no_window_set

check-upset:
	@mkdir -p $(UPSET)
	$(VERILATE_BENCH) --Mdir $(UPSET)/obj $(BENCH_SOURCES) $(UPSET_TARGETS) tb/cursa_evb_upset.sv \
	  > $(UPSET)/build.log 2>&1 || { tail -20 $(UPSET)/build.log; exit 1; }
	failed=0; \
	for run in none $(UPSET_RUNS); do \
	  $(UPSET)/obj/evb_tb +test=upset +upset=$$run +period_ns=8.3167 > $(UPSET)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(UPSET)/$$run.log && ! grep -q 'BENCH FAIL' $(UPSET)/$$run.log; then \
	    echo "upset $$run: pass"; \
	  else \
	    echo "upset $$run: FAIL"; grep -h '^upset \|BENCH FAIL' $(UPSET)/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Directed cases of the rule for hits out of time order (design review
# DR-21): a hit too new for its group's floor, and late hits. Their RTL is
# not in the design yet, so they fail and are not part of make test.
ORDER_DIR   = $(BUILD)/order
ORDER_RUNS  = hit_too_new hit_late

miss-hits-out-of-order:
	@mkdir -p $(ORDER_DIR)
	$(VERILATE_BENCH) --Mdir $(ORDER_DIR)/obj $(BENCH_SOURCES) > $(ORDER_DIR)/build.log 2>&1 \
	  || { tail -20 $(ORDER_DIR)/build.log; exit 1; }
	failed=0; \
	for run in $(ORDER_RUNS); do \
	  $(ORDER_DIR)/obj/evb_tb +test=$$run +period_ns=8.3167 > $(ORDER_DIR)/$$run.log 2>&1; \
	  echo "$$run:"; grep -h 'BENCH\|HIT_DROP_COUNT\|too new:\|late:' $(ORDER_DIR)/$$run.log; \
	  grep -q '^BENCH PASS' $(ORDER_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(ORDER_DIR)/$$run.log || failed=1; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
