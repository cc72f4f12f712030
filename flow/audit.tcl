# usage: PSE_AUDIT_DB=X.odb [PSE_AUDIT_LIST=approved.txt] [PSE_AUDIT_SLVT_LIMIT=35|none] [PSE_AUDIT_OUT=folder]
#        openroad -exit flow/audit.tcl
# Holds every instance of a database to the approved cell list and reports the Vt mix. With PSE_AUDIT_OUT, it also
# writes the two reports of the hand-off: audit.rpt (every instance against the list, each one off it named) and
# vt_mix.rpt (the Vt mix by Vt and by cell group).

set db_path $env(PSE_AUDIT_DB)
set list_path $env(PSE_BUILD)/cells/approved.txt
if {[info exists env(PSE_AUDIT_LIST)]} {
    set list_path $env(PSE_AUDIT_LIST)
}
set slvt_limit 35
if {[info exists env(PSE_AUDIT_SLVT_LIMIT)]} {
    set slvt_limit $env(PSE_AUDIT_SLVT_LIMIT)
}
set macros {fakeram_256x128}

foreach path [list $db_path $list_path] {
    if {![file readable $path]} {
        puts "AUDIT FAIL: cannot read $path"
        exit 1
    }
}
read_db $db_path

set channel [open $list_path]
foreach cell [split [string trim [read $channel]] \n] {
    set approved($cell) 1
}
close $channel

# count every instance
foreach key {instances macros physical standard logic buffers ties L R SL} {
    set count($key) 0
}
set off_list {}
# cell groups of the platform's libraries, by master name: sequential, inverters and buffers, AND-OR, OR-AND, ties,
# and the simple gates (the rest)
set groups {sequential inverters_buffers and_or or_and ties simple}
foreach group $groups {
    foreach flavour {L R SL} {
        set mix($group,$flavour) 0
    }
}
proc cell_group {name} {
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $name]} {
        return sequential
    } elseif {[regexp {^(INV|BUF|HB|CKINV)} $name]} {
        return inverters_buffers
    } elseif {[regexp {^(AO|A2O|AOI)} $name]} {
        return and_or
    } elseif {[regexp {^(OA|O2A|OAI)} $name]} {
        return or_and
    } elseif {[regexp {^TIE} $name]} {
        return ties
    }
    return simple
}
foreach inst [[ord::get_db_block] getInsts] {
    incr count(instances)
    set master [$inst getMaster]
    set name [$master getName]

    if {[$master isBlock]} {
        incr count(macros)
        if {$name ni $macros} {
            lappend off_list "[$inst getName] $name"
        }
        continue
    }
    if {![info exists approved($name)]} {
        lappend off_list "[$inst getName] $name"
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr count(physical)
        continue
    }

    incr count(standard)
    if {[regexp {^(BUF|HB)} $name]} {
        incr count(buffers)
    } elseif {[regexp {^TIE} $name]} {
        incr count(ties)
    } else {
        incr count(logic)
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        incr count($flavour)
        incr mix([cell_group $name],$flavour)
    } else {
        lappend off_list "[$inst getName] $name (no Vt flavour in its name)"
    }
}

# report
set share [expr {$count(standard) ? 100.0 * $count(SL) / $count(standard) : 0.0}]
puts "database        $db_path"
puts "approved list   $list_path"
puts [format "%-24s %8d" "instances" $count(instances)]
puts [format "%-24s %8d" "macros" $count(macros)]
puts [format "%-24s %8d" "taps, fillers, decaps" $count(physical)]
puts [format "%-24s %8d" "standard cells" $count(standard)]
puts [format "%-24s %8d" "  buffers" $count(buffers)]
puts [format "%-24s %8d" "  ties" $count(ties)]
puts [format "%-24s %8d" "  logic cells" $count(logic)]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    set percent [expr {$count(standard) ? 100.0 * $count($flavour) / $count(standard) : 0.0}]
    puts [format "%-24s %8d %6.1f%%" "  $label" $count($flavour) $percent]
}
puts [format "%-24s %8d" "off the list" [llength $off_list]]
foreach entry [lrange $off_list 0 19] {
    puts "  $entry"
}

# the two reports
if {[info exists env(PSE_AUDIT_OUT)]} {
    file mkdir $env(PSE_AUDIT_OUT)
    set channel [open $env(PSE_AUDIT_OUT)/audit.rpt w]
    puts $channel "# cell-list audit: every instance of the database against the approved list (flow/audit.tcl)"
    puts $channel "database        $db_path"
    puts $channel "approved list   $list_path"
    foreach {key label} {instances instances macros macros physical "taps, fillers, decaps" standard "standard cells"} {
        puts $channel [format "%-24s %8d" $label $count($key)]
    }
    puts $channel [format "%-24s %8d" "off the list" [llength $off_list]]
    foreach entry $off_list {
        puts $channel "  $entry"
    }
    close $channel

    set channel [open $env(PSE_AUDIT_OUT)/vt_mix.rpt w]
    puts $channel "# Vt mix of the standard cells by Vt and by cell group (flow/audit.tcl)"
    puts $channel "database        $db_path"
    puts $channel [format "%-20s %8s %8s %8s %8s %7s" group LVT RVT SLVT all SLVT%]
    foreach group $groups {
        set all [expr {$mix($group,L) + $mix($group,R) + $mix($group,SL)}]
        set percent [expr {$all ? 100.0 * $mix($group,SL) / $all : 0.0}]
        puts $channel [format "%-20s %8d %8d %8d %8d %6.1f%%" $group $mix($group,L) $mix($group,R) $mix($group,SL) \
            $all $percent]
    }
    puts $channel [format "%-20s %8d %8d %8d %8d %6.1f%%" all $count(L) $count(R) $count(SL) $count(standard) $share]
    close $channel
    puts "reports         $env(PSE_AUDIT_OUT)/audit.rpt $env(PSE_AUDIT_OUT)/vt_mix.rpt"
}

set failed 0
if {[llength $off_list]} {
    puts "AUDIT FAIL: [llength $off_list] instances are off the approved list"
    set failed 1
}
if {$slvt_limit ne "none" && $share > $slvt_limit} {
    puts [format "AUDIT FAIL: SLVT share %.1f%% is over %s%%" $share $slvt_limit]
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "AUDIT PASS: SLVT share %.1f%%" $share]
