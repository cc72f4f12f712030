THREADS ?= 8
BUILD := $(CURDIR)/build/flow
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
export RTL_FILES

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

OPENROAD = openroad -no_splash -no_init -threads $(THREADS) -exit
RUN = mkdir -p $(@D) && $(OPENROAD) $< > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; false)
export PSE_ROOT := $(CURDIR)
export PSE_BUILD := $(BUILD)
export PSE_THREADS := $(THREADS)
export PSE_NETLIST = $(NETLIST)

.PHONY: picture ci test-model signoff-function flow-ci cells synth floorplan place timing audit check-floorplan signoff-early clean-flow

ci: test-model signoff-function flow-ci

# reference model and its cases
test-model:
	python3 -m pytest -q tests

# testbench, coverage and mutants on the RTL
signoff-function:
	signoff run signoff/pse.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# flow through placement with its own checks
flow-ci: timing check-floorplan audit signoff-early

# approved cell list
CELLS := $(BUILD)/cells
cells: $(CELLS)/approved.txt
$(CELLS)/approved.txt: flow/cells.tcl
	tclsh flow/cells.tcl $(CELLS)

# synthesis
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin and is kept out of synthesis only.
SYNTH := $(BUILD)/synth
YOSYS_NETLIST := $(SYNTH)/results/asap7/pse/base/1_2_yosys.v
NETLIST := $(SYNTH)/pse.v
DONT_USE = $(strip $(file < $(CELLS)/dont_use.txt)) DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(SYNTH) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

synth: $(SYNTH)/synth.rpt
$(YOSYS_NETLIST): $(RTL_FILES) constraints/pse_func.sdc flow/config.mk $(CELLS)/approved.txt
	$(ORFS) clean_synth
	$(ORFS) $@

# The OpenROAD netlist reader stops on signed ports of kept modules, and a mapped netlist has no arithmetic, so the
# keyword is dropped.
$(NETLIST): $(YOSYS_NETLIST)
	sed -E 's/^(\s*(input|output|inout|wire)) signed /\1 /' $< > $@

$(SYNTH)/pse.odb: flow/netlist.tcl $(NETLIST)
	$(RUN)
$(SYNTH)/synth.rpt: $(SYNTH)/pse.odb flow/audit.tcl
	PSE_AUDIT_DB=$< PSE_AUDIT_SLVT_LIMIT=none $(OPENROAD) flow/audit.tcl > $@
	cat $@

# floorplan, power grid and scan flops
# Each stage reads the database of the one before and writes its own under build/flow/floorplan.
FLOORPLAN := $(BUILD)/floorplan

floorplan: $(FLOORPLAN)/scan.odb
$(FLOORPLAN)/outline.odb: flow/floorplan.tcl flow/setup.tcl $(SYNTH)/pse.odb
	$(RUN)
$(FLOORPLAN)/macros.odb: flow/macros.tcl $(FLOORPLAN)/outline.odb
	$(RUN)
$(FLOORPLAN)/pins.odb: flow/pins.tcl $(FLOORPLAN)/macros.odb
	$(RUN)
$(FLOORPLAN)/power.odb: flow/power.tcl $(FLOORPLAN)/pins.odb
	$(RUN)
$(FLOORPLAN)/scan.odb: flow/scan.tcl $(FLOORPLAN)/power.odb
	$(RUN)

# placement and placed timing
PLACE := $(BUILD)/place
place: $(PLACE)/pse.odb
$(PLACE)/pse.odb: flow/place.tcl flow/libraries.tcl constraints/pse_func.sdc constraints/pse_flow.sdc $(FLOORPLAN)/scan.odb
	$(RUN)

timing: $(PLACE)/timing.rpt
$(PLACE)/timing.rpt: flow/timing.tcl $(PLACE)/pse.odb
	$(OPENROAD) $< 2>&1 | grep -v '^\[INFO ORD' > $@
	grep -A3 'worst slack\|^tns' $@ | head -20

# checks on the placed database
audit: $(PLACE)/pse.odb
	PSE_AUDIT_DB=$< $(OPENROAD) flow/audit.tcl

check-floorplan: $(PLACE)/pse.odb
	PSE_CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl

signoff-early: $(PLACE)/pse.odb
	signoff run signoff/pse.toml --early $< -j $(THREADS)

clean-flow:
	rm -rf $(BUILD)

# layout picture of the placed database
picture: $(PLACE)/pse.odb flow/picture.py
	PSE_PICTURE_DB=$< PSE_PICTURE_PNG=runs/place_layout.png openroad -no_splash -python flow/picture.py
