# ============================================================================
# Makefile  Build, check and hand-off targets of Cursa-EVB
# ============================================================================

SHELL        := /bin/bash
DESIGN       := cursa_evb
BUILD        := build
SIGNOFF_OUT  := $(BUILD)/signoff-ci

.PHONY: all test check-function check-early check-floorplan check-floorplan-bad check-pins check-unknowns check-resets \
        check-merge-upset check-upset check-order check-flags miss-first-hit-expired \
        review-dr21 review-seed45 review-rev6 review-rev19 review-rev19-build check-floor-rewind check-port-faults \
        clean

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
              check-resets check-merge-upset check-upset check-order check-flags check-port-faults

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

# No core register reached by the assertion of axi_rst_n without a clock
# edge between, and no clock-gate enable reached by a reset port through
# logic alone, on the synthesized netlist and on a copy whose configuration
# registers are reset at once again, which must fail
check-resets: synth
	@mkdir -p $(CHECKS)
	python3 scripts/reset_reach.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --reset axi_rst_n --clock clk \
	  --gate-resets rst_n axi_rst_n
	sed -f tests/cases/reset_reach/config_reset_at_once.sed $(FLOW_RESULTS)/1_2_yosys.v > $(CHECKS)/config_reset_at_once.v
	! python3 scripts/reset_reach.py --netlist $(CHECKS)/config_reset_at_once.v --reset axi_rst_n --clock clk \
	  > $(CHECKS)/config_reset_at_once.txt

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

# Directed case of the first-hit limit that remains open (design review
# DR-19): two expired heads on every channel of a group, which cost eight
# reads of the group's single port after the window arrives. It fails, so
# it is not part of make test.
EXPIRED_DIR  = $(BUILD)/expired
EXPIRED_RUNS = dr19_two_expired

miss-first-hit-expired:
	@mkdir -p $(EXPIRED_DIR)
	$(VERILATE_BENCH) --Mdir $(EXPIRED_DIR)/obj $(BENCH_SOURCES) > $(EXPIRED_DIR)/build.log 2>&1 \
	  || { tail -20 $(EXPIRED_DIR)/build.log; exit 1; }
	failed=0; \
	for run in $(EXPIRED_RUNS); do \
	  $(EXPIRED_DIR)/obj/evb_tb +test=$$run +period_ns=8.3167 > $(EXPIRED_DIR)/$$run.log 2>&1; \
	  echo "$$run:"; grep -h '^first hit\|BENCH' $(EXPIRED_DIR)/$$run.log; \
	  grep -q '^BENCH PASS' $(EXPIRED_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(EXPIRED_DIR)/$$run.log || failed=1; \
	done; \
	exit $$failed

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
# DR-21) beyond the two in the sign-off bench, each against the reference
# model
ORDER_DIR   = $(BUILD)/order
ORDER_RUNS  = hit_too_new_moved hit_bound_lowered hit_bound_raised hit_unaligned hit_first_bcr hit_same_sum

$(ORDER_DIR)/obj/evb_tb: $(BENCH_SOURCES)
	@mkdir -p $(ORDER_DIR)
	$(VERILATE_BENCH) --Mdir $(ORDER_DIR)/obj $(BENCH_SOURCES) > $(ORDER_DIR)/build.log 2>&1 \
	  || { tail -20 $(ORDER_DIR)/build.log; exit 1; }

check-order: $(ORDER_DIR)/obj/evb_tb
	failed=0; \
	for run in $(ORDER_RUNS); do \
	  $(ORDER_DIR)/obj/evb_tb +test=$$run +period_ns=8.3167 > $(ORDER_DIR)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(ORDER_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(ORDER_DIR)/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL"; grep -h 'BENCH FAIL' $(ORDER_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Trailer flags that the interface description allows but does not
# require: a double-error word read again after a rewind, and the countdown
# of an offset raised and lowered again before a trigger. Each case must
# pass on the RTL, and must fail on the model's check of that flag with a
# copy of the RTL whose fault sets the flag where the description forbids it.
FLAGS_DIR    = $(BUILD)/flags
FLAGS_RUNS   = mutant_mark_stale_two_heads review21_raise_between
FLAGS_FAULTS = ecc_flag_kept:mutant_mark_stale_two_heads:ecc \
               offset_lowered_counts:review21_raise_between:incomplete
RTL_SOURCES  = $(filter rtl/%,$(BENCH_SOURCES))

check-flags: $(ORDER_DIR)/obj/evb_tb
	@mkdir -p $(FLAGS_DIR)
	failed=0; \
	for run in $(FLAGS_RUNS); do \
	  $(ORDER_DIR)/obj/evb_tb +test=$$run +period_ns=8.3167 > $(FLAGS_DIR)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(FLAGS_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(FLAGS_DIR)/$$run.log; then \
	    echo "$$run: pass"; \
	  else \
	    echo "$$run: FAIL"; grep -h 'BENCH FAIL' $(FLAGS_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	for entry in $(FLAGS_FAULTS); do \
	  IFS=: read fault run flag <<< "$$entry"; \
	  copy=$(FLAGS_DIR)/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy/rtl; \
	  for file in $(RTL_SOURCES); do sed -f tests/cases/flags/$$fault.sed $$file > $$copy/$$file; done; \
	  $(VERILATE_BENCH) --Mdir $$copy/obj $(filter-out rtl/%,$(BENCH_SOURCES)) $(addprefix $$copy/,$(RTL_SOURCES)) \
	    > $$copy/build.log 2>&1 || { tail -20 $$copy/build.log; exit 1; }; \
	  $$copy/obj/evb_tb +test=$$run +period_ns=8.3167 > $$copy/$$run.log 2>&1; \
	  if grep -q "^BENCH FAIL .*($$flag flag" $$copy/$$run.log; then \
	    echo "$$run on $$fault: fails as it must"; grep -h 'BENCH FAIL' $$copy/$$run.log; \
	  else \
	    echo "$$run on $$fault: FAIL, the $$flag flag is not caught"; grep -h 'BENCH' $$copy/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Review cases of the admission rule (design review DR-21): hits at each
# bound, loads of the configuration with hits on their way, the floor's age
# at the end of the orbit, fc_bcr, resets and the first-hit latency. Fails
# if any case fails.
REVIEW21_DIR  = $(BUILD)/review
REVIEW21_RUNS = late_bound offset_zero top_bound realign first_bcr lowered_sum raised_sum keep_sum aged_edges \
              wrapped_close discard axi_reset full_too_new core_reset first_hit aligned_write raise_between

review-dr21:
	@mkdir -p $(REVIEW21_DIR)
	$(VERILATE_BENCH) --Mdir $(REVIEW21_DIR)/obj $(BENCH_SOURCES) > $(REVIEW21_DIR)/build.log 2>&1 \
	  || { tail -20 $(REVIEW21_DIR)/build.log; exit 1; }
	failed=0; \
	for run in $(REVIEW21_RUNS); do \
	  timeout 600 $(REVIEW21_DIR)/obj/evb_tb +test=review21_$$run +period_ns=8.3167 > $(REVIEW21_DIR)/$$run.log 2>&1; \
	  if grep -q '^BENCH PASS' $(REVIEW21_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(REVIEW21_DIR)/$$run.log; then \
	    echo "review21_$$run: pass"; \
	  else \
	    echo "review21_$$run: FAIL"; grep -h -m 3 'BENCH FAIL' $(REVIEW21_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Review cases of the floor rule change for random seed 45. Each runs on
# its own and the target fails if any of them fails, so it stays outside
# make test while it lists misses.
REVIEW45_DIR  = $(BUILD)/review45
REVIEW45_RUNS = floor_lag first_hit rewind_gap idle_edge full_buffer reset double_error idle_floor

review-seed45:
	@mkdir -p $(REVIEW45_DIR)
	$(VERILATE_BENCH) --Mdir $(REVIEW45_DIR)/obj $(BENCH_SOURCES) > $(REVIEW45_DIR)/build.log 2>&1 \
	  || { tail -20 $(REVIEW45_DIR)/build.log; exit 1; }
	failed=0; \
	for run in $(REVIEW45_RUNS); do \
	  $(REVIEW45_DIR)/obj/evb_tb +test=review45_$$run +period_ns=8.3167 > $(REVIEW45_DIR)/$$run.log 2>&1; \
	  grep -h '^review45\|BENCH' $(REVIEW45_DIR)/$$run.log; \
	  if grep -q '^BENCH PASS' $(REVIEW45_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(REVIEW45_DIR)/$$run.log; then \
	    echo "review45_$$run: pass"; \
	  else \
	    echo "review45_$$run: FAIL"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Review cases of the future-mark order and of the rules for the DR-21
# failures. REVIEW6_RTL names the RTL folder to build against, and
# REVIEW6_REF a commit whose rtl/ is unpacked for it instead. The bench is
# built on one thread, so that builds for two RTLs can run side by side.
# Every case runs on its own, and the target fails if any of them fails.
REVIEW6_REF  ?=
REVIEW6_NAME ?= $(if $(REVIEW6_REF),$(subst /,-,$(REVIEW6_REF)),local)
REVIEW6_DIR   = $(BUILD)/review-rev6/$(REVIEW6_NAME)
REVIEW6_RTL  ?= $(if $(REVIEW6_REF),$(REVIEW6_DIR)/src/rtl,rtl)
REVIEW6_RUNS ?= first_hit rewind_pair rewind_gap discard_edge full_buffer core_reset fast_reset orbit_marks \
                realign_flight realign_early load_flight wrapped_sweep pending_order

review-rev6:
	@mkdir -p $(REVIEW6_DIR)
	$(if $(REVIEW6_REF),rm -rf $(REVIEW6_DIR)/src && mkdir -p $(REVIEW6_DIR)/src && \
	  git archive $(REVIEW6_REF) rtl | tar -x -C $(REVIEW6_DIR)/src,true)
	$(subst -j 2,-j 1,$(subst -y rtl,-y $(REVIEW6_RTL),$(VERILATE_BENCH))) --Mdir $(REVIEW6_DIR)/obj \
	  $(patsubst rtl/%,$(REVIEW6_RTL)/%,$(BENCH_SOURCES)) > $(REVIEW6_DIR)/build.log 2>&1 \
	  || { tail -20 $(REVIEW6_DIR)/build.log; exit 1; }
	failed=0; \
	for run in $(REVIEW6_RUNS); do \
	  timeout 900 $(REVIEW6_DIR)/obj/evb_tb +test=review6_$$run +period_ns=8.3167 > $(REVIEW6_DIR)/$$run.log 2>&1; \
	  grep -h '^review6' $(REVIEW6_DIR)/$$run.log; \
	  if grep -q '^BENCH PASS' $(REVIEW6_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(REVIEW6_DIR)/$$run.log; then \
	    echo "review6_$$run: pass"; \
	  else \
	    echo "review6_$$run: FAIL"; grep -h -m 3 'BENCH FAIL' $(REVIEW6_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Review cases of the early idle threshold (design review DR-19, fix (a)).
# REVIEW19_REF names a commit whose rtl/ is built instead of the worktree's,
# and REVIEW19_EDIT a sed script applied to that copy, which must change it.
# The bench is built on one thread, so that a build can run beside the
# cases of another. Every case runs on its own, and the target fails if any
# of them fails.
REVIEW19_REF  ?=
REVIEW19_EDIT ?=
REVIEW19_NAME ?= $(or $(REVIEW19_REF),$(basename $(notdir $(REVIEW19_EDIT))),local)
REVIEW19_DIR   = $(BUILD)/review-rev19/$(REVIEW19_NAME)
REVIEW19_RTL   = $(REVIEW19_DIR)/src/rtl
REVIEW19_RUNS ?= first_hit rewind_gap rewind_ontime discard_sweep full_buffer reset bcr_move bcr_guard load_phase

review-rev19-build:
	rm -rf $(REVIEW19_DIR)/src && mkdir -p $(REVIEW19_DIR)/src/base
	$(if $(REVIEW19_REF),git archive $(REVIEW19_REF) rtl | tar -x -C $(REVIEW19_DIR)/src/base,cp -r rtl $(REVIEW19_DIR)/src/base)
	cp -r $(REVIEW19_DIR)/src/base/rtl $(REVIEW19_DIR)/src/rtl
	$(if $(REVIEW19_EDIT),for file in $(REVIEW19_RTL)/*.sv; do sed -i -f $(REVIEW19_EDIT) $$file; done; \
	  ! diff -rq $(REVIEW19_DIR)/src/base/rtl $(REVIEW19_RTL) > /dev/null || { echo "$(REVIEW19_EDIT) changes nothing"; exit 1; },true)
	$(subst -j 2,-j 1,$(subst -y rtl,-y $(REVIEW19_RTL),$(VERILATE_BENCH))) --Mdir $(REVIEW19_DIR)/obj \
	  $(patsubst rtl/%,$(REVIEW19_RTL)/%,$(BENCH_SOURCES)) > $(REVIEW19_DIR)/build.log 2>&1 \
	  || { tail -20 $(REVIEW19_DIR)/build.log; exit 1; }

review-rev19: review-rev19-build
	failed=0; \
	for run in $(REVIEW19_RUNS); do \
	  timeout 1200 $(REVIEW19_DIR)/obj/evb_tb +test=review19_$$run +period_ns=8.3167 > $(REVIEW19_DIR)/$$run.log 2>&1; \
	  grep -h '^review19' $(REVIEW19_DIR)/$$run.log; \
	  if grep -q '^BENCH PASS' $(REVIEW19_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(REVIEW19_DIR)/$$run.log; then \
	    echo "review19_$$run: pass"; \
	  else \
	    echo "review19_$$run: FAIL"; grep -h -m 3 'BENCH FAIL' $(REVIEW19_DIR)/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Rewind to an early future mark below a floor raised by the last window
# (random seed 45). Both runs must pass. They lost a hit while the future
# mark could stay set with a pending mark clear.
FLOOR_DIR = $(BUILD)/floor-rewind

check-floor-rewind:
	@mkdir -p $(FLOOR_DIR)
	$(VERILATE_BENCH) --Mdir $(FLOOR_DIR)/obj $(BENCH_SOURCES) > $(FLOOR_DIR)/build.log 2>&1 \
	  || { tail -20 $(FLOOR_DIR)/build.log; exit 1; }
	$(FLOOR_DIR)/obj/evb_tb +test=floor_rewind +period_ns=8.3167 > $(FLOOR_DIR)/floor_rewind.log 2>&1 || true
	$(FLOOR_DIR)/obj/evb_tb +test=random +seed=45 +period_ns=8.3167 > $(FLOOR_DIR)/random_seed45.log 2>&1 || true
	grep -h -m 3 'BENCH' $(FLOOR_DIR)/floor_rewind.log $(FLOOR_DIR)/random_seed45.log
	for run in floor_rewind random_seed45; do \
	  grep -q '^BENCH PASS' $(FLOOR_DIR)/$$run.log && ! grep -q 'BENCH FAIL' $(FLOOR_DIR)/$$run.log || exit 1; \
	done

# Directed cases at the ports (make check-port-faults, in make test): a
# late hit behind a drained channel, double-error words read while their
# group is idle, a short power-up reset, a late hit next to the aligning
# fc_bcr after a core reset, an fc_bcr that moves the count, loads that
# raise the offset, first hits behind 8 to 24 expired heads of one time on
# one channel or behind a group's four buffers full of them, and hits held
# across a floor expiry at two settings. Then an fc_bcr that moves the
# count with events in flight, with a group idle, next to a late hit of the
# new count and next to hits still in their input buffers, and the first
# hits behind expired heads after a moved count. Last, a channel buffer
# that fills while events of the count before the restart wait, with those
# windows from BX 30, 120, 200 and 400, and drops of a new count while a
# group still reads a window of the old one, in time order on one channel,
# out of it over the four channels of group 3, and at the last crossing
# before the restart floor. Each case is checked
# against the reference model and by its own hits and flags, and a target
# fails if any case fails. An entry RUN:N adds +expired=N, and PORT_SEED
# draws the traffic around the directed hits. The bench is built with the
# module that gives the short power-up its flip-flop contents.
PORT_RUNS      = late_order ecc_idle_double ecc_idle_read_late power_up_short_reset reset_late_hit \
                 reset_aligned_write bcr_move_ontime raise_held raise_alone first_hit_expired:8 \
                 first_hit_expired:12 first_hit_expired:16 first_hit_expired:24 first_hit_expired_full \
                 dr19_late_expired expiry_held expiry_held_offset bcr_flight_new bcr_flight_new_offset \
                 bcr_flight_idle bcr_late_new bcr_input_held bcr_input_full first_hit_expired_moved:12 \
                 first_hit_expired_moved:16 first_hit_expired_moved:24 bcr_full_new_30 bcr_full_new_120 \
                 bcr_full_new_200 bcr_full_new_400 bcr_full_old bcr_full_unordered \
                 bcr_full_orbit_end
PORT_SEED     ?= 1

define port_cases
@mkdir -p $(1)
$(VERILATE_BENCH) --Mdir $(1)/obj $(BENCH_SOURCES) tb/cursa_evb_power_up.sv > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; exit 1; }
failed=0; \
for entry in $(2); do \
  IFS=: read run expired <<< "$$entry"; \
  log=$(1)/$${run}$${expired:+_$$expired}.log; \
  timeout 900 $(1)/obj/evb_tb +test=$$run $${expired:++expired=$$expired} +seed=$(PORT_SEED) +period_ns=8.3167 \
    > $$log 2>&1; \
  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
    echo "$$entry: pass"; \
  else \
    echo "$$entry: FAIL"; grep -h -m 3 'BENCH FAIL' $$log; failed=1; \
  fi; \
done; \
exit $$failed
endef

check-port-faults:
	$(call port_cases,$(BUILD)/port-faults,$(PORT_RUNS))

clean:
	rm -rf $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
