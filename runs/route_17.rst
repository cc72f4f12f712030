Runs route_17 and route_18: the current design from an empty build folder
=========================================================================

Both runs build the current design from a fresh clone with an empty build
folder under ``/var/cache`` and run ``make signoff`` there: 8 threads, 10
for the detailed route and the ECO's routes, on a machine of 15 cores and
47 GiB.

- Run route_17: commit ``3397f91`` (flow inputs as at ``aec9873``, the
  commit of route_16's ECO).
- Run route_18: commit ``5ccaacd``, whose last ECO round also mends slow
  register clock pins on leaf nets (``flow/eco_clock_pins.tcl``). The
  machine that ran route_17 stopped while route_18's first attempt
  reran the last round on route_17's build folder, and that folder was
  lost with it, so route_18 is a second build from an empty folder.

Run route_17
------------

Stage times from ``tools/stage_times.py`` on its build folder: placement
11:09, clock tree 11:09, detailed route 41:12 at 40.5 GiB, the ECO's
re-route of every signal net 41:13 at 40.2 GiB, 2 h 42 min 17 s for the
whole flow (route_13, on the slower machine of route_09 to route_16:
3 h 40 min).

The build is not the same as route_16's, though both build the same flow
inputs at the same thread counts. Synthesis wrote the same netlist but for
its source paths, and the logs agree line for line through placement,
scan stitching and the tree; the first difference is in the detailed
placement of the repair after the tree (DPL-0022: HPWL after 659,140.3 um
in route_17, 659,140.6 um in route_16). Global routing, hold repair,
detailed routing and the ECO differ from there on. Route_16's stages to
the detailed route come from route_13, which ran on another machine, so
a rebuild on a different machine repeats a run's results only to within
such a difference; whether two builds on one machine agree was not
tried.

==============================================  =========================
figure                                          route_17
==============================================  =========================
round 1, port trim                              14 leaves moved
round 1, clock leaves                           ``clknet_gate_493``,
                                                ``_535``, ``_690``,
                                                ``_760`` moved; leaf
                                                buffer ``eco_clkpin_0``
                                                for
                                                ``u_bank_mux.index_we[0]``
round 1 / round 2: hold buffers                 190 / 54
Vt stage                                        6 swaps, setup +3.8 ps
last round                                      no register pin on a
                                                trunk net; pins on leaf
                                                nets left alone
==============================================  =========================

Sign-off of route_17
--------------------

``signoff run signoff/pse.toml -j 8 --record`` in ``make signoff``: SIGNOFF
FAIL, 27 groups passed and the group ``clocks`` failed on clock pin slew at
TT: 92.9 ps at ``u_ingest.last_word[27]``, 3 of 14,414 clock pins over
60 ps, in func and shift.

The leaf net ``clknet_gate_690`` straddles the memory ``u_index_a`` (x
95.29 to 112.01 um, y 120.1 to 204.1 um): the register lies at (92.8,
147.8) um west of it and its leaf buffer ``clkbuf_gate_690`` at (113.9,
147.6) um east of it, and the re-route took the wire on M2 and M3 round
the memory's south end, about 120 um and 18.6 fF. The registers
``u_label.hold[305]`` and ``[306]`` (63 ps at SS) straddle ``u_bank_a2``
in the same way. In route_16 the same register read 59.2 ps at TT on a
shorter route. The last ECO round looked only for register pins on trunk
nets.

Every other figure passed: setup +3.8 / +208.3 / +276.9 ps and hold +15.4
/ +12.6 / +5.6 ps at SS / TT / FF, shift setup +4.27 ns at SS, port
registers within 41.1 ps of the mean arrival, router and DRC deck clean,
LVS, the register comparison, static drop 1.008%, power 75.88 mW at TT on
the workload (55.72 mW in the SRAMs, 20.16 mW of logic), 112,833 placed
cells, cycles per tile 38,785, coverage 99.4% / 98.8%, mutants 100% of all
and 90% of the control group. The own checks in the same ``make signoff``
passed: cell audit (9.7% SLVT, nothing off the list), four-state
simulation of the RTL and the final netlist, scan shift through the eight
chains, utilization 52.37% over the L-shaped core; ``make clocks`` reported
core_clk skew 294.0 ps and insertion 231.5 to 525.5 ps (mean 353.8 ps) at
SS against the aims of 40 ps and 300 ps, 193.4 ps of skew at FF.

The last round's change
-----------------------

``flow/eco_clock_pins.tcl`` at ``5ccaacd`` also takes a register clock pin
over 60 ps at SS on a leaf net. It moves the pin to a sibling leaf buffer
(same parent net, a clock buffer whose output drives no tree cell) whose
straight line to the pin crosses no memory, if that buffer is nearer than
the pin's own or the pin's own run crosses a memory; with no such buffer
it puts a leaf buffer beside the pin, shared by the slow pins of one net
within 15 um. Run alone on route_17's Vt stage database it moved
``u_ingest.last_word[27]`` to ``clkbuf_gate_691``, ``u_label.hold[305]``
and ``[306]`` to ``clkbuf_gate_761``, and gave
``u_bank_mux.g_buffer[1].g_bank[2].write_data[0]`` and ``[47]`` the leaf
buffer ``clkbuf_pin_0``: one cell added, the wires of 5 nets removed for
its route.

Run route_18
------------

``make signoff`` from a fresh clone of ``5ccaacd`` with an empty build
folder, on a machine slower than route_17's. Stage times from
``tools/stage_times.py`` on its build folder (the placement ran beside a
CI run of the same commit)::

    ======================================  =========  ========  =======
    stage                                   wall time  peak GiB  threads
    ======================================  =========  ========  =======
    synthesis: read and canonicalize        0:06.4     0.1       1
    synthesis: map                          3:40.9     0.6       1
    netlist into the database               0:04.0     0.3       8
    floorplan: outline                      0:01.8     0.2       8
    floorplan: memories                     0:01.3     0.2       8
    floorplan: pins                         0:01.3     0.2       8
    floorplan: power grid                   2:37.8     1.6       8
    floorplan: scan flops                   0:04.4     0.4       8
    placement                               18:34.2    1.7       8
    scan stitching                          0:47.8     1.3       8
    clock tree                              18:07.8    2.8       8
    repair after the tree                   6:12.4     2.2       8
    global route                            7:37.8     3.3       8
    hold repair on the global route         3:10.6     3.7       8
    detailed route                          63:14.0    40.4      10
    extraction for the ECO                  0:53.8     0.5       8
    ECO on extracted parasitics             8:52.6     5.4       10
    ECO route: new nets around fixed wires  21:05.1    32.3      10
    extraction for ECO round 2              0:51.3     0.6       8
    ECO round 2 on extracted parasitics     8:17.6     5.4       10
    ECO re-route: signal wires removed      0:17.3     1.1       8
    ECO re-route: every signal net          62:43.0    40.3      10
    Vt swaps for the last hold misses       10:34.8    3.5       8
    last ECO round: slow clock pins         3:29.1     4.5       8
    last ECO round: route of its nets       4:16.8     8.5       10
    last ECO round: Vt swaps                10:15.7    3.4       8
    fill and final database                 0:14.6     0.7       8
    total                                   4:16:14.3
    ======================================  =========  ========  =======

The detailed placement of the repair after the tree read an HPWL of
659,140.5 um, a third figure beside route_16's and route_17's, so this
build differs from both from there on.

Figures from the stage logs (``build/flow/eco*/*.log``):

==============================================  =========================
figure                                          route_18
==============================================  =========================
routed, extracted: setup, hold                  -130.7 ps, -13.4 ps
round 1, port trim                              484 port registers on 31
                                                leaves, worst 105.4 ps
                                                off the mean; 13 leaves
                                                moved
round 1, clock leaves                           leaf buffer
                                                ``eco_clkpin_0`` for
                                                ``u_bank_mux.index_we[0]``
                                                on the trunk net;
                                                ``clkbuf_gate_690``,
                                                ``_723``, ``_760``,
                                                ``_761`` moved to their
                                                registers
round 1: hold buffers, scan-hop buffers         454 (189 endpoints), 95
round 1's route                                 2,166 nets
round 2, port trim on round 1's route           worst 49.5 ps off; 1 leaf
                                                moved
round 2: hold buffers, scan-hop buffers         130 (119 endpoints), 42
re-route of every signal net                    113,403 nets, 63 min,
                                                40.3 GiB, 0 violations
Vt stage                                        12 swaps; setup -2.7 to
                                                +11.3 ps; hold -2.2 ps
                                                (func) and -0.2 ps (func
                                                and shift) mended
last round                                      4 pins moved to sibling
                                                leaves, 3 pins on one new
                                                leaf buffer; 7 nets
                                                routed, 0 violations; no
                                                Vt swap
==============================================  =========================

The last round found the same leaves as in route_17 and one more:
``u_ingest.last_word[27]`` (78.4 ps at SS on ``clknet_gate_690``) moved to
``clkbuf_gate_691``; ``u_label.hold[305]`` and ``[306]`` (69.2 and 69.3 ps
on ``clknet_gate_760``) to ``clkbuf_gate_761``; ``u_label.hold[408]``
(93.2 ps on ``clknet_gate_761``) to ``clkbuf_gate_757``; and
``u_ingest.req_wdata[101]``, ``[106]`` and ``[107]`` (112.2 to 112.7 ps
on ``clknet_gate_723``, no sibling leaf nearer) got the leaf buffer
``clkbuf_pin_0``. Both ECO rounds' clock-leaf step had moved the buffers
of these four leaf nets to the middle of their registers. In route_17
the registers of ``clknet_gate_690`` lay on both sides of ``u_index_a``,
so that middle lay over the memory and legalization set the buffer down
on one side; where the other leaves' registers lie in route_18 was not
read.

Sign-off of route_18
--------------------

``signoff run signoff/pse.toml -j 8 --record`` in ``make signoff``::

    SIGNOFF PASS pse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup +11.3 / +207.7 / +276.1 ps and hold +17.9
/ +16.4 / +5.6 ps at SS / TT / FF (the same in shift, whose setup reads
+4.27 ns at SS); port registers 39.9 / 43.2 / 45.1 ps off the mean
arrival at SS / TT / FF in func (bar 55.55 ps); clock pin slew 48.3 ps
at TT at worst (``u_ingest.last_word[120]``), no pin over 60 ps; data
slew 302.8 ps at SS at worst; router, DRC deck and LVS clean; static drop
0.924% (VDD) and 1.008% (VSS); power 75.90 mW at TT on the workload,
55.71 mW of it in the SRAMs, so 20.19 mW of logic power; 112,781 placed
cells; cycles per tile 38,785; coverage 99.4% of lines and 98.8% of
branches, mutants 100% of all and 90% of the control group. Its last group
ended 3,838 s after the start.

The project's own checks on route_18's final database passed: cell audit
(9.7% SLVT, nothing off the list), four-state simulation of the RTL and
the final netlist, scan shift through the eight chains, utilization
52.36% over the L-shaped core, and the IR aim. ``make clocks`` reported
the aims missed: core_clk skew 257.2 ps and insertion 227.4 to 484.6 ps
(mean 354.2 ps) at SS against 40 ps and 300 ps (gated registers 297.6 to
484.6 ps, ungated 321.4 to 408.3 ps, the memories 72.2 ps before the
mean), 157.6 ps of skew at FF.

After the sign-off, ``make -j3 views integration`` in the same checkout
(``5ccaacd``) wrote the views from route_18's final database, each corner
in an OpenROAD session of its own, and the integration check passed:
views at SS, TT and FF in ``R0``/``MY`` and ``MX``/``R180``, both faulty
views failing. The views' clock files read core_clk at 206.7 to 463.9 ps
(SS), 173.2 to 362.2 ps (TT) and 148.9 to 306.4 ps (FF), with the same
257.2 ps of skew at SS as ``make clocks``. Not run on route_18:
``signoff run --release``; the hand-off stays release 1.0's.
