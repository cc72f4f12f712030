# Incremental route of the ECO, second session: the new wires judged against their neighbours.
#
# The first session (flow/eco_route.tcl) routes the nets that the edits left without a wire around every kept wire
# held as a fixed special shape. The router does not judge end-of-line keep-out, end-of-line spacing, corner spacing
# and some spacing rules between its own wires and fixed special shapes (run route_07: 23 such violations between
# new and kept wires, where the router had counted none). Here each kept net with a shape within the reach of those
# rules (0.1 um; the largest in the technology LEF is 0.048 um) of a new wire, on the same metal layer, is the
# router's own again, with its wire and with guides drawn from that wire and its pins, and so are the new nets; the
# rest stay fixed. Since every net that it owns has a wire, the router's incremental passes route nothing, its
# checker then judges the new wires against their neighbours by every rule, and its repair passes move a wire only
# where a rule is broken. This session must be the first route of its process: the router computes access points
# only for pins of nets that it owns at its first call, and a later call that owns more nets stops on DRT-0218.
source $env(PSE_ROOT)/flow/setup.tcl
set eco_dir $env(PSE_ECO_DIR)
source $env(PSE_ROOT)/flow/eco_compare.tcl
source $env(PSE_ROOT)/flow/eco_shapes.tcl
eco_read_copy $eco_dir/first.def
set first [eco_read_edited $env(PSE_NEIGHBOURS_IN)]
set block [ord::get_db_block]
set reach [expr {int(0.1 * [$block getDbUnitsPerMicron])}]
set bin [expr {4 * [$block getDbUnitsPerMicron]}]

# the new nets of the first session
set fresh [dict create]
set channel [open $eco_dir/first.nets]
foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 96 "new net $name is missing or has no wire in the first session's block"
    }
    dict set fresh $net [lsort [eco_metal_shapes [$net getWire]]]
}
close $channel

# neighbours within reach of the new wires stay the router's own; every other kept wire is held fixed
array set new_bins {}
dict for {net shapes} $fresh {
    eco_bin_shapes new_bins $shapes $reach $bin
}
set neighbours [dict create]
set kept [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $fresh $net]} {
        continue
    }
    set shapes [eco_metal_shapes [$net getWire]]
    if {[eco_bin_hit new_bins $shapes $bin]} {
        dict set neighbours $net [lsort $shapes]
    } else {
        dict set kept $net [eco_fix_wire $net]
    }
}
puts "ECO neighbours: [dict size $fresh] new nets, [dict size $neighbours] kept nets within reach stay the\
    router's own, [dict size $kept] kept wires fixed"

# guides from the wires of every net that the router owns, on the first session's routing grid
set grid [$first getGCellGrid]
if {$grid eq "NULL"} {
    utl::error FLW 94 "the first session's block has no routing grid"
}
set die [$block getDieArea]
set guides 0
foreach {net shapes} [concat [dict get $fresh] [dict get $neighbours]] {
    $net clearGuides
    incr guides [eco_guides_from_wire $net $shapes [$grid getGridX] [$grid getGridY] [$die xMax] [$die yMax] \
        [[[ord::get_db_tech] findLayer M7] getRoutingLevel]]
}
puts "ECO neighbours: $guides guides drawn from the wires"

if {[dict size $fresh]} {
    set report [file rootname $env(PSE_ROUTE_OUT)]_drc.rpt
    detailed_route -output_drc $report -or_seed 42 -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1
    set channel [open $report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations} {
        utl::error FLW 37 "the ECO's second route left $violations violations"
    }
}

# what the router moved, and what it did not judge
# A moved shape that comes within reach of a fixed one was not judged by the router against it; such fixed nets
# are counted here and left to sign-off's routing check, which judges every wire.
set moved_shapes {}
set moved [dict create]
dict for {net original} [dict merge $fresh $neighbours] {
    set before [dict create]
    foreach shape $original {
        dict set before $shape 1
    }
    foreach shape [eco_metal_shapes [$net getWire]] {
        if {![dict exists $before $shape]} {
            lappend moved_shapes $shape
            dict set moved $net 1
        }
    }
}
array set moved_bins {}
eco_bin_shapes moved_bins $moved_shapes $reach $bin
set near 0
dict for {net wire} $kept {
    if {[eco_bin_hit moved_bins [eco_special_shapes $net] $bin]} {
        incr near
    }
}
puts "ECO neighbours: the router moved [dict size $moved] wires ([llength $moved_shapes] shapes); $near fixed nets\
    lie within reach of a moved shape"

# kept wires back in place
dict for {net wire} $kept {
    eco_release_wire $net $wire
}
# The platform has no antenna diode, so a violation here stops the stage.
check_antennas -report_file [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt
if {[file size [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt]} {
    utl::error FLW 39 "the ECO's second route left antenna violations"
}

# The routed copy must be the first session's block, with only the new and neighbouring wires changed.
eco_restore_status $block $first
eco_compare $block $first [lmap net [concat [dict keys $fresh] [dict keys $neighbours]] {$net getName}]

# the moved wires into the first session's database
set copied 0
foreach net [dict keys $moved] {
    set routed [$net getWire]
    set old [$first findNet [$net getName]]
    odb::dbWire_destroy [$old getWire]
    set wire [odb::dbWire_create $old]
    $wire append $routed
    if {[eco_wire_shapes $wire] ne [eco_wire_shapes $routed]} {
        utl::error FLW 40 "net [$net getName]: its wire changed while it was copied"
    }
    incr copied
}
odb::write_db [$first getDataBase] $env(PSE_ROUTE_OUT)
puts "ECO neighbours: $copied moved wires copied, written to $env(PSE_ROUTE_OUT)"
