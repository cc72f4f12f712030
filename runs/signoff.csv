name,figure,value
pse,bench_lanes,6
pse,bench_tile_cycles,38785
pse,cell_area_um2,15355.8
pse,core_area_um2,65784
pse,die_area_um2,68082.3
pse,excepted_endpoints,956
pse,exceptions,16
pse,hold_slack_ns,0.005573
pse,max_delays_ns,11.111
pse,period_ns,1.111
pse,power_mw,75.8992
pse,setup_slack_ns,0.011303
pse,synth_cells,97766
pse,tile_cycles_over_budget,-5215
pse,timed_endpoints,60394
pse,wire_length_um,821178
