# Hold repair in both modes. The flow constraints time the scan paths only with the scan enable free, so hold is
# repaired in functional mode and then in shift with the sign-off shift constraints, and the flow constraints are
# read again for what follows.
proc repair_hold_in_both_modes {margin} {
    global env
    repair_timing -hold -hold_margin $margin
    read_sdc $env(PSE_ROOT)/constraints/pse_shift.sdc
    set_propagated_clock [all_clocks]
    puts "shift mode, before hold repair"
    report_worst_slack -min -digits 1
    repair_timing -hold -hold_margin $margin
    read_sdc $env(PSE_ROOT)/constraints/pse_flow.sdc
    set_propagated_clock [all_clocks]
}
