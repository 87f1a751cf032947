# ============================================================================
# Makefile  Build, check and hand-off targets of Cursa-EVB
# ============================================================================

SHELL        := /bin/bash
DESIGN       := cursa_evb
BUILD        := build
SIGNOFF_OUT  := $(BUILD)/signoff-ci

.PHONY: all test check-function check-early check-floorplan model signoff clean

all: place

# ----------------------------------------------------------------------------
# Flow and models
# ----------------------------------------------------------------------------

include flow/flow.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------

test: check-function check-early check-floorplan

check-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(SIGNOFF_OUT)/function

check-early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

check-floorplan: place
	python3 scripts/floorplan_check.py --odb $(PLACED_ODB)

clean:
	rm -rf $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
