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

# hold margin at the data inputs
# Input budgets count from the registers' mean clock arrival, and a capture register late in the tree loses hold by
# the distance to that mean, which moved by up to 20 ps between the placement estimate and extraction in the routed
# block. Repair sees the minimum input delays 25 ps lower than the budget, so the inputs carry that margin.
set core_data_inputs [get_ports {pts_tdata[*] pts_tvalid pts_tlast dsc_tready scan_in[0] scan_in[1] scan_in[2] \
    scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min -25 $core_data_inputs
set_input_delay {*}$ahb -min -25 [concat $ahb_inputs [get_ports {scan_in[7]}]]

# clock slew
# Sign-off allows 60 ps on clock pins at TT. The tree and its repair aim for 45 ps at SS, which leaves room for
# extraction and for the slower leaf wires that legalization makes.
set_max_transition -clock_path 45 [all_clocks]

# scan outputs
# The scan enable reaches scan_out only through the gates ahead of the output buffers. Both sign-off modes hold
# scan_en constant (0 in func, 1 in shift), so the path exists only while the flow leaves scan_en free, and it is
# not timed here.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
