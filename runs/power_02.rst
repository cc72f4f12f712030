Run power_02: register gates, judged at the tree stage
======================================================

Attempt 1 of the power recovery answers line 1 of ``power_01.rst``
(registers holding, 8.25 mW) and part of line 2 (the clock tree, 8.94 mW):
every group of 16 register bits or more that loads under one condition gets
a ``pse_clock_gate`` of its own, which is enabled by that condition or the
core reset and opened by ``scan_en``, and the group loses its recirculation
logic. Smaller groups keep their enable, because a gate's own clock pin
costs about what a few registers' pins do. Added to the six lane gates and
the refit gate, the block has 84 gates, 45 of them below the refit gate; the
unit contracts list each with its registers and enable. The duty of each
enable on the workload, read from a SAIF of the RTL, puts the saving at
about 5,300 register clock pulses a cycle (about 1,700 in the output,
control, label, point buffer and stop units, 1,300 in the bank multiplexer,
1,000 in the ingest and 1,300 in the plane table and refit, where only the
share beyond the refit gate's own 28% duty counts).

Function
--------

On the gated RTL the twelve testbench runs pass and a tile still takes
38,740 cycles. Coverage is 99.4% of lines and 98.8% of branches. Mutants on
the new draw are 30 of 30 and 19 of 20 (release 1.0: 30 of 30 and 19 of 20
on its own draw); the survivor is the one of release 1.0, a lost reset of
``fill_done`` in the ingest, which registers that are reset themselves
reload every cycle. The four-state run passes on the RTL, on the gated
synthesized netlist and on the netlist of trial h's tree database.

The tree stage
--------------

The gates were judged on the database after the clock tree and its repair
(trial h of ``clock_tree.rst``: the gated RTL placed and stitched in the
main build, then the fourth tree attempt). Its tree is not good enough for
a full run, since hold repair needs 13,940 buffers against 7,141 for the
release, so the figures below are those of a block with about 6,800 more
hold buffers than a balanced tree would leave.

The estimate (``make power-estimate`` on trial h's database after the
repair: a SAIF of the workload from its own netlist, TT, propagated clocks,
parasitics estimated from placement, activity known for 99.2% of the pins
and every register clock pin) against the same estimate on route_10's tree
stage, which read 29.88 mW of logic where sign-off later read 29.97 mW on
the final database (``power_01.rst``):

===========================  ==========================  ==================
figure at TT, mW             route_10, tree stage        trial h, gated
===========================  ==========================  ==================
total                        85.41                       75.36
SRAMs, as modelled           55.53                       55.53
logic (total less SRAMs)     29.88                       19.84
clock tree and gates         9.11                        4.86
registers, holding           8.27                        3.58
registers, loading           2.98                        2.29
logic and wires              9.35                        8.90
leakage of standard cells    0.18                        0.21
===========================  ==========================  ==================

So the gates cut the logic power by 10.04 mW (34%) at the tree stage, with
about 6,800 more hold buffers than the release carries, against the 25.5 mW
bar (85%) and the 24.0 mW aim (80%) of release 1.1. The registers that hold
lose 57% of their power and the clock tree 47%, since a closed gate also
stills the leaf nets below it. The scoring lanes (6.71 mW of logic and
wires) are now the largest line. By class and by unit, written by
``tools/power_breakdown.py`` from the estimate's own instance table:

===========================  =====  ======
class                           mW   share
===========================  =====  ======
SRAMs, as modelled           55.53   73.7%
combinational wires           4.28    5.7%
combinational logic           4.08    5.4%
registers, holding            3.58    4.7%
clock wires                   2.49    3.3%
clock buffers and inverters   2.32    3.1%
registers, loading            2.29    3.0%
register outputs              0.55    0.7%
leakage of standard cells     0.21    0.3%
clock gates                   0.04    0.1%
total                        75.36  100.0%
===========================  =====  ======

============================  ====================  =================  =================  ===============  =======  =====
unit                          clock tree and gates  registers holding  registers loading  logic and wires  leakage  total
============================  ====================  =================  =================  ===============  =======  =====
scoring lanes                                 0.86               0.46               0.69             6.71     0.09   8.81
sampler                                       0.96               0.98               0.45             0.66     0.02   3.07
control and bank multiplexer                  0.67               0.27               0.38             0.68     0.01   2.01
ingest                                        0.72               0.60               0.16             0.07     0.01   1.56
refit                                         0.38               0.37               0.16             0.33     0.05   1.29
registers and crossing                        0.32               0.42               0.10             0.01     0.01   0.86
point buffer                                  0.15               0.12               0.20             0.23     0.00   0.70
label                                         0.17               0.12               0.10             0.18     0.00   0.57
output                                        0.25               0.15               0.03             0.01     0.00   0.45
unassigned                                    0.22               0.00               0.00             0.00     0.00   0.22
score and stop                                0.09               0.08               0.02             0.01     0.00   0.20
plane table                                   0.06               0.01               0.00             0.00     0.01   0.09
top level                                     0.01               0.00               0.00             0.00     0.00   0.02
total without SRAMs                           4.85               3.58               2.29             8.90     0.21  19.84
============================  ====================  =================  =================  ===============  =======  =====

What is open
------------

Release 1.1 is not made. The gated block has no routed database yet, so
neither the 25.5 mW bar nor any signed-off figure of it is measured. The
next step is a tree that keeps gated and ungated registers within the
release's spread, judged again here on the tree stage's database, then a
full run from a clean checkout.
