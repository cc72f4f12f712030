Run power_03: power breakdown of the gated block after routing
==============================================================

This breakdown reads the last repaired database of run route_11
(``build/flow/eco/repair_3.odb`` of the route_11 clone: the register gates
of commit ``d04911f`` after detailed routing and both ECO rounds, with 19
routing markers left, no fill and no Vt swaps) and sign-off's per-instance
power table of that database. Sign-off's ``power`` check ran alone on it
(``runs/route_11.rst`` says how; 75.90 mW at TT on the workload, 20.23 mW
of it outside the SRAMs, in 5 min 33 s). The register split comes from
``make power-estimate`` on the same database (43 min 44 s at 2 threads,
4.2 GiB; the estimate itself reads 75.62 mW), and the tables from::

    python3 tools/power_breakdown.py --instances build/signoff/routed_power/power/instances.tsv \
        --registers build/power/routed/registers.tsv --nets build/power/routed/nets.tsv

in that clone, beside the same tables of ``power_01.rst`` for route_10's
final database (release 1.0's flow). The database is not signed off, so
these are measurements toward release 1.1, not its figures.

By class
--------

===========================  ===================  ==================  ========
class (mW)                   route_10, release    route_11, repair 3  change
                             1.0's flow           (gated)
===========================  ===================  ==================  ========
registers, holding           8.25                 3.58                -4.67
clock buffers and inverters  4.57                 2.24                -2.33
clock wires                  4.36                 2.49                -1.87
registers, loading           2.98                 2.30                -0.68
combinational wires          4.70                 4.53                -0.17
combinational logic          4.31                 4.28                -0.03
register outputs             0.60                 0.57                -0.03
leakage of standard cells    0.18                 0.21                +0.03
clock gates                  0.01                 0.04                +0.03
total without SRAMs          29.97                20.23               -9.74
SRAMs, as modelled           55.66                55.67               +0.01
total                        85.63                75.90               -9.73
===========================  ===================  ==================  ========

The gates took 4.67 mW out of the holding registers, whose clock pins no
longer toggle while their group holds, and 4.20 mW out of the clock tree,
whose buffers and wires below each gate stop with it. The loading share
fell by 0.68 mW because the recirculation multiplexers went with the gates.
Combinational power hardly moved, with about a thousand ECO hold buffers in
it. The SRAMs are modelled as before (clock energy on every edge, and the
fixed figure of the limits), and no attempt was made on them.

By unit
-------

======================  ===================  ==================  ========
unit, total (mW)        route_10             route_11, repair 3  change
======================  ===================  ==================  ========
scoring lanes           9.48                 8.91                -0.57
control and bank mux    4.77                 2.15                -2.62
ingest                  3.30                 1.54                -1.76
sampler                 3.15                 3.15                0.00
refit                   2.25                 1.29                -0.96
output                  1.65                 0.45                -1.20
plane table             1.40                 0.09                -1.31
point buffer            1.26                 0.76                -0.50
label                   1.24                 0.63                -0.61
registers and crossing  0.88                 0.85                -0.03
score and stop          0.33                 0.19                -0.14
unassigned              0.26                 0.20                -0.06
top level               0.01                 0.02                +0.01
======================  ===================  ==================  ========

The scoring lanes are now the largest unit by far: 6.81 of their 8.91 mW
are logic and wires, the multipliers and adders of every lane toggling
with their operands whether or not their results are taken. That is line 3
of ``power_01.rst`` and the next place to look if release 1.1 needs more.
The sampler has no register gate, so its figures stayed where they were
(0.98 mW of its registers still hold). Of the
20.23 mW, 2.73 mW are in cells whose share is split between units, and
0.20 mW (clock buffers that reach no register) stay unassigned.
