Run route_08: the incremental ECO with a neighbour route, not signed off
========================================================================

Run route_08 built ``pse`` from a fresh clone with an empty build folder at
8 threads (10 for detailed routing and the ECO), to test the incremental
ECO of commit ``dfbe756`` as a whole flow. The clone was taken at commit
``3a4d860`` (the flow of run route_06) and ran synthesis to global
routing there. During detailed routing it was brought, by fast-forward, to
``dfbe756``, which changes only the ECO's scripts, the Makefile's ECO
rules, the extraction procedure and the stage-time table; detailed routing
had started from ``3a4d860``'s unchanged script, and no earlier stage reads
the changed files. The routed database before the ECO is route_06's and
route_07's: the same violation count after each of the seven passes of
detailed routing (27,242, 3,070, 1,600, 35, 2, 2, 0), and a first ECO edit
that changed the same 64 cells and removed the wires of the same 59 nets
on them and 95 over them as route_07.

``make signoff`` ended in SIGNOFF FAIL: 27 checks passed, ``routing``
failed (not applicable: frozen, antenna, rebuilt, levels, faults, record).
``drc`` passed. Every own check passed. The flow goes back to the full
re-route of route_06 after this run; the ECO scripts as run are in commit
``dfbe756``.

The ECO
-------

Each of the two rounds extracts the routed block, edits it on the
extraction with 5 ps margins, and routes in two processes
(``runs/eco_03.rst`` has the trials that led to the second):

1. ``flow/eco_route.tcl``: the nets without a wire are routed on a DEF
   copy of the edited block, every kept wire held as a fixed special shape
   (as in route_07), and the result is written as DEF with the list of
   new nets.
2. ``flow/eco_neighbours.tcl``: from that DEF, every kept net with a shape
   within 0.1 um of a new wire on the same metal layer is the router's own
   again, with its wire and with guides drawn from the wire and its pins,
   and so are the new nets; every other kept wire is held fixed. The
   router then checks and repairs; the wires that it moved are copied into
   the first process's database.

=======================  ===============  ===============
                         round 1          round 2
=======================  ===============  ===============
cells changed by edits   64               35
new nets routed          208              107
first route              9:29, 21.7 GiB,  4:09, 12.8 GiB,
                         779, 85, 34, 9,  92, 2, 1, 0
                         9, 0 violations  violations
neighbours as the        9,207            1,927
router's own
second route             18:13, 38.6      9:53, 22.7 GiB,
                         GiB, 100, 95,    18, 16, 16, 0
                         95, 0            violations
                         violations
wires moved by it        60               6
fixed nets within        202              45
0.1 um of a moved shape
=======================  ===============  ===============

No Vt swap was needed after round 2 (no hold path under the stage's 5 ps
margin on its extraction; worst setup +36.3 ps). The whole ECO (two
extractions, two edits, four routes, the Vt-swap stage) took 55 min 2 s
with a peak of 38.6 GiB, against 53 min 15 s and 40.8 GiB for route_06's
full re-route and 31 min 4 s and 21.5 GiB for route_07's incremental ECO
without the second route. Of the 116,759 routed nets after the ECO,
116,406 have the wires of detailed routing shape for shape, 264 have other
wires and 89 are new (a comparison of ``route/pse.odb`` with
``eco_2/pse.odb`` after the run).

Routing
-------

Sign-off's ``routing`` check found 7 rule violations and one net above
the top layer. All of route_07's end-of-line keep-out, end-of-line spacing
and metal spacing violations (14) are gone, and so are its 2 ``drc``
markers (M4.S.2). What is left:

- 6 corner spacing on M2, the same pairs and places as in route_07:
  ``_046408_`` and ``net5745`` (39.469, 18.999 um), ``_047892_``,
  ``_048017_`` and ``_048671_`` each against ``net7003``, ``net16881``
  and ``net9207``, ``net5269`` and ``net5348``. In each pair one net has
  other wires than before the ECO (``net5745``, ``net7003``, ``net16881``,
  ``net5269``) and the other the wires of detailed routing (a comparison
  of ``route/pse.odb`` with ``eco_2/pse.odb`` after the run). The two
  are close enough for the kept one to have been the second route's own
  (the corner rules reach 0.02 um on M2), and the second route ended at 0
  violations by its own count, so the router's checker did not report
  them in that route either. At the first pair, the via of ``net5745``
  onto pin ``A2`` of ``_109843_``, which the ECO routed again, sits beside
  the kept via of ``_046408_`` onto pin ``B`` of the same cell; the routed
  database before the ECO has no marker there. Route_07's other two corner
  spacing pairs are gone.
- 1 corner spacing on M4, new: ``_023949_`` and ``net9304`` (the one with
  other wires) at (70.820, 110.292 um).
- ``top_layer``: ``clknet_0_core_clk_regs`` has a shape on M8 at
  (171.216, 104.196 um). The second route moved part of that clock root
  net, and the second route session sets no routing layers (the first
  does, with ``set_routing_layers``): the guides stop at M7, but the
  router's repair passes may leave them. Trial eco_04 routed the net again
  with the flow's routing layers set and it stayed on M4 to M7.

After the run, ``drt::check_drc`` run alone on a 4 x 4 um box around the
first pair found it (``_046408_`` and ``net5745``, corner spacing on M2)
in the first route's database (``eco/first.odb``), in the second route's
(``eco/pse.odb``) and in the final one, each call in about 6 s at 1.8 GB,
and none in the routed database before the ECO. So the pair was made by
the first route, against a fixed kept via, and the second route, which
owned both nets, neither reported nor moved it. Why
the router's checker passes it inside a route while the same checker run
alone finds it was not found. Such a windowed check of the changed wires
is cheap enough for the flow; it is not a flow stage yet. Trial eco_04
ran it by hand on this run's database, routed the failing nets again with
blockages on their markers, and the full sign-off run on the result passed
(``runs/eco_04.rst``).

Stage times
-----------

From the ``.time`` files of the build (``python3 tools/stage_times.py`` at
``dfbe756``).

=========================================  =========  ========  =======
stage                                      wall time  peak GiB  threads
=========================================  =========  ========  =======
synthesis to global route                  40:20.3    3.2       1 to 8
detailed route                             38:48.8    40.1      10
extraction for the ECO                     0:38.4     0.6       8
ECO on extracted parasitics                3:49.7     5.1       10
ECO route: new nets around fixed wires     9:29.2     21.7      10
ECO route: new wires against neighbours    18:12.6    38.6      10
extraction for ECO round 2                 0:39.5     0.6       8
ECO round 2 on extracted parasitics        3:31.6     5.1       10
ECO round 2 route: new nets                4:08.6     12.8      10
ECO round 2 route: neighbours              9:53.4     22.7      10
Vt swaps for the last hold misses          4:39.4     3.4       8
fill and final database                    0:09.1     0.8       8
total                                      2:14:20.5
=========================================  =========  ========  =======

``make signoff`` then took 34 min 46 s for the sign-off run (``routing``
last) and about 5 min for the own checks.

Figures
-------

==========================================  ==============  ==============
figure                                      route_06        route_08
==========================================  ==============  ==============
setup slack, func, SS / TT / FF             +29.5 / +188.9  +36.3 / +212.2
                                            / +267.5 ps     / +283.5 ps
hold slack, both modes, SS / TT / FF        +14.7 / +12.1   +11.9 / +11.6
                                            / +5.4 ps       / +5.1 ps
worst clock pin slew at TT                  56.3 ps         55.5 ps
core_clk skew at SS (extracted)             75.5 ps         77.3 ps
core_clk insertion at SS                    283.0 to 358.5  281.3 to 358.6
                                            ps              ps
core_clk skew at FF (extracted)             53.3 ps         54.2 ps
static drop VDD / VSS                       0.992 / 1.061%  0.993 / 1.062%
standard cells (audit)                      122,243         115,457
SLVT share                                  9.1%            9.6%
utilization, L-shaped core                  53.94%          53.06%
power at TT, workload                       85.8 mW         85.6 mW
router violations (sign-off)                0               7
==========================================  ==============  ==============

Skew and insertion come from ``make clocks``, the rest from the sign-off
report. Own checks: audit 0 instances off the list, SLVT 9.6%; four-state
simulation on the RTL and the final netlist pass; scan shift through the
eight chains pass; utilization 53.06%; IR aim met (VSS 1.062%). The
standard-cell count equals route_07's: the second routes move wires, not
cells.
