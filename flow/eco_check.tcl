# Rule check of the ECO's wires, in windows: the router's checker on every tile of the block that a wire of a net
# changed or added by the ECO touches (against the routed database before the ECO), and a check that no such wire
# lies above the top routing layer. The router judges its new wires against kept wires held as fixed shapes by
# fewer rules than sign-off does (corner spacing, end-of-line rules; runs route_07 and route_08), so its own count
# inside the route is no proof, and a checker run on the whole block takes 41 GB and reports about 1,300 markers
# that sign-off does not (run route_07). In windows around the changed wires it found exactly sign-off's
# violations (trial eco_04).
#
# Written: the markers that name a changed net and a second source (another net or a cell), one line each as
#   {changed nets} {other routed signal nets} layer x1 y1 x2 y2 rule
# and for each changed net with a wire above the top routing layer a line {net} {} - - - - - above; a DEF copy of
# the block for the repair route when there is any line. The repair route (flow/eco_repair.tcl) reads both.
source $env(PSE_ROOT)/flow/setup.tcl
source $env(PSE_ROOT)/flow/eco_compare.tcl
source $env(PSE_ROOT)/flow/eco_shapes.tcl
set check_in $env(PSE_CHECK_IN)
set out $env(PSE_CHECK_OUT)
set top_layer M7
# tiles of 40 um, each grown by 2 um so that a marker on a tile's edge is seen whole from one side
set tile_um 40
set grow_um 2

read_db $check_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set before [odb::dbDatabase_create]
odb::read_db $before $env(PSE_CHECK_BEFORE)
if {[$before getChip] eq "NULL"} {
    utl::error FLW 100 "no block in $env(PSE_CHECK_BEFORE)"
}
set before [[$before getChip] getBlock]

# nets whose wire is new or differs shape for shape from the one before the ECO, by name without escapes (as the
# checker's reports give them)
set changed [dict create]
set same 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set old [$before findNet [$net getName]]
    if {$old eq "NULL" || [$old getWire] eq "NULL"
            || [eco_wire_shapes [$old getWire]] ne [eco_wire_shapes [$net getWire]]} {
        dict set changed [string map {\\ {}} [$net getName]] [$net getName]
    } else {
        incr same
    }
}
puts "ECO check: [dict size $changed] nets with new or changed wires, $same unchanged"
if {![dict size $changed]} {
    utl::error FLW 101 "no changed wire against the database before the ECO: wrong input"
}

# tiles that the changed wires touch, and wires above the top routing layer
set tile [expr {$tile_um * $dbu}]
set grow [expr {$grow_um * $dbu}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
array set tiles {}
set above {}
dict for {plain name} $changed {
    set high 0
    foreach shape [eco_metal_shapes [[$block findNet $name] getWire]] {
        lassign $shape layer x1 y1 x2 y2
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            set high 1
        }
        for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
            for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
                set tiles($tx,$ty) 1
            }
        }
    }
    if {$high} {
        lappend above $name
    }
}

# the router's checker on each tile
set die [$block getDieArea]
set reports [file rootname $out]_tiles
file delete -force $reports
file mkdir $reports
set start [clock seconds]
foreach key [lsort -dictionary [array names tiles]] {
    lassign [split $key ,] tx ty
    set x1 [expr {max([$die xMin], $tx * $tile - $grow)}]
    set y1 [expr {max([$die yMin], $ty * $tile - $grow)}]
    set x2 [expr {min([$die xMax], ($tx + 1) * $tile + $grow)}]
    set y2 [expr {min([$die yMax], ($ty + 1) * $tile + $grow)}]
    drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $reports/tile_${tx}_${ty}.rpt
}
puts "ECO check: [array size tiles] tiles checked in [expr {[clock seconds] - $start}] s"

# Markers from the reports. A marker whose sources are one net alone (end-of-line or spacing within a net) is not
# a violation that sign-off reports (trial eco_04: 11 such markers on changed nets, sign-off's routing and drc
# checks passed); a marker between a changed net and another net or a cell is kept. Every line of a report must
# parse.
set markers [dict create]
set single 0
set unjudged 0
foreach report [lsort [glob -nocomplain $reports/tile_*.rpt]] {
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^violation type: (.+)$} $line -> rule]
                || ![regexp {^\s*srcs:(.*)$} [lindex $lines [incr i]] -> sources]
                || ![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$} \
                    [lindex $lines [incr i]] -> x1 y1 x2 y2 layer]} {
            utl::error FLW 102 "[file tail $report]: line [expr {$i + 1}] does not parse: [lindex $lines $i]"
        }
        set names [dict create]
        set candidates {}
        set others {}
        foreach source $sources {
            dict set names $source 1
            if {[regexp {^net:(.+)$} $source -> name]} {
                set name [string map {\\ {}} $name]
                if {[dict exists $changed $name]} {
                    lappend candidates [dict get $changed $name]
                } else {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                        lappend others [$net getName]
                    }
                }
            }
        }
        if {![llength $candidates]} {
            incr unjudged
            continue
        }
        if {[dict size $names] < 2} {
            incr single
            continue
        }
        dict set markers [list [lsort -unique $candidates] [lsort -unique $others] $layer $x1 $y1 $x2 $y2 \
            [string map {" " _} $rule]] 1
    }
}
puts "ECO check: [dict size $markers] markers between a changed net and another source, $single markers within\
    one changed net, $unjudged markers on unchanged nets only (not judged here)"

set channel [open $out w]
foreach marker [dict keys $markers] {
    puts $channel $marker
    puts "ECO check: marker $marker"
}
foreach name $above {
    puts $channel [list [list $name] {} - - - - - above]
    puts "ECO check: net $name has a wire above $top_layer"
}
close $channel
if {[dict size $markers] || [llength $above]} {
    write_def [file rootname $out].def
}
puts "ECO check: [expr {[dict size $markers] + [llength $above]}] lines written to $out"
