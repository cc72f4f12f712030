THREADS ?= 8
# Detailed routing and the ECO have the machine to themselves. At 14 threads the router held 43 GB of the 47,
# so they run at 10.
ROUTE_THREADS ?= 10
PYTHON_EXE ?= python3
BUILD := $(CURDIR)/build/flow
RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
export RTL_FILES

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

# content stamps
# A source's stamp changes only when its content does, so a stage runs again when an input's content changes and
# not when only its date does.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha,$(patsubst $(CURDIR)/%,%,$(1)))
source = $(patsubst $(STAMPS)/%.sha,%,$(1))
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
.PHONY: FORCE
FORCE:

OPENROAD = openroad -no_splash -no_init -threads $(THREADS) -exit
# Each stage's wall time and peak memory go to a .time file beside its log.
RUN = mkdir -p $(@D) && /usr/bin/time -v -o $(basename $@).time $(OPENROAD) $(call source,$<) > $(basename $@).log 2>&1 \
	|| (tail -20 $(basename $@).log; false)
ROUTE_RUN = $(RUN)
export PSE_ROOT := $(CURDIR)
export PSE_BUILD := $(BUILD)
export PSE_THREADS := $(THREADS)
export PSE_NETLIST = $(NETLIST)

.PHONY: views signoff own-checks audit-final xcheck scan-sim utilization clocks ir-aim congestion layout-picture \
	picture legalize-probe ci test-model signoff-function flow-ci cells synth floorplan place timing audit check-floorplan signoff-early clean-flow \
	stitch cts route eco final gds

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
$(CELLS)/approved.txt: $(call stamp,flow/cells.tcl)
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
$(YOSYS_NETLIST): $(call stamp,$(RTL_FILES)) $(call stamp,constraints/pse_func.sdc) $(call stamp,flow/config.mk) \
		$(call stamp,flow/synth_registers.tcl) $(CELLS)/approved.txt
	$(ORFS) clean_synth
	$(ORFS) $@

# Registers that nothing reads leave the mapped netlist before scan insertion (flow/synth_sweep.tcl). The OpenROAD
# netlist reader stops on signed ports of kept modules, and a mapped netlist has no arithmetic, so the keyword is
# dropped.
$(NETLIST): $(YOSYS_NETLIST) $(call stamp,flow/synth_sweep.tcl)
	PSE_SWEEP_IN=$< PSE_SWEEP_OUT=$(SYNTH)/swept.v PSE_SWEEP_LIST=$(SYNTH)/swept.txt PSE_PLATFORM=$(PLATFORM_DIR) \
		yosys -q -c $(call source,$(word 2,$^)) > $(SYNTH)/sweep.log 2>&1 || (tail -20 $(SYNTH)/sweep.log; false)
	tail -1 $(SYNTH)/sweep.log
	sed -E 's/^(\s*(input|output|inout|wire)) signed /\1 /' $(SYNTH)/swept.v > $@

$(SYNTH)/pse.odb: $(call stamp,flow/netlist.tcl) $(NETLIST)
	$(RUN)
$(SYNTH)/synth.rpt: $(SYNTH)/pse.odb $(call stamp,flow/audit.tcl)
	PSE_AUDIT_DB=$< PSE_AUDIT_SLVT_LIMIT=none $(OPENROAD) flow/audit.tcl > $@
	cat $@

# floorplan, power grid and scan flops
# Each stage reads the database of the one before and writes its own under build/flow/floorplan.
FLOORPLAN := $(BUILD)/floorplan

floorplan: $(FLOORPLAN)/scan.odb
$(FLOORPLAN)/outline.odb: $(call stamp,flow/floorplan.tcl) $(call stamp,flow/setup.tcl) $(SYNTH)/pse.odb
	$(RUN)
$(FLOORPLAN)/macros.odb: $(call stamp,flow/macros.tcl) $(FLOORPLAN)/outline.odb
	$(RUN)
$(FLOORPLAN)/pins.odb: $(call stamp,flow/pins.tcl) $(FLOORPLAN)/macros.odb
	$(RUN)
$(FLOORPLAN)/power.odb: $(call stamp,flow/power.tcl) $(FLOORPLAN)/pins.odb
	$(RUN)
$(FLOORPLAN)/scan.odb: $(call stamp,flow/scan.tcl) $(FLOORPLAN)/power.odb
	$(RUN)

# placement and placed timing
PLACE := $(BUILD)/place
place: $(PLACE)/pse.odb
$(PLACE)/pse.odb: $(call stamp,flow/place.tcl flow/libraries.tcl constraints/pse_func.sdc constraints/pse_flow.sdc) \
		$(FLOORPLAN)/scan.odb
	$(RUN)

timing: $(PLACE)/timing.rpt
$(PLACE)/timing.rpt: $(call stamp,flow/timing.tcl) $(PLACE)/pse.odb
	$(OPENROAD) $(call source,$<) 2>&1 | grep -v '^\[INFO ORD' > $@
	grep -A3 'worst slack\|^tns' $@ | head -20

# scan chains, clock trees and repair at both corners
STITCH := $(BUILD)/stitch
CTS := $(BUILD)/cts
stitch: $(STITCH)/pse.odb
$(STITCH)/pse.odb: $(call stamp,flow/stitch.tcl flow/synchronizers.tcl flow/libraries.tcl constraints/pse_func.sdc \
		constraints/pse_flow.sdc) $(PLACE)/pse.odb
	$(RUN)
$(STITCH)/chains.txt: $(STITCH)/pse.odb

cts: $(CTS)/pse.odb
$(CTS)/tree.odb: $(call stamp,flow/cts.tcl) $(call stamp,flow/corners.tcl) $(call stamp,constraints/pse_flow.sdc) $(STITCH)/pse.odb
	$(RUN)
$(CTS)/pse.odb: $(call stamp,flow/cts_repair.tcl flow/modes.tcl constraints/pse_flow.sdc constraints/pse_shift.sdc) \
		$(CTS)/tree.odb
	$(RUN)

# global and detailed routing
ROUTE := $(BUILD)/route
ECO := $(BUILD)/eco
ECO2 := $(BUILD)/eco_2
route: $(ROUTE)/pse.odb
$(ROUTE)/global.odb: $(call stamp,flow/global_route.tcl flow/global_routing.tcl constraints/pse_flow.sdc) $(CTS)/pse.odb
	$(RUN)
# hold on the global route's parasitics, in a session of its own, then the global route again
$(ROUTE)/hold.odb: $(call stamp,flow/hold_repair.tcl flow/legalize.tcl flow/global_routing.tcl flow/modes.tcl constraints/pse_flow.sdc \
		constraints/pse_shift.sdc) $(ROUTE)/global.odb
	$(RUN)
# The thread count is private to these targets, so the stages before them keep THREADS. The router's peak memory
# goes to a .time file beside its log.
ROUTE_STAGES := $(ROUTE)/pse.odb $(ECO)/edited.odb $(ECO)/pse.odb $(ECO2)/edited.odb $(ECO)/rerouted.odb
$(ROUTE_STAGES): private THREADS = $(ROUTE_THREADS)
$(ROUTE_STAGES): private export PSE_THREADS = $(ROUTE_THREADS)
$(ROUTE)/pse.odb: export PSE_ROUTE_IN = $(ROUTE)/hold.odb
$(ROUTE)/pse.odb: export PSE_ROUTE_OUT = $@
$(ROUTE)/pse.odb: $(call stamp,flow/detail_route.tcl) $(ROUTE)/hold.odb
	$(ROUTE_RUN)

# ECO on the routed database, in two rounds: extraction, then timing edits on it, each in a session of its own.
# The first round's nets without a wire are routed around the kept wires (the edit stage writes the edited block
# as DEF with its guides, which that route reads), so the second round repairs on extracted wires what the first
# could only estimate (flow/eco.tcl).
ECO_EDIT_INPUTS := flow/eco.tcl flow/eco_ports.tcl flow/eco_wires.tcl flow/legalize.tcl flow/corners.tcl flow/modes.tcl constraints/pse_flow.sdc \
	constraints/pse_shift.sdc
ECO_ROUTE_INPUTS := flow/eco_route.tcl flow/eco_compare.tcl flow/eco_shapes.tcl
eco: $(ECO)/rerouted.odb
$(ECO)/routed.spef $(ECO)/edited.odb: export PSE_ECO_IN = $(ROUTE)/pse.odb
$(ECO)/routed.spef $(ECO)/edited.odb $(ECO)/pse.odb: export PSE_ECO_DIR = $(ECO)
$(ECO)/routed.spef: $(call stamp,flow/eco_extract.tcl flow/extraction.tcl) $(ROUTE)/pse.odb
	$(RUN)
$(ECO)/edited.odb: $(call stamp,$(ECO_EDIT_INPUTS)) $(ROUTE)/pse.odb $(ECO)/routed.spef
	$(RUN)
$(ECO)/pse.odb: export PSE_ROUTE_OUT = $@
$(ECO)/pse.odb: $(call stamp,$(ECO_ROUTE_INPUTS)) $(ECO)/edited.odb
	$(ROUTE_RUN)
$(ECO2)/routed.spef $(ECO2)/edited.odb: export PSE_ECO_IN = $(ECO)/pse.odb
$(ECO2)/routed.spef $(ECO2)/edited.odb: export PSE_ECO_DIR = $(ECO2)
$(ECO2)/routed.spef: $(call stamp,flow/eco_extract.tcl flow/extraction.tcl) $(ECO)/pse.odb
	$(RUN)
$(ECO2)/edited.odb: $(call stamp,$(ECO_EDIT_INPUTS)) $(ECO)/pse.odb $(ECO2)/routed.spef
	$(RUN)

# The router does not judge end-of-line and corner rules between its new wires and the kept wires that it holds as
# fixed shapes, and a windowed check with repair routes of the changed nets did not converge on this block (runs
# route_11 and route_12). So after the second round every signal net is routed again from the guides, as the
# first detailed route was.
$(ECO)/unrouted.odb: export PSE_UNROUTE_IN = $(ECO2)/edited.odb
$(ECO)/unrouted.odb: export PSE_UNROUTE_OUT = $@
$(ECO)/unrouted.odb: $(call stamp,flow/eco_unroute.tcl) $(ECO2)/edited.odb
	$(RUN)
$(ECO)/rerouted.odb: export PSE_ROUTE_IN = $(ECO)/unrouted.odb
$(ECO)/rerouted.odb: export PSE_ROUTE_OUT = $@
$(ECO)/rerouted.odb: $(call stamp,flow/detail_route.tcl) $(ECO)/unrouted.odb
	$(ROUTE_RUN)

# last hold misses of the ECO, by Vt swaps that change no wire
$(ECO)/swapped.odb: export PSE_ECO_VT_IN = $(ECO)/rerouted.odb
$(ECO)/swapped.odb: export PSE_ECO_VT_OUT = $@
$(ECO)/swapped.odb: $(call stamp,flow/eco_vt.tcl flow/corners.tcl flow/extraction.tcl constraints/pse_func.sdc \
		constraints/pse_shift.sdc) $(ECO)/rerouted.odb
	$(RUN)

# last round: register clock pins left slow, each moved to a nearer leaf buffer of its parent net or given a leaf buffer
# beside it (flow/eco_clock_pins.tcl), its nets routed
# around the kept wires, and the Vt stage again on that route. The ECO rounds give such pins their buffers before the
# re-route of every signal net, so this round routes nothing unless a pin is left over. This route is the block's last, so a violation or an
# antenna violation that it reports stops the stage, and a report that is missing where nets were routed too.
ECO3 := $(BUILD)/eco_3
$(ECO3)/edited.odb: export PSE_ECO_IN = $(ECO)/swapped.odb
$(ECO3)/edited.odb: export PSE_ECO_SPEF = $(ECO)/swapped.spef
$(ECO3)/edited.odb $(ECO3)/pse.odb: export PSE_ECO_DIR = $(ECO3)
$(ECO3)/edited.odb: $(call stamp,flow/eco_clock_pins.tcl flow/eco_wires.tcl flow/legalize.tcl flow/corners.tcl \
		constraints/pse_flow.sdc) $(ECO)/swapped.odb
	$(RUN)
$(ECO3)/pse.odb: private THREADS = $(ROUTE_THREADS)
$(ECO3)/pse.odb: private export PSE_THREADS = $(ROUTE_THREADS)
$(ECO3)/pse.odb: export PSE_ROUTE_OUT = $@
$(ECO3)/pse.odb: $(call stamp,$(ECO_ROUTE_INPUTS)) $(ECO3)/edited.odb
	$(ROUTE_RUN)
	@if grep -q ', 0 nets to route' $(ECO3)/pse.log; then echo "last ECO round: nothing to route"; \
	elif [ ! -f $(ECO3)/pse_drc.rpt ]; then echo "last ECO round: no DRC report"; rm -f $@; exit 1; \
	elif grep -q '^violation type' $(ECO3)/pse_drc.rpt; then echo "last ECO round: route violations"; rm -f $@; exit 1; fi
	@if [ -s $(ECO3)/pse_antennas.rpt ]; then echo "last ECO round: antenna violations"; rm -f $@; exit 1; fi
$(ECO3)/swapped.odb: export PSE_ECO_VT_IN = $(ECO3)/pse.odb
$(ECO3)/swapped.odb: export PSE_ECO_VT_OUT = $@
$(ECO3)/swapped.odb: $(call stamp,flow/eco_vt.tcl flow/corners.tcl flow/extraction.tcl constraints/pse_func.sdc \
		constraints/pse_shift.sdc) $(ECO3)/pse.odb
	$(RUN)

# fill, final views and GDS
FINAL := $(BUILD)/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINISH_IN := $(ECO3)/swapped.odb
final: $(FINAL)/pse.odb
$(FINAL)/pse.odb: export PSE_FINISH_IN = $(FINISH_IN)
$(FINAL)/pse.odb: $(call stamp,flow/finish.tcl) $(FINISH_IN)
	$(RUN)

# The memories have no layout in the platform, so their cells stay empty in the GDS.
gds: $(FINAL)/pse.gds
$(FINAL)/klayout.lyt: $(FINAL)/pse.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $@ --reference-dir $(FINAL) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(FINAL)/pse.gds: $(FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=pse -rd in_def=$(FINAL)/pse.def \
		-rd in_files="$(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$< -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FINAL)/gds.log 2>&1 || (tail -20 $(FINAL)/gds.log; false)

# checks on the placed database
audit: $(PLACE)/pse.odb
	PSE_AUDIT_DB=$< $(OPENROAD) flow/audit.tcl

check-floorplan: $(PLACE)/pse.odb
	PSE_CHECK_DB=$< $(OPENROAD) flow/check_floorplan.tcl

signoff-early: $(PLACE)/pse.odb
	signoff run signoff/pse.toml --early $< -j $(THREADS) --out build/signoff/early

# hand-off views and their integration check
include flow/views.mk

# power of one database on the workload at TT: a SAIF from its own netlist, the estimate and the breakdown
# These sessions run beside the main flow, so they keep to POWER_THREADS. A routed database is extracted unless
# POWER_SPEF names a SPEF. The SAIF is simulated again only when the database is newer.
POWER_DB ?= $(CTS)/pse.odb
POWER_OUT ?= $(BUILD)/power/$(notdir $(patsubst %/,%,$(dir $(POWER_DB))))
POWER_SPEF ?=
POWER_THREADS ?= 2
.PHONY: power-estimate
$(POWER_OUT)/saif/workload.saif: $(POWER_DB)
	tools/workload_saif.sh $(POWER_DB) $(@D)
power-estimate: private THREADS = $(POWER_THREADS)
power-estimate: $(POWER_OUT)/saif/workload.saif
	PSE_THREADS=$(POWER_THREADS) PSE_POWER_DB=$(POWER_DB) PSE_POWER_SAIF=$< PSE_POWER_OUT=$(POWER_OUT) \
		PSE_POWER_SPEF=$(POWER_SPEF) $(OPENROAD) flow/power_estimate.tcl > $(POWER_OUT)/estimate.log 2>&1 \
		|| (tail -20 $(POWER_OUT)/estimate.log; false)
	grep -E '^(activity known|power_mw|clock_power|sequential_power|combinational_power|macro_power)' \
		$(POWER_OUT)/estimate.log
	PSE_THREADS=$(POWER_THREADS) python3 tools/power_breakdown.py --instances $(POWER_OUT)/instances.tsv \
		--registers $(POWER_OUT)/registers.tsv --db $(POWER_DB) --out $(POWER_OUT)/breakdown.rst > /dev/null
	head -20 $(POWER_OUT)/breakdown.rst

# whole sign-off
# The run goes on to the project's own checks when sign-off fails, and fails at the end if either did.
SIGNOFF_OUT := build/signoff/pse
OWN := $(BUILD)/own
signoff: $(FINAL)/pse.gds $(STITCH)/chains.txt
	status=0; \
	signoff run signoff/pse.toml -j $(THREADS) --record || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: audit-final xcheck scan-sim utilization clocks ir-aim

# every routed instance against the approved list, with the Vt mix
audit-final: $(FINAL)/pse.odb
	PSE_AUDIT_DB=$< PSE_AUDIT_OUT=$(OWN)/audit $(OPENROAD) flow/audit.tcl

# four-state simulation, no control output unknown after reset
xcheck: $(FINAL)/pse.v
	tb/xcheck/run.sh rtl $(OWN)/xcheck/rtl
	tb/xcheck/run.sh $(FINAL)/pse.v $(OWN)/xcheck/final

# a pattern through every chain of the final netlist
scan-sim: $(FINAL)/pse.v $(STITCH)/chains.txt
	tb/scan/run.sh $(FINAL)/pse.v $(STITCH)/chains.txt $(OWN)/scan_sim

# utilization over the L-shaped core
utilization: $(FINAL)/pse.odb
	PSE_UTILIZATION_DB=$< $(OPENROAD) flow/utilization.tcl

# skew and insertion delay at SS and FF, one corner a session
clocks: $(FINAL)/pse.odb
	mkdir -p $(OWN)
	for corner in SS FF; do \
		PSE_CLOCK_DB=$< PSE_CLOCK_CORNER=$$corner $(OPENROAD) flow/clocks.tcl > $(OWN)/clocks_$$corner.rpt \
			|| { tail -5 $(OWN)/clocks_$$corner.rpt; exit 1; }; \
		grep '^CLOCK\|^SKEW\|^KIND\|^AIM' $(OWN)/clocks_$$corner.rpt; \
	done

# the legalization of changed cells (flow/legalize.tcl) on two inputs built from the placed block: a crowded square
# that it must widen its reach to clear, and a core with no free site, where it must fail with FLW-0133
legalize-probe: $(PLACE)/pse.odb
	mkdir -p $(BUILD)/probe
	for input in crowd full; do \
		PSE_PROBE_CASE=$$input $(OPENROAD) flow/legalize_probe.tcl > $(BUILD)/probe/legalize_$$input.log 2>&1 \
			|| { tail -5 $(BUILD)/probe/legalize_$$input.log; exit 1; }; \
		grep '^legalization' $(BUILD)/probe/legalize_$$input.log; \
	done

# static drop of each rail against the block's aim
ir-aim:
	python3 tools/ir_aim.py $(SIGNOFF_OUT)/report.json

# pictures: congestion at global route, and the routed layout
congestion: $(CTS)/pse.odb $(call stamp,flow/congestion.tcl)
	PSE_PICTURE_PNG=runs/route_congestion.png xvfb-run -a openroad -no_splash -gui flow/congestion.tcl
layout-picture: $(FINAL)/pse.odb $(call stamp,flow/layout.tcl)
	PSE_PICTURE_DB=$< PSE_PICTURE_PNG=runs/route_layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout.tcl

clean-flow:
	rm -rf $(BUILD)

# layout picture of the placed database
picture: $(PLACE)/pse.odb $(call stamp,flow/picture.py)
	PSE_PICTURE_DB=$< PSE_PICTURE_PNG=runs/place_layout.png openroad -no_splash -python flow/picture.py
