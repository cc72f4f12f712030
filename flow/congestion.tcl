source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/cts/pse.odb

# The heat map lives in the router's memory only, so the stage's first global route is repeated here with the same
# settings, in a session with the GUI.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -allow_congestion

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [ord::get_die_area]
save_image -area $die -width 1200 $env(PSE_PICTURE_PNG)
gui::dump_heatmap Routing $build/route/congestion.csv
exit
