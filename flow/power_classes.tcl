# Class of every instance in cells, as a dict by name. A clock buffer is any instance whose output the timer counts
# as clock, which takes in the tree's buffers and inverters. Cells without Liberty (taps) are physical.
proc instance_classes {cells} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set classes [dict create]
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[get_property $cell liberty_cell] eq "NULL"} {
            set class physical
        } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            set class macro
        } elseif {[get_property $cell is_clock_gate]} {
            set class clock_gate
        } elseif {[dict exists $registers $name]} {
            set class register
        } else {
            set class combinational
            foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
                if {[sta::is_clock $pin]} {
                    set class clock_buffer
                    break
                }
            }
        }
        dict set classes $name $class
    }
    return $classes
}
