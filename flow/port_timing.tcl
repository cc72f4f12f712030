foreach name {PSE_ROOT PSE_PORT_CORNER PSE_PORT_NETLIST PSE_PORT_SPEF PSE_PORT_OUT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
set corner $env(PSE_PORT_CORNER)
set out $env(PSE_PORT_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
source $env(PSE_ROOT)/flow/port_budget.tcl

# one corner, standard cells first so that the session keeps ps and fF
foreach flavour {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_verilog $env(PSE_PORT_NETLIST)
link_design pse
read_spef $env(PSE_PORT_SPEF)

file mkdir [file dirname $out]
write_port_budget $env(PSE_ROOT)/constraints/pse_func.sdc $out.sdc 1
read_sdc $out.sdc

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni {core_clk ahb_clk}} {
        lappend ports $port
    }
}

# with the derates of sign-off, then without them as in the timing model
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
write_port_slacks $ports $out.derated
unset_timing_derate
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
write_port_slacks $ports $out
