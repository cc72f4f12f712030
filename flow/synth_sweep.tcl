# Sweep of the mapped netlist (yosys -c): registers that nothing reads leave the netlist.
#
# The synthesis hook keeps every register so that equal registers are not merged, and so registers that nothing reads
# once the hierarchy is flattened stay in the mapped netlist too. In run route_05 they were 32 flops
# (u_sampler.hyp_m[6:0], u_control.result_m[6:0], u_ingest.base_count[11], u_ingest.base_sum[11] and 16 bits of
# u_ingest.next_pos), none of which the RTL comparison's own reading of the RTL keeps. The scan chains then made them
# read: each one's output drives the next flop's scan input. The comparison of the final netlist with the RTL
# reported the first 14 as "only in the final netlist" and "differs registers hyp_m", while the same comparison on the
# synthesized netlist, where they are still unread, passed. Here the keep marks come off and the netlist is cleaned,
# which removes exactly the cells whose outputs nothing reads (and the logic that only they read), before the flow
# swaps in scan flops and stitches the chains.
#
# Inputs: PSE_SWEEP_IN (mapped netlist), PSE_SWEEP_OUT (swept netlist), PSE_SWEEP_LIST (removed cells),
# PSE_PLATFORM (platform folder, for the cells' port directions).
yosys -import

foreach name {PSE_SWEEP_IN PSE_SWEEP_OUT PSE_SWEEP_LIST PSE_PLATFORM} {
    if {![info exists ::env($name)]} {
        error "synth_sweep: $name is not set"
    }
}
set platform $::env(PSE_PLATFORM)

# port directions of every cell that synthesis may use
set libs [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*]]
if {[llength $libs] != 15} {
    error "synth_sweep: found [llength $libs] of the 15 standard-cell libraries"
}
foreach lib $libs {
    read_liberty -lib $lib
}
read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(PSE_SWEEP_IN)
hierarchy -check -top pse

proc cell_list {} {
    return [lsort [split [string trim [tee -q -s result.string select -list */c:*]] "\n"]]
}
proc port_list {} {
    return [lsort [split [string trim [tee -q -s result.string select -list */x:*]] "\n"]]
}

set before [cell_list]
set ports_before [port_list]
setattr -unset keep
# Neither the hook's FSM setting nor the reader's mark on cell instances is written back.
setattr -unset fsm_encoding -unset module_not_derived
# Source positions are the RTL's, not this netlist's lines.
setattr -unset src */a:src=$::env(PSE_SWEEP_IN):*
opt_clean
set after [cell_list]
if {[port_list] ne $ports_before} {
    error "synth_sweep: the sweep changed a module's ports"
}

# removed cells, with their types from the input netlist
set kept [dict create]
foreach cell $after {
    dict set kept $cell 1
}
set removed [list]
foreach cell $before {
    if {![dict exists $kept $cell]} {
        lappend removed $cell
    }
}
foreach cell $removed {
    if {[string match "*u_ram" $cell]} {
        error "synth_sweep: memory $cell would be removed"
    }
}
set channel [open $::env(PSE_SWEEP_LIST) w]
puts $channel "# cells removed by flow/synth_sweep.tcl: nothing reads their outputs ([llength $removed] of [llength $before])"
foreach cell $removed {
    puts $channel $cell
}
close $channel
puts "synth_sweep: removed [llength $removed] of [llength $before] cells"

write_verilog -nohex -nodec $::env(PSE_SWEEP_OUT)
