if {![info exists env(PSE_UTILIZATION_DB)] || $env(PSE_UTILIZATION_DB) eq ""} {
    utl::error FLW 50 "PSE_UTILIZATION_DB is not set"
}
set path $env(PSE_UTILIZATION_DB)
if {![file readable $path]} {
    utl::error FLW 51 "cannot read $path"
}
if {[catch {read_db $path} message]} {
    utl::error FLW 52 "cannot read $path: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    utl::error FLW 53 "$path holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# L-shaped core
# The notch is the hard placement blockage that reaches the core's northeast corner.
set core [$block getCoreArea]
set notch ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
        set notch $box
    }
}
if {$notch eq ""} {
    utl::error FLW 54 "$path has no notch blockage at the core's northeast corner"
}
set core_area [expr {(double([$core dx]) * [$core dy] \
    - double([$core xMax] - [$notch xMin]) * ([$core yMax] - [$notch yMin])) / $dbu / $dbu}]

# cells
# Standard cells, taps and macros count. Fillers and decaps have LEF class CORE SPACER and do not.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$cell_area == 0.0 || $core_area <= $macro_area} {
    utl::error FLW 55 "$path has no standard cells or no room beside its macros"
}

# The first figure is the floorplan target. The second leaves the macros' own footprint (they have no halo) out of
# the core, which shows how full the rows are.
puts "database                  $path"
puts [format "L-shaped core             %10.1f um2" $core_area]
puts [format "macros                    %10.1f um2" $macro_area]
puts [format "cells and taps            %10.1f um2" $cell_area]
puts [format "fillers and decaps        %10.1f um2, not counted" $fill_area]
puts [format "cells and taps over the core less the macros  %.2f%%" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts [format "UTILIZATION %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
