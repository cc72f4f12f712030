source $env(PSE_ROOT)/flow/setup.tcl
source $env(PSE_ROOT)/flow/power_classes.tcl

foreach name {PSE_POWER_DB PSE_POWER_NETS} {
    if {![info exists env($name)] || $env($name) eq ""} {
        utl::error FLW 112 "$name is not set"
    }
}

source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${flavour}_TT_nldm_2*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $env(PSE_POWER_DB)
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_func.sdc
set_propagated_clock [all_clocks]
set classes [instance_classes [get_cells *]]

# instances and ports that each instance's outputs feed
# The database escapes brackets in flat names and the timer does not, so the table takes the timer's names.
set channel [open $env(PSE_POWER_NETS) w]
puts $channel "name\tmaster\tclass\tloads"
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![dict exists $classes $name]} {
        continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [string map {\\ ""} [[$other getInst] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads port:[$bterm getName]
        }
    }
    puts $channel "$name\t[[$inst getMaster] getName]\t[dict get $classes $name]\t[join [lsort -unique $loads] { }]"
}
close $channel
