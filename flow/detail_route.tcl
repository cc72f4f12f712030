source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/route/global.odb
source $env(PSE_ROOT)/flow/corners.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
    utl::error FLW 30 "the database has no global route"
}

detailed_route -output_drc $build/route/drc.rpt -output_maze $build/route/maze.log \
    -bottom_routing_layer M2 -top_routing_layer M7 -or_seed 42 -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1

# antennas left by the router
if {[repair_antennas -iterations 3 -ratio_margin 10]} {
    detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -or_seed 42 -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/route/antennas.rpt

write_db $build/route/pse.odb
