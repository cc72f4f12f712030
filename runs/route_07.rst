Run route_07: the incremental ECO, not signed off
=================================================

Run route_07 built ``pse`` from a fresh clone with an empty build folder at
8 threads (10 for detailed routing and the ECO), to test the incremental
ECO of run eco_02 as a whole flow. The clone was taken at commit
``f5a2a40`` (the flow of run route_06) and ran synthesis to detailed
routing there. Before the ECO it was brought, by fast-forward, to the ECO
commits named below; they change only the ECO's scripts, the Makefile's ECO
rules, the extraction procedure and the stage-time table, which no earlier
stage reads. The routed database before the ECO is therefore route_06's:
same inputs, the same violation count after each pass of detailed
routing, and a first ECO edit that found the same 27 hold endpoints and
inserted the same 54 buffers as the trial of run eco_02 on route_06's
routed database.

``make signoff`` ended in SIGNOFF FAIL: 26 checks passed, ``routing`` and
``drc`` failed (not applicable: frozen, antenna, rebuilt, levels, faults,
record). Every own check passed. The flow went back to the full re-route
of route_06 after this run; the ECO scripts as run are in commit
``a47bbcf``.

Three passes at the ECO
-----------------------

=============  ===========  ==================================================
commit         ECO          outcome
=============  ===========  ==================================================
``86f41fc``    one round    route clean; the Vt-swap stage stopped (FLW-0071)
                            on one func hold path at -3.8 ps,
                            ``u_control.strm_points[205]`` into lane 3's
                            ``x_s1[11]`` SI behind the moved clock leaf
                            ``clknet_4_13_0_g_lane[3]``, whose launching flop
                            was already RVT
``7b68451``    two rounds   0 Vt swaps needed; sign-off stopped by hand after
                            ``lvs`` failed ``gds/wires``: 27 M2 shapes of the
                            database missing from the GDS
``a47bbcf``    two rounds,  ``lvs`` passes; sign-off fails ``routing`` (23)
               extraction   and ``drc`` (2), below
               apart
=============  ===========  ==================================================

The second round reads the first round's routed block, whose extraction has
the moved clock leaves' wires, and repaired 32 hold endpoints with 33 hold
buffers and one slew net with 2 buffers (hold -11.6 ps before it, on the
flow constraints). The GDS fault of the second pass came from writing a
database that OpenRCX had extracted in the same session: the extraction
changes how the wires of the database are cut into segments (the edit
session re-cut 21,354 kept wires, run eco_02's compare), and the Vt-swap
stage's first version had lost M2 shapes the same way in run route_05. With
the extraction in a session of its own the kept wires stayed as routed and
``lvs`` passed.

Routing and DRC
---------------

Sign-off's ``routing`` check found 23 rule violations, each between a net
that one of the two rounds routed and a net whose wire that round kept
(checked against each round's edited database): 20 from round 1's nets
and 3 from round 2's (end-of-line keep-out on M4, ``net8921`` against
``net7303``). By kind: 8 corner spacing on M2, 3 end-of-line keep-out on
M2, 6 on M4 and 3 on M5, one end-of-line spacing on M4 and one on M5, and
one metal spacing on M4 (``net6601`` against ``net7256`` at 200.666,
98.508 um, which is also the place of the 2 DRC markers of rule M4.S.2).
The router had counted 0 violations: it held the kept wires as fixed special
shapes, and it does not judge these rules against fixed shapes as it does
between its own wires. The incremental route therefore needs either a
neighbourhood of kept wires that the router takes as its own, or a check of
the new wires against the kept ones with the router's own rules and a second
route of the nets that fail it. Neither was run as a flow stage.

Three probes after the run, on its own databases, outside the flow:

- ``drt::check_drc`` over the whole routed block of round 2 took 4 min 43 s
  and 41.3 GB and reported 1,292 markers (877 end-of-line keep-out, 215
  metal spacing, 92 corner spacing, 81 end-of-line spacing, 27 minimum
  width), most of them on single kept nets, so it is no direct guide to
  the 23 that sign-off finds.
- Round 1's route again, then a second route in which the 15,023 kept nets
  with a shape within 0.3 um of a new wire on its layer were the router's
  own, with their guides read again from the edit's guide file: the first
  route ended at 0 violations as before, and the second stopped at once on
  DRT-0218 (a guide not connected to the design) for many of those nets.
- Round 1's route with each fixed copy's line ends lengthened by the
  layer's end-of-line keep-out (31 nm on M2 and M3, 48 nm above): 1,149
  violations after the first pass, then 5 to 11 M2 shorts between new
  wires and lengthened kept ones from the 6th pass to the 17th, when it was
  stopped.

Stage times
-----------

From the ``.time`` files of the build (``python3 tools/stage_times.py`` at
``a47bbcf``), last pass.

=====================================  =========  ========  =======
stage                                  wall time  peak GiB  threads
=====================================  =========  ========  =======
synthesis to global route              42:40.2    3.2       1 to 8
detailed route                         51:24.2    40.0      10
extraction for the ECO                 0:46.7     0.6       8
ECO on extracted parasitics            4:17.2     5.1       10
incremental route of the ECO           11:14.3    21.5      10
extraction for ECO round 2             0:48.8     0.6       8
ECO round 2 on extracted parasitics    4:24.3     5.1       10
incremental route of ECO round 2       4:22.9     11.5      10
Vt swaps for the last hold misses      5:09.7     3.4       8
fill and final database                0:11.1     0.8       8
total                                  2:05:19.3
=====================================  =========  ========  =======

The ECO with its Vt-swap stage took 31 min 4 s at 21.5 GiB at most,
against 53 min 15 s and 40.8 GiB in route_06. Detailed routing took 51 min
here against 42 min in route_06 on the same inputs and settings, with the
same violation count after each of its seven passes (0 at the end); the
cause of the longer time was not looked into.

Figures
-------

==========================================  ==============  ==============
figure                                      route_06        route_07
==========================================  ==============  ==============
setup slack, func, SS / TT / FF             +29.5 / +188.9  +36.3 / +212.0
                                            / +267.5 ps     / +284.1 ps
hold slack, both modes, SS / TT / FF        +14.7 / +12.1   +16.2 / +11.6
                                            / +5.4 ps       / +5.3 ps
worst data slew (any corner)                269.0 ps        285.7 ps
worst clock pin slew at TT                  56.3 ps         55.5 ps
core_clk skew at SS (extracted)             75.5 ps         73.7 ps
core_clk insertion at SS                    283.0 to 358.5  286.0 to 359.6
                                            ps              ps
core_clk skew at FF (extracted)             53.3 ps         54.2 ps
static drop VDD / VSS                       0.992 / 1.061%  0.993 / 1.062%
standard cells (audit)                      122,243         115,457
SLVT share                                  9.1%            9.6%
utilization, L-shaped core                  53.94%          53.06%
power at TT, workload                       85.8 mW         85.6 mW
router violations (sign-off)                0               23
==========================================  ==============  ==============

The ECO added 89 buffers where route_06's added 6,875, which is the
difference in standard cells. Skew and insertion come from ``make clocks``,
the rest from the sign-off report. Own checks: audit 0 of 352,225
instances off the list, SLVT 9.6%; four-state simulation on the RTL and
the final netlist pass; scan shift through the eight chains pass;
utilization 53.06%; IR aim met (VSS 1.062%).
