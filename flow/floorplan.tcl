source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/synth/pse.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas from synthesis
# Flops are counted as the scan flops that replace them in the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The die is W x H with W = 1.6 H and a notch of W/3 by 2H/5 at the northeast corner. The core is the same L inset by
# the margin, so its area is 1.6 H^2 - 0.2133 H^2 - 5.2 m H + 4 m^2. Taps take a fixed share of the rows, which are
# everywhere but under the macros.
set utilization 0.52
set tap_share 0.0096
set margin 2.16
set row_height 0.27
set site_width 0.054
set core_target [expr {($cell_area + (1.0 - $tap_share) * $macro_area) / ($utilization - $tap_share)}]
set a [expr {1.6 - 1.6 / 3.0 * 2.0 / 5.0}]
set b [expr {-5.2 * $margin}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
# The outline froze with the RTL at this height. The computed one is printed beside it, so that a netlist that has
# grown or shrunk shows in the log.
puts [format "height at 52%%   %.3f um" $die_height]
set die_height 206.280
set die_height [expr {4 * $row_height * round($die_height / (4 * $row_height))}]
set die_width [expr {2 * $site_width * round(1.6 * $die_height / (2 * $site_width))}]
set notch_x [expr {$margin + $site_width * round((2.0 * $die_width / 3.0 - $margin) / $site_width)}]
set notch_y [expr {$margin + $row_height * round((3.0 * $die_height / 5.0 - $margin) / $row_height)}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# notch
# The die stays a rectangle for every tool, so the notch is closed off by a hard placement blockage over the core's
# own notch and a routing obstruction on every layer over the die's.
proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set die_x [to_dbu $die_width]
set die_y [to_dbu $die_height]
odb::dbBlockage_create $block [to_dbu [expr {$notch_x - $margin}]] [to_dbu [expr {$notch_y - $margin}]] $die_x $die_y
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer [to_dbu $notch_x] [to_dbu $notch_y] $die_x $die_y
    }
}

puts [format "outline        %.3f x %.3f um" $die_width $die_height]
puts [format "notch corner   %.3f %.3f um" $notch_x $notch_y]
puts [format "cells          %.1f um2" $cell_area]
puts [format "macros         %.1f um2" $macro_area]

write_db $build/floorplan/outline.odb
