# ============================================================================
# views.mk  Hand-off views of each revision
# ============================================================================

# Each revision's views come from its finished database in
# VIEWS_RESULTS_REVISION; sessions run one thread each, so make -j3 runs three
VIEWS_REVISIONS ?= cursa_evb cursa_evb_narrow
VIEWS_HOME      ?= $(BUILD)/views
VIEWS_THREADS   ?= 1

VIEWS_RESULTS_cursa_evb        ?= $(BUILD)/cursa_evb/eco/results
VIEWS_RESULTS_cursa_evb_narrow ?= $(BUILD)/cursa_evb_narrow/results
VIEWS_SIGNOFF_cursa_evb        ?= signoff/cursa_evb.toml
VIEWS_SIGNOFF_cursa_evb_narrow ?= signoff/cursa_evb_narrow.toml

.PHONY: views views-revision

views: $(addprefix views-,$(VIEWS_REVISIONS))

# A revision whose stage names its files otherwise sets VIEWS_FINAL_REVISION
# or VIEWS_SPEF_SLOW_REVISION, _TYP_ and _FAST_ to their paths
VIEWS_OVERRIDES = VIEWS_FINAL VIEWS_SPEF_SLOW VIEWS_SPEF_TYP VIEWS_SPEF_FAST

views-%:
	$(MAKE) views-revision VIEWS_REVISION=$* VIEWS_RESULTS=$(VIEWS_RESULTS_$*) \
	  VIEWS_SIGNOFF_CONFIG=$(VIEWS_SIGNOFF_$*) \
	  $(foreach name,$(VIEWS_OVERRIDES),$(if $($(name)_$*),$(name)=$($(name)_$*)))

ifdef VIEWS_REVISION

# ============================================================================
# Inputs
# ============================================================================

# Final database, layout and parasitics of the revision. The ECO stage
# writes the slow and fast extractions, and the finishing report the
# nominal one.
VIEWS_FINAL     ?= 6_final
VIEWS_ODB        = $(VIEWS_RESULTS)/$(VIEWS_FINAL).odb
VIEWS_GDS        = $(VIEWS_RESULTS)/$(VIEWS_FINAL).gds
VIEWS_SPEF_SLOW ?= $(VIEWS_RESULTS)/eco_after_slow.spef
VIEWS_SPEF_TYP  ?= $(VIEWS_RESULTS)/$(VIEWS_FINAL).spef
VIEWS_SPEF_FAST ?= $(VIEWS_RESULTS)/eco_after_fast.spef

# Corners of the sign-off, and the libraries of each
VIEWS_CORNERS   = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES     = func shift capture
STDCELL_LIB     = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
SRAM_LIB        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
TECH_LEF        = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

LIBS_slow_1p08V_125C = $(STDCELL_LIB)_slow_1p08V_125C.lib $(SRAM_LIB)_slow_1p08V_125C.lib
LIBS_typ_1p20V_25C   = $(STDCELL_LIB)_typ_1p20V_25C.lib $(SRAM_LIB)_typ_1p20V_25C.lib
LIBS_fast_1p32V_m40C = $(STDCELL_LIB)_fast_1p32V_m40C.lib $(SRAM_LIB)_fast_1p32V_m55C.lib

SPEF_SOURCE_slow_1p08V_125C = $(VIEWS_SPEF_SLOW)
SPEF_SOURCE_typ_1p20V_25C   = $(VIEWS_SPEF_TYP)
SPEF_SOURCE_fast_1p32V_m40C = $(VIEWS_SPEF_FAST)

# ============================================================================
# Views
# ============================================================================

VIEW      = $(VIEWS_HOME)/$(VIEWS_REVISION)
VIEW_BASE = $(VIEW)/$(VIEWS_REVISION)
VIEW_WORK = $(VIEW)/work
OPENROAD  = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
STA       = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# A session's log, and its last lines when it fails
define session
$(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }
endef

VIEW_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEW_BASE)_$(corner).spef)
VIEW_LIBS  = $(foreach corner,$(VIEWS_CORNERS),$(VIEW_BASE)_$(corner).lib)
VIEW_SDCS  = $(foreach mode,$(VIEWS_MODES),$(VIEW_BASE)_$(mode).sdc)
VIEW_FILES = $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE)_pg.v \
             $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

views-revision: $(VIEW_FILES) $(VIEW_WORK)/readback.pass $(VIEW_WORK)/compare.pass $(VIEW_WORK)/bad_input.pass
	@ls -l $(VIEW_FILES)

$(VIEW_BASE).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEW_WORK)
	cp $< $@

$(VIEW_BASE).lef: $(VIEWS_ODB) flow/views_abstract.tcl
	@mkdir -p $(VIEW_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@ \
	  $(call session,$(VIEW_WORK)/abstract.log,$(OPENROAD) flow/views_abstract.tcl)

$(VIEW_BASE).v $(VIEW_BASE)_pg.v &: $(VIEWS_ODB) flow/views_netlist.tcl
	@mkdir -p $(VIEW_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$@ VIEWS_OUT_SUPPLY=$(VIEW_BASE)_pg.v \
	  $(call session,$(VIEW_WORK)/netlist.log,$(OPENROAD) flow/views_netlist.tcl)

# Parasitics by corner
define spef_rule
$(VIEW_BASE)_$(1).spef: $(SPEF_SOURCE_$(1))
	@mkdir -p $(VIEW_WORK)
	cp $$< $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call spef_rule,$(corner))))

# SDC of each mode, written from the project's constraints
define sdc_rule
$(VIEW_BASE)_$(1).sdc: $(VIEWS_ODB) $(VIEW_SPEFS) constraints/cursa_evb.sdc flow/views_sdc.tcl
	VIEWS_MODE=$(1) VIEWS_OUT=$$@ VIEWS_ODB=$(VIEWS_ODB) VIEWS_PROJECT_SDC=constraints/cursa_evb.sdc \
	  VIEWS_LIBS_SLOW="$(LIBS_slow_1p08V_125C)" VIEWS_SPEF_SLOW=$(VIEW_BASE)_slow_1p08V_125C.spef \
	  VIEWS_LIBS_TYP="$(LIBS_typ_1p20V_25C)" VIEWS_SPEF_TYP=$(VIEW_BASE)_typ_1p20V_25C.spef \
	  VIEWS_LIBS_FAST="$(LIBS_fast_1p32V_m40C)" VIEWS_SPEF_FAST=$(VIEW_BASE)_fast_1p32V_m40C.spef \
	  $$(call session,$(VIEW_WORK)/sdc_$(1).log,$(OPENROAD) flow/views_sdc.tcl)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call sdc_rule,$(mode))))

# The model's constraints: func without the driving cell
$(VIEW_WORK)/model_func.sdc: $(VIEW_BASE)_func.sdc
	grep -v '^set_driving_cell' $< > $@

# Liberty model of each corner, in a session of its own
define liberty_rule
$(VIEW_BASE)_$(1).lib: $(VIEWS_ODB) $(VIEW_BASE)_$(1).spef $(VIEW_WORK)/model_func.sdc flow/views_liberty.tcl
	VIEWS_CORNER=$(1) VIEWS_OUT=$$@ VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS="$(LIBS_$(1))" \
	  VIEWS_SPEF=$(VIEW_BASE)_$(1).spef VIEWS_MODEL_SDC=$(VIEW_WORK)/model_func.sdc \
	  VIEWS_INSERTION=$(VIEW_WORK)/insertion_$(1).tsv \
	  $$(call session,$(VIEW_WORK)/liberty_$(1).log,$(OPENROAD) flow/views_liberty.tcl)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call liberty_rule,$(corner))))

# ============================================================================
# Read-back
# ============================================================================

# Delivered SDC of each mode on the netlist and its SPEF, at the corners of
# setup and hold
READBACK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
READBACK_RUNS    = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(READBACK_CORNERS)))

define flat_rule
$(VIEW_WORK)/flat_$(1)_$(2).tsv: $(VIEW_BASE).v $(VIEW_BASE)_$(2).spef $(VIEW_BASE)_$(1).sdc flow/views_ports.tcl
	VIEWS_OUT=$$@ VIEWS_LIBS="$(LIBS_$(2))" VIEWS_NETLISTS=$(VIEW_BASE).v VIEWS_TOP= \
	  VIEWS_SPEF=$(VIEW_BASE)_$(2).spef VIEWS_SDC=$(VIEW_BASE)_$(1).sdc \
	  $$(call session,$(VIEW_WORK)/flat_$(1)_$(2).log,$(STA) flow/views_ports.tcl)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(READBACK_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

$(VIEW_WORK)/read_lef.tsv: $(VIEW_BASE).lef $(VIEW_LIBS) flow/views_read_lef.tcl
	VIEWS_OUT=$@ VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(VIEW_BASE).lef VIEWS_LIBERTY="$(VIEW_LIBS)" \
	  $(call session,$(VIEW_WORK)/read_lef.log,$(OPENROAD) flow/views_read_lef.tcl)

$(VIEW_WORK)/read_liberty.tsv: $(VIEW_LIBS) flow/views_read_liberty.tcl
	VIEWS_OUT=$@ VIEWS_LIBERTY="$(VIEW_LIBS)" \
	  $(call session,$(VIEW_WORK)/read_liberty.log,$(STA) flow/views_read_liberty.tcl)

# The GDS is read with KLayout's Python module
READBACK = $(PYTHON_EXE) scripts/views_readback.py --def $(VIEWS_RESULTS)/$(VIEWS_FINAL).def \
             --signoff-config $(VIEWS_SIGNOFF_CONFIG) --func-sdc $(VIEW_BASE)_func.sdc \
             $(foreach run,$(READBACK_RUNS),--flat $(run) $(VIEW_WORK)/flat_$(run).tsv)

$(VIEW_WORK)/readback.pass: $(VIEW_WORK)/read_lef.tsv $(VIEW_WORK)/read_liberty.tsv \
                            $(foreach run,$(READBACK_RUNS),$(VIEW_WORK)/flat_$(run).tsv) \
                            $(VIEW_BASE).gds $(VIEW_BASE)_pg.v scripts/views_readback.py
	set -o pipefail; $(READBACK) --lef $(VIEW_WORK)/read_lef.tsv \
	  --liberty $(VIEW_WORK)/read_liberty.tsv --gds $(VIEW_BASE).gds \
	  --netlists $(VIEW_BASE).v $(VIEW_BASE)_pg.v | tee $(VIEW_WORK)/readback.txt
	touch $@

# ============================================================================
# Liberty model against flat timing
# ============================================================================

# Both sessions read the func constraints with every port delay at 0 from
# the clock edge at the port, so that a port's slack differs between them
# only by its arcs.
COMPARE_CORNERS = $(READBACK_CORNERS)

$(VIEW_WORK)/model_top.v $(VIEW_WORK)/compare_func.sdc &: $(VIEW_BASE).v $(VIEW_BASE)_func.sdc scripts/views_compare.py
	python3 scripts/views_compare.py prepare --netlist $(VIEW_BASE).v --sdc $(VIEW_BASE)_func.sdc \
	  --wrapper $(VIEW_WORK)/model_top.v --compare-sdc $(VIEW_WORK)/compare_func.sdc

define compare_rule
$(VIEW_WORK)/compare_flat_$(1).tsv: $(VIEW_BASE).v $(VIEW_BASE)_$(1).spef $(VIEW_WORK)/compare_func.sdc flow/views_ports.tcl
	VIEWS_OUT=$$@ VIEWS_LIBS="$(LIBS_$(1))" VIEWS_NETLISTS=$(VIEW_BASE).v VIEWS_TOP= \
	  VIEWS_SPEF=$(VIEW_BASE)_$(1).spef VIEWS_SDC=$(VIEW_WORK)/compare_func.sdc \
	  $$(call session,$(VIEW_WORK)/compare_flat_$(1).log,$(STA) flow/views_ports.tcl)

$(VIEW_WORK)/compare_model_$(1).tsv: $(VIEW_BASE)_$(1).lib $(VIEW_WORK)/model_top.v $(VIEW_WORK)/compare_func.sdc flow/views_ports.tcl
	VIEWS_OUT=$$@ VIEWS_LIBS="$(LIBS_$(1)) $(VIEW_BASE)_$(1).lib" VIEWS_NETLISTS=$(VIEW_WORK)/model_top.v \
	  VIEWS_TOP=views_model_top VIEWS_SPEF= VIEWS_SDC=$(VIEW_WORK)/compare_func.sdc \
	  $$(call session,$(VIEW_WORK)/compare_model_$(1).log,$(STA) flow/views_ports.tcl)
endef
$(foreach corner,$(COMPARE_CORNERS),$(eval $(call compare_rule,$(corner))))

# The model leaves out the 5% derate of the block's own clock tree (2.6 to
# 3.6 ns of insertion delay at the slow corner) and the clock's slew at the
# pin, which moves its input arcs by about 0.35 ns at most. A larger
# difference means that the two sides time something else.
COMPARE = python3 scripts/views_compare.py compare --bound 0.40

$(VIEW_WORK)/compare.pass: $(foreach corner,$(COMPARE_CORNERS),$(VIEW_WORK)/compare_flat_$(corner).tsv $(VIEW_WORK)/compare_model_$(corner).tsv) \
                           $(VIEW_LIBS) scripts/views_compare.py
	set -o pipefail; $(COMPARE) $(foreach corner,$(COMPARE_CORNERS),--corner $(corner) $(VIEW_WORK)/compare_flat_$(corner).tsv \
	  $(VIEW_WORK)/compare_model_$(corner).tsv) --table $(VIEW_WORK)/compare.tsv \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner) $(VIEW_BASE)_$(corner).lib) --arcs $(VIEW_WORK)/arcs.tsv \
	  | tee $(VIEW_WORK)/compare.txt
	touch $@

# ============================================================================
# Bad input
# ============================================================================

# A slow model without ro_valid must fail both the read-back and the
# comparison
BAD_LIB = $(VIEW_WORK)/bad/$(VIEWS_REVISION)_slow_1p08V_125C.lib

$(VIEW_WORK)/bad_input.pass: $(VIEW_BASE)_slow_1p08V_125C.lib tests/cases/views/drop_port.sed flow/views.mk \
                             $(VIEW_WORK)/readback.pass $(VIEW_WORK)/compare.pass
	@mkdir -p $(VIEW_WORK)/bad
	sed -f tests/cases/views/drop_port.sed $< > $(BAD_LIB)
	! cmp -s $< $(BAD_LIB)
	VIEWS_OUT=$(VIEW_WORK)/bad/read_liberty.tsv VIEWS_LIBERTY=$(BAD_LIB) \
	  $(call session,$(VIEW_WORK)/bad/read_liberty.log,$(STA) flow/views_read_liberty.tcl)
	VIEWS_OUT=$(VIEW_WORK)/bad/read_lef.tsv VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(VIEW_BASE).lef VIEWS_LIBERTY=$(BAD_LIB) \
	  $(call session,$(VIEW_WORK)/bad/read_lef.log,$(OPENROAD) flow/views_read_lef.tcl)
	! $(READBACK) --lef $(VIEW_WORK)/bad/read_lef.tsv \
	  --liberty $(VIEW_WORK)/bad/read_liberty.tsv > $(VIEW_WORK)/bad/readback.txt
	grep 'FAIL Liberty.*no pin ro_valid' $(VIEW_WORK)/bad/readback.txt
	grep 'FAIL LEF and Liberty in OpenROAD: ro_valid' $(VIEW_WORK)/bad/readback.txt
	VIEWS_OUT=$(VIEW_WORK)/bad/compare_model.tsv VIEWS_LIBS="$(LIBS_slow_1p08V_125C) $(BAD_LIB)" \
	  VIEWS_NETLISTS=$(VIEW_WORK)/model_top.v VIEWS_TOP=views_model_top VIEWS_SPEF= \
	  VIEWS_SDC=$(VIEW_WORK)/compare_func.sdc \
	  $(call session,$(VIEW_WORK)/bad/compare_model.log,$(STA) flow/views_ports.tcl)
	! $(COMPARE) --corner slow_1p08V_125C $(VIEW_WORK)/compare_flat_slow_1p08V_125C.tsv \
	  $(VIEW_WORK)/bad/compare_model.tsv --table $(VIEW_WORK)/bad/compare.tsv > $(VIEW_WORK)/bad/compare.txt
	grep 'FAIL.*ro_valid' $(VIEW_WORK)/bad/compare.txt
	touch $@

endif
