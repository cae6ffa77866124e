# ==========================================================================
# config.mk  ORFS synthesis settings for the VDU
# ==========================================================================

export DESIGN_NAME        = vdu
export DESIGN_NICKNAME    = vdu
export PLATFORM           = asap7

PROJECT_DIR              := $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources
export VERILOG_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/constraints/vdu_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Decode tables become ROMs of up to 5,120 bits, which map to logic.
export SYNTH_MEMORY_MAX_BITS = 8192

# Macros
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export GDS_ALLOW_EMPTY    = fake.*

# Mapping
# LVT comes first, so flops and clock buffers are LVT. DFFHQx4 has no scan
# twin and is barred on make's command line, because the platform overwrites
# DONT_USE_CELLS.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC
export ADDER_MAP_FILE     =

# Synthesis maps through ABC. On this RTL, -noabc left about twice the
# negative slack after placement and global routing, with 1% more area.
export SYNTH_ARGS        ?=
