# Compares the block of this session, routed by the ECO route from DEF, with the edited database that the DEF came
# from: same cells in the same places, same nets on the same pins with the same rules, the same supply wiring, and
# the kept wires unchanged shape for shape. Only the nets that had no wire may differ, by their new wire, and the
# supplies by the pins of new cells. Sourced by the ECO route, or run alone with PSE_ECO_COMPARE_DB set to a routed
# database and PSE_ECO_EDITED to the edited one.
proc eco_read_edited {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

# DEF has no LOCKED placement: it writes such cells (taps and row ends) FIXED and reads them back FIRM.
proc eco_restore_status {block edited} {
    set restored 0
    foreach old [$edited getInsts] {
        set inst [$block findInst [$old getName]]
        if {$inst ne "NULL" && [$old getPlacementStatus] eq "LOCKED" && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus LOCKED
            incr restored
        }
    }
    puts "ECO route: $restored cells LOCKED again"
}

# a wire's shapes, by layer or via and box, in order
proc eco_wire_shapes {wire} {
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    set shapes {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $item]} {
            set shape [$item cget -shape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc eco_compare {block edited {rerouted {}}} {
    set faults {}
    set again [dict create]
    foreach name $rerouted {
        dict set again $name 1
    }
    set moved 0

    # cells
    set count 0
    foreach old [$edited getInsts] {
        set inst [$block findInst [$old getName]]
        if {$inst eq "NULL"} {
            lappend faults "cell [$old getName] is missing"
            continue
        }
        foreach getter {getLocation getOrient getPlacementStatus} {
            if {[$old $getter] ne [$inst $getter]} {
                lappend faults "cell [$old getName]: $getter [$old $getter] became [$inst $getter]"
            }
        }
        if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} {
            lappend faults "cell [$old getName]: master [[$old getMaster] getName] became [[$inst getMaster] getName]"
        }
        incr count
    }
    if {$count != [llength [$block getInsts]]} {
        lappend faults "[llength [$block getInsts]] cells against $count"
    }

    # nets, their pins, rules and wires
    set kept 0
    set routed 0
    set count 0
    foreach old [$edited getNets] {
        set net [$block findNet [$old getName]]
        if {$net eq "NULL"} {
            lappend faults "net [$old getName] is missing"
            continue
        }
        incr count
        set pins {}
        foreach side [list $old $net] {
            set names {}
            foreach pin [$side getITerms] {
                lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName]
            }
            foreach pin [$side getBTerms] {
                lappend names [$pin getName]
            }
            lappend pins [lsort $names]
        }
        if {[$old isSpecial]} {
            # Supplies gain the pins of the cells that the edits added, and lose none.
            set lost 0
            set gained [dict create]
            foreach pin [lindex $pins 1] {
                dict set gained $pin 1
            }
            foreach pin [lindex $pins 0] {
                if {[dict exists $gained $pin]} {
                    dict unset gained $pin
                } else {
                    incr lost
                }
            }
            if {$lost} {
                lappend faults "supply [$old getName] lost $lost pins"
            }
            puts "ECO compare: supply [$old getName] gained [dict size $gained] pins"
        } elseif {[lindex $pins 0] ne [lindex $pins 1]} {
            lappend faults "net [$old getName]: pins differ"
        }
        foreach getter {isSpecial getSigType} {
            if {[$old $getter] ne [$net $getter]} {
                lappend faults "net [$old getName]: $getter [$old $getter] became [$net $getter]"
            }
        }
        set rules {}
        foreach side [list $old $net] {
            set rule [$side getNonDefaultRule]
            lappend rules [expr {$rule eq "NULL" ? "" : [$rule getName]}]
        }
        if {[lindex $rules 0] ne [lindex $rules 1]} {
            lappend faults "net [$old getName]: rule [lindex $rules 0] became [lindex $rules 1]"
        }
        if {[$old isSpecial]} {
            set boxes {}
            foreach side [list $old $net] {
                set sum 0
                foreach swire [$side getSWires] {
                    incr sum [llength [$swire getWires]]
                }
                lappend boxes $sum
            }
            if {[lindex $boxes 0] != [lindex $boxes 1]} {
                lappend faults "supply [$old getName]: [lindex $boxes 0] shapes became [lindex $boxes 1]"
            }
            continue
        }
        set old_wire [$old getWire]
        set wire [$net getWire]
        if {$old_wire eq "NULL"} {
            if {$wire ne "NULL"} {
                incr routed
            }
            continue
        }
        if {$wire eq "NULL"} {
            lappend faults "net [$old getName]: its kept wire is gone"
        } elseif {[eco_wire_shapes $old_wire] ne [eco_wire_shapes $wire]} {
            if {[dict exists $again [$old getName]]} {
                incr moved
                continue
            }
            lappend faults "net [$old getName]: its kept wire changed"
        }
        incr kept
    }
    if {$count != [llength [$block getNets]]} {
        lappend faults "[llength [$block getNets]] nets against $count"
    }

    # ports, rows, blockages and rules (DEF has no supply connection rules; the stage writes the edited database,
    # which keeps its own)
    foreach getter {getBTerms getRows getBlockages getObstructions getNonDefaultRules getRegions getGroups} {
        if {[llength [$edited $getter]] != [llength [$block $getter]]} {
            lappend faults "$getter: [llength [$edited $getter]] became [llength [$block $getter]]"
        }
    }
    foreach old [$edited getBTerms] {
        set port [$block findBTerm [$old getName]]
        set boxes {}
        foreach side [list $old $port] {
            if {$side ne "NULL"} {
                set box [$side getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $boxes] != 2 || [lindex $boxes 0] ne [lindex $boxes 1]} {
            lappend faults "port [$old getName] moved or is missing"
        }
    }
    foreach getter {getDieArea getCoreArea} {
        set boxes {}
        foreach side [list $edited $block] {
            set box [$side $getter]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[lindex $boxes 0] ne [lindex $boxes 1]} {
            lappend faults "$getter [lindex $boxes 0] became [lindex $boxes 1]"
        }
    }

    puts "ECO compare: $count nets, $kept kept wires unchanged, $moved listed nets routed again, $routed nets routed, [llength $faults] differences"
    # one line for each kind of difference, with its count and first case
    set kinds [dict create]
    foreach fault $faults {
        set kind [regsub -all {\S*[0-9_\]]\S*} $fault #]
        dict incr kinds $kind
        if {[dict get $kinds $kind] == 1} {
            dict set first $kind $fault
        }
    }
    dict for {kind number} $kinds {
        puts "  $number x $kind, such as: [dict get $first $kind]"
    }
    if {[llength $faults]} {
        utl::error FLW 38 "the routed block differs from the edited one in [llength $faults] items"
    }
}

if {[info exists env(PSE_ECO_COMPARE_DB)]} {
    read_db $env(PSE_ECO_COMPARE_DB)
    eco_compare [ord::get_db_block] [eco_read_edited $env(PSE_ECO_EDITED)]
}
