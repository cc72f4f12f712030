# functional mode for the flow's own repair, times in ps and loads in fF
source $env(PSE_ROOT)/constraints/pse_func.sdc

# scan controls
# The flow leaves scan_mode and scan_en free, because repair skips nets under case analysis and the scan enable tree
# must still be buffered. They only change at test speed, so their trees get the whole core period.
unset_case_analysis [get_ports {scan_mode scan_en}]
set_input_delay {*}$core -max 0 [get_ports {scan_mode scan_en}]
set_input_delay {*}$core -min 0 [get_ports {scan_mode scan_en}]

# core reset
# check_setup counts a path that only set_max_delay bounds as unconstrained, so the flow gives the reset a clock.
# The bound of the functional constraints still governs the path.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
