# Extracts the routed database with the platform's rules into a SPEF and reads it for each timing corner. The
# rules have one corner, so every timing corner reads the same file. The technology LEF has no via resistance, so
# the cut layers take the platform's values (kilohm in its script, ohm here).
proc extract_routed {spef corners} {
    global platform
    set channel [open $platform/setRC.tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohm]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
        }
    }
    close $channel
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    # "none": the SPEF only, for a session that reads it later
    if {$corners eq "none"} {
        return
    }
    if {![llength $corners]} {
        read_spef $spef
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
