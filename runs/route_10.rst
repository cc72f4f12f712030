Run route_10: the release flow rebuilt on this machine, the power baseline
==========================================================================

Run route_10 built ``pse`` from a fresh clone of commit ``3335ff7`` (the
flow of run route_09) with an empty build folder, at 8 threads (10 for
detailed routing, the ECO and its check and repair), with ``make signoff``,
started at 08:35 and ended 2 h 57 min later with exit status 0. Nothing
else heavy ran beside detailed routing. It is the baseline of the power
recovery: its final database and sign-off power table give the breakdown of
``power_01.rst``.

``make signoff`` ended in SIGNOFF PASS (28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record) with every own check passing. Its
figures equal route_09's to the last digit:

==============================  ==========================
figure                          route_10
==============================  ==========================
setup slack SS / TT / FF        +36.3 / +211.9 / +284.1 ps
hold slack SS / TT / FF         +16.2 / +11.6 / +5.3 ps
shift setup at SS               +4.26 ns
clock pin slew at TT            55.5 ps
placed cells                    115,457
utilization (L-shaped core)     53.06%
power at TT on the workload     85.63 mW
SRAMs (as modelled)             55.66 mW
logic (power less SRAMs)        29.97 mW
static drop VDD / VSS           0.993% / 1.062%
core_clk skew at SS             73.7 ps
core_clk insertion at SS        286.0 to 359.6 ps
tile cycles                     38,740
==============================  ==========================

Stage times
-----------

From the ``.time`` files of the build (``python3 tools/stage_times.py``):

======================================  =========  ========  =======
stage                                   wall time  peak GiB  threads
======================================  =========  ========  =======
synthesis to stitching                  25:50.2    1.8       1 to 8
clock tree                              5:36.9     2.4       8
repair after the tree                   4:50.7     2.2       8
global route                            3:23.8     3.2       8
detailed route                          42:50.9    40.0      10
ECO, two rounds                         21:45.8    21.8      8 to 10
ECO check and repair (3 checks)         33:41.9    12.2      10
Vt swaps for the last hold misses       5:08.4     3.4       8
fill and final database                 0:10.2     0.8       8
total                                   2:23:18.7
======================================  =========  ========  =======

Sign-off and the own checks took the remaining 34 minutes. Detailed routing
took 4 minutes more than in route_09 (38:27) at the same peak memory.
