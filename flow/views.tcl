source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/final/pse.odb

# one corner a session
# With several corners loaded, a timing model gets the slow corner's clock-to-output at the fast corner too.
set corner $env(PSE_VIEW_CORNER)
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/pse_$corner.spef

# The views come from the functional constraints without the port driving cells, which the model would otherwise
# count into every arc.
set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_func.sdc
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
write_timing_model -library_name pse_$corner -cell_name pse $build/final/pse_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/final/pse.lef
    write_sdc -no_timestamp $build/final/pse.sdc
}
