foreach name {PSE_ROOT PSE_TOP_LEF PSE_TOP_LIB PSE_TOP_CORNER PSE_TOP_BLOCK PSE_TOP_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        utl::error FLW 70 "$name is not set"
    }
}
foreach name {PSE_TOP_LEF PSE_TOP_LIB PSE_TOP_BLOCK} {
    if {![file readable $env($name)]} {
        utl::error FLW 71 "cannot read $env($name)"
    }
}
set corner $env(PSE_TOP_CORNER)
set orients {R0 MY}
if {[info exists env(PSE_TOP_ORIENTS)] && $env(PSE_TOP_ORIENTS) ne ""} {
    set orients $env(PSE_TOP_ORIENTS)
}
set out $env(PSE_TOP_OUT)
file mkdir $out
set platform $env(FLOW_HOME)/platforms/asap7
source $env(PSE_ROOT)/flow/port_budget.tcl

# outline and pin edges of the specification, in um
set width 330.048
set height 206.280
set notch [list 220.050 123.660 330.048 206.280]
set edges [dict create \
    notch [list 220.050 123.660 220.050 206.280] \
    south [list 0 0 330.048 0] \
    west [list 0 0 0 206.280]]
set pin_rules {
    {^pts_}                        notch M4
    {^(dsc_|core_clk$|core_rst_n$)} south M5
    {^(ahb_|scan_)}                west  M4
}
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}

# tolerances
# The model's setup and hold arcs of an input are the block's own margins, so they must agree to rounding. Its
# clock-to-output delay keeps the block's path up to the port driver and rebuilds the last stage from the driver's
# table, which OpenSTA evaluates down to zero load, so it may run late by up to the delay of that stage, and never
# early. The model has one clock-to-output arc, the latest, so hold at an output is not compared.
set tolerance 1.0

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# views, and a placeholder front end that fills the notch on every layer
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $env(PSE_TOP_LEF)
read_liberty $env(PSE_TOP_LIB)
set front_end_lef $out/front_end.lef
set channel [open $front_end_lef w]
lassign $notch x0 y0 x1 y1
set size [format "%.3f BY %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO front_end\n  CLASS BLOCK ;\n  FOREIGN front_end 0 0 ;\n  SIZE $size ;\n  SYMMETRY X Y ;\n  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    puts $channel "    LAYER $layer ;\n      RECT 0 0 [string map {" BY " " "} $size] ;"
}
puts $channel "  END\nEND front_end\n\nEND LIBRARY"
close $channel
read_lef $front_end_lef

set db [ord::get_db]
set master [$db findMaster pse]
if {$master eq "NULL"} {
    utl::error FLW 72 "$env(PSE_TOP_LEF) has no macro pse"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# top level: engine 0 on ports named as the block's own, engine 1 on ports prefixed pse1_
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
set declarations {}
set connections {0 {} 1 {}}
set ports {}
foreach base [lsort [dict keys $buses]] {
    set bits [dict get $buses $base]
    set range ""
    if {[llength $bits]} {
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    foreach prefix {"" pse1_} engine {0 1} {
        lappend ports $prefix$base
        lappend declarations "  [dict get $directions $base] $range$prefix$base;"
        dict lappend connections $engine ".$base\($prefix$base\)"
    }
}
set channel [open $out/soc_top.v w]
puts $channel "module soc_top ([join $ports {, }]);"
puts $channel [join $declarations \n]
foreach engine {0 1} {
    puts $channel "  pse u_pse$engine ([join [dict get $connections $engine] {, }]);"
    puts $channel "  front_end u_front_end$engine ();"
}
puts $channel "endmodule"
close $channel
read_verilog $out/soc_top.v
link_design soc_top
set block [ord::get_db_block]

# floorplan
# The engines stand side by side about 20 um apart, each with its front end in its notch, on the platform's tracks.
set gap 20.0
set margin 10.0
set die [odb::Rect]
$die init 0 0 [dbu [expr {2 * $width + $gap + 4 * $margin}]] [dbu [expr {$height + 4 * $margin}]]
$block setDieArea $die
source $platform/openRoad/make_tracks.tcl
set tech [$db getTech]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
foreach track $m4_tracks {
    set on_track(M4,$track) 1
}
foreach track $m5_tracks {
    set on_track(M5,$track) 1
}
set track_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
if {$track_pitch != [lindex $m4_tracks 1] - [lindex $m4_tracks 0]} {
    utl::error FLW 74 "M4 and M5 tracks differ in pitch"
}

proc to_top {rect orient origin size} {
    lassign $rect xl yl xh yh
    lassign $origin x0 y0
    lassign $size w h
    if {$orient in {MY R180}} {
        lassign [list [expr {$w - $xh}] [expr {$w - $xl}]] xl xh
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$h - $yh}] [expr {$h - $yl}]] yl yh
    }
    return [list [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
}
proc overlap {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    return [expr {min($axh, $bxh) > max($axl, $bxl) && min($ayh, $byh) > max($ayl, $byl)}]
}
proc touches {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    return [expr {min($axh, $bxh) >= max($axl, $bxl) && min($ayh, $byh) >= max($ayl, $byl)}]
}
proc box {object} {
    return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc microns {rect} {
    return [join [lmap value $rect {format %.3f [expr {double($value) / $::dbu}]}] { }]
}

# area of a union of rectangles, by cutting the plane at every edge
proc union_area {rects} {
    set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]]
    set area 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach rect $rects {
                if {[overlap [list $x0 $y0 $x1 $y1] $rect]} {
                    incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

set size [list [$master getWidth] [$master getHeight]]
if {$size ne [list [dbu $width] [dbu $height]]} {
    fail "pse is [microns [concat 0 0 $size]] um, not $width x $height um"
}
set notch_dbu [lmap value $notch {dbu $value}]
# A mirror about the y axis moves the south pins by half a track pitch, so such an engine stands half a pitch off.
set x [dbu $margin]
set y [expr {$track_pitch * round(double([dbu $margin]) / $track_pitch)}]
foreach engine {0 1} orient $orients {
    set inst [$block findInst u_pse$engine]
    set shift [expr {$orient in {MY R180} ? $track_pitch / 2 : 0}]
    set x [expr {$shift + $track_pitch * round(double($x - $shift) / $track_pitch)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set origin [lrange [box [$inst getBBox]] 0 1]
    set front_end [$block findInst u_front_end$engine]
    set place [to_top $notch_dbu $orient $origin $size]
    $front_end setOrient $orient
    $front_end setLocation {*}[lrange $place 0 1]
    $front_end setPlacementStatus FIRM
    dict set placed $engine [list $inst $orient $origin [box [$front_end getBBox]]]
    set x [expr {$x + [lindex $size 0] + [dbu $gap]}]
}

# checks on each placed engine
foreach engine {0 1} {
    lassign [dict get $placed $engine] inst orient origin front_end
    set name [$inst getName]

    set allowed [list R0 [expr {[$master getSymmetryX] ? "MX" : ""}] [expr {[$master getSymmetryY] ? "MY" : ""}] \
        [expr {[$master getSymmetryX] && [$master getSymmetryY] ? "R180" : ""}]]
    if {$orient ni {R0 MX MY R180} || $orient ni $allowed} {
        fail "$name is placed $orient, which the abstract or the notes do not allow"
    }

    # obstructions: the L on every signal and strap layer, nothing over the notch
    set obstructions [dict create]
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        set rect [box $obstruction]
        dict lappend obstructions $layer $rect
        if {[overlap [to_top $rect $orient $origin $size] $front_end]} {
            fail "$name obstruction on $layer at [microns $rect] lies in the notch"
        }
    }
    set l_area [expr {[lindex $size 0] * [lindex $size 1] - \
        ([lindex $notch_dbu 2] - [lindex $notch_dbu 0]) * ([lindex $notch_dbu 3] - [lindex $notch_dbu 1])}]
    foreach layer $blocked_layers {
        if {![dict exists $obstructions $layer]} {
            fail "$name has no obstruction on $layer"
            continue
        }
        set rects {}
        foreach rect [dict get $obstructions $layer] {
            lassign $rect xl yl xh yh
            lappend rects [list [expr {max($xl, 0)}] [expr {max($yl, 0)}] \
                [expr {min($xh, [lindex $size 0])}] [expr {min($yh, [lindex $size 1])}]]
        }
        set covered [union_area [concat $rects [list $notch_dbu]]]
        if {$covered != [lindex $size 0] * [lindex $size 1]} {
            set open [expr {($l_area + [union_area [list $notch_dbu]] - $covered) / double($dbu * $dbu)}]
            fail "$name obstructions on $layer leave $open um2 of the L open"
        }
    }

    # pins
    set supplies {}
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [[$shape getTechLayer] getName]
                set rect [to_top [box $shape] $orient $origin $size]
                if {[overlap $rect $front_end]} {
                    fail "$name pin $pin on $layer lies in the notch"
                }
                if {[$mterm getSigType] in {POWER GROUND}} {
                    dict lappend supplies [$mterm getSigType] $layer
                    continue
                }
                if {[llength [$mpin getGeometry]] == 1 && [box [$iterm getBBox]] ne $rect} {
                    fail "$name pin $pin: the database puts it at [microns [box [$iterm getBBox]]],\
                        this check at [microns $rect]"
                }
                set expected ""
                foreach {pattern edge edge_layer} $pin_rules {
                    if {[regexp $pattern $pin]} {
                        set expected $edge
                        break
                    }
                }
                if {$expected eq ""} {
                    fail "$name pin $pin has no edge in the specification"
                    continue
                }
                set segment [to_top [lmap value [dict get $edges $expected] {dbu $value}] $orient $origin $size]
                if {![touches $rect $segment]} {
                    fail "$name pin $pin at [microns $rect] is not on the $expected edge"
                }
                if {$layer ne $edge_layer} {
                    fail "$name pin $pin is on $layer, not $edge_layer"
                }
                set centre [expr {$layer eq "M4" ? ([lindex $rect 1] + [lindex $rect 3]) / 2 : \
                    ([lindex $rect 0] + [lindex $rect 2]) / 2}]
                if {![info exists on_track($layer,$centre)]} {
                    fail "$name pin $pin at [microns $rect] is off the $layer tracks"
                }
                if {$expected eq "notch" && ![touches $rect $front_end]} {
                    fail "$name pin $pin does not meet the front end in the notch"
                }
            }
        }
    }
    foreach type {POWER GROUND} {
        if {![dict exists $supplies $type]} {
            fail "$name has no $type pin"
        } elseif {[lsort -unique [dict get $supplies $type]] ne "M9"} {
            fail "$name $type pins are on [lsort -unique [dict get $supplies $type]], not M9 alone"
        }
    }
    puts [format "engine %s %-4s at %s, front end at %s" $name $orient [microns $origin] [microns $front_end]]
}

# the two engines and front ends
# Only an engine and its own front end may share a bounding box.
set instances [$block getInsts]
foreach first $instances {
    foreach second [lrange $instances [expr {[lsearch $instances $first] + 1}] end] {
        set pair [lsort [list [$first getName] [$second getName]]]
        if {[regexp {^u_front_end(\d) u_pse(\d)$} $pair -> a b] && $a == $b} {
            continue
        }
        if {[overlap [box [$first getBBox]] [box [$second getBBox]]]} {
            fail "[lindex $pair 0] overlaps [lindex $pair 1]"
        }
    }
}

# timing of engine 0 against the block's own
write_port_budget $env(PSE_ROOT)/constraints/pse_func.sdc $out/budget.sdc 0
read_sdc $out/budget.sdc
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {![string match pse1_* $port_name] && $port_name ni {core_clk ahb_clk}} {
        lappend ports $port
    }
}
write_port_slacks $ports $out/top_$corner.slacks

proc read_slacks {path} {
    set slacks [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 6} {
            utl::error FLW 73 "$path: cannot read '$line'"
        }
        lassign $line port direction max min arrival stage
        dict set slacks $port [list $direction $max $min $stage]
    }
    close $channel
    return $slacks
}
set block_slacks [read_slacks $env(PSE_TOP_BLOCK)]
set top_slacks [read_slacks $out/top_$corner.slacks]
if {[lsort [dict keys $block_slacks]] ne [lsort [dict keys $top_slacks]]} {
    fail "the block and the top level time different ports"
}

set groups {
    "point stream in"     {^pts_t(data|valid|last)}
    "point stream out"    {^pts_tready$}
    "descriptor out"      {^dsc_t(data|valid|last|user)}
    "descriptor in"       {^dsc_tready$}
    "AHB-Lite in"         {^(ahb_h(sel|addr|trans|write|size|burst|prot|wdata|ready)|ahb_rst_n$)}
    "AHB-Lite out"        {^ahb_h(rdata|readyout|resp)}
    "core reset"          {^core_rst_n$}
    "scan"                {^scan_}
}
set channel [open $out/compare_$corner.txt w]
puts $channel [format "%-17s %-5s %-16s %9s %9s %8s %8s %12s" group check "worst port" block_ps model_ps diff_ps \
    max_diff allowed]
foreach {group pattern} $groups {
    foreach side {max min} index {1 2} {
        set worst ""
        set largest 0.0
        dict for {port figures} $block_slacks {
            if {![regexp $pattern $port]} {
                continue
            }
            lassign $figures direction - - stage
            set block_figure [lindex $figures $index]
            set top_figure [lindex [dict get $top_slacks $port] $index]
            if {$direction eq "input"} {
                set rule [format "+-%.1f" $tolerance]
            } elseif {$side eq "max"} {
                set rule "last stage"
            } else {
                set rule "not modelled"
            }
            if {$rule ne "not modelled" && ($block_figure eq "none") != ($top_figure eq "none")} {
                fail "$port $side slack is $block_figure in the block and $top_figure from the model"
                continue
            }
            if {$block_figure eq "none" || $top_figure eq "none"} {
                continue
            }
            set difference [expr {$top_figure - $block_figure}]
            set low [expr {$rule eq "last stage" ? -$stage - $tolerance : -$tolerance}]
            if {$rule ne "not modelled" && ($difference < $low || $difference > $tolerance)} {
                fail [format "%s %s slack %.2f ps from the model, %.2f ps in the block" $port $side $top_figure \
                    $block_figure]
            }
            set largest [expr {max($largest, abs($difference))}]
            if {$worst eq "" || $block_figure < [lindex $worst 1]} {
                set worst [list $port $block_figure $top_figure $rule]
            }
        }
        if {$worst eq ""} {
            puts $channel [format "%-17s %-5s %-16s %9s %9s %8s %8s %12s" $group $side - none none - - -]
            continue
        }
        lassign $worst port block_figure top_figure rule
        puts $channel [format "%-17s %-5s %-16s %9.2f %9.2f %8.2f %8.2f %12s" $group $side $port $block_figure \
            $top_figure [expr {$top_figure - $block_figure}] $largest $rule]
        set direction [lindex [dict get $top_slacks $port] 0]
        report_checks [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $port] -path_delay $side \
            -format full_clock -digits 2 >> $out/paths_$corner.rpt
    }
}
close $channel
puts [string trimright [exec cat $out/compare_$corner.txt]]

if {[llength $failures]} {
    puts "INTEGRATION FAIL [llength $failures] findings, corner $corner,\
        [file tail $env(PSE_TOP_LEF)], [file tail $env(PSE_TOP_LIB)]"
    exit 1
}
puts "INTEGRATION PASS corner $corner, engines $orients"
