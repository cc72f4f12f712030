source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/floorplan/pins.odb

set block [ord::get_db_block]

# rows
# cut_rows only clears the macros, so rows that reach into the notch's blockage are shortened by hand.
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo
set notch [[lindex [$block getBlockages] 0] getBBox]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$notch yMin] || [$box xMax] <= [$notch xMin]} {
        continue
    }
    set site [$row getSite]
    set sites [expr {([$notch xMin] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps stand closer than the 4 um of rows left in a 6 um channel, so every rail between two memories meets
# a strap of each net.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M9 straps are the block's supply pins and sign-off's sources. Fifteen pairs at 21.6 um span 305.9 um of the
# 325.7 um core, 10.7 um from its west side and 9.1 um from its east side. With an offset of 6.0 the strip without
# a strap on the east side was wider, and the worst static drop of run route_04 (VSS 1.506%) was at the memory on
# that side. M7 keeps its 4 um offset from M9.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 6.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.32 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.32 -pitch 21.6 -offset 10.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays here break the cut spacing rules of V6 and V8, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# Their supply pins run across the macro on M4, so the M5 straps of the core grid drop onto them.
define_pdn_grid -name memory -macro -cells fakeram_256x128 -voltage_domains Core -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        utl::error FLW 3 "$net has shapes or pins that do not reach the grid"
    }
}

write_db $build/floorplan/power.odb
