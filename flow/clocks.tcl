source $env(PSE_ROOT)/flow/setup.tcl

foreach name {PSE_CLOCK_DB PSE_CLOCK_CORNER} {
    if {![info exists env($name)] || $env($name) eq ""} {
        utl::error FLW 40 "$name is not set"
    }
}
set corner $env(PSE_CLOCK_CORNER)
if {$corner ni {SS FF}} {
    utl::error FLW 41 "PSE_CLOCK_CORNER is $corner, not SS or FF"
}
if {![file readable $env(PSE_CLOCK_DB)]} {
    utl::error FLW 42 "cannot read $env(PSE_CLOCK_DB)"
}
set spef ""
if {[info exists env(PSE_CLOCK_SPEF)]} {
    set spef $env(PSE_CLOCK_SPEF)
}
if {$spef ne "" && ![file readable $spef]} {
    utl::error FLW 43 "cannot read $spef"
}
read_db $env(PSE_CLOCK_DB)

# one corner, standard cells first so that the session keeps ps and fF
# The fast corner has two SIMPLE RVT files, so each group's file is named by its date, as sign-off reads them.
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_sdc $env(PSE_ROOT)/constraints/pse_func.sdc
set_propagated_clock [all_clocks]

# parasitics
# Without a SPEF a routed database is extracted, one with guides is estimated from the global route, and a placed
# one from the placement, with clock wires on M5 as the tree stage builds them.
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {[llength [$net getGuides]]} {
        set guided 1
    }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} elseif {$routed} {
    source $env(PSE_ROOT)/flow/extraction.tcl
    file mkdir $build/own
    set spef $build/own/clocks_$corner.spef
    extract_routed $spef {}
    set parasitics "extracted from the routed database"
} elseif {$guided} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "database    $env(PSE_CLOCK_DB)"
puts "corner      $corner"
puts "parasitics  $parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# skew as the timer reports it
# report_clock_skew gives the worst launch and capture pair of each clock, including the derates and the SDC's
# uncertainty, less the common path pessimism. Its -clocks option fails in this OpenSTA, so every clock is reported
# at once and the text is split.
foreach check {setup hold} {
    utl::teeStringBegin
    report_clock_skew -$check -digits 1
    set text [utl::teeStringEnd]
    set clock ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            continue
        }
        if {$clock ne "" && [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value]} {
            set reported($clock,$check) $value
        }
    }
}

# registers behind a clock gate
proc gated {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    for {set depth 0} {$depth < 40} {incr depth} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set driver ""
        foreach term [[$input getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set inst $driver
    }
    return 0
}

# sinks
# The sinks are the registers' and memories' clock pins. Clock gates are not sinks, and registers behind them are.
# A sink's latency is taken midway between its early and late arrival, so the SDC's derates cancel. The SDC has
# already loaded the sign-off helper that measures it, which counts only arrivals that keep the clock's polarity.
set results {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks {}
    set registers {}
    set memories 0
    set kinds [dict create gated {} ungated {} memory {}]
    foreach pin [all_registers -clock $name -clock_pins] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals $name]} {
            utl::error FLW 44 "$name reaches [get_full_name $pin] inverted or not at all"
        }
        set latency [sta::time_sta_ui [lindex [dict get $arrivals $name] 1]]
        if {![string is double -strict $latency] || abs($latency) > 1e6} {
            utl::error FLW 45 "the latency of $name at [get_full_name $pin] reads '$latency'"
        }
        lappend sinks [list $latency [get_full_name $pin]]
        if {[[[$pin instance] cell] name] eq "fakeram_256x128"} {
            incr memories
            dict lappend kinds memory $latency
        } else {
            lappend registers $latency
            dict lappend kinds [expr {[gated $pin] ? "gated" : "ungated"}] $latency
        }
    }
    if {![llength $sinks]} {
        utl::error FLW 46 "$name reaches no register or memory clock pin"
    }
    foreach check {setup hold} {
        if {![info exists reported($name,$check)]} {
            utl::error FLW 47 "report_clock_skew gave no $check skew for $name"
        }
    }

    set sinks [lsort -real -index 0 $sinks]
    set total 0.0
    foreach sink $sinks {
        set total [expr {$total + [lindex $sink 0]}]
    }
    lassign [lindex $sinks 0] minimum first
    lassign [lindex $sinks end] maximum last
    set mean [expr {$total / [llength $sinks]}]
    dict set results $name [list $minimum $mean $maximum [expr {$maximum - $minimum}]]

    puts [format "%-10s earliest %.1f ps at %s" $name $minimum $first]
    puts [format "%-10s latest   %.1f ps at %s" $name $maximum $last]
    puts [format "%-10s %d sinks, %d of them memories" $name [llength $sinks] $memories]
    if {[llength $registers]} {
        set registers [lsort -real $registers]
        puts [format "%-10s registers alone %.1f to %.1f ps" $name [lindex $registers 0] [lindex $registers end]]
    }

    # Gated and ungated registers apart, and the memories, which take their clock earlier on purpose.
    set register_mean [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / [llength $registers] : 0.0}]
    dict for {kind values} $kinds {
        if {![llength $values]} {
            continue
        }
        set values [lsort -real $values]
        set kind_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "KIND %s %s %s count %d min_ps %.1f mean_ps %.1f max_ps %.1f spread_ps %.1f offset_ps %.1f" \
            $name $corner $kind [llength $values] [lindex $values 0] $kind_mean [lindex $values end] \
            [expr {[lindex $values end] - [lindex $values 0]}] [expr {$kind_mean - $register_mean}]]
    }
    puts [format "CLOCK %s %s sinks %d insertion_min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" \
        $name $corner [llength $sinks] $minimum $mean $maximum [expr {$maximum - $minimum}]]
    puts [format "SKEW %s %s setup_ps %.1f hold_ps %.1f" $name $corner $reported($name,setup) $reported($name,hold)]
}

# aims at the slow corner
# A missed aim is reported and does not fail the run.
if {$corner eq "SS"} {
    if {![dict exists $results core_clk]} {
        utl::error FLW 48 "the SDC has no core_clk"
    }
    lassign [dict get $results core_clk] minimum mean maximum skew
    foreach {figure value aim} [list skew_ps $skew 40 insertion_max_ps $maximum 300] {
        puts [format "AIM core_clk SS %s %.1f aim %d %s" $figure $value $aim [expr {$value <= $aim ? "MET" : "MISSED"}]]
    }
}
