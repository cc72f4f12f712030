foreach name {PSE_PINS_DB PSE_PINS_RST} {
    if {![info exists env($name)] || $env($name) eq ""} {
        utl::error FLW 80 "$name is not set"
    }
}
read_db $env(PSE_PINS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set notch ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set notch $box
    }
}
if {$notch eq ""} {
    utl::error FLW 81 "the database has no M1 obstruction over the notch"
}
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# signal pins, grouped by bus
# A pin's edge follows from where its shape touches the outline, not from its name.
set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
        utl::error FLW 82 "$name has more than one shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMax] == [$notch xMin] && [$box yMin] >= [$notch yMin]} {
        set edge notch
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        utl::error FLW 83 "$name lies on no edge that the integration notes name"
    }
    dict lappend groups [list $edge $layer $base [string tolower [$bterm getIoType]]] $position
}

set rows {}
dict for {key positions} $groups {
    lassign $key edge layer base direction
    set positions [lsort -integer $positions]
    set count [llength $positions]
    set name $base
    if {$count > 1} {
        set name "$base\[[expr {$count - 1}]:0\]"
    }
    lappend rows [list $edge [lindex $positions 0] $name $direction $layer $count [um [lindex $positions 0]] \
        [um [lindex $positions end]]]
}
proc by_edge {a b} {
    set order {west 0 south 1 notch 2}
    set edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
    if {$edge != 0} {
        return $edge
    }
    return [expr {[lindex $a 1] - [lindex $b 1]}]
}
set rows [lsort -command by_edge $rows]

set names {west "west" south "south" notch "notch, east-facing"}
set table {}
lappend table [list edge pins direction layer count "from (um)" "to (um)"]
foreach row $rows {
    lassign $row edge - name direction layer count from to
    lappend table [list [dict get $names $edge] "``$name``" $direction $layer $count $from $to]
}

# supply pins
set supplies {}
lappend supplies [list net layer straps "width (um)" "first x (um)" "pitch (um)" "last x (um)" "straps by y span (um)"]
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        utl::error FLW 84 "the database has no $net pin"
    }
    set straps {}
    set widths {}
    set layers {}
    set spans {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend straps [$box xMin]
            lappend widths [expr {[$box xMax] - [$box xMin]}]
            lappend layers [[$box getTechLayer] getName]
            dict incr spans "[um [$box yMin]] to [um [$box yMax]]"
        }
    }
    set straps [lsort -integer $straps]
    set pitches [lsort -unique -integer [lmap a [lrange $straps 0 end-1] b [lrange $straps 1 end] {expr {$b - $a}}]]
    if {[llength [lsort -unique $layers]] != 1 || [llength [lsort -unique $widths]] != 1 || [llength $pitches] != 1} {
        utl::error FLW 85 "$net pins are not straps of one layer, width and pitch"
    }
    set lengths [join [lmap {span count} $spans {string cat "$count from $span"}] ", "]
    lappend supplies [list $net [lindex $layers 0] [llength $straps] [um [lindex $widths 0]] \
        [um [lindex $straps 0]] [um [lindex $pitches 0]] [um [lindex $straps end]] $lengths]
}

proc grid_table {rows} {
    set widths {}
    foreach row $rows {
        set index 0
        foreach cell $row {
            set length [string length $cell]
            if {[llength $widths] <= $index} {
                lappend widths $length
            } elseif {$length > [lindex $widths $index]} {
                lset widths $index $length
            }
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap cell $row width $widths {format "%-*s" $width $cell}] "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

set database [file join [file tail [file dirname $env(PSE_PINS_DB)]] [file tail $env(PSE_PINS_DB)]]
set channel [open $env(PSE_PINS_RST) w]
puts $channel ".. Generated by flow/pin_table.tcl (make pin-table) from $database. Do not edit.\n"
puts $channel "Signal pins, by edge and position along it (from the south-west end):\n"
puts $channel [grid_table $table]
puts $channel "\nSupply pins, vertical straps with x at their west side:\n"
puts $channel [grid_table $supplies]
close $channel
puts "pin table: [llength $rows] groups of signal pins, written to $env(PSE_PINS_RST)"
