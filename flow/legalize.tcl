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
#   2. the locked cells within 10 um of each cell left unplaced are set free;
#   3. those within 30 um are set free and the search reaches 100 um each way instead of the legalizer's 500 sites
#      and 100 rows (27 um);
#   4. every cell that this procedure locked is set free (taps and row ends stay locked), with the same reach.
# The cells left unplaced are those that the legalizer itself reports (its Placement_failures markers, named in its
# DPL-0035 lines). A cell is left unplaced where no site within the legalizer's reach is free for it, and setting
# free only the locked cells near it then frees no site either (flow/legalize_probe.tcl builds such an input). With
# no step left the stage fails (FLW-0133).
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
        {10.0 {}}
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
        puts "legalization: [free_near $block $locked $failures $reach] locked cells set free (reach $reach)"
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
