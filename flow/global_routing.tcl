# Global-route settings, shared by the global route stage and the hold repair after it (which routes incrementally),
# and the route itself. flow/congestion.tcl repeats the first route with the same settings, so they must change
# together.

# signals on M2 to M7, the tree on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Routes the whole block globally. The database and congestion report are written before the overflow is judged,
# so a failed run can be read.
proc route_globally {report database} {
    utl::teeStringBegin
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report -verbose
    set route_log [utl::teeStringEnd]
    if {![regexp -line {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $route_log -> horizontal vertical overflow]} {
        utl::error FLW 21 "the global route's congestion table was not found"
    }
    write_db $database
    if {$overflow > 0} {
        utl::error FLW 20 "global route left $overflow overflowed tracks"
    }
}
