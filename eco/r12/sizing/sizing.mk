# ==========================================================================
# sizing.mk  Spare-cell demand of two decode changes
# ==========================================================================

SIZING       = build/sizing
SIZING_SRC   = eco/r12/sizing
SIZING_LIB   = $(SIZING)/spare_cells.lib
SIZING_LOGS  = $(SIZING)/logs
SIZING_YOSYS = TMPDIR=/tmp yosys -c

# The platform's WC_NLDM_LIB_FILES with RVT as the primary threshold
SIZING_NLDM    = $(PLATFORM_DIR)/lib/NLDM
SIZING_LIBERTY = $(SIZING_NLDM)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                 $(SIZING_NLDM)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                 $(SIZING_NLDM)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
                 $(SIZING_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                 $(SIZING_NLDM)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz

SIZING_MODULES = sizing_eco1_class sizing_reserved_all sizing_reserved_accepted
SIZING_RESERVED = $(SIZING_SRC)/sizing_reserved_all.sv $(SIZING_SRC)/sizing_reserved_accepted.sv

# Netlist that names the sources and loads, and the bench study's results
SIZING_DB    ?= $(BUILD)/synth.odb
SIZING_STUDY ?= build/reserved/1.1/results.csv

.PHONY: spare-sizing test-spare-sizing

# --------------------------------------------------------------------------
# Mapping, checks and counts
# --------------------------------------------------------------------------

# Every step runs one process at a time, and Yosys runs single-threaded.
spare-sizing:
	@mkdir -p $(SIZING_LOGS)
	python3 $(SIZING_SRC)/restrict_liberty.py $(SIZING_LIB) $(SIZING_SRC)/spare_cells.txt $(SIZING_LIBERTY)
	@for module in $(SIZING_MODULES); do \
	  echo "yosys map.tcl and check.tcl: $$module"; \
	  SIZING_SOURCE=$(SIZING_SRC)/$$module.sv SIZING_TOP=$$module SIZING_LIB=$(SIZING_LIB) SIZING_OUT=$(SIZING) \
	    $(SIZING_YOSYS) $(SIZING_SRC)/map.tcl > $(SIZING_LOGS)/$$module.map.log 2>&1 \
	    || { tail -5 $(SIZING_LOGS)/$$module.map.log; exit 1; }; \
	  SIZING_SOURCE=$(SIZING_SRC)/$$module.sv SIZING_TOP=$$module SIZING_LIB=$(SIZING_LIB) SIZING_NETLIST=$(SIZING)/$$module.v \
	    $(SIZING_YOSYS) $(SIZING_SRC)/check.tcl > $(SIZING_LOGS)/$$module.check.log 2>&1 \
	    || { tail -5 $(SIZING_LOGS)/$$module.check.log; exit 1; }; \
	  grep -q "SAT proof finished - no model found: SUCCESS" $(SIZING_LOGS)/$$module.check.log || exit 1; \
	done
	rm -rf $(SIZING)/r11
	mkdir -p $(SIZING)/r11
	cp -r rtl $(SIZING)/r11/
	patch -p1 -s -d $(SIZING)/r11 < eco/eco1/rtl.patch
	SIZING_PATCHED=$(SIZING)/r11/rtl/vdu_predecode.sv SIZING_CLASS=$(SIZING_SRC)/sizing_eco1_class.sv \
	  $(SIZING_YOSYS) $(SIZING_SRC)/patch_check.tcl > $(SIZING_LOGS)/patch_check.log 2>&1 \
	  || { tail -5 $(SIZING_LOGS)/patch_check.log; exit 1; }
	grep -q "SAT proof finished - no model found: SUCCESS" $(SIZING_LOGS)/patch_check.log
	iverilog -g2012 -o $(SIZING)/reserved_tb.vvp $(SIZING_SRC)/sizing_reserved_tb.sv $(SIZING_RESERVED)
	vvp -n $(SIZING)/reserved_tb.vvp > $(SIZING_LOGS)/reserved_tb.log
	grep -q "^SIZING TB PASS" $(SIZING_LOGS)/reserved_tb.log || { grep FAIL $(SIZING_LOGS)/reserved_tb.log; exit 1; }
	SIZING_DB=$(SIZING_DB) SIZING_REPORT=$(SIZING)/reach.txt \
	  $(OPENROAD) -threads 1 -no_init -no_splash -exit $(SIZING_SRC)/reach.tcl > $(SIZING_LOGS)/reach.log 2>&1 \
	  || { tail -5 $(SIZING_LOGS)/reach.log; exit 1; }
	@if [ -f $(SIZING_STUDY) ]; then \
	  echo "bench study $(SIZING_STUDY)"; \
	  python3 $(SIZING_SRC)/sizing_counts.py --encodings $(SIZING_STUDY) $(SIZING)/study.hex || exit 1; \
	  iverilog -g2012 -o $(SIZING)/encodings_tb.vvp $(SIZING_SRC)/sizing_encodings_tb.sv $(SIZING_RESERVED) || exit 1; \
	  vvp -n $(SIZING)/encodings_tb.vvp +list=$(SIZING)/study.hex +count=$$(wc -l < $(SIZING)/study.hex) \
	    +out=$(SIZING)/study_kills.txt > $(SIZING_LOGS)/encodings_tb.log || exit 1; \
	  python3 $(SIZING_SRC)/sizing_counts.py $(SIZING) $(SIZING_SRC)/spare_cells.txt $(SIZING_STUDY) $(SIZING)/study_kills.txt; \
	else \
	  python3 $(SIZING_SRC)/sizing_counts.py $(SIZING) $(SIZING_SRC)/spare_cells.txt; \
	fi

# --------------------------------------------------------------------------
# The checks must fail on damaged copies of two modules
# --------------------------------------------------------------------------

test-spare-sizing: spare-sizing
	@if SIZING_SOURCE=tests/cases/sizing_wrong_reserved.sv SIZING_TOP=sizing_reserved_all SIZING_LIB=$(SIZING_LIB) \
	     SIZING_NETLIST=$(SIZING)/sizing_reserved_all.v $(SIZING_YOSYS) $(SIZING_SRC)/check.tcl \
	     > $(SIZING_LOGS)/wrong_reserved.check.log 2>&1; then \
	  echo "check.tcl passed sizing_wrong_reserved.sv"; exit 1; \
	fi
	@grep -q "SAT proof finished - model found: FAIL" $(SIZING_LOGS)/wrong_reserved.check.log \
	  || { echo "check.tcl stopped without a counterexample on sizing_wrong_reserved.sv"; exit 1; }
	@iverilog -g2012 -o $(SIZING)/wrong_tb.vvp $(SIZING_SRC)/sizing_reserved_tb.sv \
	  tests/cases/sizing_wrong_reserved.sv $(SIZING_SRC)/sizing_reserved_accepted.sv
	@vvp -n $(SIZING)/wrong_tb.vvp > $(SIZING_LOGS)/wrong_tb.log; \
	  grep -q "^SIZING TB FAIL" $(SIZING_LOGS)/wrong_tb.log \
	  || { echo "sizing_reserved_tb.sv passed sizing_wrong_reserved.sv"; exit 1; }
	@if SIZING_PATCHED=$(SIZING)/r11/rtl/vdu_predecode.sv SIZING_CLASS=tests/cases/sizing_wrong_eco1.sv \
	     $(SIZING_YOSYS) $(SIZING_SRC)/patch_check.tcl > $(SIZING_LOGS)/wrong_eco1.log 2>&1; then \
	  echo "patch_check.tcl passed sizing_wrong_eco1.sv"; exit 1; \
	fi
	@grep -q "SAT proof finished - model found: FAIL" $(SIZING_LOGS)/wrong_eco1.log \
	  || { echo "patch_check.tcl stopped without a counterexample on sizing_wrong_eco1.sv"; exit 1; }
	@echo "the sizing checks caught both damaged modules"
