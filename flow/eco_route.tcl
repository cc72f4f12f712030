# Incremental route of the ECO: only the nets that the edits left without a wire are routed; every other wire stays.
source $env(PSE_ROOT)/flow/setup.tcl
set eco_dir $env(PSE_ECO_DIR)

# The router works on a copy of the edited block read from DEF, with the ECO's guides beside it, and its new wires
# are then copied into the edited database, which is what the stage writes. Routed on the edited .odb itself, the
# router converged and then crashed while it wrote pin access back beside the access points of the first route
# (signal 11 in dbITerm::setAccessPoint, run eco_01); a database read from DEF holds no access points. The DEF
# copy is flat, without the netlist's module instances, so it is not written.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $eco_dir/edited.def
read_guides $eco_dir/edited.guide
set_routing_layers -signal M2-M7 -clock M4-M7
source $env(PSE_ROOT)/flow/eco_compare.tcl
set edited [eco_read_edited $eco_dir/edited.odb]

# kept wires as fixed shapes
# A router that takes the kept wires as its own carries them into every worker of its first pass, which held more
# than 46 GB on this block, and flags the vias that reach a scan flop's SE bar off its access points (DRT-1231,
# run eco_01). Each kept wire is therefore detached and copied into special wiring, and its guides dropped, so the
# router sees it as a fixed shape and routes only the nets without a wire. Odd widths are rounded up by one unit,
# because the router reads special wiring as centre lines.
set block [ord::get_db_block]
set kept [dict create]
set unrouted 0
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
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
    dict set kept $net $wire
}
puts "ECO route: [dict size $kept] nets keep their wires, $unrouted nets to route"

# A round that changed nothing has nothing to route; the copy is still compared and the edited block written.
if {$unrouted} {
    detailed_route -output_drc [file rootname $env(PSE_ROUTE_OUT)]_drc.rpt \
        -or_seed 42 -droute_end_iter 64 \
        -drc_report_iter_step 5 -verbose 1
}

# kept wires back in place
dict for {net wire} $kept {
    foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 34 "net [$net getName] was routed although its wire was kept"
    }
    $wire attach $net
}
if {$unrouted} {
    set channel [open [file rootname $env(PSE_ROUTE_OUT)]_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    if {$violations} {
        utl::error FLW 37 "the ECO route left $violations violations"
    }
}
# The platform has no antenna diode, so a violation here stops the stage.
check_antennas -report_file [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt
if {[file size [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt]} {
    utl::error FLW 39 "the ECO route left antenna violations"
}

# The routed copy must be the edited block, with the kept wires unchanged.
eco_restore_status $block $edited
eco_compare $block $edited

# new wires into the edited database
set copied 0
foreach net [$edited getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
        continue
    }
    set routed [[$block findNet [$net getName]] getWire]
    if {$routed eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            utl::error FLW 36 "net [$net getName] has no wire after the ECO route"
        }
        continue
    }
    set wire [odb::dbWire_create $net]
    $wire append $routed
    if {[eco_wire_shapes $wire] ne [eco_wire_shapes $routed]} {
        utl::error FLW 40 "net [$net getName]: its wire changed while it was copied"
    }
    incr copied
}
if {$copied != $unrouted} {
    utl::error FLW 41 "$copied wires copied for $unrouted nets without a wire"
}
odb::write_db [$edited getDataBase] $env(PSE_ROUTE_OUT)
puts "ECO route: [dict size $kept] wires kept, $copied new wires, written to $env(PSE_ROUTE_OUT)"
