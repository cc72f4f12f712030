source $env(PSE_ROOT)/flow/setup.tcl
source $env(PSE_ROOT)/flow/extraction.tcl
source $env(PSE_ROOT)/flow/power_classes.tcl

foreach name {PSE_POWER_DB PSE_POWER_SAIF PSE_POWER_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        utl::error FLW 110 "$name is not set"
    }
}
set out $env(PSE_POWER_OUT)
file mkdir $out

# typical corner only
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${flavour}_TT_nldm_2*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $env(PSE_POWER_DB)
set block [ord::get_db_block]

# names as the SAIF gives them
# The SAIF cannot hold the / of the flattened lanes or any other character outside letters, digits and _ $ [ ] .,
# so those instances are renamed in this session with a dot in its place, and the tables give the old names.
set original [dict create]
proc report_name {name} {
    global original
    if {[dict exists $original $name]} {
        return [dict get $original $name]
    }
    return $name
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set saif_name [regsub -all {[^][A-Za-z0-9_$.\\]} $name .]
    if {$saif_name eq $name} {
        continue
    }
    if {[$block findInst $saif_name] ne "NULL"} {
        utl::error FLW 113 "$name and $saif_name would share a name in the SAIF"
    }
    $inst rename $saif_name
    dict set original [string map {\\ ""} $saif_name] [string map {\\ ""} $name]
}

# parasitics
# A given SPEF wins. A routed database is extracted as sign-off does, and a placed one gets the placement estimate.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists env(PSE_POWER_SPEF)] && $env(PSE_POWER_SPEF) ne ""} {
    read_spef $env(PSE_POWER_SPEF)
    set parasitics "read from $env(PSE_POWER_SPEF)"
} elseif {$routed} {
    extract_routed $out/pse.spef {}
    set parasitics "extracted from the routed wires"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "parasitics: $parasitics"

set ::clock_tree_built 1
read_sdc $env(PSE_ROOT)/constraints/pse_func.sdc
set_propagated_clock [all_clocks]

# activity of the workload
set scope power_top/u_tb/dut
if {[info exists env(PSE_POWER_SCOPE)] && $env(PSE_POWER_SCOPE) ne ""} {
    set scope $env(PSE_POWER_SCOPE)
}
read_saif -scope $scope $env(PSE_POWER_SAIF)

# annotation
# Pins of the clock network ahead of any gate take the clock's own activity whatever the SAIF says, which also
# covers Verilator 5.046 tracing the testbench's core_clk with its first edge only. Case analysis fixes the scan
# pins. The timer leaves the memories' read data unknown whatever the SAIF says, which costs their output wires
# and the input pins that they feed. Every other pin that the SAIF misses takes propagated activity, which is a
# guess, so a low share of known pins stops the run.
set cells [get_cells *]
set origins [dict create saif 0 clock 0 constant 0]
set pins 0
set clock_pins 0
set clock_known 0
set channel [open $out/unannotated.txt w]
foreach pin [get_pins -of_objects $cells] {
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    incr pins
    set known [expr {$origin in {saif clock constant}}]
    if {[get_property $pin is_register_clock]} {
        incr clock_pins
        incr clock_known $known
    }
    if {!$known} {
        set name [get_full_name $pin]
        set slash [string last / $name]
        puts $channel "[report_name [string range $name 0 $slash-1]][string range $name $slash end] $origin"
    }
}
close $channel
set known [expr {[dict get $origins saif] + [dict get $origins clock] + [dict get $origins constant]}]
set match [expr {double($known) / max($pins, 1)}]
set clock_match [expr {double($clock_known) / max($clock_pins, 1)}]
puts [format "activity known for %d of %d pins (%.2f%%): %s" $known $pins [expr {100.0 * $match}] $origins]
puts [format "activity known for %d of %d register clock pins (%.2f%%)" $clock_known $clock_pins \
    [expr {100.0 * $clock_match}]]
set least 0.95
if {[info exists env(PSE_POWER_MIN_MATCH)] && $env(PSE_POWER_MIN_MATCH) ne ""} {
    set least $env(PSE_POWER_MIN_MATCH)
}
if {$match < $least || $clock_match < $least} {
    utl::error FLW 111 [format "the SAIF under scope %s leaves the activity of %.2f%% of the pins and %.2f%% of\
        the register clock pins known, less than %.0f%% (list in %s)" $scope [expr {100.0 * $match}] \
        [expr {100.0 * $clock_match}] [expr {100.0 * $least}] $out/unannotated.txt]
}

report_power -digits 3 > $out/report.txt
report_power -digits 3

# class of each instance
set classes [instance_classes $cells]

# fixed power of the memories
# Sign-off adds macro_mw of the limits to each memory's Liberty power, so the estimate does the same and keeps it
# in a column of its own.
set fixed [dict create]
set channel [open $env(PSE_ROOT)/signoff/pse.limits.toml]
foreach line [split [read $channel] \n] {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        dict set fixed $master [expr {$milliwatts * 1e-3}]
    }
}
close $channel

# per instance
set scene [sta::cmd_scene]
set parts {internal switching leakage fixed}
set totals [dict create]
foreach class {clock_buffer clock_gate register combinational macro} {
    foreach part $parts {
        dict set totals $class,$part 0.0
    }
}
set register_internal [dict create]
set channel [open $out/instances.tsv w]
puts $channel "name\tmaster\tclass\tinternal_mw\tswitching_mw\tleakage_mw\tfixed_mw\ttotal_mw"
foreach cell $cells {
    set name [get_full_name $cell]
    set class [dict get $classes $name]
    if {$class eq "physical"} {
        continue
    }
    set master [get_property $cell ref_name]
    lassign [sta::instance_power $cell $scene] internal switching leakage
    set fixed_power 0.0
    if {$class eq "macro" && [dict exists $fixed $master]} {
        set fixed_power [dict get $fixed $master]
    }
    set total [expr {$internal + $switching + $leakage + $fixed_power}]
    puts $channel [format "%s\t%s\t%s\t%.6g\t%.6g\t%.6g\t%.6g\t%.6g" [report_name $name] $master $class \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$fixed_power * 1e3}] \
        [expr {$total * 1e3}]]
    if {$class eq "register"} {
        dict set register_internal $name $internal
    }
    foreach part $parts value [list $internal $switching $leakage $fixed_power] {
        dict set totals $class,$part [expr {[dict get $totals $class,$part] + $value}]
    }
}
close $channel

# register clock pins while holding
# A second pass with every register's data pins and outputs still gives each register its clock pin's power
# alone. Its load rate is output toggles per clock pulse that it receives, so a gated register counts the
# pulses that reach it. Every read of an activity after a change propagates them all again, so the rates are
# read before any pin is silenced.
set rates [dict create]
set silenced {}
foreach cell [all_registers -cells] {
    set clock_density 0.0
    set output_density 0.0
    foreach pin [get_pins -of_objects $cell] {
        set density [lindex [get_property $pin activity] 0]
        if {[get_property $pin is_register_clock]} {
            set clock_density [expr {max($clock_density, $density)}]
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set output_density [expr {max($output_density, $density)}]
        }
        lappend silenced $pin
    }
    set rate 0.0
    if {$clock_density > 0.0} {
        set rate [expr {min(1.0, 2.0 * $output_density / $clock_density)}]
    }
    dict set rates [get_full_name $cell] [list $rate [expr {$clock_density / 2.0}]]
}
foreach pin $silenced {
    sta::set_power_pin_activity $pin 0.0 0.0
}
set hold_total 0.0
set load_total 0.0
set channel [open $out/registers.tsv w]
puts $channel "name\tmaster\tclock_mhz\tload_rate\tinternal_mw\tclock_pin_mw\thold_mw\tload_mw"
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict get $classes $name] ne "register"} {
        continue
    }
    lassign [dict get $rates $name] rate pulses
    set internal [dict get $register_internal $name]
    set clock_pin [lindex [sta::instance_power $cell $scene] 0]
    set hold [expr {$clock_pin * (1.0 - $rate)}]
    set load [expr {$internal - $hold}]
    set hold_total [expr {$hold_total + $hold}]
    set load_total [expr {$load_total + $load}]
    puts $channel [format "%s\t%s\t%.3f\t%.5f\t%.6g\t%.6g\t%.6g\t%.6g" [report_name $name] \
        [get_property $cell ref_name] \
        [expr {$pulses / 1e6}] $rate [expr {$internal * 1e3}] [expr {$clock_pin * 1e3}] [expr {$hold * 1e3}] \
        [expr {$load * 1e3}]]
}
close $channel

# class totals
set lines [list [format "%-14s %10s %10s %10s %10s %10s" class internal switching leakage fixed total]]
set all {0.0 0.0 0.0 0.0}
foreach class {clock_buffer clock_gate register combinational macro} {
    set row {}
    foreach part $parts {
        lappend row [expr {[dict get $totals $class,$part] * 1e3}]
    }
    set all [lmap a $all b $row {expr {$a + $b}}]
    lappend lines [format "%-14s %10.3f %10.3f %10.3f %10.3f %10.3f" $class {*}$row [tcl::mathop::+ {*}$row]]
    dict set class_total $class [tcl::mathop::+ {*}$row]
}
lappend lines [format "%-14s %10.3f %10.3f %10.3f %10.3f %10.3f" total {*}$all [tcl::mathop::+ {*}$all]]
foreach line $lines {
    puts $line
}

# The groups follow sign-off's figures, each with its leakage and the memories with their fixed part.
set figures [list \
    power_mw [tcl::mathop::+ {*}$all] \
    internal_power_mw [lindex $all 0] \
    switching_power_mw [lindex $all 1] \
    leakage_power_mw [lindex $all 2] \
    clock_power_mw [expr {[dict get $class_total clock_buffer] + [dict get $class_total clock_gate]}] \
    sequential_power_mw [dict get $class_total register] \
    combinational_power_mw [dict get $class_total combinational] \
    macro_power_mw [dict get $class_total macro] \
    macro_fixed_mw [lindex $all 3] \
    register_hold_mw [expr {$hold_total * 1e3}] \
    register_load_mw [expr {$load_total * 1e3}] \
    known_activity_pct [expr {100.0 * $match}] \
    known_clock_pin_activity_pct [expr {100.0 * $clock_match}]]
set summary [open $out/summary.txt w]
foreach {key value} $figures {
    puts $summary [format "%s %.3f" $key $value]
    puts [format "%s %.3f" $key $value]
}
puts $summary "parasitics $parasitics"
puts $summary "saif $env(PSE_POWER_SAIF)"
puts $summary "scope $scope"
puts $summary "database $env(PSE_POWER_DB)"
close $summary
