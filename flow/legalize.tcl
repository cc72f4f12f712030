# place, master and orientation of every instance
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    return $states
}

# Legalizes new and changed cells only. Every placed cell whose state equals its entry in before is locked around
# detailed_placement, which would otherwise move and reorient cells that the edits left alone.
proc legalize_changed {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq $state} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    if {[catch {detailed_placement}]} {
        # A new cell can find no free site in reach among the locked cells where the edits crowd (two of 1,756
        # hold buffers in run route_13). The locked cells within 5 um of each cell left overlapping are set free
        # too, and the legalization runs again.
        set freed [free_around_overlaps $block 5.0]
        puts "legalization: $freed locked cells around the cells left overlapping set free"
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Frees the locked cells within reach um of every unlocked cell that is off the site grid or overlaps another cell
# or a memory.
proc free_around_overlaps {block reach} {
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {int($reach * $dbu)}]
    set rows [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict lappend rows $y [list $x [[$row getBBox] xMax] [[$row getSite] getWidth]]
    }
    set bins [dict create]
    set memories {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            lappend memories [$inst getBBox]
            continue
        }
        set box [$inst getBBox]
        dict lappend bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]] $inst
    }
    set freed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set bx [expr {[$box xMin] / $bin}]
        set by [expr {[$box yMin] / $bin}]
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {[dict exists $bins $key]} {
                    lappend near {*}[dict get $bins $key]
                }
            }
        }
        set illegal 1
        if {[dict exists $rows [$box yMin]]} {
            foreach row [dict get $rows [$box yMin]] {
                lassign $row row_x row_end site
                if {[$box xMin] >= $row_x && [$box xMax] <= $row_end && ([$box xMin] - $row_x) % $site == 0} {
                    set illegal 0
                }
            }
        }
        foreach other [concat $near $memories] {
            if {$other eq $inst || $illegal} {
                continue
            }
            set other_box [expr {[string match *dbBox* $other] ? $other : [$other getBBox]}]
            if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
                    && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
                set illegal 1
            }
        }
        if {!$illegal} {
            continue
        }
        puts "legalization: [$inst getName] is off the sites or overlaps"
        foreach other $near {
            if {[$other getPlacementStatus] eq "LOCKED"} {
                $other setPlacementStatus PLACED
                incr freed
            }
        }
    }
    return $freed
}
