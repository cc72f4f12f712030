source $env(PSE_ROOT)/flow/setup.tcl
read_db $env(PSE_FINISH_IN)

# fill, then supplies for the new cells
# A gap takes a filler of the flavour (implant) of its neighbours, so every flavour is offered.
set fillers {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/final/pse.odb
write_def $build/final/pse.def
# The netlist leaves out taps, fillers and decaps, which have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/final/pse.v
