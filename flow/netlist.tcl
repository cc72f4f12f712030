source $env(PSE_ROOT)/flow/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef [glob $platform/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x128.lef
read_verilog $env(PSE_NETLIST)
link_design pse

write_db $build/synth/pse.odb
