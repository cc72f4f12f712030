source $env(PSE_ROOT)/flow/setup.tcl
# Hold repair on the global route's parasitics, in a session of its own, before detailed routing.
#
# The tree stage repairs hold on the placement estimate, which takes every clock wire at M5's resistance. On the
# global route's wires the register gates' branches and the ungated trunk part further at FF: in run route_11 the
# global route's parasitics gave 2,496 endpoints short of hold at FF in the functional mode (worst -88.9 ps; 1,599
# data inputs, 509 scan inputs, 388 memory inputs) where the placement estimate had given 64 (worst -37.8 ps), and
# the ECO on the extracted block then inserted 1,012 hold buffers, whose wires its check and repair did not bring
# clean. Hold is therefore repaired here in both modes, with the ECO's 5 ps margin, so that detailed routing takes
# the buffers with every other net. In trial j (scan chains ordered by clock branch, runs/clock_tree.rst) 509
# endpoints took 968 buffers here, and a session of its own then read setup +4.9 ps and hold +5.4 ps at the worst
# endpoints on the global route's parasitics.
#
# The session reads the global route stage's SPEF: with the global route as the source of parasitics, the resizer
# sends every hold buffer through the incremental router (flow/global_route.tcl). With no estimate at all, new nets
# are timed by wire load, and the repair inserted 6,486 buffers against 5,910 with the placement estimate (trial on
# route_11's database).
read_db $build/route/global.odb
source $env(PSE_ROOT)/flow/corners.tcl
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
set_propagated_clock [all_clocks]
source $env(PSE_ROOT)/flow/global_routing.tcl
# Nets that the repair adds or changes are estimated from placement; every other net keeps the global route's
# parasitics from the SPEF, which are read over the estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {ss ff} {
    set spef $build/route/global_$corner.spef
    if {![file exists $spef]} {
        utl::error FLW 114 "$spef is missing"
    }
    read_spef -corner $corner $spef
}

puts "global route, before hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The buffers are placed among locked cells, so that only they move, and the incremental router then routes their
# nets and those of the cells that they displaced; every other net keeps its global route. A legalisation of every
# cell resets their orientation (wire length of the placement +3.7% in a trial on route_11's database).
source $env(PSE_ROOT)/flow/legalize.tcl
set block [ord::get_db_block]
set before [cell_states $block]
global_route -start_incremental
source $env(PSE_ROOT)/flow/modes.tcl
repair_hold_in_both_modes 5

legalize_changed $block $before
global_route -end_incremental -congestion_report_file $build/route/congestion_hold.rpt
# The global route's estimate in this session mixes with the SPEF that it read (trial on route_11's database: setup
# +52.3 ps and hold -101.9 ps here, against -44.8 and +3.5 ps from the same database in a session of its own), so no
# figure is reported after the repair; the ECO times the routed block on its extraction.

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

write_db $build/route/hold.odb
