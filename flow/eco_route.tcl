# Incremental route of the ECO's first round: only the nets that the edits left without a wire are routed; every
# other wire stays. The second round times this route on its extraction, and every signal net is routed again after
# that round (flow/eco_unroute.tcl), since the router does not judge every rule against the kept wires that it holds
# fixed.
source $env(PSE_ROOT)/flow/setup.tcl
set eco_dir $env(PSE_ECO_DIR)

# The router works on a copy of the edited block read from DEF (eco_read_copy in flow/eco_shapes.tcl), with the
# ECO's guides beside it, and its new wires are then copied into the edited database, which is what the stage writes.
source $env(PSE_ROOT)/flow/eco_compare.tcl
source $env(PSE_ROOT)/flow/eco_shapes.tcl
eco_read_copy $eco_dir/edited.def
read_guides $eco_dir/edited.guide
set_routing_layers -signal M2-M7 -clock M4-M7
set edited [eco_read_edited $eco_dir/edited.odb]

# kept wires as fixed shapes
# A router that takes the kept wires as its own carries them into every worker of its first pass, which held more
# than 46 GB on this block, and flags the vias that reach a scan flop's SE bar off its access points (DRT-1231,
# run eco_01). Each kept wire is therefore detached and copied into special wiring, and its guides dropped, so the
# router sees it as a fixed shape and routes only the nets without a wire (eco_fix_wire in flow/eco_shapes.tcl).
set block [ord::get_db_block]
set kept [dict create]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
    dict set kept $net [eco_fix_wire $net]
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
    eco_release_wire $net $wire
}
if {$unrouted} {
    set channel [open [file rootname $env(PSE_ROUTE_OUT)]_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    # This route serves the second round's extraction only, and every signal net is routed again after that
    # round, so what it leaves is reported and does not stop the stage.
    if {$violations} {
        utl::warn FLW 37 "the ECO route left $violations violations"
    }
}
check_antennas -report_file [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt
if {[file size [file rootname $env(PSE_ROUTE_OUT)]_antennas.rpt]} {
    utl::warn FLW 39 "the ECO route left antenna violations"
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
