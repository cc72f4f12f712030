# Synthesis hook (SYNTH_CANONICALIZE_TCL): registers stay one to one with the RTL.
#
# The sign-off comparison with the RTL pairs registers by name. The first full sign-off run found 98 RTL registers
# without a partner: synthesis had merged registers that the RTL duplicates on purpose (the per-bank SRAM addresses
# and write enables, the per-lane pipeline copies) into single flops, some of which lost their names, and the FSM
# pass had recoded the refit state machine. Here every register is marked to be kept once the processes are turned
# into flops, so that equal registers are no longer merged, and FSM recoding is turned off. Constant and unread
# registers are still removed.
yosys proc
yosys setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$dffsr} {t:$dlatch}
yosys setattr -set fsm_encoding {"none"} w:*
