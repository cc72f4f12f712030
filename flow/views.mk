# hand-off views of the routed block
# Each OpenROAD session loads one corner, because a timing model written with several corners loaded takes the slow
# clock-to-output at the fast corner too.
VIEWS ?= $(BUILD)/views
INTEGRATION ?= $(BUILD)/integration
VIEW_DB ?= $(FINAL)/pse.odb
VIEW_GDS ?= $(FINAL)/pse.gds
VIEW_THREADS ?= 3
VIEW_CORNERS := SS TT FF
STA = sta -no_splash -no_init -threads $(VIEW_THREADS) -exit

# These sessions run beside the main flow, so they keep to VIEW_THREADS. setup.tcl takes its thread count from
# PSE_THREADS, so the command line sets both.
$(VIEWS)/% $(INTEGRATION)/% integration wire-demand pin-table: private THREADS = $(VIEW_THREADS)
VIEW_OPENROAD = PSE_THREADS=$(VIEW_THREADS) $(OPENROAD)

VIEW_FILES := pse.lef pse.v pse.pg.v pse_func.sdc pse_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),pse_$(corner).lib pse_$(corner).spef)

view_session = mkdir -p $(VIEWS)/log && PSE_VIEW_DB=$(VIEW_DB) PSE_VIEW_OUT=$(VIEWS) PSE_VIEW_CORNER=$(1) \
	PSE_VIEW_MODE=$(2) $(VIEW_OPENROAD) flow/views.tcl > $(VIEWS)/log/views_$(1)$(2).log 2>&1 \
	|| (tail -20 $(VIEWS)/log/views_$(1)$(2).log; false)

# the timing model with the block's footprint as its area
model_area = sed -E "s/^(\s*area : )[0-9.]+/\1$$(cat $(VIEWS)/log/footprint_$(1).txt)/" \
	$(VIEWS)/log/pse_$(1)_model.lib > $(VIEWS)/pse_$(1).lib && \
	grep -q "area : $$(cat $(VIEWS)/log/footprint_$(1).txt)" $(VIEWS)/pse_$(1).lib

.PHONY: views integration wire-demand pin-table

views: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEW_GDS)
	cd $(VIEWS) && sha256sum $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),pse_$(corner).clocks) > views.sha256
	echo "$(VIEW_GDS) (GDS with fillers, from the gds target)" > $(VIEWS)/views.txt
	cat $(VIEWS)/views.sha256 >> $(VIEWS)/views.txt
	cat $(VIEWS)/views.txt

# The slow session also writes the abstract and both netlists.
$(VIEWS)/pse_SS.lib $(VIEWS)/pse_SS.spef $(VIEWS)/pse_SS.clocks $(VIEWS)/pse.lef $(VIEWS)/pse.v $(VIEWS)/pse.pg.v &: \
		$(call stamp,flow/views.tcl constraints/pse_func.sdc) $(VIEW_DB)
	$(call view_session,SS,)
	$(call model_area,SS)
$(VIEWS)/pse_TT.lib $(VIEWS)/pse_TT.spef $(VIEWS)/pse_TT.clocks &: \
		$(call stamp,flow/views.tcl constraints/pse_func.sdc) $(VIEW_DB)
	$(call view_session,TT,)
	$(call model_area,TT)
$(VIEWS)/pse_FF.lib $(VIEWS)/pse_FF.spef $(VIEWS)/pse_FF.clocks &: \
		$(call stamp,flow/views.tcl constraints/pse_func.sdc) $(VIEW_DB)
	$(call view_session,FF,)
	$(call model_area,FF)

# constraints of each mode as sign-off reads them, resolved on the slow corner's parasitics
$(VIEWS)/pse_func.sdc: $(call stamp,flow/views.tcl constraints/pse_func.sdc) $(VIEWS)/pse_SS.spef
	$(call view_session,SS,func)
$(VIEWS)/pse_shift.sdc: $(call stamp,flow/views.tcl constraints/pse_shift.sdc) $(VIEWS)/pse_SS.spef
	$(call view_session,SS,shift)

# integration check
# A top level of two engines, each with a placeholder front end in its notch, reads the abstract and a timing model,
# checks outline, notch and pin edges, and times every port against the block's own netlist and SPEF at the same
# corner. It must pass on the views and fail on each faulty copy that flow/view_faults.py makes of them.
INTEGRATION_FILES := $(foreach corner,$(VIEW_CORNERS),$(INTEGRATION)/block_$(corner).slacks)

$(INTEGRATION)/block_%.slacks: $(call stamp,flow/port_timing.tcl flow/port_budget.tcl constraints/pse_func.sdc) \
		$(VIEWS)/pse.v $(VIEWS)/pse_%.spef
	mkdir -p $(@D)
	PSE_PORT_CORNER=$* PSE_PORT_NETLIST=$(VIEWS)/pse.v PSE_PORT_SPEF=$(VIEWS)/pse_$*.spef PSE_PORT_OUT=$@ \
		$(STA) flow/port_timing.tcl > $(@D)/block_$*.log 2>&1 || (tail -20 $(@D)/block_$*.log; false)

top_check = PSE_TOP_LEF=$(1) PSE_TOP_LIB=$(2) PSE_TOP_CORNER=$(3) PSE_TOP_BLOCK=$(INTEGRATION)/block_$(3).slacks \
	PSE_TOP_ORIENTS="$(4)" PSE_TOP_OUT=$(INTEGRATION)/$(5) $(VIEW_OPENROAD) flow/integration.tcl \
	> $(INTEGRATION)/$(5).log 2>&1

integration: $(INTEGRATION_FILES) $(VIEWS)/pse.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/pse_$(corner).lib) \
		$(call stamp,flow/integration.tcl flow/view_faults.py)
	rm -rf $(INTEGRATION)/top_* $(INTEGRATION)/fault_* $(INTEGRATION)/faults
	for corner in $(VIEW_CORNERS); do \
		$(call top_check,$(VIEWS)/pse.lef,$(VIEWS)/pse_$$corner.lib,$$corner,R0 MY,top_$$corner) \
			|| { tail -30 $(INTEGRATION)/top_$$corner.log; exit 1; }; \
		grep '^INTEGRATION' $(INTEGRATION)/top_$$corner.log; \
	done
	$(call top_check,$(VIEWS)/pse.lef,$(VIEWS)/pse_SS.lib,SS,MX R180,top_SS_mirrored) \
		|| { tail -30 $(INTEGRATION)/top_SS_mirrored.log; exit 1; }
	grep '^INTEGRATION' $(INTEGRATION)/top_SS_mirrored.log
	$(PYTHON_EXE) flow/view_faults.py $(VIEWS)/pse.lef $(VIEWS)/pse_SS.lib $(INTEGRATION)/faults
	! $(call top_check,$(INTEGRATION)/faults/notch.lef,$(VIEWS)/pse_SS.lib,SS,R0 MY,fault_notch)
	grep -q 'lies in the notch' $(INTEGRATION)/fault_notch.log
	grep '^INTEGRATION' $(INTEGRATION)/fault_notch.log
	! $(call top_check,$(VIEWS)/pse.lef,$(INTEGRATION)/faults/arc.lib,SS,R0 MY,fault_arc)
	grep -q 'slack .* from the model' $(INTEGRATION)/fault_arc.log
	grep '^INTEGRATION' $(INTEGRATION)/fault_arc.log
	echo "INTEGRATION CHECK PASS: views pass at $(VIEW_CORNERS) in R0/MY and MX/R180, both faulty views fail"

# wire demand at the notch's inner corner
wire-demand: $(VIEW_DB) $(call stamp,flow/wire_demand.tcl)
	mkdir -p $(INTEGRATION)
	PSE_WIRE_DB=$(VIEW_DB) $(VIEW_OPENROAD) flow/wire_demand.tcl > $(INTEGRATION)/wire_demand.rpt 2>&1 \
		|| (tail -20 $(INTEGRATION)/wire_demand.rpt; false)
	grep '^WIRE' $(INTEGRATION)/wire_demand.rpt

# pin table of the integration notes, written into doc/
pin-table: $(VIEW_DB) $(call stamp,flow/pin_table.tcl)
	PSE_PINS_DB=$(VIEW_DB) PSE_PINS_RST=doc/pins.rst $(VIEW_OPENROAD) flow/pin_table.tcl
