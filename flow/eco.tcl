source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/route/pse.odb
source $env(PSE_ROOT)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics are estimated from the placement. The stage's own extraction gave slews of half the sign-off figure
# on the scan enable nets, and the global-route estimate misses the pins of a routed database (EST-0026).
estimate_parasitics -placement

puts "routed, before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# state of every instance before the edits
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

global_route -start_incremental

# scan outputs gated by the scan enable
# A chain can end on a flop without reset, which leaves its scan_out unknown after reset in functional mode. Each
# port buffer becomes an AND with the scan enable of the nearest scan flop, so scan_out is 0 outside shift.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
for {set chain 0} {$chain < 8} {incr chain} {
    set buffer [$block findInst scan_out${chain}_buffer]
    if {$buffer eq "NULL"} {
        utl::error FLW 60 "scan_out${chain}_buffer is missing"
    }
    lassign [$buffer getLocation] x y
    set data [[$buffer findITerm A] getNet]
    set port [[$buffer findITerm Y] getNet]
    set enable ""
    set best 1e30
    foreach inst [$block getInsts] {
        if {![string match SDFHx* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best} {
            set best $distance
            set enable [[$inst findITerm SE] getNet]
        }
    }
    odb::dbInst_destroy $buffer
    set gate [odb::dbInst_create $block $gate_master scan_out${chain}_gate]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $enable
    [$gate findITerm Y] connect $port
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
}
global_connect

# clock leaves far from their registers
# Some leaf buffers were legalized up to 50 um from their registers, and the long leaf wires break the 60 ps
# clock slew limit at the typical corner. Each leaf whose registers see over 75 ps at SS gets its buffer moved to
# the middle of its registers and at least a BUFx12.
set slow [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 75.0} {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        dict set slow [$net getName] $net
    }
}
set strong [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name net} $slow {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf* [$driver getName]]} {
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
    puts "clock leaf $name: [$driver getName] moved to its [expr {$count}] registers"
}
estimate_parasitics -placement

# timing edits
# Timing repair after the global route loads the scan enable tree without a slew repair after it, so electrical
# repair comes first, with a margin for the gap to sign-off's extraction, then hold and setup.
repair_design -slew_margin 20
repair_timing -hold -hold_margin 10
repair_timing -setup -setup_margin 0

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

# wires
# An incremental detailed route after the edits stopped on a pin without an access point (DRT-1231), so every
# signal wire is removed and the router rebuilds the block from the guides. The nets that the edits touched are
# counted for the record.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    foreach pin [$net getITerms] {
        set name [[$pin getInst] getName]
        set inst [$pin getInst]
        if {![dict exists $before $name] ||
                [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
            incr touched
            break
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $touched nets touched, every signal wire removed"
# The router below settles the little overflow that rerouting around the new cells leaves.
global_route -end_incremental -allow_congestion

write_db $build/eco/edited.odb
