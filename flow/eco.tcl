source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/route/pse.odb
source $env(PSE_ROOT)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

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

# timing edits
# Timing repair after the global route loads the scan enable tree without a slew repair after it, so electrical
# repair comes first, then hold with a small margin and setup.
repair_design
repair_timing -hold -hold_margin 5
repair_timing -setup -setup_margin 0

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# wires of every net with a new, moved or resized pin are removed, so the router connects them again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO: [dict size $touched] nets rerouted"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

write_db $build/eco/edited.odb
