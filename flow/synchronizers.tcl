# Returns the hierarchical prefixes of every pse_sync and pse_reset_sync instance in a synthesized netlist, so that
# their flops can be told apart in the flat database.
proc synchronizer_prefixes {netlist_path} {
    set channel [open $netlist_path]
    set lines [split [read $channel] \n]
    close $channel

    set children [dict create]
    set instances {}
    foreach line $lines {
        if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
            dict set children $module {}
        } elseif {[regexp {^\s+(\S+)\s+(\S+)\s*\($} $line -> type name]} {
            lappend instances $module $type [string map {\\ {}} $name]
        }
    }
    foreach {module type name} $instances {
        if {[dict exists $children $type]} {
            dict lappend children $module [list $type $name]
        }
    }

    set prefixes {}
    set pending [list [list pse ""]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry module path
        foreach child [dict get $children $module] {
            lassign $child type name
            if {[regexp {pse_(reset_)?sync} $type]} {
                lappend prefixes $path$name/
            } else {
                lappend pending [list $type $path$name/]
            }
        }
    }
    return $prefixes
}

proc in_synchronizer {inst_name prefixes} {
    set plain [string map {\\ {}} $inst_name]
    foreach prefix $prefixes {
        if {[string first $prefix $plain] == 0} {
            return 1
        }
    }
    return 0
}
