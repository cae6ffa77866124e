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

$(ECO1)/eco1.odb: $(BUILD)/final.odb $(BUILD)/route.spef eco/eco1/eco1.tcl flow/load.tcl flow/corners.tcl flow/wires.tcl constraints/vdu_func.sdc
	@mkdir -p $(ECO1)/logs
	$(ECO1_ENV) VDU_INPUT=$(BUILD)/final.odb VDU_OUTPUT=$@ ECO_SPEF=$(BUILD)/route.spef \
	  $(OPENROAD) -threads 8 -no_init -no_splash -exit eco/eco1/eco1.tcl \
	  > $(ECO1)/logs/eco1.log 2>&1 || (tail -20 $(ECO1)/logs/eco1.log; exit 1)

$(ECO1)/final.odb: $(ECO1)/eco1.odb flow/final.tcl flow/load.tcl flow/def_paths.py
	$(ECO1_ENV) VDU_INPUT=$(ECO1)/eco1.odb VDU_OUTPUT=$@ \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/final.tcl \
	  > $(ECO1)/logs/final.log 2>&1 || (tail -20 $(ECO1)/logs/final.log; exit 1)

$(ECO1)/final.v $(ECO1)/final.gds: $(ECO1)/final.odb

eco1-layout: $(ECO1)/final.odb
