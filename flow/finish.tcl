source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/route/pse.odb

# fill, then supplies for the new cells
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $build/final/pse.odb
write_def $build/final/pse.def
write_verilog $build/final/pse.v
write_verilog -include_pwr_gnd $build/final/pse_power.v
