source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/floorplan/scan.odb
source $env(PSE_ROOT)/flow/libraries.tcl

# constraints
# The flow stops on a constraint that names nothing and on an endpoint, register or loop that is left untimed.
utl::teeStringBegin
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {not found} $sdc_log]} {
    utl::error FLW 1 "the flow SDC names objects that do not exist"
}
if {![check_setup -unconstrained_endpoints -no_clock -loops]} {
    utl::error FLW 2 "check_setup found untimed logic"
}

# signals stay on M2 to M7, so M8 and M9 are left to the grid
set_routing_layers -signal M2-M7 -clock M4-M7

# tie cells
# Synthesis leaves one tie cell for each module, so each load gets its own before placement.
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_L/H

# global placement
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1

# electrical repair
buffer_ports
repair_design

# legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# setup repair
repair_timing -setup -setup_margin 0

# Buffer removal in setup repair can leave broadcast nets over their slew limit, so electrical repair runs again.
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place/pse.odb
