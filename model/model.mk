# ============================================================================
# model.mk  Murphi model runs of the mark and rewind rules
# ============================================================================

MODEL_DIR      ?= model
MODEL_BUILD    ?= build/model
MODEL_CASES    ?= tests/cases/model
MODEL_THREADS  ?= 2
MODEL_SECONDS  ?= 300

RUMUR          ?= rumur
MODEL_CC       ?= cc
MODEL_CFLAGS   := -std=c11 -O2 -mcx16
RUMUR_FLAGS    := --deadlock-detection stuck --pack-state off

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The protocol model runs twice: at full size for safety and stuck states,
# and with a 3-entry buffer and two hits for the drain property, whose
# proof does not fit in five minutes at full size.
MODEL_RUNS     := protocol protocol_drain pipeline

MODEL_SOURCE_protocol       := $(MODEL_DIR)/mark_protocol.m
MODEL_EDIT_protocol         := /^liveness/,/;$$/d
MODEL_SOURCE_protocol_drain := $(MODEL_DIR)/mark_protocol.m
MODEL_EDIT_protocol_drain   := s/^  DEPTH *: 4;/  DEPTH        : 3;/; s/^  HITS *: 3;/  HITS         : 2;/
MODEL_SOURCE_pipeline       := $(MODEL_DIR)/group_pipeline.m
MODEL_EDIT_pipeline         :=

# Each broken variant, named after the model it patches, and the message
# its run must end with
MODEL_BAD      := protocol_mark_from_pointer protocol_last_close_stays \
                  protocol_threshold_from_count protocol_stale_mark \
                  protocol_drop_low_unclamped pipeline_mark_from_pointer \
                  pipeline_copy_before_marks pipeline_threshold_from_count \
                  drain_end_never_taken

MODEL_EXPECT_protocol_mark_from_pointer    := marks lie between the oldest entry and the write pointer
MODEL_EXPECT_protocol_last_close_stays     := hit released that a later trigger can own
MODEL_EXPECT_protocol_threshold_from_count := hit released that a queued trigger can own
MODEL_EXPECT_protocol_stale_mark           := no mark behind the head holds a hit before the current start
MODEL_EXPECT_protocol_drop_low_unclamped   := deadlock
MODEL_EXPECT_pipeline_mark_from_pointer    := hit released that a later trigger can own
MODEL_EXPECT_pipeline_copy_before_marks    := hit released that a later trigger can own
MODEL_EXPECT_pipeline_threshold_from_count := hit released that a later trigger can own
MODEL_EXPECT_drain_end_never_taken         := every dispatched window is retired

# Drain cases run at the drain size with stuck states unchecked, so that only
# the liveness property can catch them
model_source = $(MODEL_DIR)/$(if $(filter pipeline_%,$(1)),group_pipeline.m,mark_protocol.m)
model_edit   = $(if $(filter drain_%,$(1)),$(MODEL_EDIT_protocol_drain),/^liveness/,/;$$/d)
model_flags  = $(if $(filter drain_%,$(1)),--deadlock-detection off --pack-state off --threads $(MODEL_THREADS),$(RUMUR_FLAGS) --threads 1)

.PHONY: model model-bad

# ----------------------------------------------------------------------------
# Passing runs
# ----------------------------------------------------------------------------

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_RUNS)))

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/mark_protocol.m $(MODEL_DIR)/group_pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install -y rumur)"; exit 1; }
	sed -e '$(MODEL_EDIT_$*)' $(MODEL_SOURCE_$*) > $(MODEL_BUILD)/$*.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(MODEL_BUILD)/$*.log; echo "model: $* failed or ran past $(MODEL_SECONDS) s"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	tail -n 3 $(MODEL_BUILD)/$*.log
	touch $@

# ----------------------------------------------------------------------------
# Broken variants, each of which must fail with its own message. Safety cases
# run on one thread, so that the first error found is always the same.
# ----------------------------------------------------------------------------

model-bad: $(addprefix $(MODEL_BUILD)/bad_,$(addsuffix .caught,$(MODEL_BAD)))

$(MODEL_BUILD)/bad_%.caught: $(MODEL_CASES)/%.patch $(MODEL_DIR)/mark_protocol.m $(MODEL_DIR)/group_pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (apt-get install -y rumur)"; exit 1; }
	sed -e '$(call model_edit,$*)' $(call model_source,$*) > $(MODEL_BUILD)/bad_$*.m
	patch --quiet --fuzz=0 $(MODEL_BUILD)/bad_$*.m $<
	$(RUMUR) $(call model_flags,$*) --output $(MODEL_BUILD)/bad_$*.c $(MODEL_BUILD)/bad_$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/bad_$* $(MODEL_BUILD)/bad_$*.c -lpthread
	if timeout $(MODEL_SECONDS) $(MODEL_BUILD)/bad_$* > $(MODEL_BUILD)/bad_$*.log 2>&1; then \
	  echo "model-bad: $* was not caught"; exit 1; fi
	grep -q "$(MODEL_EXPECT_$*)" $(MODEL_BUILD)/bad_$*.log \
	  || { grep -A2 "error trace for" $(MODEL_BUILD)/bad_$*.log; echo "model-bad: $* failed for another reason"; exit 1; }
	@echo "model-bad: $* caught ($(MODEL_EXPECT_$*))"
	touch $@
