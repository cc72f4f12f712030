source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/place/pse.odb
source $env(PSE_ROOT)/flow/libraries.tcl
read_sdc $env(PSE_ROOT)/constraints/pse_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# summary
puts "setup at SS, func, placed, ideal clocks"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
