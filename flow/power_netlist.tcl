read_db $env(PSE_POWER_DB)

# Taps, fillers and decaps have no function and no model, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
                [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $env(PSE_POWER_NETLIST)
