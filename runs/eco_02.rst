ECO routed incrementally, second attempt (run eco_02)
=====================================================

Run eco_02 tried the incremental ECO on the routed database of run route_06
(``route/pse.odb``, before that run's ECO), in a scratch build beside a
clone at commit ``f5a2a40`` with the ECO scripts of commit ``fbbe1e4`` in
the making. It is a trial, not a recorded run: no sign-off ran on its
output. The stage as committed then ran whole in route_07. Run
eco_01 (``eco_01.rst``) found the cause of DRT-1231 and the size of the
edit; this run acted on both.

What changed against eco_01
---------------------------

- **Margin.** The edit repairs against the routed block's own extraction
  with 5 ps of hold and of setup margin and 10% of the slew limit, where the
  full re-route needed 20 ps, 10 ps and 25%. Kept nets keep their extracted
  delays, so only new and rerouted nets can move.
- **Wires.** Only nets on a new, moved or resized cell, nets whose pins
  changed, and nets with an M1 or M2 shape over a changed cell lose their
  wires.
- **Route.** The route stage reads the edited block from DEF into a new
  database with the edit's guides, holds every kept wire as a fixed special
  shape (the answer to DRT-1231: the router no longer reads the kept vias on
  the scan flops' SE bars as its own), and routes the nets without a wire.
  A database read from DEF holds no access points, which is what crashed
  eco_01 after its route converged.
- **Result.** The DEF copy is flat: it lost the netlist's 28 module
  instances, and timing on it could not find 1,000 or more nets of the lanes
  in its own SPEF (STA-1650). The stage therefore writes the edited
  database, with each new wire copied in from the routed copy and checked
  shape for shape.
- **Check.** ``flow/eco_compare.tcl`` compares the routed copy with the
  edited database: cells, their masters, places, orientations and
  placement status, nets with their pins, rules and supply shapes, ports,
  rows, blockages, and every kept wire shape for shape. On the first trial
  output it found two things that DEF does not carry (LOCKED cells come
  back FIRM, and the supply connection rules are gone), both now handled.
  Run against route_06's unedited database it failed as it must, with
  21,519 differences (54 cells missing, 10 moved, 21,354 wires split
  differently by the edit session).

Figures
-------

From the logs and ``.time`` files of the scratch build, at 10 threads for
the route, with run7's placement and clock tree running beside it.

=====================================  ==============  ==============
figure                                 route_06 ECO    eco_02
=====================================  ==============  ==============
hold endpoints repaired (func)         6,824           27
slew buffers                           80              15
hold buffers                           6,795           39
clock leaves moved for TT slew         10              10
cells changed                          6,892           64
nets routed                            all (116,670)   208
kept wires                             0               116,516
violations after the first pass        (full route)    782
violations at the end                  0               0
route wall time                        41:52.7         11:52.8
route peak memory                      40.8 GiB        21.6 GiB
=====================================  ==============  ==============

The edit session took 6 min at 6 threads (extraction included). Before the
edit the routed block read -46.3 ps of hold (``scan_in[3]`` into a refit
accumulator's SI) and +35.5 ps of setup at SS on its extraction; after the
edit, on the same extraction with wire loads for new nets, +5.3 ps of hold
and +35.5 ps of setup. Hold after the route, on a new extraction, was not
measured in this trial: the second route, with the final stage script,
stopped at the compare on the supply-rule count (since removed from the
compare, because the stage writes the edited database, which keeps its
rules), and its output was not written.

What was not checked
--------------------

Sign-off DRC, LVS, timing and the Vt-swap stage did not run on a trial
output. They ran in route_07 (``route_07.rst``) on the committed stage in
two rounds: timing, LVS and every check but two passed, and ``routing`` and
``drc`` failed on 23 rule violations between new wires and kept ones, which
the router had not judged against the fixed shapes. The router's count of
0 violations in this trial says nothing about those rules.
