Run power_01: power breakdown of release 1.0's flow
===================================================

This breakdown reads the final database of run route_10 (a fresh clone of
``3335ff7``, which signs off with route_09's figures) and sign-off's
per-instance power table of that run (``power/instances.tsv`` of the
sign-off folder, 85.63 mW at TT on the workload, 29.97 mW of it outside the
SRAMs). The tables below are written by ``tools/power_breakdown.py`` from
that table and from the database's connectivity (``flow/power_nets.tcl``);
register internal power is split with each register's clock-pin power from
a second pass of the estimate of ``flow/power_estimate.tcl`` on the same
final database and the workload's activity (``tools/workload_saif.sh`` on
the final netlist), in which the register's data pins and outputs are
still. The holding share is that power times one less the register's load
rate (output toggles per clock pulse that it receives), and the loading
share is the rest. A register that reloads an unchanged value counts as
holding, so the loading share is a lower bound.

The SAIF came from ``tools/workload_saif.sh`` on the final netlist and the
register split from ``flow/power_estimate.tcl`` on the final database (the
two steps of ``make power-estimate``), and the tables from::

    python3 tools/power_breakdown.py --instances build/signoff/pse/power/instances.tsv \
        --registers build/power/final/estimate/registers.tsv --nets build/power/final/nets.tsv

with the paths of the route_10 clone. Everything from the first table to the line
before "Lines that call for a fix" is that script's output.

===========================  =====  ======
class                           mW   share
===========================  =====  ======
SRAMs, as modelled           55.66   65.0%
registers, holding            8.25    9.6%
combinational wires           4.70    5.5%
clock buffers and inverters   4.57    5.3%
clock wires                   4.36    5.1%
combinational logic           4.31    5.0%
registers, loading            2.98    3.5%
register outputs              0.60    0.7%
leakage of standard cells     0.18    0.2%
clock gates                   0.01    0.0%
total                        85.63  100.0%
===========================  =====  ======

The 10 SRAMs take 55.66 mW as modelled: their Liberty view charges the clock energy on every edge whatever the chip select, so the figure follows neither accesses nor gating, and 30.00 mW of it is the fixed figure of the limits (macro_mw) that sign-off adds to each memory. The memories stay out of the units.

Registers and clock gates belong to the unit of their instance name. Every other cell goes to the units whose registers its outputs reach through logic, clock buffers and gates, in proportion to the number of those registers in each unit. A cell that reaches no register goes the same way by the registers that drive it (memory inputs and output ports). Registers of no listed unit count as top level.

============================  ====================  =================  =================  ===============  =======  =====
unit                          clock tree and gates  registers holding  registers loading  logic and wires  leakage  total
============================  ====================  =================  =================  ===============  =======  =====
scoring lanes                                 1.47               0.46               0.69             6.78     0.09   9.48
control and bank multiplexer                  1.61               1.59               0.57             0.98     0.01   4.77
ingest                                        1.33               1.53               0.34             0.08     0.01   3.30
sampler                                       0.97               0.98               0.45             0.74     0.02   3.15
refit                                         0.76               0.86               0.23             0.36     0.04   2.25
output                                        0.70               0.77               0.13             0.03     0.00   1.65
plane table                                   0.58               0.70               0.11             0.00     0.01   1.40
point buffer                                  0.33               0.29               0.22             0.42     0.00   1.26
label                                         0.45               0.49               0.10             0.19     0.00   1.24
registers and crossing                        0.34               0.42               0.10             0.01     0.01   0.88
score and stop                                0.13               0.16               0.03             0.01     0.00   0.33
unassigned                                    0.26               0.00               0.00             0.00     0.00   0.26
top level                                     0.00               0.00               0.00             0.00     0.00   0.01
total without SRAMs                           8.94               8.25               2.98             9.61     0.18  29.97
============================  ====================  =================  =================  ===============  =======  =====

Of the 29.97 mW outside the SRAMs, 5.43 mW are in cells whose share is split between units, and 0.26 mW stay unassigned in 227 cells that reach no register and are reached by none (0.26 mW in clock buffers). 129 cells other than registers drive no load at all and take 0.09 mW, 0.08 mW of it in 9 clock buffers. Cells by rule: by fan-in 2,731, split by fan-in 521, by fan-out 95,000, split by fan-out 2,882, unassigned 227.

Estimate against sign-off
-------------------------

The estimate is the project's own, for judging a change on the database
after the clock tree, where sign-off cannot run. On route_10 it reads
(mW, TT, workload; the CTS column from the tree stage's database of the
same run, parasitics estimated from placement):

==============  ============  ==============  =================
figure          CTS estimate  final estimate  sign-off (final)
==============  ============  ==============  =================
total           85.41         85.35           85.63
clock           9.11          8.95            8.95
sequential      11.87         11.86           11.87
combinational   8.90          9.02            9.15
macro           55.53         55.53           55.66
leakage         1.47          1.47            1.47
==============  ============  ==============  =================

Instance by instance the clock buffers and gates equal sign-off's, and the
registers are 0.009 mW low. Most of the 0.28 mW gap is the SRAM read data:
OpenSTA leaves a macro's output activity unknown even where the SAIF gives
it, which costs 0.14 mW of memory output wires and 0.08 mW in the cells
they feed. Activity was known for 99.3% of the pins and every register
clock pin. A gate-level SAIF of the workload takes about 50 minutes (build
21 minutes, simulation 28 to 30 minutes), the estimate 2 minutes.

Lines that call for a fix
-------------------------

The SRAMs (55.66 mW) are outside the recovery target, since the memory's
model charges every clock edge and sign-off adds a fixed figure per memory.
Of the 29.97 mW of logic, by size:

1. Registers holding, 8.25 mW in all classes of unit: clock pins that
   toggle every cycle on registers whose value does not change. Every unit
   but the lanes carries 0.16 to 1.59 mW of it. This line calls for the
   register clock gates.
2. Clock tree, 8.94 mW (4.57 mW buffers and inverters, 4.36 mW wires): the
   leaf nets under a gate are still only while the gate is closed, so the
   gates cut part of it too; the rest calls for a shallower tree with
   buffers sized to their loads.
3. Logic and wires of the scoring lanes, 6.78 mW: the lanes' multipliers
   and window compares switch on every point they see, including points
   whose result is not taken. This line calls for operand isolation of
   unused datapaths, not yet tried.
4. Registers loading, 2.98 mW, and the logic of the other units, 2.83 mW:
   work that the function needs.
5. Leakage, 0.18 mW of standard cells at TT: too small to act on.
