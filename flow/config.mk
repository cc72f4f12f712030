PSE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = pse
export PLATFORM = asap7

export RTL_FILES ?= $(sort $(wildcard $(PSE_ROOT)/rtl/*.v))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PSE_ROOT)/constraints/pse_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
# The first flavour gives the flops, ties and clock buffers, so LVT leads.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
