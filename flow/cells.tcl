# usage: tclsh flow/cells.tcl OUT_DIR
# Derives the approved ASAP7 cell list from the installed platform.

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    puts stderr "usage: tclsh flow/cells.tcl OUT_DIR"
    exit 2
}
set platform $env(FLOW_HOME)/platforms/asap7

# flavours that the platform offers through ASAP7_USE_VT
set flavours {L LVT R RVT SL SLVT}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

# physical view
set lef_class [dict create]
foreach {tag vt} $flavours {
    set lef [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
    set macro ""
    foreach line [split [read_text $lef] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set macro $name
        } elseif {$macro ne "" && [regexp {^\s+CLASS\s+(.*?)\s*;} $line -> class]} {
            dict set lef_class $macro $class
            set macro ""
        }
    }
}

# logic view, classed by the Liberty groups of each cell
set lib_kind [dict create]
foreach {tag vt} $flavours {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${vt}_TT_nldm_*] {
        set cell ""
        foreach line [split [read_text $lib] \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)} $line -> name]} {
                set cell $name
                dict set lib_kind $cell logic
            } elseif {$cell eq ""} {
                continue
            } elseif {[string match *clock_gating_integrated_cell* $line]} {
                dict set lib_kind $cell clock_gate
            } elseif {[regexp {^\s*ff\s*\(} $line] && [dict get $lib_kind $cell] eq "logic"} {
                dict set lib_kind $cell flop
            } elseif {[regexp {^\s*latch\s*\(} $line] && [dict get $lib_kind $cell] eq "logic"} {
                dict set lib_kind $cell latch
            }
        }
    }
}

# judge every cell of the three flavours
set rules {physical fractional three_group slvt_sequential}
foreach rule [concat $rules approved] { set count($rule) 0 }
set approved {}
set refused {}
set missing {}
foreach cell [lsort [dict keys $lef_class]] {
    regexp {^(.*)_ASAP7_75t_([A-Z]+)$} $cell -> base tag
    set class [dict get $lef_class $cell]

    if {$class in {{CORE WELLTAP} {CORE SPACER}}} {
        incr count(physical)
        lappend approved $cell
        continue
    }
    if {![dict exists $lib_kind $cell]} {
        lappend missing $cell
        continue
    }
    set kind [dict get $lib_kind $cell]
    if {[string match CKINV* $base]} {
        set kind clock_inverter
    }

    if {[regexp {x\d*p\d+[A-Za-z]*$} $base]} {
        set rule fractional
    } elseif {[regexp {^(AOI|OAI|AO|OA)\d{3}x} $base]} {
        set rule three_group
    } elseif {$tag eq "SL" && $kind ne "logic"} {
        set rule slvt_sequential
    } else {
        incr count(approved)
        lappend approved $cell
        continue
    }
    incr count($rule)
    lappend refused $cell
}

# A logic cell without Liberty would slip past the rules, so stop on it.
if {[llength $missing]} {
    puts stderr "cells.tcl: no Liberty view for [join $missing {, }]"
    exit 1
}

file mkdir $out_dir
set channel [open $out_dir/approved.txt w]
puts $channel [join $approved \n]
close $channel

set channel [open $out_dir/dont_use.txt w]
puts $channel [join $refused \n]
close $channel

set channel [open $out_dir/report.txt w]
puts $channel "platform $platform"
puts $channel "flavours LVT RVT SLVT"
puts $channel [format "%-28s %5d" "cells in the platform" [dict size $lef_class]]
puts $channel [format "%-28s %5d" "removed, fractional drive" $count(fractional)]
puts $channel [format "%-28s %5d" "removed, three-group AO/OA" $count(three_group)]
puts $channel [format "%-28s %5d" "removed, SLVT sequential" $count(slvt_sequential)]
puts $channel [format "%-28s %5d" "kept, physical only" $count(physical)]
puts $channel [format "%-28s %5d" "kept, logic" $count(approved)]
puts $channel [format "%-28s %5d" "approved in all" [llength $approved]]
close $channel

puts [read_text $out_dir/report.txt]
