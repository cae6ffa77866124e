# ==========================================================================
# r12.mk  Release 1.2: spare clusters on the release 1.1 layout
# ==========================================================================

R12         = build/r12
R12_SIGNOFF = build/signoff/vdu_r12
R12_ENV     = VDU_BUILD=$(R12) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: r12-layout r12-views signoff-r12 r12-checks r12-check-final r12-scan-shift r12-dequeue \
        r12-bank-slack r12-ir-tiles r12-ir-layers r12-picture

# --------------------------------------------------------------------------
# Layout: clusters on release 1.1's final database, then fill and streaming
# --------------------------------------------------------------------------

# The clusters within reach of the input stage must hold the changes that
# the sizing maps onto the spare types.
$(R12)/r12.odb: $(ECO1)/final.odb $(ECO1)/eco1.odb $(wildcard eco/r12/sizing/*) eco/r12/layout.sh eco/r12/congestion.tcl eco/r12/spares.tcl \
  eco/r12/plan.tcl eco/r12/check.tcl eco/r12/finish.tcl eco/r12/route.tcl eco/eco1/route.tcl eco/eco1/common.tcl \
  flow/load.tcl flow/corners.tcl flow/wires.tcl constraints/vdu_func.sdc
	$(MAKE) spare-sizing
	$(R12_ENV) OPENROAD=$(OPENROAD) SPARE_DEMAND=$(SIZING)/counts.csv \
	  eco/r12/layout.sh $(ECO1)/final.odb $(ECO1)/eco1.spef $@

$(R12)/final.odb: $(R12)/r12.odb flow/final.tcl flow/load.tcl flow/def_paths.py
	$(R12_ENV) VDU_INPUT=$(R12)/r12.odb VDU_OUTPUT=$@ \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/final.tcl \
	  > $(R12)/logs/final.log 2>&1 || (tail -20 $(R12)/logs/final.log; exit 1)

$(R12)/final.v $(R12)/final.gds: $(R12)/final.odb

r12-layout: $(R12)/final.odb

# --------------------------------------------------------------------------
# Views, sign-off and the project's own checks
# --------------------------------------------------------------------------

# The views, and the hand-off spare list beside them
r12-views: $(R12)/final.odb
	$(MAKE) views VIEW_BUILD=$(R12)
	$(MAKE) spare-list R12_DB=$(R12)/final.odb SPARE_LIST=$(R12)/views/vdu_spares.txt

# The chain from release 1.0 is rebuilt where its inputs changed. The
# function is release 1.1's, so the bench runs on ECO 1's patched copy and
# equivalence is against its synthesis.
signoff-r12: $(R12)/final.odb eco1-synth r12-views
	signoff run signoff/vdu_r12.toml -j $(SIGNOFF_JOBS) --out $(R12_SIGNOFF) $(SIGNOFF_ARGS); \
	  status=$$?; $(MAKE) -k r12-checks || status=1; exit $$status

r12-checks: r12-check-final eco1-fourstate r12-scan-shift r12-dequeue r12-bank-slack r12-ir-tiles r12-ir-layers \
  check-spares

r12-check-final: $(R12)/final.odb
	CHECK_FLOORPLAN_DB=$(BUILD)/scan.odb CHECK_PLACED_DB=$(R12)/final.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

r12-scan-shift: $(R12)/final.odb
	scripts/scan_shift.sh $(R12)/final.v

r12-dequeue: $(R12)/final.odb
	DEQUEUE_DB=$(R12)/final.odb $(OPENROAD) -no_init -no_splash -exit scripts/dequeue_stages.tcl

r12-bank-slack: $(R12)/final.odb
	$(MAKE) bank-slack BANK_SLACK_DB=$(R12)/final.odb BANK_SLACK_OUT=$(R12)/checks/bank_slack \
	  BANK_SLACK_SPEF_SLOW=$(R12_SIGNOFF)/parasitics/SS.spef BANK_SLACK_SPEF_FAST=$(R12_SIGNOFF)/parasitics/FF.spef

r12-ir-tiles:
	$(MAKE) ir-tiles SIGNOFF_OUT=$(R12_SIGNOFF) IR_OUT=$(R12)/checks/ir_tiles

r12-ir-layers:
	$(MAKE) ir-layers SIGNOFF_OUT=$(R12_SIGNOFF) IR_OUT=$(R12)/checks/ir_tiles

# --------------------------------------------------------------------------
# Pictures: the whole block with every cluster, and one cluster with its
# tie wires
# --------------------------------------------------------------------------

R12_PICTURE_CLUSTER ?= 00

r12-picture: $(R12)/final.odb
	PICTURE_DB=$(R12)/final.odb PICTURE_BOXES=$(R12)/clusters.boxes PICTURE_PREFIX=spare_ \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_window.tcl
	python3 scripts/layout_picture.py $(R12)/clusters.boxes $(R12)/clusters.png 5.0
	PICTURE_DB=$(R12)/final.odb PICTURE_BOXES=$(R12)/cluster.boxes PICTURE_PREFIX=spare_c$(R12_PICTURE_CLUSTER)_ \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_window.tcl
	python3 scripts/layout_picture.py $(R12)/cluster.boxes $(R12)/cluster.png 24.0

# --------------------------------------------------------------------------
# DRC windows of a change
# --------------------------------------------------------------------------

# Sign-off's drc check draws 60 of the die's 300 windows. For a change of
# the layout, the windows that hold a changed cell or wire are listed with
# the draws that checked them, the sign-off run's own draw and one more a
# seed in ECO1_DRC_SEEDS or R12_DRC_SEEDS.
.PHONY: eco1-drc-windows r12-drc-windows test-drc-windows

ECO1_DRC_SEEDS ?= 2 4 7 10
R12_DRC_SEEDS  ?=

define drc_windows
$(1)-drc-windows: $(3)
	CHANGED_START=$(2) CHANGED_FINAL=$(3) CHANGED_BOXES=$(dir $(3))changed.txt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/changed_area.tcl
	for seed in $(4); do \
	  test -d build/signoff/drc-$(1)-seed$$$$seed/drc || \
	    signoff run $(5) --only drc --seed $$$$seed -j 3 --out build/signoff/drc-$(1)-seed$$$$seed || exit 1; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py $(dir $(3))changed.txt $(6)/drc \
	  $(foreach seed,$(4),build/signoff/drc-$(1)-seed$(seed)/drc)
endef

$(eval $(call drc_windows,eco1,$(BUILD)/final.odb,$(ECO1)/final.odb,$(ECO1_DRC_SEEDS),signoff/vdu_eco1.toml,$(ECO1_SIGNOFF)))
$(eval $(call drc_windows,r12,$(ECO1)/final.odb,$(R12)/final.odb,$(R12_DRC_SEEDS),signoff/vdu_r12.toml,$(R12_SIGNOFF)))

test-drc-windows:
	PYTHON_EXE=$(PYTHON_EXE) tests/cases/drc_windows_faults.sh build/checks/drc_windows_faults
