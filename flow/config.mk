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
# Only the lanes and the wrappers keep their hierarchy. Separate lanes keep synthesis from merging registers across
# them, and the wrappers let the flow find synchronizer flops. Every other module is flattened so that constants
# propagate across its ports, which saved 15% of the cells on the first netlist.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_KEEP_MODULES = pse_lane pse_sync pse_reset_sync pse_clock_gate pse_sram
# Registers are kept one to one with the RTL for the register-by-register comparison.
export SYNTH_CANONICALIZE_TCL = $(PSE_ROOT)/flow/synth_registers.tcl
