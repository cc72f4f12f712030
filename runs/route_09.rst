Run route_09: the incremental ECO with its check and repair loop, signed off
=============================================================================

Run route_09 built ``pse`` from a fresh clone of commit ``1f8b2e7`` with an
empty build folder, at 8 threads (10 for detailed routing, the ECO and its
check and repair), with ``make signoff``. The clone stayed at that commit
for the whole run. ``make signoff`` ended in SIGNOFF PASS (28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record) with every
own check passing and exit status 0.

Its ECO is incremental in both rounds: the edits' new nets are routed
around the kept wires held as fixed shapes (as in route_07), and a stage
then checks the changed wires in windows with the router's checker and
routes failing nets again until the check is clean (``flow/eco_check.tcl``,
``flow/eco_repair.tcl``, trial eco_05 in ``runs/eco_05.rst``).

Detailed routing stopped once
-----------------------------

The first ``make signoff`` (started 22:16) ran synthesis to global routing
and then lost detailed routing 7 minutes in to the kernel's out-of-memory
killer (the router at 33.8 GB), because the sign-off job of trial eco_05
(``signoff run --only routing,drc``) had started beside it. That job's
script waited for detailed routing's ``.time`` file, which GNU time
creates when the command starts, not when it ends. ``make signoff`` was
then started again in the same clone and build folder (23:02) once the
trial's job had ended, with nothing else running; it began at detailed
routing, since the stages before it had their outputs and unchanged
inputs, and ran to the end. The times below are those of that second
``make signoff`` for detailed routing and later, and of the first for the
stages before.

Routed database and ECO
-----------------------

Detailed routing went through the same violation counts as route_06, 07
and 08 (27,242, 3,070, 1,600, 35, 2, 2, 0) in 38 min 28 s at 40.1 GiB.
Round 1 of the ECO changed 64 cells and removed the wires of 59 nets on
them and 95 over them, and routed 208 nets around 116,516 kept wires;
round 2 changed 35 cells (34 and 26 nets); both as in route_07. The check
and repair stage then went as in trial eco_05, pass for pass:

========  =======================================================  =========  ========
step      result                                                   wall time  peak GiB
========  =======================================================  =========  ========
check 1   292 changed or new nets, 34 tiles: 23 markers between    6:02       11.9
          a changed net and another net, 9 within one changed net
repair 1  9 nets routed again, 23 obstructions; router at 3        9:31       10.0
          violations, all against net6001's obstruction
check 2   2 markers, both on net6001 (M2 corner spacing), one of   6:25       11.9
          them left by repair 1
repair 2  net6001 and ``_063864_`` routed again without an         2:08       7.9
          obstruction for the repeated marker; router 0
check 3   293 changed nets: 0 markers between two sources, 5       6:38       12.1
          within one changed net
========  =======================================================  =========  ========

No Vt swap was needed (worst setup +36.3 ps on the stage's extraction, no
hold path under its margin).

Stage times
-----------

From the ``.time`` files of the build (``python3 tools/stage_times.py`` at
``1f8b2e7``; the first 13 stages summed in one row).

======================================  =========  ========  =======
stage                                   wall time  peak GiB  threads
======================================  =========  ========  =======
synthesis to global route               30:14.5    3.2       1 to 8
detailed route                          38:27.5    40.1      10
extraction for the ECO                  0:40.6     0.6       8
ECO on extracted parasitics             3:29.8     5.1       10
ECO route: new nets around fixed wires  8:59.2     21.7      10
extraction for ECO round 2              0:39.5     0.6       8
ECO round 2 on extracted parasitics     3:33.8     5.1       10
ECO round 2 route: new nets             3:43.8     11.8      10
ECO check, pass 1                       6:02.4     11.9      10
ECO repair route, pass 1                9:31.1     10.0      10
ECO check, pass 2                       6:24.6     11.9      10
ECO repair route, pass 2                2:08.1     7.9       10
ECO check, pass 3                       6:37.6     12.1      10
Vt swaps for the last hold misses       4:47.1     3.4       8
fill and final database                 0:09.0     0.8       8
total                                   2:05:28.4
======================================  =========  ========  =======

The whole ECO (two extractions, two edits, two routes, the check and
repair stage, the Vt-swap stage) took 56 min 37 s at up to 21.7 GiB,
against 53 min 15 s at 40.8 GiB for route_06's full re-route: half the
memory, not less time. The three checks (19 min) each run the checker on
all 34 tiles; checking only the tiles of the nets that the last repair
changed would save most of that, and was not tried. ``make signoff`` then
took 34 min 46 s for the sign-off run and about 6 min for the own checks.

Figures
-------

==========================================  ==============  ==============
figure                                      route_06        route_09
==========================================  ==============  ==============
setup slack, func, SS / TT / FF             +29.5 / +188.9  +36.3 / +211.9
                                            / +267.5 ps     / +284.1 ps
setup slack, shift, SS                      +4.26 ns        +4.26 ns
hold slack, both modes, SS / TT / FF        +14.7 / +12.1   +16.2 / +11.6
                                            / +5.4 ps       / +5.3 ps
worst data slew (any corner)                269.0 ps        285.7 ps
worst clock pin slew at TT                  56.3 ps         55.5 ps
core_clk skew at SS (extracted)             75.5 ps         73.7 ps
core_clk insertion at SS                    283.0 to 358.5  286.0 to 359.6
                                            ps              ps
core_clk skew at FF (extracted)             53.3 ps         54.0 ps
static drop VDD / VSS                       0.992 / 1.061%  0.993 / 1.062%
standard cells (audit)                      122,243         115,457
SLVT share                                  9.1%            9.6%
utilization, L-shaped core                  53.94%          53.06%
power at TT, workload                       85.8 mW         85.6 mW
wire length                                 761,670 um      754,909 um
router violations, DRC markers (sign-off)   0, 0            0, 0
==========================================  ==============  ==============

Skew and insertion come from ``make clocks``, the rest from the sign-off
report. Own checks: audit 0 instances off the list of 352,225, SLVT 9.6%;
four-state simulation on the RTL and the final netlist pass; scan shift
through the eight chains pass; utilization 53.06%; IR aim met (VSS
1.062%). The skew and insertion aims (40 ps, 300 ps) are missed as in
every run. Sign-off's ``drc`` ran its deck on its own draw of windows, as
in every run. The worst paths at SS and FF are in ``route_09_paths.txt``,
and the cell-list audit and Vt mix in ``route_09_cells.txt``. The
standard-cell count is route_07's and route_08's: route_06's ECO, with its
20 ps hold margin and full re-route, added 6,875 buffers, and the
incremental ECO with 5 ps margins 89 (``runs/route_07.rst``).

Views and integration check
---------------------------

After ``make signoff``, ``make views integration layout-picture`` ran in
the same build at 3 threads (12 min 32 s, 2.4 GiB; beside the release run
below): the views were written one corner a session, and the integration
check passed at SS, TT and FF with the engines in R0/MY and MX/R180 while
both faulty views failed (``INTEGRATION CHECK PASS``). The layout picture
``route_layout.png`` comes from this run's final database. The hand-off
items stay those of release 1.0; these views were made to check the
flow, not released.

Release run
-----------

``signoff run signoff/pse.toml --release -j 8`` (own ``--out``) ran in the
clone on the same database after ``make signoff``, with the clone's
pending list (``1f8b2e7``): ``SIGNOFF PASS pse: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, its ``record``
check 18 of 18 against this run's ``signoff.csv``, in 40 min beside the
views above.
