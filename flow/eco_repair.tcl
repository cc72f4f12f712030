# Repair route of the ECO: for each marker of the windowed check (flow/eco_check.tcl), the changed net that it
# names (of several, the one with the fewest pins) loses its wire and is routed again inside guides drawn from that
# wire, with a routing obstruction on the marker's box and layer so that the new wire leaves the spot; a net with a
# wire above the top routing layer is routed again the same way without an obstruction; a marker left by an
# earlier pass has all its nets routed again (below). Every other wire stays, held
# as a fixed shape. In trial eco_04 this cleared the 7 markers that sign-off's routing check had reported, in under
# 2 minutes and 9 GB. The router works on the DEF copy that the check wrote, as in the ECO route
# (flow/eco_route.tcl), and the new wires are copied into the database, which is what the stage writes.
source $env(PSE_ROOT)/flow/setup.tcl
source $env(PSE_ROOT)/flow/eco_compare.tcl
source $env(PSE_ROOT)/flow/eco_shapes.tcl
eco_read_copy $env(PSE_REPAIR_DEF)
set source_block [eco_read_edited $env(PSE_REPAIR_IN)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_level [[$tech findLayer M7] getRoutingLevel]

# nets to route again and the obstructions
# A marker that an earlier pass's check had reported for the same nets, on the same layer and by the same rule,
# within a micron, has outlived a repair with an obstruction: in run eco_05's first pass the changed net kept a shape
# inside the obstruction (its pin's access), and the router ended with 3 violations against it. In run route_11 such
# markers came back a few tens of nm from where they were, by the same pair of nets. Such a marker has every net
# that it names routed again, without an obstruction, so that the router judges the pair between two of its own
# wires.
proc marker_key {line} {
    lassign $line candidates others layer x1 y1 x2 y2 rule
    return [list [lsort [concat $candidates $others]] $layer $rule]
}
proc marker_repeated {previous line} {
    set key [marker_key $line]
    if {![dict exists $previous $key]} {
        return 0
    }
    lassign $line candidates others layer x1 y1 x2 y2 rule
    foreach place [dict get $previous $key] {
        lassign $place px1 py1 px2 py2
        if {abs($px1 - $x1) <= 1.0 && abs($py1 - $y1) <= 1.0 && abs($px2 - $x2) <= 1.0 && abs($py2 - $y2) <= 1.0} {
            return 1
        }
    }
    return 0
}
# Markers of every earlier pass count, because one that a repair cleared with an obstruction can come back two
# passes later (route_11's trial passes 5 to 7).
set previous [dict create]
if {[info exists env(PSE_REPAIR_PREVIOUS)]} {
    foreach path $env(PSE_REPAIR_PREVIOUS) {
        set channel [open $path]
        foreach line [split [string trim [read $channel]] "\n"] {
            if {[llength $line] != 8} {
                utl::error FLW 105 "previous marker line does not parse: $line"
            }
            dict lappend previous [marker_key $line] [lrange $line 3 6]
        }
        close $channel
    }
}
set reroute [dict create]
set blockages {}
set channel [open $env(PSE_REPAIR_MARKERS)]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {![llength $lines]} {
    utl::error FLW 103 "no marker to repair in $env(PSE_REPAIR_MARKERS)"
}
set again 0
foreach line $lines {
    if {[llength $line] != 8} {
        utl::error FLW 104 "marker line does not parse: $line"
    }
    lassign $line candidates others layer x1 y1 x2 y2 rule
    set nets {}
    foreach name [concat $candidates $others] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            utl::error FLW 97 "net $name of a marker is missing or has no wire"
        }
        lappend nets $net
    }
    if {$rule ne "above" && [marker_repeated $previous $line]} {
        foreach net $nets {
            dict set reroute $net 1
        }
        incr again
        continue
    }
    set best NULL
    foreach net [lrange $nets 0 [expr {[llength $candidates] - 1}]] {
        if {$best eq "NULL" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
            set best $net
        }
    }
    dict set reroute $best 1
    if {$rule ne "above"} {
        lappend blockages [list $layer [expr {int(round($x1 * $dbu))}] [expr {int(round($y1 * $dbu))}] \
            [expr {int(round($x2 * $dbu))}] [expr {int(round($y2 * $dbu))}]]
    }
}
puts "ECO repair: [llength $lines] markers, $again of them left by an earlier pass"

# guides from the removed wires, on the routing grid of the database; the rest held fixed
set grid [$source_block getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 94 "the database has no routing grid"
}
set die [$block getDieArea]
set kept [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {[dict exists $reroute $net]} {
        set shapes [eco_metal_shapes [$net getWire]]
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        eco_guides_from_wire $net $shapes [$grid getGridX] [$grid getGridY] [$die xMax] [$die yMax] $top_level
        puts "ECO repair: [$net getName] ([llength [$net getITerms]] pins) is routed again"
        continue
    }
    dict set kept $net [eco_fix_wire $net]
}
set obstructions {}
foreach b $blockages {
    lassign $b layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
}
puts "ECO repair: [dict size $reroute] nets to route, [llength $obstructions] obstructions"
set_routing_layers -signal M2-M7 -clock M4-M7
set report [file rootname $env(PSE_ROUTE_OUT)]_drc.rpt
detailed_route -output_drc $report -or_seed 42 -droute_end_iter 64 -verbose 1
foreach o $obstructions {
    odb::dbObstruction_destroy $o
}
dict for {net wire} $kept {
    eco_release_wire $net $wire
}
# The router's own count is logged; the windowed check that follows judges the result.
set channel [open $report]
puts "ECO repair: the router reports [regexp -all -line {^violation type} [read $channel]] violations"
close $channel
check_antennas -report_file [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt
if {[file size [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt]} {
    utl::error FLW 39 "the ECO's repair route left antenna violations"
}

# The routed copy must be the database's block with only the listed nets' wires changed.
eco_restore_status $block $source_block
eco_compare $block $source_block [lmap net [dict keys $reroute] {$net getName}]

set copied 0
dict for {net one} $reroute {
    set routed [$net getWire]
    if {$routed eq "NULL"} {
        utl::error FLW 36 "net [$net getName] has no wire after the repair route"
    }
    set old [$source_block findNet [$net getName]]
    odb::dbWire_destroy [$old getWire]
    set wire [odb::dbWire_create $old]
    $wire append $routed
    if {[eco_wire_shapes $wire] ne [eco_wire_shapes $routed]} {
        utl::error FLW 40 "net [$net getName]: its wire changed while it was copied"
    }
    incr copied
}
odb::write_db [$source_block getDataBase] $env(PSE_ROUTE_OUT)
puts "ECO repair: $copied wires copied, written to $env(PSE_ROUTE_OUT)"
