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
#
# Where the legalizer leaves cells unplaced, the steps below widen what may move, each from the result of the
# one before, until a step places every cell:
#   2. the locked cells (taps and row ends among them) within 5 um of each unlocked cell that is off the sites or
#      overlaps another cell or a memory are set free (two of 1,756 hold buffers were left unplaced this way in run
#      route_13);
#   3. the locked cells within 30 um of each cell left unplaced are set free and the search reaches 100 um each way
#      instead of the legalizer's 500 sites and 100 rows (27 um);
#   4. every cell that this procedure locked is set free (taps and row ends stay locked), with the same reach.
# From step 3 on, the cells left unplaced are those that the legalizer itself reports (its Placement_failures
# markers, named in its DPL-0035 lines). A cell is left unplaced where no site within the legalizer's reach is free
# for it and setting free the locked cells near it frees none (flow/legalize_probe.tcl builds such an input). Step
# 2 sets few cells free, which keeps the incremental global route after it short: in run route_19 a first fallback
# that set free the locked cells within 10 um of the unplaced cells held the ECO's second round in that route for an
# hour, where step 2 had it done in seconds. With no step left the stage fails (FLW-0133).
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
    set steps {
        {0 {}}
        {overlaps {}}
        {30.0 {-max_displacement {100 100}}}
        {all {-max_displacement {100 100}}}
    }
    set step 0
    while 1 {
        clear_placement_failures $block
        if {![catch {detailed_placement {*}[lindex $steps $step 1]} message]} {
            break
        }
        set failures [placement_failures $block]
        if {[llength $failures] == 0} {
            utl::error FLW 132 "detailed placement failed with no cell left unplaced: $message"
        }
        incr step
        puts "legalization: attempt $step of [llength $steps] left [llength $failures] cells unplaced"
        if {$step == [llength $steps]} {
            utl::error FLW 133 "legalization failed at every step: [llength $failures] cells left unplaced (DPL-0035)"
        }
        set reach [lindex $steps $step 0]
        if {$reach eq "overlaps"} {
            puts "legalization: [free_around_overlaps $block 5.0] locked cells around the cells left overlapping set free"
        } else {
            puts "legalization: [free_near $block $locked $failures $reach] locked cells set free (reach $reach)"
        }
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Removes the legalizer's markers of an earlier run.
proc clear_placement_failures {block} {
    set category [$block findMarkerCategory DPL]
    if {$category ne "NULL" && $category ne ""} {
        odb::dbMarkerCategory_destroy $category
    }
}

# The boxes, in dbu, of the cells that the last detailed_placement left unplaced, read from the legalizer's own
# Placement_failures markers (its DPL-0035 lines name the cells).
proc placement_failures {block} {
    set failures {}
    set category [$block findMarkerCategory DPL]
    if {$category eq "NULL" || $category eq ""} {
        return $failures
    }
    set failed [$category findMarkerCategory Placement_failures]
    if {$failed eq "NULL" || $failed eq ""} {
        return $failures
    }
    foreach marker [$failed getMarkers] {
        set box [$marker getBBox]
        lappend failures [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $failures
}

# Sets free the cells of locked whose box comes within reach um of a box in failures (all: every cell of locked)
# and returns their count.
proc free_near {block locked failures reach} {
    set freed 0
    set margin [expr {$reach eq "all" ? 0 : int($reach * [$block getDbUnitsPerMicron])}]
    foreach inst $locked {
        if {[$inst getPlacementStatus] ne "LOCKED"} {
            continue
        }
        set free [expr {$reach eq "all"}]
        if {!$free} {
            set box [$inst getBBox]
            foreach failure $failures {
                lassign $failure x0 y0 x1 y1
                if {[$box xMin] < $x1 + $margin && [$box xMax] > $x0 - $margin
                        && [$box yMin] < $y1 + $margin && [$box yMax] > $y0 - $margin} {
                    set free 1
                    break
                }
            }
        }
        if {$free} {
            $inst setPlacementStatus PLACED
            incr freed
        }
    }
    return $freed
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
