# ==========================================================================
# views.mk  Hand-off views of the final database and their checks
# ==========================================================================

# The views of another final database, such as an ECO's, come with
# VIEW_BUILD set to its folder.
VIEW_BUILD  ?= $(BUILD)
VIEWS        = $(VIEW_BUILD)/views
VIEW_LOGS    = $(VIEW_BUILD)/logs
VIEW_MODES   = func shift
VIEW_CORNERS = SS FF
VIEW_LIBS    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vdu_$(mode)_$(corner).lib))
VIEW_FILES   = $(VIEWS)/vdu.gds $(VIEWS)/vdu.v $(VIEWS)/vdu.lef \
               $(VIEWS)/vdu_SS.spef $(VIEWS)/vdu_FF.spef \
               $(foreach mode,$(VIEW_MODES),$(VIEWS)/vdu_$(mode).sdc) $(VIEW_LIBS)
VIEW_CHECKS  = $(VIEW_BUILD)/views_check
VIEW_ARRIVAL = $(VIEW_BUILD)/views_arrival
VIEW_SCRATCH = LIBERTY_SCRATCH=$(VIEW_BUILD)/views_liberty

.PHONY: views check-views check-abstract check-timing-model check-views-sdc \
        test-abstract test-timing-model test-views-sdc

views: $(VIEW_FILES)

# --------------------------------------------------------------------------
# GDS, netlist and parasitics
# --------------------------------------------------------------------------

$(VIEW_BUILD)/final.gds: $(VIEW_BUILD)/final.odb

$(VIEWS)/vdu.gds: $(VIEW_BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/vdu.v: $(VIEW_BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Sign-off's extraction: the platform's rules and via resistances. ASAP7
# has one RC set, so SS and FF take the same parasitics.
$(VIEWS)/vdu_SS.spef: $(VIEW_BUILD)/final.odb flow/views/spef.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(STAGE_ENV) VIEW_DB=$(VIEW_BUILD)/final.odb VIEW_SPEF=$@ \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/views/spef.tcl \
	  > $(VIEW_LOGS)/views_spef.log 2>&1 || (tail -20 $(VIEW_LOGS)/views_spef.log; exit 1)

$(VIEWS)/vdu_FF.spef: $(VIEWS)/vdu_SS.spef
	cp $< $@

# --------------------------------------------------------------------------
# Constraints, abstract and timing models
# --------------------------------------------------------------------------

# Clock arrival at every register, one session a mode and corner
define view_arrival
$(VIEW_ARRIVAL)/$(1)_$(2).tsv: $(VIEW_BUILD)/final.odb $(VIEWS)/vdu_$(2).spef constraints/vdu_$(1)_integration.sdc \
  flow/views/arrival.tcl flow/views/libraries.tcl
	@mkdir -p $(VIEW_ARRIVAL) $(VIEW_LOGS)
	$(STAGE_ENV) $(VIEW_SCRATCH) VIEW_DB=$(VIEW_BUILD)/final.odb VIEW_SPEF=$(VIEWS)/vdu_$(2).spef \
	  VIEW_SDC=constraints/vdu_$(1)_integration.sdc VIEW_CORNER=$(2) VIEW_ARRIVAL=$$@ \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/views/arrival.tcl \
	  > $(VIEW_LOGS)/views_arrival_$(1)_$(2).log 2>&1 || (tail -20 $(VIEW_LOGS)/views_arrival_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_arrival,$(mode),$(corner)))))

# Port registers' arrival against the registers' mean in func, with the
# integration SDC (the figures of the integration notes' clocking table)
$(VIEW_ARRIVAL)/port_registers.txt: $(VIEW_ARRIVAL)/func_SS.tsv $(VIEW_ARRIVAL)/func_FF.tsv \
  flow/views/port_arrival.tcl flow/corners.tcl
	$(STAGE_ENV) VDU_INPUT=$(VIEW_BUILD)/final.odb VIEW_ARRIVAL_SS=$(VIEW_ARRIVAL)/func_SS.tsv \
	  VIEW_ARRIVAL_FF=$(VIEW_ARRIVAL)/func_FF.tsv PORT_ARRIVAL=$@ \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/views/port_arrival.tcl \
	  > $(VIEW_LOGS)/views_port_arrival.log 2>&1 || (tail -20 $(VIEW_LOGS)/views_port_arrival.log; exit 1)

# The port-register report must stop on a table without its mean line and
# on one that lacks a port register.
.PHONY: test-port-arrival
test-port-arrival: $(VIEW_ARRIVAL)/func_SS.tsv $(VIEW_ARRIVAL)/func_FF.tsv
	$(STAGE_ENV) OPENROAD=$(OPENROAD) tests/cases/port_arrival_faults.sh $(VIEW_BUILD)/final.odb \
	  $(VIEW_ARRIVAL)/func_SS.tsv $(VIEW_ARRIVAL)/func_FF.tsv $(VIEW_CHECKS)/port_arrival_faults

# The hand-off SDC: the integration SDC with every query and the budgets'
# reference resolved, so that it reads alone in any STA tool
$(VIEWS)/vdu_%.sdc: $(VIEW_ARRIVAL)/%_SS.tsv $(VIEW_ARRIVAL)/%_FF.tsv constraints/vdu_%_integration.sdc \
  flow/views/sdc.tcl flow/views/libraries.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(STAGE_ENV) $(VIEW_SCRATCH) VIEW_DB=$(VIEW_BUILD)/final.odb VIEW_MODE=$* \
	  VIEW_SDC=constraints/vdu_$*_integration.sdc VIEW_SDC_OUT=$@ \
	  VIEW_ARRIVAL_SS=$(VIEW_ARRIVAL)/$*_SS.tsv VIEW_ARRIVAL_FF=$(VIEW_ARRIVAL)/$*_FF.tsv \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/views/sdc.tcl \
	  > $(VIEW_LOGS)/views_sdc_$*.log 2>&1 || (tail -20 $(VIEW_LOGS)/views_sdc_$*.log; exit 1)

$(VIEWS)/vdu.lef: $(VIEW_BUILD)/final.odb flow/views/abstract.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(STAGE_ENV) VIEW_DB=$(VIEW_BUILD)/final.odb VIEW_LEF=$@ \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/views/abstract.tcl \
	  > $(VIEW_LOGS)/views_abstract.log 2>&1 || (tail -20 $(VIEW_LOGS)/views_abstract.log; exit 1)

# view_lib(mode, corner): one session each
define view_lib
$(VIEWS)/vdu_$(1)_$(2).lib: $(VIEW_BUILD)/final.odb $(VIEWS)/vdu_$(2).spef constraints/vdu_$(1)_integration.sdc \
  flow/views/timing_model.tcl flow/views/libraries.tcl flow/views/loads.tcl
	@mkdir -p $(VIEW_LOGS)
	$(STAGE_ENV) $(VIEW_SCRATCH) VIEW_DB=$(VIEW_BUILD)/final.odb VIEW_SPEF=$(VIEWS)/vdu_$(2).spef \
	  VIEW_SDC=constraints/vdu_$(1)_integration.sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$$@ \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit flow/views/timing_model.tcl \
	  > $(VIEW_LOGS)/views_$(1)_$(2).log 2>&1 || (tail -20 $(VIEW_LOGS)/views_$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib,$(mode),$(corner)))))

# --------------------------------------------------------------------------
# Checks of the views
# --------------------------------------------------------------------------

check-views: check-abstract check-timing-model check-views-sdc

check-abstract: $(VIEWS)/vdu.lef
	ABSTRACT_DB=$(VIEW_BUILD)/final.odb ABSTRACT_LEF=$(VIEWS)/vdu.lef \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_abstract.tcl

# Flat timing of the routed block, one table a mode and corner
define flat_table
$(VIEW_CHECKS)/flat_$(1)_$(2).tsv: $(VIEW_BUILD)/final.odb $(VIEWS)/vdu_$(2).spef constraints/vdu_$(1)_integration.sdc \
  scripts/check_timing_model.tcl flow/views/libraries.tcl flow/views/loads.tcl
	@mkdir -p $(VIEW_CHECKS)
	$(STAGE_ENV) $(VIEW_SCRATCH) TIMING_MODEL_PART=flat TIMING_MODEL_CORNER=$(2) TIMING_MODEL_TABLE=$$@ \
	  TIMING_MODEL_DB=$(VIEW_BUILD)/final.odb TIMING_MODEL_SPEF=$(VIEWS)/vdu_$(2).spef \
	  TIMING_MODEL_SDC=constraints/vdu_$(1)_integration.sdc \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/check_timing_model.tcl \
	  > $(VIEW_CHECKS)/flat_$(1)_$(2).log 2>&1 || (tail -20 $(VIEW_CHECKS)/flat_$(1)_$(2).log; exit 1)

check-timing-model-$(1)-$(2): $(VIEW_CHECKS)/flat_$(1)_$(2).tsv $(VIEWS)/vdu_$(1)_$(2).lib $(VIEWS)/vdu.v
	$(STAGE_ENV) TIMING_MODEL_PART=model TIMING_MODEL_CORNER=$(2) TIMING_MODEL_TABLE=$(VIEW_CHECKS)/flat_$(1)_$(2).tsv \
	  TIMING_MODEL_LIB=$(VIEWS)/vdu_$(1)_$(2).lib TIMING_MODEL_NETLIST=$(VIEWS)/vdu.v \
	  TIMING_MODEL_SDC=constraints/vdu_$(1)_integration.sdc \
	  sta -no_init -no_splash -exit scripts/check_timing_model.tcl

.PHONY: check-timing-model-$(1)-$(2)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call flat_table,$(mode),$(corner)))))

check-timing-model: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),check-timing-model-$(mode)-$(corner)))

# Each hand-off SDC in plain sta with the netlist, the kit's Liberty and the
# SPEF. The shift mode reads the SEQ copies that pass the clock through the
# ICG with SE held at 1.
VIEW_SDC_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CORNER=SS CHECK_NETLIST=$(VIEWS)/vdu.v CHECK_SPEF=$(VIEWS)/vdu_SS.spef

check-views-sdc-func: $(VIEWS)/vdu_func.sdc $(VIEWS)/vdu.v $(VIEWS)/vdu_SS.spef
	$(VIEW_SDC_CHECK) CHECK_SDC=$(VIEWS)/vdu_func.sdc sta -no_init -no_splash -exit flow/views/check_sdc.tcl

check-views-sdc-shift: $(VIEWS)/vdu_shift.sdc $(VIEWS)/vdu.v $(VIEWS)/vdu_SS.spef
	$(VIEW_SDC_CHECK) CHECK_SDC=$(VIEWS)/vdu_shift.sdc CHECK_SEQ_DIR=$(VIEW_BUILD)/views_liberty \
	  sta -no_init -no_splash -exit flow/views/check_sdc.tcl

check-views-sdc: check-views-sdc-func check-views-sdc-shift

.PHONY: check-views-sdc-func check-views-sdc-shift

# Each check must fail on every damaged copy of its view.
test-abstract: $(VIEWS)/vdu.lef
	OPENROAD=$(OPENROAD) tests/cases/abstract_faults.sh $(VIEW_BUILD)/final.odb $(VIEWS)/vdu.lef $(VIEW_CHECKS)/abstract_faults

test-views-sdc: $(VIEWS)/vdu_func.sdc $(VIEWS)/vdu.v $(VIEWS)/vdu_SS.spef
	$(VIEW_SDC_CHECK) tests/cases/view_sdc_faults.sh $(VIEWS)/vdu_func.sdc $(VIEW_CHECKS)/view_sdc_faults

test-timing-model: $(VIEW_CHECKS)/flat_func_SS.tsv $(VIEW_CHECKS)/flat_func_FF.tsv $(VIEWS)/vdu_func_SS.lib $(VIEWS)/vdu_func_FF.lib $(VIEWS)/vdu.v
	$(STAGE_ENV) tests/cases/timing_model_faults.sh $(VIEWS) $(VIEW_CHECKS) $(VIEW_CHECKS)/timing_model_faults
