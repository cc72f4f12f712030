source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/floorplan/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# the die's own notch is the routing obstruction
set notch [[lindex [$block getObstructions] 0] getBBox]
set notch_x [expr {double([$notch xMin]) / $dbu}]
set notch_y [expr {double([$notch yMin]) / $dbu}]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# point stream on the notch's east-facing edge
# That edge lies inside the die's bounding box, where the pin placer does not go, so these pins are placed one by one
# on M4 tracks, ten tracks apart and centred on the edge.
set point_pins [port_names pts_t*]
set pitch 0.48
set pin_length 0.240
set y [expr {($notch_y + $die_height - $pitch * ([llength $point_pins] - 1)) / 2.0}]
set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
foreach name $point_pins {
    place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - $pin_length / 2.0}] $y] \
        -pin_size [list $pin_length 0.024]
    set y [expr {$y + $pitch}]
}

# descriptor stream, core clock and core reset on the south edge
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - 80.0}]-[expr {$middle - 10.0}] \
    -pin_names [port_names dsc_t*]
set_io_pin_constraint -region bottom:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] \
    -pin_names {core_clk core_rst_n}

# bus, scan and fabric clock on the west edge
set_io_pin_constraint -region left:* -group -order -pin_names {ahb_clk ahb_rst_n}
set_io_pin_constraint -region left:* -pin_names [concat [port_names ahb_h*] [port_names scan_*]]

place_pins -hor_layers M4 -ver_layers M5 \
    -exclude top:$notch_x-$die_width -exclude right:$notch_y-$die_height

write_db $build/floorplan/pins.odb
