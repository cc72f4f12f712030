source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/cts/pse.odb
source $env(PSE_ROOT)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set_propagated_clock [all_clocks]

# signals on M2 to M7, the tree on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# congestion.tcl repeats this route for its heat map, so the two must change together.

# The stage writes its database and congestion report before it judges the overflow, so a failed run can be read.
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $build/route/congestion.rpt -verbose
set route_log [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> horizontal vertical overflow]} {
    utl::error FLW 21 "the global route's congestion table was not found"
}
write_db $build/route/global_routed.odb

if {$overflow > 0} {
    utl::error FLW 20 "global route left $overflow overflowed tracks"
}

# repair on global-route parasitics
estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
# Hold is not repaired here. On global-route parasitics every hold buffer sends the resizer through the incremental
# router's search for congested nets: in the release run 755 hold endpoints had 67 buffers after 35 minutes. Hold is
# repaired in both modes after the tree (placement estimate, 15 ps) and again in the ECO on the extraction of the
# routed database (20 ps), which is what sign-off judges.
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

write_db $build/route/global.odb
