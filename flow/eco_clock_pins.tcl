source $env(PSE_ROOT)/flow/setup.tcl
# Last ECO round: register clock pins that the ECO left slow, on the routed block after the Vt swaps.
#
# The ECO's clock-leaf step moves the driver of a slow register clock pin to the middle of its loads. In run route_14
# the register u_bank_mux.index_we[0] hung directly on the trunk net clknet_4_7_0_core_clk beside a tree buffer; the
# step moved the trunk buffer to the middle of the two, which lies over u_index_b, legalization set it down west of
# that memory, 65 um from the register, and the routed wire gave 184.8 ps at TT at its clock pin against sign-off's
# 60 ps. Here each register clock pin over pin_limit at SS whose net also drives a tree cell gets a leaf buffer of its
# own beside it, so that the long wire ends at a buffer input, which the clock pin limit does not bind. The buffer
# adds a stage to that register's clock; the Vt stage after the route times the block again in both modes. This
# round's route around the kept wires left three end-of-line markers on M5 in run route_15, which the router does not
# judge against kept wires, so the ECO rounds now give such registers their leaf buffers before the re-route of every
# signal net, and this round routes nothing unless a pin is left over.
#
# A slow pin on a leaf net is moved to a sibling leaf instead: a leaf buffer on the same parent net, so behind the same
# clock gates, whose straight run to the pin crosses no memory. In run route_17 the leaf clknet_gate_690 had
# u_ingest.last_word[27] west of the memory u_index_a and its buffer and other register east of it; the re-route of
# every signal net took the leaf's wire on M2 and M3 around the memory's south end, 98.2 ps at SS and 92.9 ps at TT
# at the clock pin, where the sibling clkbuf_gate_691 stands 20 um north of the register in the same channel. A leaf
# pin with no such sibling nearer than its own buffer gets a leaf buffer beside it, as a trunk pin does; slow pins of
# one net within 15 um of each other share one.
#
# PSE_ECO_IN is the Vt stage's database, PSE_ECO_SPEF that stage's extraction of the same wires, PSE_ECO_DIR the
# round's folder. The round's new nets are routed around the kept wires by flow/eco_route.tcl.
read_db $env(PSE_ECO_IN)
set eco_dir $env(PSE_ECO_DIR)
file mkdir $eco_dir
source $env(PSE_ROOT)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach corner {ss ff} {
    read_spef -corner $corner $env(PSE_ECO_SPEF)
}

source $env(PSE_ROOT)/flow/legalize.tcl
source $env(PSE_ROOT)/flow/eco_wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [cell_states $block]
set pins_before [eco_net_pins $block]
global_route -start_incremental

set pin_limit 60.0
set pin_buffer BUFx12_ASAP7_75t_L

# 1 where a net drives a tree buffer or a clock gate
proc drives_tree {net} {
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ([string match BUFx* [$master getName]] || [string match ICG* [$master getName]])} {
            return 1
        }
    }
    return 0
}

# 1 where the box spanned by two points overlaps a memory
proc crosses_memory {block x0 y0 x1 y1} {
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            return 1
        }
    }
    return 0
}

# the sibling leaf buffer nearest the pin whose run to it crosses no memory, where that is nearer than the pin's own
# buffer or the own buffer's run crosses a memory; else an empty string
proc sibling_leaf {block pin} {
    set net [$pin getNet]
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {![string match clkbuf* [$driver getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    lassign [$pin getAvgXY] found x y
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set own [expr {abs($dx - $x) + abs($dy - $y)}]
    set own_crosses [crosses_memory $block $dx $dy $x $y]
    set best ""
    set best_distance 0
    foreach load [[$input getNet] getITerms] {
        set inst [$load getInst]
        if {$inst eq $driver || ![$load isInputSignal] || ![string match clkbuf* [$inst getName]] ||
                ![string match BUFx* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL" || [drives_tree [$output getNet]]} {
            continue
        }
        lassign [$output getAvgXY] found bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {[crosses_memory $block $bx $by $x $y] || ($best ne "" && $distance >= $best_distance)} {
            continue
        }
        set best $inst
        set best_distance $distance
    }
    if {$best ne "" && ($own_crosses || $best_distance < $own)} {
        return $best
    }
    return ""
}

set slow {}
set moved 0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $pin_limit} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {![drives_tree $net]} {
        set db_pin [sta::sta_to_db_pin $pin]
        set sibling [sibling_leaf $block $db_pin]
        if {$sibling ne ""} {
            $db_pin disconnect
            $db_pin connect [[$sibling findITerm Y] getNet]
            puts [format "clock pin %s: %.1f ps at SS on the leaf %s, moved to the sibling leaf %s" \
                [get_full_name $pin] $slew [$net getName] [$sibling getName]]
            incr moved
            continue
        }
        puts [format "clock pin %s: %.1f ps at SS on the leaf %s, no sibling leaf nearer" [get_full_name $pin] $slew \
            [$net getName]]
    }
    lappend slow $pin $slew
}
puts "clock pins: $moved moved to sibling leaves"
# Slow pins of one net within group_reach um of a group's first pin share a leaf buffer at their middle.
set group_reach 15.0
set groups {}
foreach {pin slew} $slow {
    set net_name [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set joined 0
    for {set k 0} {$k < [llength $groups]} {incr k} {
        lassign [lindex $groups $k] group_net gx gy members
        if {$group_net eq $net_name && abs($gx - $x) + abs($gy - $y) <= $group_reach * $dbu} {
            lappend members $pin $slew $x $y
            lset groups $k [list $group_net $gx $gy $members]
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend groups [list $net_name $x $y [list $pin $slew $x $y]]
    }
}
set index 0
foreach group $groups {
    lassign $group net_name gx gy members
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach {pin slew x y} $members {
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $pins]
    insert_buffer -buffer_cell $pin_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]] \
        -buffer_name clkbuf_pin_$index -net_name clknet_pin_$index
    foreach {pin slew x y} $members {
        puts [format "clock pin %s: %.1f ps at SS, leaf buffer clkbuf_pin_%d" [get_full_name $pin] $slew $index]
    }
    incr index
}
puts "clock pins: $index leaf buffers"
foreach inst [$block getInsts] {
    if {[string match clkbuf_pin_* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setSigType CLOCK
    }
}

legalize_changed $block $before
eco_remove_wires $block $before $pins_before
global_route -end_incremental

write_db $eco_dir/edited.odb
write_def $eco_dir/edited.def
write_guides $eco_dir/edited.guide
