source $env(PSE_ROOT)/flow/setup.tcl
read_db $env(PSE_UNROUTE_IN)
set block [ord::get_db_block]
if {![grt::have_routes]} {
    utl::error FLW 115 "$env(PSE_UNROUTE_IN) has no global route"
}

# every signal wire removed
# The second round's edits left the guides of every net in place (its incremental global route), so the detailed
# router takes the whole block again from them. Power and ground are special nets and keep their shapes.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    odb::dbWire_destroy [$net getWire]
    incr removed
}
if {!$removed} {
    utl::error FLW 116 "$env(PSE_UNROUTE_IN) has no signal wire to remove"
}
puts "ECO re-route: wires of $removed nets removed"

write_db $env(PSE_UNROUTE_OUT)
