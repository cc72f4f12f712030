Run route_06: third clock-tree attempt, signed off
==================================================

Run route_06 built ``pse`` from a fresh clone with an empty build folder at
8 threads (10 for detailed routing and the ECO), to test the third attempt
at the core_clk aims (``clock_tree.rst``). The clone was taken at commit
``831f14c`` for the stages up to scan stitching and brought to ``ce9d385``
with a fast-forward before the tree stage. The two commits differ only in
``flow/cts.tcl``, which no earlier stage reads, so every stage ran on the
inputs of ``ce9d385``. The tree stage moved the same 19 leaf groups as the
trial on release_1_0's stitched database, and its log matches that trial
line for line.

``make signoff`` ended in SIGNOFF PASS (28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record) with every own check passing and
exit status 0. With the pending list of ``5b1f6e0`` (text of the two clock
rows only), ``signoff run signoff/pse.toml --release`` then passed on the
same database: ``SIGNOFF PASS pse: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, its ``record`` check 18 of 18 against
this run's ``signoff.csv``.

Stage times
-----------

From the ``.time`` files of the build (``python3 tools/stage_times.py``).
The flow after global routing, sign-off and the own checks (``make
signoff``) took 1 h 36 min with a peak of 40.8 GiB.

=================================  =========  ========  =======
stage                              wall time  peak GiB  threads
=================================  =========  ========  =======
synthesis: read and canonicalize   0:04.4     0.1       1
synthesis: map                     2:58.0     0.6       1
netlist into the database          0:03.2     0.4       8
floorplan: outline                 0:01.6     0.3       8
floorplan: memories                0:01.1     0.3       8
floorplan: pins                    0:01.1     0.3       8
floorplan: power grid              1:30.8     1.6       8
floorplan: scan flops              0:04.2     0.4       8
placement                          21:46.8    1.8       8
scan stitching                     0:39.2     1.3       8
clock tree                         5:39.1     2.4       8
repair after the tree              5:00.2     2.2       8
global route                       3:35.6     3.2       8
detailed route                     42:27.8    40.1      10
ECO on extracted parasitics        5:08.3     4.2       10
detailed route after the ECO       41:52.7    40.8      10
Vt swaps for the last hold misses  6:13.8     3.6       8
fill and final database            0:10.1     0.9       8
total                              2:17:18.2
=================================  =========  ========  =======

The tree stage now takes five minutes more, for the five rounds of timing
at the placement estimate. Before the ECO the routed block read +35.5 ps of
setup and -46.3 ps of hold at SS on its extraction. The ECO inserted 80
slew buffers and 6,795 hold buffers and removed every signal wire, and the
Vt-swap stage swapped 14 flops, 12 of them launching into ``u_bank_b0``'s
address and data inputs (2.6 to 5.0 ps of hold before the swaps).
Both detailed routes ended with no violation.

Results
-------

==========================================  ==============  ==============
figure                                      release_1_0     route_06
==========================================  ==============  ==============
setup slack, func, SS / TT / FF             +32.4 / +192.1  +29.5 / +188.9
                                            / +268.4 ps     / +267.5 ps
hold slack, both modes, SS / TT / FF        +18.7 / +14.9   +14.7 / +12.1
                                            / +5.1 ps       / +5.4 ps
worst data slew (any corner)                269.6 ps        269.0 ps
worst clock pin slew at TT                  57.9 ps         56.3 ps
core_clk skew at SS (extracted)             91.5 ps         75.5 ps
core_clk insertion at SS                    284.3 to 375.8  283.0 to 358.5
                                            ps              ps
core_clk mean insertion at SS               327.3 ps        330.6 ps
core_clk skew at FF (extracted)             69.4 ps         53.3 ps
static drop VDD / VSS                       0.938 / 1.023%  0.992 / 1.061%
placed standard cells                       121,940         122,243
SLVT share                                  9.1%            9.1%
utilization, L-shaped core                  53.89%          53.94%
power at TT, workload                       85.7 mW         85.8 mW
DRC, LVS, routing                           clean           clean
==========================================  ==============  ==============

Skew and insertion come from ``make clocks`` on the final database. The
latest sink is now a lane 1 register, ``g_lane[1].u_lane/row_0_s2[21]``,
and the earliest is still the memory ``u_bank_a0``. The worst static drop
sits at ``clkbuf_late_6``, one of the new buffers at the east edge
(x = 309 um). The worst paths at SS and FF are in ``route_06_paths.txt``,
and the cell-list audit and Vt mix in ``route_06_cells.txt``.

Own checks
----------

All pass: cell-list audit (0 of 364,643 instances off the list, SLVT
9.1%), four-state simulation on the RTL and the final netlist, scan shift
through the eight chains (1,941 five times, 1,940 twice and 493 flops, no
bit error), utilization 53.94%, IR aim (VSS 1.061% against 1.5%). The
clock aims are reported as missed: skew 75.5 ps against 40 ps, insertion
up to 358.5 ps against 300 ps.

Views
-----

``make views integration wire-demand pin-table layout-picture`` ran on the
same final database at 3 threads and passed: ``make integration`` passed at
SS, TT and FF in ``R0``/``MY`` and at SS in ``MX``/``R180``, and failed on
both faulty views as it must. The pin table came out unchanged, and the
layout picture (``route_layout.png``) is this run's. The integration notes
still quote release_1_0 and were not regenerated.

What is open
------------

- The clock aims, after three attempts (``clock_tree.rst``).
- The ECO still removes every signal wire and routes again (41 min 53 s,
  40.8 GiB here). The cause of DRT-1231 and the size of the edit are in
  ``eco_01.rst``.
