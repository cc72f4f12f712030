source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/cts/tree.odb
source $env(PSE_ROOT)/flow/corners.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# constraints again, now that the tree exists
# The port budgets count from the registers' mean clock arrival, which only exists once the tree is built.
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# setup, then hold at both corners and in both modes
# Setup keeps 20 ps and hold 15 ps over the SDC's uncertainty for the gap between the placement estimate and the
# routed block, where the worst setup path moved by 16.5 ps in one re-route.
source $env(PSE_ROOT)/flow/modes.tcl
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_hold_in_both_modes 15

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/cts/pse.odb
