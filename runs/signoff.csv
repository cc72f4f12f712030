name,figure,value
pse,bench_lanes,6
pse,bench_tile_cycles,38740
pse,cell_area_um2,15752.7
pse,core_area_um2,65784
pse,die_area_um2,68082.3
pse,excepted_endpoints,956
pse,exceptions,16
pse,hold_slack_ns,0.005322
pse,max_delays_ns,11.111
pse,period_ns,1.111
pse,power_mw,85.6338
pse,setup_slack_ns,0.036253
pse,synth_cells,108800
pse,tile_cycles_over_budget,-5260
pse,timed_endpoints,58922
pse,wire_length_um,754909
