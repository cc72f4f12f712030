source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/route/pse.odb
source $env(PSE_ROOT)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# parasitics extracted from the routed database
source $env(PSE_ROOT)/flow/extraction.tcl
file mkdir $build/eco
extract_routed $build/eco/routed.spef {ss ff}

proc report_state {title} {
    puts "$title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout
}
report_state "routed, before the ECO"

# state of every instance before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental

# clock leaves
# A leaf whose registers see more than 60 ps at SS is over the 60 ps bar at TT once extraction moves it, so its
# buffer goes to the middle of its registers and is at least a BUFx12.
set slow [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 60.0} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set slow [$net getName] $net
    }
}
set strong [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name net} $slow {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} {
        puts "clock leaf $name: driven by [$driver getName], left alone"
        continue
    }
    set sum_x 0
    set sum_y 0
    set loads [$net getITerms]
    foreach pin $loads {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $loads] - 1}]
    lassign [[$driver findITerm Y] getAvgXY] found x y
    $driver setLocation [expr {($sum_x - $x) / $count}] [expr {($sum_y - $y) / $count}]
    if {[regexp {^BUFx[48]_} [[$driver getMaster] getName]]} {
        $driver swapMaster $strong
    }
    puts "clock leaf $name: [$driver getName] moved to its $count registers"
}

# electrical repair, hold in both modes, then setup
# The block is routed again after the edits, which moved slew by up to 16 ps and hold by up to 16 ps against this
# extraction in run route_03, so the margins cover that.
repair_design -slew_margin 25
source $env(PSE_ROOT)/flow/modes.tcl
repair_hold_in_both_modes 20
repair_timing -setup -setup_margin 10

# Cells that the edits left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq $state} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_state "after the edits, extracted wires and wire loads on new nets"

# wires
# An incremental detailed route, with the wires of the changed cells and of their row neighbours removed, first
# stopped on a pin without an access point (DRT-1231) and then, with the neighbours' wires removed too, reached
# 1.3 million violations at 30% of its first pass and 45 GB. Every signal wire is therefore removed and the
# router rebuilds the block from its guides. The changed cells and their nets are counted for the record.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
            [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
        incr changed
    }
}
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "ECO: $changed cells changed, $removed signal wires removed"
global_route -end_incremental

write_db $build/eco/edited.odb
