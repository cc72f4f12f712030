# The functional constraints as budgets against the clock edge at the block's own clock pins, so that the netlist
# and the timing model are timed alike. References to the registers' mean clock arrival become plain clock
# references, and the drivers go, as in the model. The bound on core_rst_n ignores clock latency, which no model
# arc carries, so the port is timed as a core_clk input with no delay. The model is written without derates, and a
# top level that reads it leaves them out (derates 0).
proc write_port_budget {sdc out derates} {
    set channel [open $sdc]
    set lines [split [read $channel] \n]
    close $channel

    set kept {}
    foreach line $lines {
        if {[regexp {^source } $line] || [regexp {^set_driving_cell } $line] ||
                [regexp {^set_max_delay .*get_ports core_rst_n\]} $line] ||
                (!$derates && [regexp {^set_timing_derate } $line])} {
            continue
        }
        regsub -all {\[at_mean_arrival (\S+)\]} $line {[list -clock \1]} line
        lappend kept $line
    }
    lappend kept "set_input_delay -max 0 -clock core_clk \[get_ports core_rst_n\]"
    lappend kept "set_input_delay -min 0 -clock core_clk \[get_ports core_rst_n\]"
    lappend kept "set_propagated_clock \[all_clocks\]"

    set channel [open $out w]
    puts $channel [join $kept \n]
    close $channel
}

# The worst setup and hold path through every signal port, one line each: name, direction, the two slacks and, for
# an output, the latest arrival and the delay of its last stage (port driver and wire), in ps. "none" stands for a
# port without a constrained path.
proc write_port_slacks {ports out} {
    set rows {}
    foreach port $ports {
        set direction [get_property $port direction]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set figures {}
        set arrival -
        set stage -
        foreach delay {max min} {
            set paths [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
            if {![llength $paths]} {
                lappend figures none
                continue
            }
            lappend figures [format %.2f [get_property [lindex $paths 0] slack]]
            if {$delay eq "max" && $direction eq "output"} {
                set points [get_property [lindex $paths 0] points]
                set arrival [get_property [lindex $points end] arrival]
                if {[llength $points] >= 3} {
                    set stage [format %.2f [expr {$arrival - [get_property [lindex $points end-2] arrival]}]]
                }
                set arrival [format %.2f $arrival]
            }
        }
        lappend rows [format "%-16s %-6s %s %s %s" [get_full_name $port] $direction [join $figures { }] $arrival $stage]
    }
    set channel [open $out w]
    puts $channel [join [lsort -dictionary $rows] \n]
    close $channel
}
