source $env(PSE_ROOT)/flow/setup.tcl
# Probe of the legalization of changed cells (flow/legalize.tcl, or the file that PSE_LEGALIZE names) on the placed
# block, on one of two inputs that it builds (PSE_PROBE_CASE):
#   crowd: every free site within 50 um each way of a point between the memories u_bank_b2 and u_bank_a2 is taken
#          by filler cells, and three placed buffers are moved to that point; every other cell keeps its place.
#          The legalizer's own reach (500 sites, 100 rows: 27 um each way) holds no free site, so legalization must
#          widen it and place the buffers outside the filled square.
#   full:  the crowd input with every site of the core taken by fillers or covered by a hard placement blockage,
#          and every cell but the buffers fixed beforehand; legalization must fail with FLW-0133.
# It prints PASS or FAIL for the input and exits with 1 on FAIL.
if {[info exists env(PSE_LEGALIZE)]} {
    source $env(PSE_LEGALIZE)
} else {
    source $env(PSE_ROOT)/flow/legalize.tcl
}
set case $env(PSE_PROBE_CASE)
if {$case ni {crowd full}} {
    utl::error FLW 135 "PSE_PROBE_CASE is '$case', not crowd or full"
}
read_db $build/place/pse.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [$block findInst u_bank_b2/u_ram]
set east [$block findInst u_bank_a2/u_ram]
if {$west eq "NULL" || $east eq "NULL"} {
    utl::error FLW 136 "the memories u_bank_b2 and u_bank_a2 are not in the placed block"
}
set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
set y [expr {([[$east getBBox] yMin] + [[$east getBBox] yMax]) / 2}]
set reach [expr {50 * $dbu}]

set buffers {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string match BUFx2* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        set box [$inst getBBox]
        if {abs([$box xMin] - $x) > 2 * $reach || abs([$box yMin] - $y) > 2 * $reach} {
            lappend buffers $inst
        }
    }
}
if {[llength $buffers] < 3} {
    utl::error FLW 137 "fewer than 3 placed buffers away from the point"
}
set moved [lrange $buffers 0 2]

# fillers in every free site, then only those within reach of the point kept (full: all kept)
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers -prefix PROBEFILL_
set kept 0
foreach inst [$block getInsts] {
    if {![string match PROBEFILL_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {$case eq "crowd" && (abs([$box xMin] - $x) > $reach || abs([$box yMin] - $y) > $reach)} {
        odb::dbInst_destroy $inst
    } else {
        $inst setPlacementStatus PLACED
        incr kept
    }
}
puts "probe: $kept fillers kept"
if {$case eq "full"} {
    set core [$block getCoreArea]
    odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    # Every other cell is fixed (FIRM), so that no step of the legalization sets it free and its widest steps search
    # for the buffers alone.
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED LOCKED} && $inst ni $moved} {
            $inst setPlacementStatus FIRM
        }
    }
}
set before [cell_states $block]
foreach inst $moved {
    $inst setLocation $x $y
    puts "probe: [$inst getName] moved to [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}
set failed [catch {legalize_changed $block $before} message]
puts "probe: legalization [expr {$failed ? "failed: $message" : "passed"}]"
if {$case eq "crowd"} {
    set pass [expr {!$failed}]
    foreach inst $moved {
        lassign [$inst getLocation] ix iy
        puts "probe: [$inst getName] at [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] um"
    }
} else {
    set pass [expr {$failed && [string match *FLW-0133* $message]}]
}
puts "legalization probe $case: [expr {$pass ? {PASS} : {FAIL}}]"
if {!$pass} {
    exit 1
}
