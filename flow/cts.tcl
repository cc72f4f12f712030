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

# legalize the tree buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

write_db $build/cts/tree.odb
