source $env(PSE_ROOT)/flow/setup.tcl

foreach name {PSE_VIEW_DB PSE_VIEW_CORNER PSE_VIEW_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        utl::error FLW 60 "$name is not set"
    }
}
set corner $env(PSE_VIEW_CORNER)
if {$corner ni {SS TT FF}} {
    utl::error FLW 61 "PSE_VIEW_CORNER is $corner, not SS, TT or FF"
}
set mode ""
if {[info exists env(PSE_VIEW_MODE)]} {
    set mode $env(PSE_VIEW_MODE)
}
if {$mode ni {"" func shift}} {
    utl::error FLW 62 "PSE_VIEW_MODE is $mode, not func or shift"
}
set out $env(PSE_VIEW_OUT)
file mkdir $out
read_db $env(PSE_VIEW_DB)
set block [ord::get_db_block]

# one corner a session
# With several corners loaded, a timing model gets the slow corner's clock-to-output at the fast corner too.
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# constraints of one mode, for the hand-off SDC
# The port budgets count from the register nearest the mean clock arrival, which these sessions choose on the
# extracted wires of the slow corner, as sign-off does.
if {$mode ne ""} {
    read_spef $out/pse_$corner.spef
    set ::clock_tree_built 1
    read_sdc $env(PSE_ROOT)/constraints/pse_$mode.sdc
    write_sdc -no_timestamp -digits 4 $out/pse_$mode.sdc

    # write_sdc gives no units, so the file states those of the libraries it was written with.
    set channel [open $out/pse_$mode.sdc]
    set text [read $channel]
    close $channel
    regsub {\ncurrent_design pse\n} $text "\ncurrent_design pse\nset_units -time ps -capacitance fF\n" text
    set channel [open $out/pse_$mode.sdc w]
    puts -nonewline $channel $text
    close $channel
    exit
}

# parasitics
# The technology LEF gives no via resistance, so the cuts take the platform's figures (kilohm in setRC.tcl) before
# extraction, as sign-off does. The platform has one set of extraction rules, so every corner gets the same
# parasitics.
set channel [open $platform/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$resistance * 1000.0}]
    }
}
close $channel
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/pse_$corner.spef
read_spef $out/pse_$corner.spef

# timing model
# It comes from the functional constraints without the port driving cells, because write_timing_model would count
# the clock port's driver into every arc.
set channel [open $env(PSE_ROOT)/constraints/pse_func.sdc]
set constraints [read $channel]
close $channel
set model_sdc $out/log/pse_func_model_$corner.sdc
file mkdir [file dirname $model_sdc]
set channel [open $model_sdc w]
foreach line [split $constraints \n] {
    if {![string match set_driving_cell* $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name pse_$corner -cell_name pse $out/log/pse_${corner}_model.lib

# The model's area is the sum of its cells. The footprint is the L, bounding box less notch, and the make rule puts
# it into the model once this session has ended, because the model file is only complete then.
set die [$block getDieArea]
set notch ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set notch $box
    }
}
if {$notch eq ""} {
    utl::error FLW 64 "the database has no M1 obstruction over the notch"
}
if {[$notch xMax] != [$die xMax] || [$notch yMax] != [$die yMax]} {
    utl::error FLW 65 "the M1 obstruction is not at the die's northeast corner"
}
set dbu [$block getDbUnitsPerMicron]
set footprint [expr {(double([$die dx]) * [$die dy] - double([$notch getDX]) * [$notch getDY]) / $dbu / $dbu}]
set channel [open $out/log/footprint_$corner.txt w]
puts $channel [format %.3f $footprint]
close $channel

# clock insertion
# A sink's latency is taken midway between its early and late arrival, so the derates cancel. Memories count as
# sinks, as in the clock report of the flow.
report_worst_slack -max -digits 1
set channel [open $out/pse_$corner.clocks w]
foreach clock {core_clk ahb_clk} {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $arrivals $clock]} {
            lappend latencies [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
        }
    }
    if {![llength $latencies]} {
        utl::error FLW 63 "$clock reaches no register"
    }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $channel [format "%s %s sinks %d min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" $clock $corner \
        [llength $latencies] [lindex $latencies 0] $mean [lindex $latencies end] \
        [expr {[lindex $latencies end] - [lindex $latencies 0]}]]
}
close $channel

if {$corner ne "SS"} {
    exit
}

# netlists
# Taps, fillers and decaps have no signal pin and are left out of both, as for the block's own LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/pse.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/pse.pg.v

# abstract
# The bloated abstract covers the whole bounding box, notch included, on every layer. Its obstructions are
# replaced by the L (die less the notch) on M1 to M8 and the implant layers. M9 carries nothing but the supply
# pins, and Pad nothing at all, so neither gets an obstruction.
write_abstract_lef -bloat_occupied_layers $out/log/pse_bloated.lef
set channel [open $out/log/pse_bloated.lef]
set lef [read $channel]
close $channel

proc microns {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
set south [list 0 0 [microns [$die xMax]] [microns [$notch yMin]]]
set west [list 0 [microns [$notch yMin]] [microns [$notch xMin]] [microns [$die yMax]]]

if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef range]} {
    utl::error FLW 66 "the bloated abstract has no OBS section"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $lef {*}$range]]
set obstructions "\n  OBS\n"
foreach {- layer} $layers {
    if {$layer in {M9 Pad}} {
        continue
    }
    append obstructions "    LAYER $layer ;\n"
    foreach rect [list $south $west] {
        append obstructions "      RECT [join $rect { }] ;\n"
    }
}
append obstructions "  END\n"
set lef [string replace $lef {*}$range $obstructions]

# The macro may be mirrored on either axis, never turned, so the cell rows and routing directions stay as drawn.
regsub {(\n  SIZE [^\n]*\n)} $lef "\\1  SYMMETRY X Y ;\n" lef
foreach clock {core_clk ahb_clk} {
    regsub "(\n  PIN $clock\n    DIRECTION INPUT ;\n    USE) SIGNAL ;" $lef {\1 CLOCK ;} lef
}
set channel [open $out/pse.lef w]
puts -nonewline $channel $lef
close $channel
