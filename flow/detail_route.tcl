source $env(PSE_ROOT)/flow/setup.tcl
# The stage loads no timing libraries, because the router alone needs most of the memory.
read_db $env(PSE_ROUTE_IN)

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
    utl::error FLW 30 "the database has no global route"
}

detailed_route -output_drc [file rootname $env(PSE_ROUTE_OUT)]_drc.rpt \
    -or_seed 42 -droute_end_iter 64 \
    -drc_report_iter_step 5 -verbose 1

# antennas left by the router
if {[repair_antennas -iterations 3 -ratio_margin 10]} {
    detailed_route -output_drc [file rootname $env(PSE_ROUTE_OUT)]_drc.rpt \
        -or_seed 42 -droute_end_iter 64 -verbose 1
}
check_antennas -report_file [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt

write_db $env(PSE_ROUTE_OUT)
