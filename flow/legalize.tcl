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
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
