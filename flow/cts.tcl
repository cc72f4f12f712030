source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/stitch/pse.odb
source $env(PSE_ROOT)/flow/corners.tcl
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# memories off the tree
# Left on the clock net, the memories get a macro tree of their own with a different latency, so their clock pins
# are disconnected here and joined to the register tree once it is built.
set memory_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    dict set memory_nets [$inst getName] [$pin getNet]
    $pin disconnect
}

# tree
# The tree runs on M5, whose resistance is well under the platform's estimate for clock wires. Sinks are clustered
# by 24 within 24 um. At 0.25 flops per um2 of core a cluster of 24 spans about 11 um, so the size binds in the
# dense datapath and the diameter in the sparse control logic, and each leaf wire stays short enough for the 45 ps
# slew target of the flow constraints. The trunk uses BUFx12 and BUFx16f under a BUFx24 root at the south-edge pin.
# Dummy loads are left out, because the tree builder stops on them with CTS-0118 in this session.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 24 \
    -repair_clock_nets -dont_use_dummy_load

# bottom of the register tree
# Run route_04 read 108 ps of skew at SS, and the register arrivals at the placement estimate show why: the gated
# subtrees of the lanes and the refit sit within 10 ps of the ungated registers' median, but the ungated tail runs
# 40 to 60 ps late, from two causes. The branch buffers of the last trunk level stand west of the memories on the
# east side, so the nets to the leaf buffers among those memories are long, and the net repair put a buffer on each
# (wire*), a level that no other branch has. And the two branch buffers that drive 15 and 16 leaf buffers switch
# late under that load, where the others drive 4 to 12.
proc pse_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}
proc pse_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend loads $pin
        }
    }
    return $loads
}

# A repair buffer behind a branch buffer that drives nothing else: the branch buffer moves to its place and takes
# its loads, so that the long net is the single one above the branch buffer and the level count stays that of the
# other branches.
set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        lappend tree_buffers $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set in_net [[$inst findITerm A] getNet]
    set driver [pse_driver $in_net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength [pse_loads $in_net]] != 1} {
        continue
    }
    set out_net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    set loads [pse_loads $out_net]
    foreach pin $loads {
        $pin disconnect
        $pin connect $in_net
    }
    puts "tree: [$driver getName] takes the place and [llength $loads] loads of [$inst getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
}

# A branch buffer over 10 leaf buffers is split in two along the longer side of its loads' spread, the new half
# driven from the same net, so that every branch buffer of the level drives at most 10.
set most_leaves 10
set split_index 0
foreach inst $tree_buffers {
    set out_net [[$inst findITerm Y] getNet]
    set loads [pse_loads $out_net]
    if {[llength $loads] <= $most_leaves} {
        continue
    }
    set leaves 1
    set points {}
    foreach pin $loads {
        if {![string match clkbuf_leaf_* [[$pin getInst] getName]]} {
            set leaves 0
            break
        }
        lassign [[$pin getInst] getLocation] x y
        lappend points [list $x $y $pin]
    }
    if {!$leaves} {
        continue
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]
    set clone [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_index]
    set clone_net [odb::dbNet_create $block clknet_split_$split_index]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach point $second {
        set pin [lindex $point 2]
        $pin disconnect
        $pin connect $clone_net
    }
    foreach {target group} [list $inst $first $clone $second] {
        set sum_x 0
        set sum_y 0
        foreach point $group {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        $target setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $target setPlacementStatus PLACED
    }
    puts "tree: [$inst getName] split, [llength $first] leaf buffers kept and [llength $second] to clkbuf_split_$split_index"
    incr split_index
}
global_connect

# memories onto the register tree
# A memory's inputs need 50 ps of hold, so each memory takes its clock three buffer levels above the leaves,
# through a buffer of its own next to its clock pin (25 fF), and it arrives before the clock of the registers that
# launch into it. Its input paths have several hundred ps of setup to spare. The walk follows buffers only, so a
# memory never lands behind a clock gate.
proc tree_heights {net heights_name} {
    upvar 1 $heights_name heights
    set height 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {![string match BUFx* [[$inst getMaster] getName]]} {
            continue
        }
        set below [tree_heights [[$inst findITerm Y] getNet] heights]
        set height [expr {max($height, $below + 1)}]
    }
    dict set heights $net $height
    return $height
}

set memory_level 3
set taps [dict create]
dict for {name net} $memory_nets {
    set heights [dict create]
    tree_heights $net heights
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {tap height} $heights {
        if {$height != $memory_level} {
            continue
        }
        lassign [[$tap getFirstOutput] getAvgXY] found tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 10 "no net $memory_level levels above the leaves of [$net getName] for $name"
    }
    dict set taps $name $best
}

# one buffer for each memory
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {name tap} $taps {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found x y
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "memory $name through clkbuf_memory_$index on [$tap getName]"
    incr index
}
global_connect

# late leaves
# Extracted from the release run's final database, the register arrivals at SS spread from 305 to 376 ps, and the
# tail is made of leaf buffers far from the branch buffer that drives them: the leaves in the east strip beyond the
# memories hang on branch buffers that the tree builder moved west of the memories, up to 117 um away, and arrive
# 40 to 50 ps after the median. The late leaves of each branch buffer get a buffer of their own at their centre,
# driven from a tree buffer of the same gated or ungated branch that switches earlier, chosen so that the leaves
# land near the median. A move that does not bring its leaves closer to the median, or that delays other leaves
# to the latest arrival, is undone, and its error corrects the estimate for the next round.
set_propagated_clock [all_clocks]
set leaf_late 10.0
set leaf_fanout 12
set leaf_adopted 2
set leaf_stage 25.0
set leaf_reach [expr {150 * [$block getDbUnitsPerMicron]}]
set leaf_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set adopted [dict create]
set offsets [dict create]
set late_index 0

# the instance and the tree above it, through buffers and clock gates
proc pse_ancestors {inst} {
    set insts {}
    for {set depth 0} {$depth < 40 && $inst ne ""} {incr depth} {
        lappend insts $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set inst [pse_driver [$input getNet]]
    }
    return $insts
}

# the clock gate above an instance, empty on the ungated branch
proc pse_domain {inst} {
    foreach ancestor [pse_ancestors $inst] {
        if {[string match ICG* [[$ancestor getMaster] getName]]} {
            return [$ancestor getName]
        }
    }
    return ""
}

proc pse_leaf_times {} {
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set leaves [dict create]
    set all {}
    set latest 0.0
    set latest_leaf ""
    dict for {pin corners} [dict get $latencies core_clk] {
        if {![dict exists $corners ss]} {
            utl::error FLW 11 "no slow-corner arrival at [get_full_name $pin]"
        }
        set time [sta::time_sta_ui [dict get $corners ss]]
        lappend all $time
        set driver [pse_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne ""} {
            dict lappend leaves [$driver getName] $time
        }
        if {$time >= $latest} {
            set latest $time
            set latest_leaf [expr {$driver eq "" ? "" : [$driver getName]}]
        }
    }
    set all [lsort -real $all]
    set times [dict create median [lindex $all [expr {[llength $all] / 2}]] latest $latest latest_leaf $latest_leaf]
    dict for {name values} $leaves {
        dict set times leaf $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    foreach cell [get_cells -quiet {clkbuf* delaybuf* */delaybuf* wire*}] {
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
            if {[[[sta::sta_to_db_pin $pin] getNet] getSigType] ne "CLOCK"} {
                continue
            }
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $arrivals core_clk ss]} {
                dict set times out [[sta::sta_to_db_inst $cell] getName] [sta::time_sta_ui [dict get $arrivals core_clk ss]]
            }
        }
    }
    return $times
}

proc pse_centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc pse_mean {times names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [dict get $times leaf $name]}]
    }
    return [expr {$sum / [llength $names]}]
}

# The memories' taps and the clock gates' feeds keep their timing, so nothing above them takes new loads.
set protected [dict create]
foreach inst [$block getInsts] {
    if {[string match clkbuf_memory_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        foreach ancestor [pse_ancestors $inst] {
            dict set protected [$ancestor getName] 1
        }
    }
}

set times [pse_leaf_times]
puts [format "leaves: median %.1f ps, latest %.1f ps at %s, placement estimate" [dict get $times median] \
    [dict get $times latest] [dict get $times latest_leaf]]
for {set round 1} {$round <= 5} {incr round} {
    set median [dict get $times median]

    # late leaves by branch buffer
    set groups [dict create]
    dict for {name mean} [dict get $times leaf] {
        if {$mean < $median + $leaf_late} {
            continue
        }
        set leaf [$block findInst $name]
        set input [$leaf findITerm A]
        if {$input eq "NULL" || ![string match BUFx* [[$leaf getMaster] getName]]} {
            continue
        }
        set parent [pse_driver [$input getNet]]
        if {$parent ne "" && [dict exists $times out [$parent getName]]} {
            dict lappend groups [$parent getName] $leaf
        }
    }

    set moves {}
    dict for {parent_name leaves} $groups {
        set parent [$block findInst $parent_name]
        set parent_time [dict get $times out $parent_name]
        set names [lmap leaf $leaves {$leaf getName}]
        set mean [pse_mean $times $names]
        set domain [pse_domain [lindex $leaves 0]]
        lassign [pse_centre $leaves] x y
        set offset [expr {[dict exists $offsets $parent_name] ? [dict get $offsets $parent_name] : 0.0}]
        set best ""
        set best_cost 1e30
        dict for {candidate_name candidate_time} [dict get $times out] {
            if {$candidate_time > $parent_time - 10.0 || $candidate_time < $parent_time - 100.0 || $candidate_name in $names
                    || [dict exists $protected $candidate_name]
                    || ([dict exists $adopted $candidate_name] && [dict get $adopted $candidate_name] >= $leaf_adopted)} {
                continue
            }
            set candidate [$block findInst $candidate_name]
            if {![string match BUFx* [[$candidate getMaster] getName]]} {
                continue
            }
            lassign [$candidate getLocation] candidate_x candidate_y
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$distance > $leaf_reach || [llength [pse_loads [[$candidate findITerm Y] getNet]]] >= $leaf_fanout
                    || [pse_domain $candidate] ne $domain} {
                continue
            }
            set predicted [expr {$mean - ($parent_time - $candidate_time) + $leaf_stage + $offset}]
            set cost [expr {abs($predicted - $median)}]
            if {$cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        if {$best eq "" || $best_cost >= $mean - $median} {
            continue
        }
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_late_$late_index]
        set net [odb::dbNet_create $block clknet_late_$late_index]
        incr late_index
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm Y] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach leaf $leaves {
            set input [$leaf findITerm A]
            $input disconnect
            $input connect $net
        }
        dict incr adopted [$best getName]
        set predicted [expr {$mean - ($parent_time - [dict get $times out [$best getName]]) + $leaf_stage + $offset}]
        lappend moves [list $leaves $names $parent $best $buffer $net $mean [expr {$predicted - $offset}]]
    }
    if {![llength $moves]} {
        break
    }

    set before $times
    set times [pse_leaf_times]
    set median [dict get $times median]
    set moved {}
    foreach move $moves {
        lappend moved {*}[lindex $move 1]
    }
    set last 0.0
    dict for {name mean} [dict get $before leaf] {
        set last [expr {max($last, $mean)}]
    }
    set harmful [dict create]
    dict for {name now} [dict get $times leaf] {
        if {$name in $moved || ![dict exists $before leaf $name]} {
            continue
        }
        if {$now > [dict get $before leaf $name] + 2.0 && $now > $last - 5.0} {
            foreach ancestor [pse_ancestors [$block findInst $name]] {
                dict set harmful [$ancestor getName] 1
            }
        }
    }
    set kept 0
    foreach move $moves {
        lassign $move leaves names parent best buffer net mean predicted
        set now [pse_mean $times $names]
        if {abs($now - $median) < abs($mean - $median) - 2.0 && $now > $median - $leaf_late
                && ![dict exists $harmful [$best getName]]} {
            puts [format "tree: %d leaves of %s to %s under %s, %.1f to %.1f ps" [llength $leaves] [$parent getName] \
                [$buffer getName] [$best getName] $mean $now]
            incr kept
            continue
        }
        dict set offsets [$parent getName] [expr {$now - $predicted}]
        puts [format "tree: %d leaves of %s stay, %.1f ps under %s would be %.1f ps" [llength $leaves] [$parent getName] \
            $mean [$best getName] $now]
        foreach leaf $leaves {
            set input [$leaf findITerm A]
            $input disconnect
            $input connect [[$parent findITerm Y] getNet]
        }
        dict incr adopted [$best getName] -1
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    puts "leaves: round $round kept $kept of [llength $moves] moves"
    set times [pse_leaf_times]
    puts [format "leaves: median %.1f ps, latest %.1f ps at %s" [dict get $times median] [dict get $times latest] \
        [dict get $times latest_leaf]]
}
global_connect

# legalize the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $build/cts/tree.odb
