# early branches padded
# Sourced by flow/cts.tcl once the gates hang in the register tree and the leaves have moved, with its procedures
# and the set of protected tree cells (the memory taps' ancestors) in place.
#
# Cause: with the register gates, each gate's registers arrive within a few ps of one another, but the gates' means
# lie from 56 ps before to 65 ps after the register median (trial h at the placement estimate), because a gate can
# only hang on a trunk net, whose arrivals step by 30 to 50 ps a level, and its own tree is one to three levels deep.
# The refit's 45 nested gates all arrive early, and so do many leaf buffers of the ungated tree. The moves above
# reach the late side only.
#
# Fix: the core_clk tree is walked from the root down. A tree cell whose latest register still arrives more than
# pad_least before the target (a high percentile of the register arrivals) gets a chain of delay buffers in front
# of its clock input, as many as fit below the target, so that one chain serves a whole early branch; its branches
# then see the shift. The memory taps' ancestors are not padded (their memories keep their offset), and the memories
# keep theirs from the register median by chains in front of their own buffers. Two rounds, the second correcting
# the first with the delay that the chains gave.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set pad_percentile 0.90
set pad_least 10.0
set pad_index 0

# slow-corner arrivals of the core_clk register and memory clock pins
proc pse_pad_arrivals {} {
    estimate_parasitics -placement
    set latencies [::clock_arrival::latencies {}]
    set registers [dict create]
    set memories [dict create]
    dict for {pin corners} [dict get $latencies core_clk] {
        if {![dict exists $corners ss]} {
            utl::error FLW 12 "no slow-corner arrival at [get_full_name $pin]"
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set time [sta::time_sta_ui [dict get $corners ss]]
        if {[[$inst getMaster] isBlock]} {
            dict set memories [$inst getName] $time
        } else {
            dict set registers [$inst getName] $time
        }
    }
    return [list $registers $memories]
}

# the latest register arrival under each tree cell
proc pse_pad_latest {registers} {
    set block [ord::get_db_block]
    set latest [dict create]
    dict for {name time} $registers {
        foreach ancestor [lrange [pse_ancestors [$block findInst $name]] 1 end] {
            set key [$ancestor getName]
            if {![dict exists $latest $key] || [dict get $latest $key] < $time} {
                dict set latest $key $time
            }
        }
    }
    return $latest
}

proc pse_pad_chain {inst count} {
    global pad_master pad_index
    set block [ord::get_db_block]
    set input [pse_clock_input $inst]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $pad_master clkbuf_pad_$pad_index]
        set out [odb::dbNet_create $block clknet_pad_$pad_index]
        incr pad_index
        $out setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $out
    }
    $input connect $net
}

proc pse_pad_median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set pad_stage [dict create]
for {set round 1} {$round <= 2} {incr round} {
    set padded [dict create]
    lassign [pse_pad_arrivals] registers memories
    set times [lsort -real [dict values $registers]]
    if {$round == 1} {
        set target [lindex $times [expr {int($pad_percentile * [llength $times])}]]
        set median [pse_pad_median $times]
    }
    puts [format "pad: round %d, registers %.1f to %.1f ps, median %.1f ps, target %.1f ps" $round \
        [lindex $times 0] [lindex $times end] $median $target]
    set latest [pse_pad_latest $registers]

    # tree cells of core_clk from the root down
    set cells {}
    dict for {name time} $latest {
        set inst [$block findInst $name]
        if {[pse_tree_cell $inst]} {
            lappend cells [list [llength [pse_ancestors $inst]] $name]
        }
    }
    set shifts [dict create]
    set chains 0
    set buffers 0
    set removed 0
    foreach entry [lsort -integer -index 0 $cells] {
        set name [lindex $entry 1]
        set inst [$block findInst $name]
        if {[dict exists $protected $name] || [string match clkbuf_pad_* $name]} {
            continue
        }
        set shift 0.0
        foreach ancestor [lrange [pse_ancestors $inst] 1 end] {
            if {[dict exists $shifts [$ancestor getName]]} {
                set shift [expr {$shift + [dict get $shifts [$ancestor getName]]}]
            }
        }
        set early [expr {$target - [dict get $latest $name] - $shift}]
        set stage [expr {[dict exists $pad_stage $name] ? [dict get $pad_stage $name] : 22.0}]
        # a chain of the first round that overshot loses its last buffer
        if {$round == 2 && [dict exists $pad_stage $name] && $early < -0.6 * $stage} {
            set input [pse_clock_input $inst]
            set last [pse_driver [$input getNet]]
            if {$last ne "" && [string match clkbuf_pad_* [$last getName]]} {
                set feed [[$last findITerm A] getNet]
                set out [$input getNet]
                $input disconnect
                odb::dbInst_destroy $last
                odb::dbNet_destroy $out
                $input connect $feed
                dict set shifts $name [expr {-$stage}]
                incr removed
            }
            continue
        }
        set count [expr {int(($early - $pad_least) / $stage + 0.5)}]
        if {$early < $pad_least || $count < 1} {
            continue
        }
        pse_pad_chain $inst $count
        dict set shifts $name [expr {$count * $stage}]
        dict set padded $name [list $count [dict get $latest $name] [expr {$count * $stage}] [expr {$shift > 0.0}]]
        incr chains
        incr buffers $count
    }

    # memories, at their offset from the register median
    set memory_median [pse_pad_median [dict values $memories]]
    foreach inst [$block getInsts] {
        if {![string match clkbuf_memory_* [$inst getName]]} {
            continue
        }
        set memory [[lindex [pse_loads [[$inst findITerm Y] getNet]] 0] getInst]
        set early [expr {$median - $memory_lead - [dict get $memories [$memory getName]]}]
        set count [expr {int(($early - $pad_least) / 22.0 + 0.5)}]
        if {$round == 1 && $early >= $pad_least && $count >= 1} {
            pse_pad_chain $inst $count
            incr chains
            incr buffers $count
        }
    }
    puts "pad: round $round, $chains chains of $buffers buffers, $removed buffers removed"
    if {$round == 1} {
        # the delay that one buffer gave in each chain, for the second round
        lassign [pse_pad_arrivals] after_registers after_memories
        set after [pse_pad_latest $after_registers]
        set stages {}
        dict for {name chain} $padded {
            lassign $chain count before predicted lifted
            dict set pad_stage $name 22.0
            if {!$lifted && [dict exists $after $name]} {
                set stage [expr {max(8.0, ([dict get $after $name] - $before) / $count)}]
                dict set pad_stage $name $stage
                lappend stages $stage
            }
        }
        if {[llength $stages]} {
            puts [format "pad: one buffer gave %.1f ps at the median chain" [pse_pad_median $stages]]
        }
    }
}
lassign [pse_pad_arrivals] registers memories
set times [lsort -real [dict values $registers]]
puts [format "pad: after, registers %.1f to %.1f ps, median %.1f ps, memories %.1f to %.1f ps" [lindex $times 0] \
    [lindex $times end] [pse_pad_median $times] [tcl::mathfunc::min {*}[dict values $memories]] \
    [tcl::mathfunc::max {*}[dict values $memories]]]
