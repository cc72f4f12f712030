# usage: [PSE_CHECK_DB=placed.odb] [PSE_CHECK_FLOORPLAN_DB=scan.odb] openroad -exit flow/check_floorplan.tcl
# Holds the placed database and the flow settings to the floorplan and scan targets.

set build $env(PSE_BUILD)
set placed_path $build/place/pse.odb
if {[info exists env(PSE_CHECK_DB)]} {
    set placed_path $env(PSE_CHECK_DB)
}
set floorplan_path $build/floorplan/scan.odb
if {[info exists env(PSE_CHECK_FLOORPLAN_DB)]} {
    set floorplan_path $env(PSE_CHECK_FLOORPLAN_DB)
}

set passed 0
set failed 0
proc check {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts [format "pass  %-28s %s" $name $detail]
    } else {
        incr failed
        puts [format "FAIL  %-28s %s" $name $detail]
    }
}

foreach path [list $placed_path $floorplan_path $env(PSE_NETLIST)] {
    if {![file readable $path]} {
        puts "FAIL  cannot read $path"
        puts "0 passed, 1 failed"
        exit 1
    }
}
read_db $placed_path
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc overlap {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set obstructions [$block getObstructions]
set notch [[lindex $obstructions 0] getBBox]
lassign [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]] nx0 ny0 nx1 ny1
set notch_width [um [expr {$nx1 - $nx0}]]
set notch_height [um [expr {$ny1 - $ny0}]]
check "aspect ratio 1.6" [expr {abs($width / $height - 1.6) < 0.01}] [format "%.3f x %.3f um" $width $height]
check "notch at northeast corner" [expr {$nx1 == [$die xMax] && $ny1 == [$die yMax]}]
check "notch W/3 by 2H/5" [expr {abs($notch_width / $width - 1.0 / 3) < 0.01 && abs($notch_height / $height - 0.4) < 0.01}] \
    [format "%.3f x %.3f um" $notch_width $notch_height]

# keep-outs over the notch
set covered {}
foreach obstruction $obstructions {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $nx0 && [$box yMin] <= $ny0 && [$box xMax] >= $nx1 && [$box yMax] >= $ny1} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
        lappend open_layers [$layer getName]
    }
}
check "notch blocked on every layer" [expr {![llength $open_layers]}] $open_layers

set core_notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        set core_notch $box
    }
}
check "hard placement blockage" [expr {$core_notch ne "" && [$core_notch xMin] <= $nx0 && [$core_notch yMin] <= $ny0}]
set cx0 [$core_notch xMin]
set cy0 [$core_notch yMin]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [$inst getBBox] $cx0 $cy0 [$die xMax] [$die yMax]]} {
        lappend intruders [$inst getName]
    }
}
check "no instance in the notch" [expr {![llength $intruders]}] [lrange $intruders 0 4]

set intruders {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlap $box $nx0 $ny0 $nx1 $ny1]} {
                lappend intruders [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlap $box $nx0 $ny0 $nx1 $ny1]} {
                lappend intruders [$bterm getName]
            }
        }
    }
}
check "no strap or pin in the notch" [expr {![llength $intruders]}] [lrange [lsort -unique $intruders] 0 4]

set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
check "no signal wire yet" [expr {$routed == 0}] "$routed routed nets, the routed check comes with routing"

# utilization over the L-shaped core
proc l_utilization {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
            set notch $box
        }
    }
    set area [expr {double([$core dx]) * [$core dy] - double([$core xMax] - [$notch xMin]) * ([$core yMax] - [$notch yMin])}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return [expr {100.0 * $used / $area}]
}
set other [odb::dbDatabase_create]
odb::read_db $other $floorplan_path
set start [l_utilization [[$other getChip] getBlock]]
# The outline was sized for 52% at RTL freeze and is frozen since. A start outside 52 +- 0.5% fails unless
# signoff/pending lists it under starting_utilization with the figure measured here.
set pending_path $env(PSE_ROOT)/signoff/pending
if {[info exists env(PSE_PENDING)]} {
    set pending_path $env(PSE_PENDING)
}
set figure [format "%.2f%%" $start]
set listed 0
set stream [open $pending_path]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^starting_utilization\s} $line] && [string first $figure $line] >= 0} {
        set listed 1
    }
}
close $stream
if {abs($start - 52.0) <= 0.5} {
    check "starting utilization 52%" 1 "$figure at the floorplan"
} elseif {$listed} {
    puts [format "open  %-28s %s at the floorplan, listed in %s" "starting utilization 52%" $figure $pending_path]
} else {
    check "starting utilization 52%" 0 "$figure at the floorplan, not listed with this figure in $pending_path"
}
puts [format "info  %-28s %.2f%%" "placed utilization" [l_utilization $block]]

# memories
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
check "ten memories" [expr {[llength $memories] == 10}] [llength $memories]

set south {}
set west {}
set loose {}
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] >= $cx0 && [$box yMax] <= $cy0} {
        lappend south [list [$box xMin] $inst]
    } elseif {[$box xMax] <= $cx0} {
        lappend west [list [$box xMin] $inst]
    } else {
        lappend loose [$inst getName]
    }
}
set south [lsort -integer -index 0 $south]
set west [lsort -integer -decreasing -index 0 $west]
set master [[lindex $memories 0] getMaster]
set span [expr {[$core xMax] - $cx0}]
set expected [expr {4 * [$master getWidth] + 3 * 6.0 * $dbu <= $span ? 4 : 3}]
check "south row fit" [expr {[llength $south] == $expected && ![llength $loose]}] \
    [format "%d south, %d west, %.2f um of %.2f um for four" [llength $south] [llength $west] \
        [um [expr {4 * [$master getWidth] + 6.0 * 3 * $dbu}]] [um $span]]

proc names {row} {
    set result {}
    foreach entry $row {
        lappend result [[lindex $entry 1] getName]
    }
    return $result
}
set south_names [names $south]
set west_names [names $west]
check "buffers split across rows" [expr {[string match *bank_a* $south_names] && [string match *bank_b* $south_names] \
    && [string match *bank_a* $west_names] && [string match *bank_b* $west_names]}]
check "index memories at far west" [expr {[regexp {index} [lindex $west_names end]] && [regexp {index} [lindex $west_names end-1]]}] \
    [lrange $west_names end-1 end]

set east_gap [um [expr {[$core xMax] - [[[lindex $south end 1] getBBox] xMax]}]]
set north_gap [um [expr {[$core yMax] - [[[lindex $west 0 1] getBBox] yMax]}]]
set strip [um [expr {$cx0 - [[[lindex $west 0 1] getBBox] xMax]}]]
check "south row on east edge" [expr {$east_gap <= 1.0}] [format "%.3f um" $east_gap]
check "west row on north edge" [expr {$north_gap <= 1.0}] [format "%.3f um" $north_gap]
check "point strip 15 um" [expr {$strip >= 15.0}] [format "%.3f um" $strip]

set narrow {}
foreach row [list $south [lreverse $west]] {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set gap [um [expr {[[[lindex $right 1] getBBox] xMin] - [[[lindex $left 1] getBBox] xMax]}]]
        if {$gap < 6.0} {
            lappend narrow [format "%s %.3f" [[lindex $left 1] getName] $gap]
        }
    }
}
check "channels of 6 um" [expr {![llength $narrow]}] $narrow

# Pins face west in R0 and MX and east in MY and R180.
set wrong {}
foreach inst $memories {
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
foreach entry $south {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
foreach entry $west {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ni {MY R180}} {
        lappend wrong "[$inst getName] [$inst getOrient]"
    }
}
check "orientations and pin edges" [expr {![llength $wrong]}] $wrong

set illegal {}
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal [$inst getName]
    }
}
check "memories fixed inside the core" [expr {![llength $illegal]}] $illegal

# pin sides
set misplaced {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    switch -glob $name {
        pts_t* {
            set ok [expr {[$box xMax] == $nx0 && [$box yMin] >= $ny0}]
        }
        dsc_t* {
            set ok [expr {[$box yMin] == [$die yMin]}]
        }
        core_* {
            set ok [expr {[$box yMin] == [$die yMin] && abs(([$box xMin] + [$box xMax]) / 2 - $middle) <= 0.1 * [$die dx]}]
        }
        ahb_* - scan_* {
            set ok [expr {[$box xMin] == [$die xMin]}]
        }
        default {
            set ok 0
        }
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
check "pin sides" [expr {![llength $misplaced]}] [lrange $misplaced 0 4]

# routing layers
# Signals stay at or below the locked top layer, and the supplies come out on the locked supply layer.
set limits [open $env(PSE_ROOT)/signoff/pse.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\S+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"(\S+)"} $text -> supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

set settings {}
foreach script [glob $env(PSE_ROOT)/flow/*.tcl] {
    set channel [open $script]
    foreach {-> low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)} [read $channel]] {
        lappend settings $high
    }
    close $channel
}
set above {}
foreach layer $settings {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend above $layer
    }
}
check "flow signal layers" [expr {[llength $settings] && ![llength $above]}] "top $top_layer, set [lsort -unique $settings]"

set wrong {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                set ok [expr {[$layer getName] eq $supply_layer}]
            } else {
                set ok [expr {[$layer getRoutingLevel] <= $top_level}]
            }
            if {!$ok} {
                lappend wrong "[$bterm getName] [$layer getName]"
            }
        }
    }
}
check "pin layers" [expr {![llength $wrong]}] [lrange [lsort -unique $wrong] 0 4]

# scan flops
source $env(PSE_ROOT)/flow/synchronizers.tcl
set synchronizers [synchronizer_prefixes $env(PSE_NETLIST)]

proc source_port {net} {
    # follows buffers back to the driving port
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set plain {}
set loose {}
set scan_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        incr scan_count
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend loose [$inst getName]
        }
    } elseif {[regexp {^DFF} $master] && ![in_synchronizer [$inst getName] $synchronizers]} {
        lappend plain [$inst getName]
    }
}
check "every flop a scan flop" [expr {![llength $plain]}] "$scan_count scan flops [lrange $plain 0 4]"
check "scan enable on SE" [expr {![llength $loose]}] [lrange $loose 0 4]

# scan chains
# A chain is traced from its scan_out port back through buffers and inverters, from QN to SI, to its scan_in port.
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

set chains {}
set broken {}
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
    lassign [driver_through_buffers [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind driver
    if {$kind ne "pin" || ![regexp {^SDF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set length 0
    set seen [dict create]
    while {$kind eq "pin"} {
        set flop [$driver getInst]
        if {[[$driver getMTerm] getName] ne "QN" || [dict exists $seen [$flop getName]]} {
            lappend broken "chain $chain at [$flop getName]"
            break
        }
        dict set seen [$flop getName] 1
        incr length
        lassign [driver_through_buffers [[$flop findITerm SI] getNet]] kind driver
    }
    if {$kind eq "port" && $driver ne "scan_in\[$chain\]"} {
        lappend broken "chain $chain ends at $driver"
    }
    lappend chains "$chain:$length"
    incr on_chain $length
}
if {[llength $chains]} {
    check "eight chains" [expr {[llength $chains] == 8 && ![llength $broken]}] "$chains $broken"
    check "every scan flop on a chain" [expr {$on_chain == $scan_count}] "$on_chain of $scan_count"
} else {
    puts [format "info  %-28s %s" "scan chains" "not stitched yet"]
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
