Run route_12: small ECO, stopped at the ECO check
=================================================

Run route_12 built ``pse`` from a fresh clone with an empty build folder,
by ``make signoff`` at 8 threads (10 for detailed routing, the ECO and its
check and repair), and was meant as release 1.1. It began at commit
``90ae446`` and was stopped after placement and again after the tree
stage, so that the changes of trial j (``clock_tree.rst``) could be brought
in, and continued at commits ``cf11418`` (scan chains by clock branch),
``4f8a464`` (hold repair on the global route) and ``478fd15`` (repeaters on
slow nets in the ECO). None of these changes an input of a stage before the
one it was continued from, so every stage ran on the inputs of
``478fd15``. The ECO's check and repair stage failed after its three
repairs with 9 markers (57, 15, 5, 9), so ``make signoff`` ended with exit
status 2 and release 1.1 is not made.

What the changes gained
-----------------------

The hold burden that stopped route_11 is gone. The tree stage's repair
converged with 10,716 hold buffers (route_11: 14,058, with 64 endpoints
left), the new stage after the global route repaired 509 endpoints with 968
buffers, and the routed block's extraction then read hold -7.0 ps at the
worst endpoint, against -72.9 ps in route_11:

========================================  ==================  =================
flow's own figure                         route_11            route_12
========================================  ==================  =================
tree stage, after repair: setup, hold     +5.8, -37.8 ps      +22.8, +6.2 ps
global route, after its repair            -31.8, -88.9 ps     +4.9, -34.1 ps
hold stage: endpoints, buffers            (no stage)          509, 968
routed, extracted: setup, hold            -37.6, -72.9 ps     +23.0, -7.0 ps
ECO round 1: hold buffers, slew buffers   2,461, 16           72, 41 (+12
                                                              repeaters)
ECO round 1: nets routed again            6,921               483
ECO round 2: extracted setup, hold        -315.7, -8.9 ps     +21.7, +1.4 ps
ECO round 2: hold buffers, nets routed    236, 874            16, 61
nets changed against detailed routing     7,489               535
check markers, passes 1 to 4              369, 72, 37, 19     57, 15, 5, 9
========================================  ==================  =================

The first ECO round of this run also met a data slew that ``repair_design``
left alone: net4475, a BUFx5 with 130 um of routed wire to two flops of
``u_bank_mux``, read 380 ps at SS on the extraction against the library's
320 ps limit, before and after the repair, and again on round 2's
extraction. The run was therefore stopped in its first check (both rounds
done), ``flow/eco.tcl`` was given a step
that puts a BUFx8 halfway between driver and loads on every net still over
288 ps, and the run continued from the ECO. That step repeated 12 nets in
round 1 (three over the limit on extracted wires, nine that
``repair_design`` had just made and that are timed by wire load) and none
in round 2, and round 2's extraction had no slew over the limit.

Why the check did not close
---------------------------

Detailed routing ended with no violation. The ECO rounds changed 535 nets,
about twice route_09's 293, and the windowed check found 57 markers, 26
pairs of nets, mostly end-of-line keep-out and corner spacing on M2 to M4.
The repairs cleared most of them, but a few changed nets in one crowded
area (about x 176 to 200 um, y 88 to 105 um: ``net5153``, ``net5631``,
``net7683``) and ``net5211`` further west came back each time, at the same
places as two passes earlier (pass 4 reported ``net5211`` and
``net5631`` exactly where pass 2 had). A repair routes such a net, or both
nets of a marker that came back, with every other kept wire held as a fixed
shape, and the router does not judge end-of-line and corner rules against
fixed shapes, so the conflict moves to another kept neighbour or back to
the first. More passes alone did not converge in route_11 either. The next
step is a repair that also takes the kept nets within a few microns of a
recurring marker as the router's own, with their guides, so that the router
judges every rule among them.

That step was tried once after the run, by hand on the last repaired
database, with a copy of ``flow/eco_repair.tcl`` in which each of the five
markers that had come back also had every kept net with metal within 1 um
of it (among the nets with a pin within 10 um) routed again as the
router's own: 212 such nets and 7 marker nets, with the router reporting no
violation. The check after it found 55 markers, against 9 before, between
those nets and the kept wires around them, so a wider window only moves the
boundary where the router meets fixed shapes. The copy is not in the flow.

A full re-route was tried last, as release 1.0's flow did it: on round 2's
edited database every signal wire was removed and ``flow/detail_route.tcl``
routed the block again from its guides (40 min at 39.6 GiB, 10 threads,
no violation), and ``flow/eco_vt.tcl`` then extracted it. Hold moved
little: its worst endpoints read +3.4 to +4.9 ps, under the 5 ps margin
but met, and the Vt swaps took ten flops to RVT with setup at +22.5 ps
after them. The windowed check was not run on it, since every wire is the
router's own, and the database was not signed off. With the hold burden
now small, such a re-route after the two ECO rounds is the simplest way
through the check, at about 40 minutes.

Stage times
-----------

From the ``.time`` files of the build (``python3 tools/stage_times.py``);
the Vt swaps and the final database were run by hand after the failure (see
below):

======================================  =========  ========  =======
stage                                   wall time  peak GiB  threads
======================================  =========  ========  =======
synthesis: read and canonicalize        0:03.2     0.1       1
synthesis: map                          2:22.5     0.6       1
netlist into the database               0:03.3     0.3       8
floorplan: outline                      0:01.5     0.2       8
floorplan: memories                     0:01.1     0.2       8
floorplan: pins                         0:01.1     0.2       8
floorplan: power grid                   1:46.0     1.6       8
floorplan: scan flops                   0:03.7     0.4       8
placement                               18:16.6    1.7       8
scan stitching                          0:34.9     1.3       8
clock tree                              9:30.8     2.7       8
repair after the tree                   4:11.9     2.2       8
global route                            4:49.3     3.2       8
hold repair on the global route         2:15.4     3.6       8
detailed route                          46:46.4    39.6      10
extraction for the ECO                  0:33.8     0.5       8
ECO on extracted parasitics             3:18.2     5.1       10
ECO route: new nets around fixed wires  11:41.8    26.2      10
extraction for ECO round 2              0:31.7     0.5       8
ECO round 2 on extracted parasitics     3:24.2     5.1       10
ECO round 2 route: new nets             4:00.0     12.1      10
ECO check, pass 1                       7:18.3     12.1      10
ECO repair route, pass 1                18:29.1    14.3      10
ECO check, pass 2                       7:05.1     12.1      10
ECO repair route, pass 2                8:30.0     9.7       10
ECO check, pass 3                       6:56.8     12.3      10
ECO repair route, pass 3                3:00.7     9.5       10
ECO check, pass 4                       6:57.1     12.1      10
Vt swaps for the last hold misses       4:18.3     3.3       8
fill and final database                 0:08.2     0.7       8
total                                   2:57:00.9
======================================  =========  ========  =======

Placement, the tree stage and the global route ran beside the trial j
sessions at 6 threads, and detailed routing alone. Detailed routing took 47
minutes against route_11's 38, with 27,920 violations after its first pass
against 24,891.

After the failure
-----------------

To learn what else a release from this flow would meet, the stages after
the check were run by hand on the last repaired database
(``eco/repair_3.odb``, 9 markers): the Vt swaps (three flops to RVT, worst
setup +18.2 ps before and after), fill and the final database, the GDS, and
then ``signoff run signoff/pse.toml`` with a folder of its own. These are
measurements of a database that the flow did not pass, not a sign-off of
it. The layout picture ``route_12_layout.png`` (``flow/layout.tcl`` with
``PSE_PICTURE_DB`` naming that final database) shows the routed block.

Sign-off gave ``SIGNOFF FAIL pse (not signed off): 26 passed; failed:
routing, clocks, record`` (35 min). ``routing`` reported exactly the 9
markers of the flow's last check. ``record`` compares with the figures of
release 1.0 in ``runs/signoff.csv`` (power, cell area and synthesized cells
moved with the gates), which a ``make signoff`` renews with ``--record``.
``clocks`` is a new finding: the port registers' clock arrival must stay
within 55.55 ps of the mean (5% of the period), and the gated ingest
registers that take the point stream arrive up to 56.2 ps after it at SS,
56.4 ps at TT and 59.0 ps at FF (``u_ingest.class_word[7]``,
``u_ingest.in_point0[7]``; 1, 11 and 66 of 186 port registers over the
bar). Those registers hang under the ingest's capture and class gates,
whose trees spread their registers over about 70 ps at the placement
estimate (338 to 408 ps for the capture gates, tree log), and the tree
stage centres a gate's registers on the register median, not the port
registers on their mean. Every other check passed:

=========================================  ==============  ==============
sign-off figure                            release_1_0     route_12, by
                                                           hand
=========================================  ==============  ==============
setup slack, func, SS / TT / FF            +32.4 / +192.1  +18.2 / +185.2
                                           / +268.4 ps     / +239.3 ps
setup slack, shift, SS                     (not kept)      +4.22 ns
hold slack, both modes, SS / TT / FF       +18.7 / +14.9   +5.5 / +9.1
                                           / +5.1 ps       / +5.2 ps
worst clock pin slew at TT                 57.9 ps         36.2 ps
port register skew (bar 55.55 ps)          (passed)        59.0 ps
static drop, worst rail                    1.023%          1.006%
placed standard cells                      121,940         109,309
synthesized cells                          (not kept)      96,876
power at TT, workload                      85.7 mW         75.74 mW
SRAMs, as modelled                         55.7 mW         55.69 mW
logic (power less the SRAMs)               30.0 mW         20.05 mW
clock class                                8.8 mW          4.68 mW
sequential class                           11.9 mW         6.52 mW
combinational class                        9.3 mW          8.85 mW
coverage, lines / branches                 99.4 / 98.9%    99.4 / 98.8%
mutants, all / control                     30 / 30,        100% / 95%
                                           19 / 20
=========================================  ==============  ==============

Logic power is 20.05 mW, 33% under release 1.0's 30.0 mW and under both
the 25.5 mW bar and the 24.0 mW aim of release 1.1, with the ECO's 88 hold
buffers in it. It is not a signed-off figure. The clock aims were also read
on this database (``flow/clocks.tcl``, ``clock_tree.rst``): core_clk skew
203.5 ps and insertion 241 to 444 ps at SS.
