# ============================================================================
# Makefile  Build, check and hand-off targets of Cursa-EVB
# ============================================================================

SHELL        := /bin/bash
DESIGN       := cursa_evb
BUILD        := build
SIGNOFF_OUT  := $(BUILD)/signoff-ci

.PHONY: all test check-function check-early check-floorplan check-floorplan-bad clean

all: place

# ============================================================================
# Flow and models
# ============================================================================

include flow/flow.mk
include model/model.mk

# ============================================================================
# Checks run on every landing
# ============================================================================

# Sign-off's function checks with mutants, the flow through placement with its own checks,
# sign-off's early checks on the placed database, and the floorplan rules
test: check-function check-early check-floorplan check-floorplan-bad

check-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j 8 --out $(SIGNOFF_OUT)/function

check-early: place
	signoff run signoff/$(DESIGN).toml --early $(PLACED_ODB) --out $(SIGNOFF_OUT)/early

check-floorplan: place
	python3 scripts/floorplan_check.py --odb $(PLACED_ODB)

# The floorplan check must fail on the settings kept as a bad input
check-floorplan-bad: place
	! python3 scripts/floorplan_check.py --odb $(PLACED_ODB) \
	    --settings flow/outline.mk flow/config.mk tests/cases/floorplan/wrong_settings.mk

clean:
	rm -rf $(BUILD)/$(DESIGN) $(SIGNOFF_OUT)
