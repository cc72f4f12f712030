if {![info exists env(PSE_WIRE_DB)] || ![file readable $env(PSE_WIRE_DB)]} {
    utl::error FLW 90 "PSE_WIRE_DB is not set or cannot be read"
}
read_db $env(PSE_WIRE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# corner region
# The region is a square whose north-east corner is where the two memory rows meet at the notch: the west face of
# the row south of the notch and the south face of the row west of it. Rent's rule is fitted on squares of growing
# side from that corner, and the demand is taken across the boundary of the square of side 60 um.
set notch ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set notch $box
    }
}
if {$notch eq ""} {
    utl::error FLW 91 "the database has no M1 obstruction over the notch"
}
set corner_x ""
set corner_y ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= [$notch yMin]} {
        set corner_x [expr {$corner_x eq "" ? [$box xMin] : min($corner_x, [$box xMin])}]
    } else {
        set corner_y [expr {$corner_y eq "" ? [$box yMin] : min($corner_y, [$box yMin])}]
    }
}
if {$corner_x eq "" || $corner_y eq ""} {
    utl::error FLW 92 "no memory row south or west of the notch"
}
set side [expr {round(60.0 * $dbu)}]
set sides {}
foreach microns {5 7.5 10 15 20 25 30 40 50 60 70 80 90 100 110} {
    lappend sides [expr {round($microns * $dbu)}]
}
set limit [expr {min($corner_x - [[$block getCoreArea] xMin], $corner_y - [[$block getCoreArea] yMin])}]
if {[lindex $sides end] > $limit} {
    utl::error FLW 93 "the largest square leaves the core"
}

# distance of a point from the corner in the squares' own measure: a point lies in the square of side s when its
# distance is at most s
proc reach {x y} {
    if {$x > $::corner_x || $y > $::corner_y} {
        return 1e12
    }
    return [expr {max($::corner_x - $x, $::corner_y - $y)}]
}

# The squares west and south of the region, for the cut across one boundary line at a time
set region_box [list [expr {$corner_x - $side}] [expr {$corner_y - $side}] $corner_x $corner_y]
set neighbours [dict create \
    west [list [expr {$corner_x - 2 * $side}] [expr {$corner_y - $side}] [expr {$corner_x - $side}] $corner_y] \
    south [list [expr {$corner_x - $side}] [expr {$corner_y - 2 * $side}] $corner_x [expr {$corner_y - $side}]]]
proc where {x y} {
    set found {}
    foreach {name box} [concat [list region $::region_box] $::neighbours] {
        lassign $box xl yl xh yh
        if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
            lappend found $name
        }
    }
    return $found
}

# cells and their nets
# Taps, fillers and decaps have no signal pin and are left out. A memory counts by its pins, each at its own place,
# so the squares, which never reach a memory, see every memory pin as outside.
set cells {}
set counts [dict create region 0 west 0 south 0]
set lanes_in 0
set lanes_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
            [string match DECAP* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set distance [reach [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend cells $distance
    foreach name [where [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] {
        dict incr counts $name
    }
    if {[string match g_lane* [$inst getName]]} {
        incr lanes_total
        if {$distance <= $side} {
            incr lanes_in
        }
    }
}
set spans {}
set shared [dict create west 0 south 0]
set pins 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set near 1e12
    set far -1
    set places {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [reach $x $y]
        set near [expr {min($near, $distance)}]
        set far [expr {max($far, $distance)}]
        lappend places {*}[where $x $y]
        incr pins
    }
    if {$far >= 0} {
        lappend spans [list $near $far]
    }
    foreach name {west south} {
        if {"region" in $places && $name in $places} {
            dict incr shared $name
        }
    }
}
set total_cells [llength $cells]
puts [format "WIRE database %s" $env(PSE_WIRE_DB)]
puts [format "WIRE corner %.3f %.3f um, %d cells, %d nets, %.2f pins per cell" [um $corner_x] [um $corner_y] \
    $total_cells [llength $spans] [expr {double($pins) / $total_cells}]]

# terminals of each square
proc region {size} {
    set count 0
    foreach distance $::cells {
        if {$distance <= $size} {
            incr count
        }
    }
    set cut 0
    foreach span $::spans {
        lassign $span near far
        if {$near <= $size && $far > $size} {
            incr cut
        }
    }
    return [list $count $cut]
}
set xs {}
set ys {}
foreach size $sides {
    lassign [region $size] count cut
    puts [format "WIRE square %6.1f um  cells %6d  terminals %6d" [um $size] $count $cut]
    lappend xs [expr {log($count)}]
    lappend ys [expr {log($cut)}]
}

# Rent's rule T = k C^p by least squares on the logarithms
set n [llength $xs]
set mean_x [expr {[tcl::mathop::+ {*}$xs] / $n}]
set mean_y [expr {[tcl::mathop::+ {*}$ys] / $n}]
set sxx 0.0
set sxy 0.0
set syy 0.0
foreach x $xs y $ys {
    set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
    set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
    set syy [expr {$syy + ($y - $mean_y) ** 2}]
}
set p [expr {$sxy / $sxx}]
set k [expr {exp($mean_y - $p * $mean_x)}]
set r2 [expr {$sxy * $sxy / ($sxx * $syy)}]
puts [format "WIRE rent k %.3f p %.3f r2 %.4f from %d squares of %.1f to %.1f um" $k $p $r2 $n \
    [um [lindex $sides 0]] [um [lindex $sides end]]]

# cut-net estimate across the boundary of the region
# The block is split into the region (C1) and the rest (C2), and the nets cut between them are (T1 + T2 - T0) / 2
# with each T from Rent's rule. The same formula gives the nets between the region and each neighbour square, whose
# union is C0, for the boundary line that they share.
proc rent {cells} {
    return [expr {$::k * double($cells) ** $::p}]
}
proc cut {c1 c2} {
    return [expr {([rent $c1] + [rent $c2] - [rent [expr {$c1 + $c2}]]) / 2.0}]
}
lassign [region $side] inside placed_cut
set outside [expr {$total_cells - $inside}]
set estimate [cut $inside $outside]
puts [format "WIRE region %.1f um square, west %.3f south %.3f east %.3f north %.3f um" [um $side] \
    [um [expr {$corner_x - $side}]] [um [expr {$corner_y - $side}]] [um $corner_x] [um $corner_y]]
puts [format "WIRE region cells %d of %d, lane cells %d of %d" $inside $total_cells $lanes_in $lanes_total]
puts [format "WIRE estimate T0 %.0f T1 %.0f T2 %.0f cut %.0f nets" [rent $total_cells] [rent $inside] \
    [rent $outside] $estimate]
puts [format "WIRE placed nets with pins on both sides %d" $placed_cut]
foreach name {west south} {
    set neighbour_estimate($name) [cut [dict get $counts region] [dict get $counts $name]]
    puts [format "WIRE neighbour %-5s cells %d and %d, estimate %.0f nets, placed nets shared %d" $name \
        [dict get $counts region] [dict get $counts $name] $neighbour_estimate($name) [dict get $shared $name]]
}

# global route across the boundary
# A guide crosses a vertical boundary line when it is on a horizontal layer and spans the line, and likewise for a
# horizontal line.
set west [expr {$corner_x - $side}]
set south [expr {$corner_y - $side}]
set lines [list \
    west  VERTICAL   $west     $south $corner_y \
    east  VERTICAL   $corner_x $south $corner_y \
    south HORIZONTAL $south    $west  $corner_x \
    north HORIZONTAL $corner_y $west  $corner_x]
set crossings [dict create]
set crossing_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        set direction [$layer getDirection]
        foreach {name line at from to} $lines {
            if {$direction eq "HORIZONTAL" && $line eq "VERTICAL"} {
                lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
            } elseif {$direction eq "VERTICAL" && $line eq "HORIZONTAL"} {
                lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
            } else {
                continue
            }
            if {$low < $at && $high > $at && $end > $from && $start < $to} {
                dict incr crossings "$name [$layer getName]"
                dict set crossing_nets [$net getId] 1
            }
        }
    }
}

# capacity: routing tracks across each line on the layers that run across it
set total 0
set total_tracks 0
foreach {name line at from to} $lines {
    set used 0
    set tracks 0
    set parts {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getName] ni {M2 M3 M4 M5 M6 M7}} {
            continue
        }
        if {[$layer getDirection] eq $line} {
            continue
        }
        set count 0
        if {[dict exists $crossings "$name [$layer getName]"]} {
            set count [dict get $crossings "$name [$layer getName]"]
        }
        set layer_tracks [expr {int(($to - $from) / [$layer getPitch])}]
        incr used $count
        incr tracks $layer_tracks
        lappend parts "[$layer getName] $count/$layer_tracks"
    }
    incr total $used
    incr total_tracks $tracks
    set line_used($name) $used
    puts [format "WIRE boundary %-5s %5.1f um  guides %5d of %6d tracks (%4.1f%%)  %s" $name [um [expr {$to - $from}]] \
        $used $tracks [expr {100.0 * $used / $tracks}] [join $parts {, }]]
}
puts [format "WIRE global route crossings %d by %d nets, %d tracks (%.1f%%)" $total [dict size $crossing_nets] \
    $total_tracks [expr {100.0 * $total / $total_tracks}]]
puts [format "WIRE ratio crossings to estimate %.2f, placed cut to estimate %.2f" [expr {double($total) / $estimate}] \
    [expr {double($placed_cut) / $estimate}]]
foreach name {west south} {
    puts [format "WIRE ratio %s line crossings to neighbour estimate %.2f" $name \
        [expr {double($line_used($name)) / $neighbour_estimate($name)}]]
}
