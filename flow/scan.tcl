source $env(PSE_ROOT)/flow/setup.tcl
read_db $build/floorplan/power.odb

set block [ord::get_db_block]

# synchronizer instances from the synthesized hierarchy
# Synchronizer and reset-synchronizer flops stay off the chains, so they keep their plain flops.
source $env(PSE_ROOT)/flow/synchronizers.tcl
set synchronizers [synchronizer_prefixes $env(PSE_NETLIST)]
puts "synchronizers: [join $synchronizers { }]"

# swap flops for scan flops
# SI takes the flop's own QN until the chains are stitched, so no tie net with thousands of loads is built.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> drive flavour]} {
        continue
    }
    if {[in_synchronizer $name $synchronizers]} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    $scan setLocation {*}$location
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect

puts "scan flops: $swapped, synchronizer flops kept: $kept"
write_db $build/floorplan/scan.odb
