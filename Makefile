# ==========================================================================
# Makefile  VDU build: synthesis, floorplan and placement
# ==========================================================================

THREADS    ?= 8
FLOW_HOME  ?= /opt/orfs/flow
BUILD      ?= build/vdu
OPENROAD   ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
ORFS_WORK    = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/vdu/base
LOGS         = $(BUILD)/logs

# The platform overwrites DONT_USE_CELLS, so the list is given here.
DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_ARGS    = -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
               WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
               DONT_USE_CELLS="$(DONT_USE)" $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

RTL         ?= $(sort $(wildcard rtl/*.sv))
# DROUTE_END_ITER is the router's -droute_end_iter. Its passes count from 0,
# and with 1 it ran passes 0 and 1 (run 07). FINAL_FROM=route builds the
# final database from the routed one without the ECO.
DROUTE_END_ITER ?= 64
FINAL_FROM      ?= eco
STAGE_ENV    = VDU_BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) VDU_DROUTE_END_ITER=$(DROUTE_END_ITER)

.PHONY: synth floorplan place cts groute route eco final congestion early check-floorplan signoff checks-final \
        check-final dequeue-final scan-shift test-scan-shift bank-slack test-bank-slack \
        bank-slack-final drc-windows ir-tiles ir-layers test-ir-tiles test-pin-order route-markers test-route-markers test-eco-wires \
        test-check-floorplan clean-layout

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synth: $(BUILD)/synth.odb

# Synthesis takes only the period from the SDC (flow/config.mk), and later
# stages read the SDC afresh, so an SDC edit does not synthesize again.
$(BUILD)/synth.odb: flow/config.mk $(RTL) $(VERILOG_FILES)
	@mkdir -p $(LOGS)
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/clock_period.txt
	/usr/bin/time -f "synthesis wall time %e s" -o $(LOGS)/synth.time \
	  $(MAKE) $(ORFS_ARGS) synth > $(LOGS)/synth.log 2>&1
	cat $(LOGS)/synth.time
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_WORK)/reports/asap7/vdu/base/synth_stat.txt $(BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# --------------------------------------------------------------------------
# Floorplan, one database per step
# --------------------------------------------------------------------------

# stage(name, previous database, further inputs)
define stage
$(BUILD)/$(1).odb: $(BUILD)/$(2).odb flow/$(1).tcl flow/load.tcl $(3)
	@mkdir -p $(LOGS)
	$(STAGE_ENV) VDU_INPUT=$(BUILD)/$(2).odb VDU_OUTPUT=$(BUILD)/$(1).odb \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/$(1).tcl \
	  > $(LOGS)/$(1).log 2>&1 || (tail -20 $(LOGS)/$(1).log; exit 1)
endef

$(eval $(call stage,floorplan,synth))
$(eval $(call stage,macros,floorplan))
$(eval $(call stage,pins,macros,flow/pin_order.txt))
$(eval $(call stage,keepout,pins))
$(eval $(call stage,taps,keepout))
$(eval $(call stage,grid,taps))
$(eval $(call stage,scan,grid))
$(eval $(call stage,global,scan,flow/timing.tcl constraints/vdu_func.sdc))
$(eval $(call stage,chains,global))
$(eval $(call stage,place,chains,flow/timing.tcl constraints/vdu_func.sdc))

floorplan: $(BUILD)/scan.odb

place: $(BUILD)/place.odb

# Trial global route for congestion; saves no database
congestion: $(BUILD)/place.odb
	$(STAGE_ENV) VDU_INPUT=$(BUILD)/place.odb \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/congestion.tcl \
	  > $(LOGS)/congestion.log 2>&1 || (tail -20 $(LOGS)/congestion.log; exit 1)
	grep -E "GRT-0(096|101)|Total|M[1-9] " $(LOGS)/congestion.log | tail -14

# --------------------------------------------------------------------------
# Later stages
# --------------------------------------------------------------------------

$(eval $(call stage,cts,place,flow/corners.tcl constraints/vdu_func.sdc))
$(eval $(call stage,groute,cts,flow/corners.tcl constraints/vdu_func.sdc))
$(eval $(call stage,route,groute,flow/corners.tcl constraints/vdu_func.sdc))
$(eval $(call stage,eco,route,flow/corners.tcl flow/wires.tcl constraints/vdu_func.sdc))
$(eval $(call stage,final,$(FINAL_FROM),flow/def_paths.py))

cts: $(BUILD)/cts.odb

groute: $(BUILD)/groute.odb

route: $(BUILD)/route.odb

eco: $(BUILD)/eco.odb

final: $(BUILD)/final.odb

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# Constraints and taps on the placed design
early: $(BUILD)/place.odb
	signoff run signoff/vdu.toml --early $(BUILD)/place.odb --out build/signoff/early

CHECK_ENV = CHECK_FLOORPLAN_DB=$(BUILD)/scan.odb

check-floorplan: $(BUILD)/place.odb
	$(CHECK_ENV) CHECK_PLACED_DB=$(BUILD)/place.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on each damaged copy of the placed database.
FAULTS = macro pin keepout wire slvt chain spare

test-check-floorplan: $(BUILD)/place.odb
	@for fault in $(FAULTS); do \
	  FAULT=$$fault FAULT_INPUT=$(BUILD)/place.odb FAULT_OUTPUT=$(BUILD)/fault_$$fault.odb \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan_fault.tcl > $(LOGS)/fault_$$fault.log 2>&1 || exit 1; \
	  if $(CHECK_ENV) CHECK_PLACED_DB=$(BUILD)/fault_$$fault.odb \
	       $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(LOGS)/check_$$fault.log 2>&1; then \
	    echo "check_floorplan passed the $$fault fault"; exit 1; \
	  fi; \
	  grep FAIL $(LOGS)/check_$$fault.log || { echo "check_floorplan stopped without a finding on $$fault"; exit 1; }; \
	done
	@echo "check_floorplan caught every fault"

# --------------------------------------------------------------------------
# Four-state reset simulation and dequeue register stages
# --------------------------------------------------------------------------

fourstate:
	scripts/fourstate.sh

test-fourstate:
	tests/cases/fourstate_faults.sh

dequeue-stages: $(BUILD)/place.odb
	DEQUEUE_DB=$(BUILD)/place.odb $(OPENROAD) -no_init -no_splash -exit scripts/dequeue_stages.tcl

# The check must fail on a register added before or after a bank 3 macro.
DEQUEUE_FAULTS = raddr rdata

test-dequeue-stages: $(BUILD)/place.odb
	@mkdir -p build/checks
	@for fault in $(DEQUEUE_FAULTS); do \
	  FAULT=$$fault FAULT_INPUT=$(BUILD)/place.odb FAULT_OUTPUT=build/checks/dequeue_$$fault.odb \
	    $(OPENROAD) -no_init -no_splash -exit tests/cases/dequeue_fault.tcl > build/checks/dequeue_fault_$$fault.log 2>&1 || exit 1; \
	  if DEQUEUE_DB=build/checks/dequeue_$$fault.odb \
	       $(OPENROAD) -no_init -no_splash -exit scripts/dequeue_stages.tcl > build/checks/dequeue_check_$$fault.log 2>&1; then \
	    echo "dequeue_stages passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -q "^FAIL  bank 3: 5 cycles" build/checks/dequeue_check_$$fault.log || { echo "dequeue_stages stopped without the bank 3 finding on $$fault"; exit 1; }; \
	done
	@echo "dequeue_stages caught every fault"

# Layout picture of a database, the placed one by default
PICTURE ?= place

picture: $(BUILD)/$(PICTURE).odb
	PICTURE_DB=$(BUILD)/$(PICTURE).odb PICTURE_BOXES=$(BUILD)/$(PICTURE).boxes \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_dump.tcl > $(LOGS)/picture.log 2>&1
	python3 scripts/layout_picture.py $(BUILD)/$(PICTURE).boxes $(BUILD)/$(PICTURE).png 3.0

# --------------------------------------------------------------------------
# Read-path slack per queue bank
# --------------------------------------------------------------------------

# The sign-off SPEF of each corner comes in BANK_SLACK_SPEF_SLOW and
# BANK_SLACK_SPEF_FAST. Without them the table rests on placement parasitics.
BANK_SLACK_DB  ?= $(BUILD)/final.odb
BANK_SLACK_OUT ?= build/bank_slack

bank-slack: $(BANK_SLACK_DB)
	@mkdir -p $(BANK_SLACK_OUT)
	@$(STAGE_ENV) BANK_SLACK_DB=$(BANK_SLACK_DB) BANK_SLACK_OUT=$(BANK_SLACK_OUT) \
	  BANK_SLACK_SPEF_SLOW=$(BANK_SLACK_SPEF_SLOW) BANK_SLACK_SPEF_FAST=$(BANK_SLACK_SPEF_FAST) \
	  $(OPENROAD) -threads 4 -no_init -no_splash -exit scripts/bank_slack.tcl \
	  > $(BANK_SLACK_OUT)/bank_slack.log 2>&1; status=$$?; \
	  sed -n '/^Read-path slack per queue bank/,$$p' $(BANK_SLACK_OUT)/bank_slack.log; \
	  grep -q '^Read-path slack per queue bank' $(BANK_SLACK_OUT)/bank_slack.log || tail -n 5 $(BANK_SLACK_OUT)/bank_slack.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(BANK_SLACK_OUT)/bank_slack.log | grep -qx 'BANK SLACK PASS'

# The check must fail on a bank without macros, one with its read data
# unconnected, and one whose read data misses a constraint.
test-bank-slack: $(BUILD)/place.odb
	$(STAGE_ENV) OPENROAD=$(OPENROAD) tests/cases/bank_slack_faults.sh $(BUILD)/place.odb

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------

# Netlist of the placed database, with the chains stitched
$(BUILD)/place.v: $(BUILD)/place.odb scripts/netlist.tcl
	NETLIST_DB=$(BUILD)/place.odb NETLIST_OUT=$@ $(OPENROAD) -no_init -no_splash -exit scripts/netlist.tcl

SCAN_NETLIST ?= $(BUILD)/final.v

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.sh $(SCAN_NETLIST)

# The check must fail on each damaged copy of the netlist.
test-scan-shift: $(SCAN_NETLIST)
	tests/cases/scan_shift_faults.sh $(SCAN_NETLIST)

$(BUILD)/final.v: $(BUILD)/final.odb

# --------------------------------------------------------------------------
# Sign-off: the command on the final database, then the project's own checks
# --------------------------------------------------------------------------

SIGNOFF_OUT  ?= build/signoff/vdu
SIGNOFF_JOBS ?= 8

# The configuration also reads the views that [[rebuilt]] compares.
signoff: $(BUILD)/final.odb views
	signoff run signoff/vdu.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); \
	  status=$$?; $(MAKE) -k checks-final || status=1; exit $$status

# Every own check on the final database and netlist, and on the sign-off
# run's SPEF and IR files
checks-final: $(BUILD)/final.odb
	$(MAKE) -k check-final fourstate scan-shift dequeue-final bank-slack-final ir-tiles ir-layers test-eco-wires

bank-slack-final: $(BUILD)/final.odb
	$(MAKE) bank-slack BANK_SLACK_DB=$(BUILD)/final.odb BANK_SLACK_OUT=build/bank_slack_final \
	  BANK_SLACK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef BANK_SLACK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef

# Worst drop per tile over the macro rows, at the SS supply that the IR
# analysis runs at (signoff/vdu.toml)
IR_SUPPLY ?= 0.63
IR_OUT    ?= build/ir_tiles

ir-tiles:
	@mkdir -p $(IR_OUT)
	python3 scripts/ir_tiles.py $(SIGNOFF_OUT)/ir $(IR_SUPPLY) $(IR_OUT)/ir_tiles.rst

test-ir-tiles:
	python3 tests/cases/ir_tiles_faults.py

# Drop of each tile's worst node split by layer, from the network and
# currents of the sign-off IR run
ir-layers:
	@mkdir -p $(IR_OUT)
	for net in VDD VSS; do \
	  IR_RUN=$(SIGNOFF_OUT) IR_NET=$$net IR_SPICE=$(IR_OUT)/$$net.sp \
	    $(OPENROAD) -threads 1 -no_init -no_splash -exit scripts/ir_network.tcl || exit 1; \
	done
	python3 scripts/ir_layers.py $(SIGNOFF_OUT)/ir $(IR_OUT) $(IR_SUPPLY) $(IR_OUT)/ir_layers.rst

# Windows that sign-off's DRC draws reached: the release run's own draw and
# every further draw of signoff run --only drc --seed N in
# build/signoff/drc-seedN. The die is the frozen outline.
drc-windows:
	@mkdir -p build/checks
	printf 'die 0 0 141.21 196.02\n' > build/checks/drc_die.txt
	$(PYTHON_EXE) scripts/drc_windows.py build/checks/drc_die.txt $(SIGNOFF_OUT)/drc \
	  $(sort $(wildcard build/signoff/drc-seed*/drc))

# Router markers by rule, layer, region, cell and pin, for the run record
route-markers: $(BUILD)/route.odb
	ROUTE_MARKERS_DB=$(BUILD)/route.odb ROUTE_MARKERS_REPORT=$(BUILD)/reports/route_drc.rpt \
	  $(OPENROAD) -no_init -no_splash -exit scripts/route_markers.tcl

test-route-markers: $(BUILD)/place.odb
	OPENROAD=$(OPENROAD) tests/cases/route_markers_faults.sh $(BUILD)/place.odb

# The pin stage stops on a port missing from the pin order table, a port
# listed twice or unknown, rows out of order and pins that land out of order.
test-pin-order: $(BUILD)/macros.odb
	PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) tests/cases/pin_order_faults.sh $(BUILD)/macros.odb

# The ECO stage's wire comparison: a flavour swap leaves every wire, a
# destroyed wire is named
test-eco-wires: $(BUILD)/route.odb
	ECO_WIRES_DB=$(BUILD)/route.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/eco_wires_faults.tcl

check-final: $(BUILD)/final.odb
	CHECK_FLOORPLAN_DB=$(BUILD)/scan.odb CHECK_PLACED_DB=$(BUILD)/final.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

dequeue-final: $(BUILD)/final.odb
	DEQUEUE_DB=$(BUILD)/final.odb $(OPENROAD) -no_init -no_splash -exit scripts/dequeue_stages.tcl

# --------------------------------------------------------------------------
# Continuous integration: run with make -j2 ci
# --------------------------------------------------------------------------

.PHONY: ci ci-function ci-layout ci-reserved

ci: ci-function ci-layout ci-reserved

ci-function:
	signoff run signoff/vdu.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) fourstate
	$(MAKE) test-fourstate

ci-layout: $(BUILD)/place.odb
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) test-check-floorplan
	$(MAKE) dequeue-stages
	$(MAKE) test-dequeue-stages
	$(MAKE) test-bank-slack
	$(MAKE) test-ir-tiles
	$(MAKE) test-pin-order
	$(MAKE) test-route-markers
	$(MAKE) scan-shift test-scan-shift SCAN_NETLIST=$(BUILD)/place.v

# The reserved-form table rebuilt and compared with the committed one, and
# the fault cases of its bench
ci-reserved:
	$(MAKE) reserved-forms RESERVED_TABLE=build/reserved/reserved_forms.rst
	cmp build/reserved/reserved_forms.rst doc/reserved_forms.rst
	$(MAKE) test-reserved-forms

clean-layout:
	rm -f $(BUILD)/*.odb

# Hand-off views and their checks
include flow/views.mk

# Reserved-form bench and its table
include tb/reserved/reserved.mk
