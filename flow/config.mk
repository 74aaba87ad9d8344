export DESIGN_NAME = concealer
export PLATFORM = asap7
export FLOW_VARIANT = lanes$(LANES)

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/concealer_func.sdc

# MACROS
MACRO_NAMES = fakeram_256x64 fakeregfile_64x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# SYNTHESIS
# LVT comes first because it gives the flops, clock gates and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 841.75
export CLOCK_GATE_MIN_FLOPS = 8
# Modules that ABC maps apart from the rest (flow/synth.tcl, SEPARATE MAPPING).
export SYNTH_SEPARATE_MODULES = filter_lane*
