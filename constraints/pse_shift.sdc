# scan shift, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name ahb_clk -period 10000 [get_ports ahb_clk]
set_clock_uncertainty -setup 75 [get_clocks ahb_clk]
set_clock_uncertainty -hold 8 [get_clocks ahb_clk]

# mode
# Shift holds the reset synchronizers released, the memories disabled and every clock gate open, and the scan flops
# take SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM model has a typical view only, so it takes twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_clk]

# core clock ports, half a period
set core_inputs [get_ports {pts_tdata[*] pts_tvalid pts_tlast dsc_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pts_tready dsc_tdata[*] dsc_tvalid dsc_tlast dsc_tuser scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric clock ports, half a period
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready ahb_rst_n scan_in[7]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[7]}]
set_input_delay {*}$ahb -max 5000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 5000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# core reset
# core_rst_n is asynchronous and only reaches the first stage of the reset synchronizer, so it gets a bound instead
# of a budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold on the asynchronous reset is covered by the synchronizer.
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# The configuration and status banks are held while a request and its acknowledge cross through two-stage
# synchronizers, so every path between the clocks only has to settle within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
