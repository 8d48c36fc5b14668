export PLATFORM    = asap7
export DESIGN_NAME = tsu

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(sort $(wildcard $(TSU_ROOT)/rtl/*.sv))
export SDC_FILE           = $(TSU_ROOT)/constraints/tsu.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# LIBRARIES
# LVT is the base threshold voltage, so flops, latches and clock gates are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT

MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# MAPPING
# Our own script maps with ABC at the clock period and adds register clock gates.
export SYNTH_SCRIPT = $(TSU_ROOT)/flow/synth.tcl
