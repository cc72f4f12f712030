source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/place/pse.odb
source $env(PSE_ROOT)/flow/libraries.tcl
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Synchronizer flops keep their plain flops, and every other flop must have become a scan flop.
source $env(PSE_ROOT)/flow/synchronizers.tcl
set synchronizers [synchronizer_prefixes $env(PSE_NETLIST)]
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set synchronizer [in_synchronizer [$inst getName] $synchronizers]
    if {[string match SDFHx* $master]} {
        if {$synchronizer} {
            utl::error FLW 21 "[$inst getName] is a synchronizer flop with a scan twin"
        }
        lappend scan_flops $inst
    } elseif {[string match DFF* $master] && !$synchronizer} {
        utl::error FLW 31 "[$inst getName] ($master) has no scan twin"
    }
}
if {![llength $scan_flops]} {
    utl::error FLW 20 "the database holds no scan flop"
}

# clock domain of each scan flop
# The timing engine traces each clock through the tree and the clock gates, so flops behind pse_clock_gate count
# with their root clock.
set domains [dict create]
foreach clock {core_clk ahb_clk} {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        dict lappend domains [[sta::sta_to_db_inst $register] getName] $clock
    }
}

set core_flops {}
set fabric_flops {}
foreach inst $scan_flops {
    set name [$inst getName]
    set clocks [expr {[dict exists $domains $name] ? [dict get $domains $name] : {}}]
    if {[llength $clocks] != 1} {
        utl::error FLW 22 "$name is clocked by [expr {[llength $clocks] ? [join $clocks { and }] : {no clock}}]"
    }
    set box [$inst getBBox]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        utl::error FLW 32 "[$inst getName] has no clock net"
    }
    set flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst \
        [$clock_net getName]]
    if {$clocks eq "core_clk"} {
        lappend core_flops $flop
    } else {
        lappend fabric_flops $flop
    }
}
puts "scan flops: [llength $scan_flops], core_clk [llength $core_flops], ahb_clk [llength $fabric_flops]"

# scan port positions
proc pin_centre {block name} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops along bands of equal height, west to east in the first band and back in the next. The band count is
# even, so a chain starts and ends at the west edge, next to its ports. The band height that gives the shortest
# chain is about the square root of three times the area per flop.
proc serpentine {flops from_top} {
    if {![llength $flops]} {
        return {}
    }
    set ys [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
    set bottom [lindex $ys 0]
    set height [expr {max(1, [lindex $ys end] - $bottom + 1)}]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0] + 1)}]
    set band_height [expr {sqrt(3.0 * $width * $height / [llength $flops])}]
    set bands [expr {max(2, 2 * round($height / $band_height / 2.0))}]

    set rows [lrepeat $bands {}]
    foreach flop $flops {
        set band [expr {min($bands - 1, ([lindex $flop 1] - $bottom) * $bands / $height)}]
        if {$from_top} {
            set band [expr {$bands - 1 - $band}]
        }
        lset rows $band [linsert [lindex $rows $band] end $flop]
    }

    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer $direction -index 0 [lindex $rows $band]] {
            lappend order [lindex $flop 2]
        }
    }
    return $order
}

# Orders flops by clock branch: the flops of one clock net (the root clock, or one clock gate's output before the
# tree exists) follow each other, each branch along its own serpentine, and the branches in order of their mean
# height. A shift from a flop on one branch to a flop on another meets the skew between the two branches, which
# the register gates' trees and the ungated trunk part at FF (up to 127 ps on a scan hop after the tree in run
# route_11, where the tree stage's repair still left 55 such hops short of hold). Grouped, a chain crosses between
# branches once per branch in a strip instead of at every neighbour from another branch: on route_11's placement
# (trial j, runs/clock_tree.rst) the tree stage's hold buffers fell from 14,058 to 10,716 and the endpoints short of
# hold at FF on the global route from 2,496 to 323.
proc serpentine_by_branch {flops from_top} {
    set branches [dict create]
    foreach flop $flops {
        dict lappend branches [lindex $flop 3] $flop
    }
    set ordered {}
    dict for {net members} $branches {
        set sum 0
        foreach flop $members {
            incr sum [lindex $flop 1]
        }
        set mean [expr {double($sum) / [llength $members]}]
        lappend ordered [list [expr {$from_top ? -$mean : $mean}] $net $members]
    }
    set order {}
    foreach branch [lsort -real -index 0 $ordered] {
        lappend order {*}[serpentine [lindex $branch 2] $from_top]
    }
    return $order
}

# core chains
# The core flops are cut by height into seven strips of equal count. The strips go to chains 0 to 6 in the order
# of their ports along the west edge, so no two chains cross.
set core_chains 7
set ports {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set in [pin_centre $block "scan_in\[$chain\]"]
    set out [pin_centre $block "scan_out\[$chain\]"]
    set middle [expr {([lindex $in 1] + [lindex $out 1]) / 2}]
    lappend ports [list $chain $middle [expr {[lindex $in 1] > [lindex $out 1]}]]
}
set ports [lsort -integer -index 1 $ports]

set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains [dict create]
for {set strip 0} {$strip < $core_chains} {incr strip} {
    lassign [lindex $ports $strip] chain - from_top
    set first [expr {$strip * $count / $core_chains}]
    set last [expr {($strip + 1) * $count / $core_chains - 1}]
    dict set chains $chain [serpentine_by_branch [lrange $core_flops $first $last] $from_top]
}

# fabric chain
set in [pin_centre $block "scan_in\[7\]"]
set out [pin_centre $block "scan_out\[7\]"]
dict set chains 7 [serpentine_by_branch $fabric_flops [expr {[lindex $in 1] > [lindex $out 1]}]]

# port buffers
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set channel [open $build/cells/approved.txt]
set approved [split [string trim [read $channel]]]
close $channel
foreach master {BUFx2_ASAP7_75t_R AND2x2_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
    if {[lsearch -exact $approved $master] < 0} {
        utl::error FLW 23 "$master is not on the approved list"
    }
}

set core [$block getCoreArea]
proc place_near_port {inst block core name} {
    lassign [pin_centre $block $name] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# stitching
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
# Synthesis left each scan_out tied low, and the flow buffered the tie. The tie and its buffers are removed, so
# that the port buffer is the only driver.
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [dict get $chains $chain]
    if {![llength $flops]} {
        utl::error FLW 24 "chain $chain is empty"
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $port_net
    }
    if {[llength [$port_net getITerms]]} {
        utl::error FLW 25 "scan_in\[$chain\] already has loads"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in${chain}_buffer"]
    place_near_port $buffer $block $core "scan_in\[$chain\]"
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in${chain}_buffered"]
    [$buffer findITerm Y] connect $previous

    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set net $port_net
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set input_net [[$driver findITerm A] getNet]
        } elseif {[string match TIELO* $master]} {
            set input_net ""
        } else {
            utl::error FLW 27 "scan_out\[$chain\] is driven by [$driver getName] ($master), not by a tie"
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$net ne $port_net && $loads > 0 && $input_net eq ""} {
            break
        }
        if {$loads != ($net eq $port_net)} {
            utl::error FLW 26 "scan_out\[$chain\] shares [$net getName] with other loads"
        }
        puts "scan_out\[$chain\]: removed [$driver getName] ($master)"
        odb::dbInst_destroy $driver
        if {$net ne $port_net} {
            odb::dbNet_destroy $net
        }
        if {$input_net eq ""} {
            break
        }
        set net $input_net
    }

    # A chain can end on a flop without reset, which leaves scan_out unknown after reset in functional mode, so
    # the chain's end is gated by the scan enable ahead of the port buffer.
    set gate [odb::dbInst_create $block $gate_master "scan_out${chain}_gate"]
    place_near_port $gate $block $core "scan_out\[$chain\]"
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out${chain}_gated"]
    [$gate findITerm Y] connect $gated
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain}_buffer"]
    place_near_port $buffer $block $core "scan_out\[$chain\]"
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $port_net
}
global_connect

# checks
set stitched 0
dict for {chain flops} $chains {
    incr stitched [llength $flops]
}
if {$stitched != [llength $scan_flops]} {
    utl::error FLW 29 "[expr {[llength $scan_flops] - $stitched}] scan flops are left off the chains"
}
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        utl::error FLW 30 "[$inst getName] still shifts from its own output"
    }
}

# scan enable tree
# The scan enable reaches every scan flop. Its buffers from placement follow fanout, not geometry, and left long
# leaf wires, so they are removed and the tree is built again by region: sinks are split at the median of the
# longer side until a group has at most 32 of them, each group gets a buffer at its centre, and the buffers are
# grouped again by twelve until one level fits under the root buffer next to the port.
proc split_groups {nodes fanout} {
    if {[llength $nodes] <= $fanout} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_groups [lrange $sorted $half end] $fanout]]
}

set scan_enable_port [$block findBTerm scan_en]
set sinks {}
set old_buffers {}
set pending [list [$scan_enable_port getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[string match BUFx* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } else {
            lassign [$pin getAvgXY] found x y
            lappend sinks [list $x $y $pin]
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable: [llength $sinks] sinks, [llength $old_buffers] buffers removed"

set nodes $sinks
set level 0
set fanout 32
set leaf_master [$db findMaster BUFx8_ASAP7_75t_R]
set branch_master [$db findMaster BUFx12_ASAP7_75t_R]
while {[llength $nodes] > 12} {
    set groups [split_groups $nodes $fanout]
    set next {}
    set index 0
    foreach group $groups {
        set master [expr {$level ? $branch_master : $leaf_master}]
        set inst [odb::dbInst_create $block $master "scan_en_buffer_l${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_l${level}_$index"]
        [$inst findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach node $group {
            lassign $node x y pin
            $pin disconnect
            $pin connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {min(max($sum_x / [llength $group], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($sum_y / [llength $group], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend next [list $x $y [$inst findITerm A]]
        incr index
    }
    puts "scan enable level $level: [llength $groups] buffers ([$master getName])"
    set nodes $next
    set fanout 12
    incr level
}
set root [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_R] scan_en_root_buffer]
place_near_port $root $block $core scan_en
[$root findITerm A] connect [$scan_enable_port getNet]
set root_net [odb::dbNet_create $block scan_en_root]
[$root findITerm Y] connect $root_net
foreach node $nodes {
    set pin [lindex $node 2]
    $pin disconnect
    $pin connect $root_net
}
global_connect

# electrical repair
# The scan ports were placed before the chains existed, so some port nets cross half the block and need buffers.
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement
repair_design

# legal placement
# The legalizer resets cell orientation, so mirroring is optimized again as in placement.
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# chain report
file mkdir $build/stitch
set channel [open $build/stitch/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [dict get $chains $chain]
    set clock [expr {$chain < $core_chains ? "core_clk" : "ahb_clk"}]
    puts $channel "chain $chain length [llength $flops] clock $clock"
    set position 0
    foreach inst $flops {
        puts $channel "$chain $position [$inst getName]"
        incr position
    }

    set points [list [pin_centre $block "scan_in\[$chain\]"]]
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend points [pin_centre $block "scan_out\[$chain\]"]
    set lengths {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        lappend lengths [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    }
    puts [format "chain %d: %d flops on %s, %.0f um between flops, %.0f um from scan_in, %.0f um to scan_out" \
        $chain [llength $flops] $clock [tcl::mathop::+ {*}[lrange $lengths 1 end-1]] [lindex $lengths 0] \
        [lindex $lengths end]]
}
close $channel

write_db $build/stitch/pse.odb
write_verilog $build/stitch/pse.v
