source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/floorplan/outline.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]

# the notch is the core's blocked corner
set blockage [lindex [$block getBlockages] 0]
set notch_x [expr {double([[$blockage getBBox] xMin]) / $dbu}]
set notch_y [expr {double([[$blockage getBBox] yMin]) / $dbu}]

# memories by owner
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(u_bank_[ab][0-3]|u_index_[ab])} [$inst getName] -> owner]} {
        set memory($owner) $inst
    }
}
if {[array size memory] != 10} {
    puts stderr "macros.tcl: expected ten memories, found [lsort [array names memory]]"
    exit 1
}
set master [$memory(u_index_a) getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# rows around the notch
# Each buffer is split across both rows, so either buffer draws half its reads from each side of the corner. The
# index memories are read least and take the far end of the west row.
set channel 6.0
set strip 15.0
set south_row {u_bank_a0 u_bank_b0 u_bank_a1 u_bank_b1}
set west_row {u_bank_a2 u_bank_b2 u_bank_a3 u_bank_b3 u_index_a u_index_b}
if {$core_east - 4 * $width - 3 * $channel < $notch_x} {
    puts "macros.tcl: four memories do not fit south of the notch, so the rows take three and seven"
    set south_row {u_bank_a0 u_bank_b0 u_bank_a1}
    set west_row {u_bank_b1 u_bank_a2 u_bank_b2 u_bank_a3 u_bank_b3 u_index_a u_index_b}
}

# Memory pins sit on the west edge in R0. The south row keeps R0 so its pins face the lanes to the west, and the west
# row is mirrored (MY) so its pins face east toward the corner.
set y [expr {0.048 * floor(($notch_y - $height) / 0.048)}]
set x [expr {$core_east - [llength $south_row] * ($width + $channel) + $channel}]
foreach owner $south_row {
    place_macro -macro_name [$memory($owner) getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $width + $channel}]
}

set y [expr {0.048 * floor(($core_north - $height) / 0.048)}]
set x [expr {$notch_x - $strip - $width}]
foreach owner $west_row {
    place_macro -macro_name [$memory($owner) getName] -location [list $x $y] -orientation MY
    set x [expr {$x - $width - $channel}]
}

foreach owner [array names memory] {
    $memory($owner) setPlacementStatus FIRM
    set box [$memory($owner) getBBox]
    puts [format "%-10s %-4s %8.3f %8.3f" $owner [$memory($owner) getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

write_db $build/floorplan/macros.odb
