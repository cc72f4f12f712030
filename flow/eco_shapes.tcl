# The ECO route's copy of a block, shapes of wires by layer, routing guides drawn from a wire, and kept wires held as
# fixed shapes. Sourced by the ECO's route and repair route (flow/eco_route.tcl, flow/eco_repair.tcl).

# A copy of a block from DEF, for the router. Routed on an .odb that holds the first route's access points, the
# router converged and then crashed while it wrote pin access back beside them (signal 11 in
# dbITerm::setAccessPoint, run eco_01); a database read from DEF holds none. The copy is flat, without the netlist's
# module instances, so the sessions copy wires from it into the .odb and never write it.
proc eco_read_copy {def} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_def $def
}

# a via's box on its two metal layers
proc eco_via_shapes {via coords} {
    return [list [list [[$via getBottomLayer] getName] {*}$coords] [list [[$via getTopLayer] getName] {*}$coords]]
}

# A wire's shapes as {layer xmin ymin xmax ymax}; a via counts as its box on both of its metal layers.
proc eco_metal_shapes {wire} {
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set shapes {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $item]} {
            set shape [$item cget -shape]
            set box [$shape getBox]
            set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lappend shapes {*}[eco_via_shapes [expr {$via eq "NULL" ? [$shape getVia] : $via}] $coords]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] {*}$coords]
            }
        }
    }
    return $shapes
}

# the grid lines that enclose [low, high), from a sorted list of lines; the last cell ends at the limit
proc eco_snap {lines low high limit} {
    set i [lsearch -bisect -integer $lines $low]
    set j [lsearch -bisect -integer $lines [expr {max($low, $high - 1)}]]
    set first [expr {$i < 0 ? 0 : [lindex $lines $i]}]
    set last [expr {$j + 1 < [llength $lines] ? [lindex $lines [expr {$j + 1}]] : $limit}]
    return [list $first $last]
}

# Guides for a net that the router is to take as its own with its wire: every cell of the routing grid that a shape
# of the wire or of a pin touches, on the shape's layer (the router looks for a pin's access points in the guides of
# their own layer), held to the top routing layer $top_level (a shape above it gave a guide that the router refused,
# DRT-0155, trial eco_04). Each guide also goes on the next layer up, or down from the top layer, because the router
# requires every piece of a guide to meet a guide of a neighbouring layer or a pin. The grid is given as the lines
# of its cells and the die's upper corner.
proc eco_guides_from_wire {net shapes grid_x grid_y x_limit y_limit top_level} {
    set tech [ord::get_db_tech]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set layers [dict create]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    dict set layers [$layer getName] 1
                }
            }
        }
        foreach layer [dict keys $layers] {
            lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pbox [$bpin getBoxes] {
                lappend shapes [list [[$pbox getTechLayer] getName] [$pbox xMin] [$pbox yMin] [$pbox xMax] [$pbox yMax]]
            }
        }
    }
    set boxes [dict create]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        set level [expr {min([[$tech findLayer $layer] getRoutingLevel], $top_level)}]
        set snapped [concat [eco_snap $grid_x $x1 $x2 $x_limit] [eco_snap $grid_y $y1 $y2 $y_limit]]
        dict set boxes [list $level {*}$snapped] 1
        dict set boxes [list [expr {$level < $top_level ? $level + 1 : $level - 1}] {*}$snapped] 1
    }
    foreach key [dict keys $boxes] {
        lassign $key level x1 x2 y1 y2
        set layer [$tech findRoutingLayer $level]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    return [dict size $boxes]
}

# Holds a net's wire as fixed: copies it into special wiring, detaches it and drops the net's guides, so that the
# router sees it as a fixed shape and leaves it alone. Returns the detached wire, which eco_release_wire puts back.
# Odd widths are rounded up by one unit, because the router reads special wiring as centre lines.
proc eco_fix_wire {net} {
    set wire [$net getWire]
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set copy [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$item cget -point]
                odb::dbSBox_create $copy $via [$point getX] [$point getY] COREWIRE
                continue
            }
            set box [$shape getBox]
            set layer [$shape getTechLayer]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
            if {$x2 - $x1 > $y2 - $y1 || ($x2 - $x1 == $y2 - $y1 && [$layer getDirection] eq "HORIZONTAL")} {
                set y2 [expr {$y2 + ($y2 - $y1) % 2}]
                odb::dbSBox_create $copy $layer $x1 $y1 $x2 $y2 COREWIRE $odb::dbSBox_HORIZONTAL
            } else {
                set x2 [expr {$x2 + ($x2 - $x1) % 2}]
                odb::dbSBox_create $copy $layer $x1 $y1 $x2 $y2 COREWIRE $odb::dbSBox_VERTICAL
            }
        }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    return $wire
}

# Puts back a wire that eco_fix_wire held; the router must not have routed the net meanwhile.
proc eco_release_wire {net wire} {
    foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 34 "net [$net getName] was routed although its wire was kept"
    }
    $wire attach $net
}
