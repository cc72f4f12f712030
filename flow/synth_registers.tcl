# Synthesis hook (SYNTH_CANONICALIZE_TCL): registers stay one to one with the RTL.
#
# The sign-off comparison with the RTL pairs registers by name. The first full sign-off run found 98 RTL registers
# without a partner: synthesis had merged registers that the RTL duplicates on purpose (the per-bank SRAM addresses
# and write enables, the per-lane pipeline copies) into single flops, some of which lost their names, and the FSM
# pass had recoded the refit state machine. Here every register is marked to be kept once the processes are turned
# into flops, so that equal registers are no longer merged, and FSM recoding is turned off.
#
# Runs route_03 and route_04 then left 26 registers of the final netlist without a partner, and 76 RTL registers
# whose next state went through them:
# - 12 unnamed flops were copies of address registers (the refit's field, the subset walk's index) that the memory
#   pass had folded into the read ports of small register arrays and case tables, and that were kept beside the
#   originals. The arrays and tables are therefore mapped to flops and read multiplexers here, before that pass runs.
# - u_sampler.hyp_m[6:0] and u_control.result_m[6:0] are read by nothing once the hierarchy is flattened (the stop
#   rule reads result_m[11:7]), but being kept they stay as unread flops. Run route_05 showed that the scan chains
#   make them read, and the comparison of the final netlist then fails; flow/synth_sweep.tcl removes them, and every
#   other register that nothing reads, from the mapped netlist.
yosys proc
yosys memory_collect
yosys memory_map
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dlatch}
yosys setattr -set fsm_encoding {"none"} w:*
