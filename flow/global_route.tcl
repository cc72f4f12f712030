source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/cts/pse.odb
source $env(PSE_ROOT)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set_propagated_clock [all_clocks]

source $env(PSE_ROOT)/flow/global_routing.tcl
route_globally $build/route/congestion.rpt $build/route/global_routed.odb

# repair on global-route parasitics
estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Hold is repaired in a session of its own after this stage (flow/hold_repair.tcl), on the parasitics that this
# stage writes. Here, every hold buffer would send the resizer through the incremental router's search for congested
# nets: in the release run 755 hold endpoints had 67 buffers after 35 minutes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Repair moves and adds cells, so they are legalized and their nets routed again.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing

puts "global route, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
# The parasitics of the global route go to one SPEF a corner (global_ss.spef, global_ff.spef) for the hold repair.
estimate_parasitics -global_routing -spef_file $build/route/global.spef

write_db $build/route/global.odb
