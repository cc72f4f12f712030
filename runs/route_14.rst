Runs route_14 to route_16: the ECO's port trim, and slow clock pins
===================================================================

Both runs continue run route_13's build folder (clone ``/work/rB``, build
folder under ``/var/cache``). Every stage up to detailed routing and the
first ECO extraction was not run again: the content of each of its inputs
at the runs' commits equals that of the commits it ran at in route_13
(``fb18c8b`` for synthesis to scan stitching, ``c02aead`` for the tree
stage to the global route, ``248b04f`` from the hold stage on), since
``fb8f608`` put the tree stage back to route_13's script. The stage stamps
compared equal for all of them, and only ``flow/eco.tcl``,
``flow/eco_vt.tcl`` and ``flow/eco_route.tcl`` had changed.

- Run route_14: ``make signoff`` at ``7df81ea`` (the ECO's port trim and
  scan-hop buffers of ``fb8f608``, the Vt stage's setup swaps and
  clock-buffer steps of ``7df81ea``), 8 threads, 10 for the routes.
- Run route_15: the last ECO round (``flow/eco_clock_pins.tcl``) on
  route_14's Vt stage database, then ``make signoff``, from a checkout of
  ``7df81ea`` with the changes of ``640ede5`` (the round) and ``18f0ac2``
  (the pending list) applied. Its flow files equal those of ``18f0ac2``
  but for comment lines of ``flow/eco.tcl`` and ``flow/eco_vt.tcl``
  (``2d9213d``), so a rebuild from the current commit runs the ECO again
  with the same code.

Stage times
-----------

``tools/stage_times.py`` on the build folder after route_15. The rows to
the first ECO extraction are route_13's; the fill stage is route_15's
(route_14's took 0:08.5)::

    ======================================  =========  ========  =======
    stage                                   wall time  peak GiB  threads
    ======================================  =========  ========  =======
    synthesis: read and canonicalize        0:05.9     0.1       1
    synthesis: map                          3:03.1     0.6       1
    netlist into the database               0:04.5     0.3       8
    floorplan: outline                      0:02.2     0.2       8
    floorplan: memories                     0:01.6     0.2       8
    floorplan: pins                         0:01.2     0.2       8
    floorplan: power grid                   1:50.8     1.6       8
    floorplan: scan flops                   0:05.3     0.4       8
    placement                               18:04.3    1.7       8
    scan stitching                          0:42.4     1.3       8
    clock tree                              17:13.8    2.8       8
    repair after the tree                   6:39.7     2.2       8
    global route                            10:02.7    3.3       8
    hold repair on the global route         3:06.3     3.7       8
    detailed route                          69:05.0    40.9      10
    extraction for the ECO                  1:09.7     0.6       8
    ECO on extracted parasitics             5:54.0     5.5       10
    ECO route: new nets around fixed wires  15:56.2    31.7      10
    extraction for ECO round 2              0:46.1     0.6       8
    ECO round 2 on extracted parasitics     5:56.1     5.4       10
    ECO re-route: signal wires removed      0:11.3     1.1       8
    ECO re-route: every signal net          43:04.8    40.6      10
    Vt swaps for the last hold misses       7:28.6     3.5       8
    last ECO round: slow clock pins         1:43.6     4.5       8
    last ECO round: route of its nets       2:21.8     8.5       10
    last ECO round: Vt swaps                5:39.9     3.4       8
    fill and final database                 0:09.1     0.7       8
    total                                   3:40:30.1
    ======================================  =========  ========  =======

The ECO
-------

Figures from the stage logs (``build/flow/eco*/*.log``):

=============================================  ==========================
figure                                         route_14
=============================================  ==========================
routed, extracted: setup, hold                 -200.2 ps, -7.7 ps (as in
                                               route_13)
round 1, port trim: port registers, worst off  111.6 ps; 12 leaves moved
the mean
round 1: the capture leaves by the notch       103.0 to 111.6 ps off, to
                                               14.1 to 39.5 ps by the
                                               trim's estimate
round 1: repair_design, slow nets repeated     40 resized, 50 buffers; 56
round 1: hold buffers, scan-hop buffers        416 (151 endpoints), 56
round 1: setup repair                          64 cells (59 Vt swaps)
round 1's route                                2,133 nets, 0 violations
round 2, port trim on round 1's route          worst 42.0 ps off; 1 leaf
                                               moved
round 2: hold buffers, scan-hop buffers        67 (47 endpoints), 35
re-route of every signal net                   114,233 nets, 43 min,
                                               40.6 GiB, 0 violations
re-routed, extracted: setup, hold              -14.4 ps (two ``u_index_a``
                                               write-data inputs), -10.9
                                               ps (one scan hop, FF)
Vt stage: swaps, setup, hold                   21 (3 for setup), +6.4 ps,
                                               no miss
=============================================  ==========================

The leaves of the point-stream capture registers by the notch moved from
``clkbuf_late_28``, whose input wire from ``clkbuf_4_3_0_core_clk`` crosses
the memories, to ``clkbuf_late_77``, ``clkbuf_3_6_0_core_clk``,
``clkbuf_3_7_0_core_clk`` and ``clkbuf_late_157`` within 70 um. On round
1's route the three leaves under ``clkbuf_3_7_0_core_clk`` read 40.7 to
41.4 ps off the mean, where the trim had estimated 34.5 to 39.5 ps.

The scan hop into ``u_ingest.last_word[59]``, which stopped route_13's Vt
stage, missed hold again after the re-route (-10.9 ps at FF): its capture
flop hangs on a leaf of one register under a buffer that drives 47 fF,
and its launch flop is RVT already. The Vt stage brought it above hold in
three steps (the slew buffer on the path to RVT; the capture leaf to SLVT
and the launch leaf to RVT; the buffers above them likewise). Two paths
under the stage's 5 ps hold margin in both modes counted twice in its first
round,
so their leaf buffers (``clkbuf_leaf_15``, ``_12``, ``_9``, ``_10``) were
swapped in that round next to their launch flops, where one count would
have tried the launch flops alone first.

Sign-off of route_14
--------------------

``signoff run signoff/pse.toml -j 8 --record`` in ``make signoff``: SIGNOFF
FAIL, with the group ``clocks`` failing alone (27 groups passed):

::

    FAIL  clocks       14 of 17 items passed, 885 s
            fail slew/func/TT: 184.78 ps (at most 60), u_bank_mux.index_we[0]$_SDFF_PN0_/CLK; 1 of 14414 pins over
            fail slew/shift/TT: 184.78 ps (at most 60), u_bank_mux.index_we[0]$_SDFF_PN0_/CLK; 1 of 14414 pins over
            fail pending/port_skew*: nothing fails under the pending row pse:clocks:port_skew*: remove the row

The port registers passed at every corner and mode: 38.1, 39.0 and 39.1 ps
off the mean at SS, TT and FF in func (bar 55.55 ps; route_13: 114.3 ps),
43.1 ps in shift. Slack passed: setup +6.4 ps at SS, hold +5.2 ps at FF.
The register ``u_bank_mux.index_we[0]`` hangs directly on the trunk net
``clknet_4_7_0_core_clk`` beside the tree buffer ``clkbuf_late_146``. Both
ECO rounds' clock-leaf step took the net for a leaf and moved its driver to
the middle of its two loads, which lies over ``u_index_b``; legalization set
it down at (69.7, 176.0) um west of that memory, 65 um from the register,
and the routed wire (31.8 fF) gave 184.8 ps at its clock pin. The project's
own checks on route_14's final database passed (cell audit with 9.7% SLVT,
four-state simulation of the RTL and the final netlist, scan shift through
the eight chains, utilization 52.43%, IR aim), and ``make clocks`` reported
the clock aims missed (core_clk skew 304.0 ps and insertion up to 536.0 ps
at SS against 40 ps and 300 ps).

Run route_15: the last ECO round
--------------------------------

``flow/eco_clock_pins.tcl`` read route_14's Vt stage database with that
stage's extraction, found two register clock pins over 60 ps at SS
(``u_bank_mux.index_we[0]``, 188.7 ps, on the trunk net; and
``u_ingest.last_word[27]``, 65.4 ps, on a leaf net, left alone, 59.5 ps at
TT in route_13's sign-off) and put the leaf buffer ``clkbuf_pin_0``
(BUFx12) beside the first. The round changed one cell, and its route took
7 nets (the trunk net, the new leaf net and 5 nets over the new cell's
site) in 2 min 22 s with no violation and no antenna violation; the Vt
stage after it read setup +6.4 ps and no hold path under 5 ps, and
swapped nothing.

Sign-off of route_15
--------------------

``signoff run signoff/pse.toml -j 8 --record`` in ``make signoff``, with the
port register skew row gone from ``signoff/pending``: the clock group now
passed (16 of 16, clock pin slew within 60 ps at TT), and the routing group
failed on three end-of-line keep-out markers that the last round's route
left between its rerouted trunk net and a kept wire::

    FAIL  routing      5 of 6 items passed, 2001 s
            fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: clknet_4_7_0_core_clk and
            u_index_a/net16041 at 112.224 177.407 um, ... at 112.236 177.407 um, ... at 112.248 177.407 um

This is the weakness that the ECO's full re-route was brought in for: the
router takes the kept wires as fixed shapes and does not judge end-of-line
rules between them and its new wires, so its own report read no violation.
Every other group passed (27 in all): setup +6.4 ps at SS and hold
+5.2 ps at FF, the port registers within 37.9 / 38.9 / 39.0 ps of the mean
at SS / TT / FF in func, clock pin slew 59.2 ps at TT at worst
(``u_ingest.last_word[27]``), the DRC deck with no marker, LVS, the register
comparison with the RTL, the bench on the final netlist, and power 75.97 mW
at TT on the workload, 55.71 mW of it in the SRAMs, so 20.26 mW of logic
power. The project's own checks in the same ``make signoff`` passed: cell
audit with 9.7% SLVT and nothing off the list, four-state simulation of the
RTL and the final netlist, scan shift through the eight chains, utilization
52.43% over the L-shaped core, and the IR aim (1.009% against 1.5%).
``make clocks`` reported the clock aims missed: core_clk skew 304.0 ps and
insertion 232.0 to 536.0 ps (mean 357.2 ps) at SS against 40 ps and 300 ps,
212.9 ps of skew at FF.

Not run on route_15: ``signoff run --release``. ``make views integration
layout-picture`` built the current design's views from route_15's final
database and the integration check passed (views at SS, TT and FF in
``R0``/``MY`` and ``MX``/``R180``, both faulty views failing); the hand-off
stays release 1.0's.

What follows
------------

The register that hangs on a trunk net is to get its leaf buffer in the
ECO rounds themselves, in place of the clock-leaf step's move of the trunk
buffer, so that the full re-route routes it with every other net and no
route around kept wires comes after that re-route. Then the ECO runs again
from the routed block (about 1 h 20 min to the Vt stage) and sign-off
after it.

Run route_16: the leaf buffer in the ECO rounds
-----------------------------------------------

``make signoff`` at ``aec9873`` on the same build folder (checkout of that
commit). The ECO ran again from route_13's routed block, since
``flow/eco.tcl`` had changed; the stages before it had not.

==============================================  =========================
figure                                          route_16
==============================================  =========================
round 1, port trim                              111.6 ps worst; 12 leaves
                                                moved
round 1, clock leaves                           ``u_bank_mux.index_we[0]``
                                                on the trunk net: leaf
                                                buffer ``eco_clkpin_0``
round 1: hold buffers, scan-hop buffers         415 (150 endpoints), 55
round 1's route                                 2,128 nets
round 2, port trim on round 1's route           worst 42.1 ps; 1 leaf
                                                moved
round 2: hold buffers, scan-hop buffers         42 (28 endpoints), 23
re-route of every signal net                    114,324 nets, 40 min,
                                                40.3 GiB, 0 violations
Vt stage                                        setup +8.0 ps, no setup
                                                swap; 5 hold swaps on the
                                                scan hop into
                                                ``u_ingest.last_word[59]``
                                                (-7.7 to +0.2 ps at FF)
last round                                      no clock pin left; nothing
                                                routed, no swap
==============================================  =========================

The scan hop ended 0.2 ps above hold at FF on the flow's extraction, under
the Vt stage's 5 ps margin: its four rounds had no step left for it.

Sign-off of route_16 in ``make signoff`` (``signoff/pending`` of
``aec9873``) passed every check but one item, the pending row of route_15's
routing markers, which nothing failed under::

    FAIL  routing      ...
            fail pending/rules*: nothing fails under the pending row pse:routing:rules*: remove the row
    SIGNOFF FAIL pse (not signed off): 27 passed; failed: routing

The routing group's own items passed (0 rule violations, opens or
shorts). Figures: setup +8.0 / +219.9 / +270.8 ps and hold +24.5 / +16.2 /
+6.2 ps at SS / TT / FF, port registers 38.6 / 39.1 / 39.2 ps off the mean,
clock pin slew 59.2 ps at TT, power 75.96 mW at TT on the workload with
55.71 mW in the SRAMs (20.25 mW of logic power), static drop 0.925% /
1.009%. The own checks in the same ``make signoff`` passed: cell audit
(9.7% SLVT), four-state simulation of the RTL and the final netlist, scan
shift through the eight chains, utilization 52.42%, IR aim; ``make clocks``
reported core_clk skew 303.6 ps and insertion 231.6 to 535.3 ps at SS
against the aims of 40 ps and 300 ps.

``signoff run signoff/pse.toml -j 8 --record`` on the same database with
that row removed (``11cdbbf``) ended in SIGNOFF PASS, every group passing
with the same figures.

Later, at commit ``3397f91`` (no flow input changed since ``aec9873``),
``make views integration`` on the same build folder wrote the current
design's views from route_16's final database, each corner in an OpenROAD
session of its own, and the integration check passed: views at SS, TT and
FF in ``R0``/``MY`` and ``MX``/``R180``, both faulty views failing. The
views' clock files read core_clk at 210.9 to 514.5 ps (SS), 171.6 to
416.3 ps (TT) and 147.3 to 360.5 ps (FF) at the register and memory clock
pins, 20.7 and 20.8 ps below ``make clocks``' SS figures at both ends with
the same 303.6 ps of skew; the views' session times from the functional
constraints without the ports' driving cells. ``signoff run --release``
was not run; the hand-off stays release 1.0's.
