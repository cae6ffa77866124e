# ==========================================================================
# eco1.mk  ECO 1 on the release 1.0 layout
# ==========================================================================

ECO1         = build/eco1
ECO1_SRC     = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_BASE    = $(RTL) $(wildcard tb/*.sv tb/models/*.v model/*.sv doc/*.rst)

.PHONY: eco1-src

# --------------------------------------------------------------------------
# Patched copy of the release 1.0 sources
# --------------------------------------------------------------------------

# rtl/, tb/, model/ and doc/ stay as release 1.0 has them, and ECO 1's
# changes are applied to a copy.
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_BASE)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model doc $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO1_SRC)/applied

# --------------------------------------------------------------------------
# Synthesis of the patched copy
# --------------------------------------------------------------------------

# Sign-off's equivalence check compares the ECO's netlist with this one.
.PHONY: eco1-synth

eco1-synth: $(ECO1_SRC)/applied
	$(MAKE) synth BUILD=$(ECO1)/synth RTL="$(wildcard $(ECO1_SRC)/rtl/*.sv)" \
	  VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))"

# --------------------------------------------------------------------------
# Layout: the ECO on release 1.0's final database, then fill and streaming
# --------------------------------------------------------------------------

# The ECO reads release 1.0's extraction for its slack before the change.
ECO1_ENV = VDU_BUILD=$(ECO1) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: eco1-layout

$(ECO1)/eco1.odb: $(BUILD)/final.odb $(BUILD)/route.spef eco/eco1/layout.sh eco/eco1/eco1.tcl eco/eco1/route.tcl \
  eco/eco1/check.tcl eco/eco1/finish.tcl eco/eco1/common.tcl flow/load.tcl flow/corners.tcl flow/wires.tcl \
  constraints/vdu_func.sdc
	$(ECO1_ENV) OPENROAD=$(OPENROAD) eco/eco1/layout.sh $(BUILD)/final.odb $(BUILD)/route.spef $@

$(ECO1)/final.odb: $(ECO1)/eco1.odb flow/final.tcl flow/load.tcl flow/def_paths.py
	$(ECO1_ENV) VDU_INPUT=$(ECO1)/eco1.odb VDU_OUTPUT=$@ \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/final.tcl \
	  > $(ECO1)/logs/final.log 2>&1 || (tail -20 $(ECO1)/logs/final.log; exit 1)

$(ECO1)/final.v $(ECO1)/final.gds: $(ECO1)/final.odb

eco1-layout: $(ECO1)/final.odb

# --------------------------------------------------------------------------
# Views, sign-off and the project's own checks
# --------------------------------------------------------------------------

ECO1_SIGNOFF = build/signoff/vdu_eco1

.PHONY: eco1-picture eco1-views signoff-eco1 eco1-checks eco1-check-final eco1-fourstate eco1-scan-shift \
        eco1-dequeue eco1-bank-slack eco1-ir-tiles eco1-ir-layers

# The views of the ECO's final database, by the rules of release 1.0
eco1-views: $(ECO1)/final.odb
	$(MAKE) views VIEW_BUILD=$(ECO1)

# Release 1.0's database is rebuilt if its inputs changed, then the ECO,
# its synthesis and views, the whole sign-off run and the own checks
signoff-eco1: $(ECO1)/final.odb eco1-synth eco1-views
	signoff run signoff/vdu_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_SIGNOFF) $(SIGNOFF_ARGS); \
	  status=$$?; $(MAKE) -k eco1-checks || status=1; exit $$status

eco1-checks: eco1-check-final eco1-fourstate eco1-scan-shift eco1-dequeue eco1-bank-slack eco1-ir-tiles eco1-ir-layers

eco1-check-final: $(ECO1)/final.odb
	CHECK_FLOORPLAN_DB=$(BUILD)/scan.odb CHECK_PLACED_DB=$(ECO1)/final.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The four-state simulation applies a patch to its own copy of rtl/, here
# ECO 1's RTL patch.
eco1-fourstate:
	FOURSTATE_WORK=$(ECO1)/checks/fourstate scripts/fourstate.sh eco/eco1/rtl.patch

eco1-scan-shift: $(ECO1)/final.odb
	scripts/scan_shift.sh $(ECO1)/final.v

eco1-dequeue: $(ECO1)/final.odb
	DEQUEUE_DB=$(ECO1)/final.odb $(OPENROAD) -no_init -no_splash -exit scripts/dequeue_stages.tcl

eco1-bank-slack: $(ECO1)/final.odb
	$(MAKE) bank-slack BANK_SLACK_DB=$(ECO1)/final.odb BANK_SLACK_OUT=$(ECO1)/checks/bank_slack \
	  BANK_SLACK_SPEF_SLOW=$(ECO1_SIGNOFF)/parasitics/SS.spef BANK_SLACK_SPEF_FAST=$(ECO1_SIGNOFF)/parasitics/FF.spef

eco1-ir-tiles:
	$(MAKE) ir-tiles SIGNOFF_OUT=$(ECO1_SIGNOFF) IR_OUT=$(ECO1)/checks/ir_tiles

eco1-ir-layers:
	$(MAKE) ir-layers SIGNOFF_OUT=$(ECO1_SIGNOFF) IR_OUT=$(ECO1)/checks/ir_tiles

# Picture of the change: the new cells and their wires in a window
eco1-picture: $(ECO1)/final.odb
	PICTURE_DB=$(ECO1)/final.odb PICTURE_BOXES=$(ECO1)/window.boxes PICTURE_PREFIX=eco1_ \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_window.tcl
	python3 scripts/layout_picture.py $(ECO1)/window.boxes $(ECO1)/window.png 24.0
