Runs route_19 to route_21: legalization that widens its reach
=============================================================

``make signoff`` at commit ``f15d538`` from a clean checkout failed on two
machines in the stage that repairs hold on the global route's parasitics
(``flow/hold_repair.tcl``): the legalization of the hold buffers left one
cell unplaced (DPL-0036), its fallback set free the locked cells within
5 um of the cells that it judged off the sites or overlapping, and the
legalizer's second run left one cell unplaced again, which ended the stage
and ``make signoff`` with exit code 2.

The output quoted with the failure also holds two warnings of the
synthesis (ABC: merged SCL conversion failed, falling back to the liberty
format). The synthesis log of this build holds the same two: Yosys could
not make its merged library cache, and ABC read the liberty files.

How the legalization fails
--------------------------

The legalizer searches for a free site at most 500 sites and 100 rows
(27 um) each way from a cell; every cell that the edits left alone is
locked. Cells are left unplaced where every site in that reach is taken
and setting free only the locked cells near them frees none.

On this machine (build of run route_19 below) the first legalization of
the hold repair left two of 1,756 hold buffers unplaced too:
``hold22635`` and ``hold21211`` (``BUFx2``), which the repair had put at
(93.8, 199.0) um, in the 6 um channel between the memories ``u_index_b``
(x 72.57 to 89.29 um) and ``u_index_a`` (x 95.29 to 112.01 um), near its
north end. Within 27 um each way of that point lie three such channels
and the strip west of ``u_index_b``; the rest is memory. The procedure of
``f15d538``, run alone on the same global route database from a worktree
of that commit, set 243 locked cells free and placed every cell at its
second run; on the two machines of the failure the second run did not.

Probe
-----

``make legalize-probe`` (``flow/legalize_probe.tcl``) builds two inputs
from the placed block of this build and runs the legalization on each:

- crowd: filler cells in every free site within 50 um each way of the
  point between ``u_bank_b2`` and ``u_bank_a2`` at the memories'
  mid-height (183.17, 162.10) um, and three placed buffers moved there.
  The procedure of ``f15d538`` (run from a copy of that commit's file)
  failed as on the two machines: its first run left the three buffers
  unplaced, it set 660 locked cells free, and its second run left one cell
  unplaced (DPL-0036). The procedure of ``1b527e6`` took the same first
  two attempts, then set 8,448 cells free within 30 um of the cell left
  unplaced and placed every cell at its third attempt: PASS.
- full: every site of the core taken by fillers or under a hard placement
  blockage, every other cell fixed beforehand; the procedure of
  ``1b527e6`` failed with FLW-0133 after its four attempts, as the probe
  requires: PASS (about 9 minutes, most of it in the two wide searches).

The crowd input is built, not taken from the failing machines: their
build folders were not read, so whether their unplaced cell lay in the
same kind of channel is not known.

Run route_19
------------

``make signoff THREADS=8`` at commit ``45000b9``, whose first fallback set
free the locked cells within 10 um of the cells that the legalizer left
unplaced. The build folder under ``/var/cache`` was empty when the build
began at ``f15d538`` (``make`` of the global route database); the stages
through the global route have the same inputs at both commits, so
``make signoff`` at ``45000b9`` reran the hold repair and the stages
after it. The detailed route and the ECO's routes ran at 10 threads on a
machine of 15 cores and 47 GiB.

Stage times from the ``.time`` files: placement 15:59, clock tree 14:54,
repair after the tree 6:18, global route 8:17, hold repair 3:10, detailed
route 50:36 (no violation), ECO extraction 0:44, ECO round 1 edits 6:23,
its route 20:20 (2,343 nets routed around 112,160 kept), extraction for
round 2 0:54. The detailed placement of the repair after the tree read an
HPWL of 659,140.6 um, as route_13's build did.

- Hold repair: the first legalization left ``hold22635`` and ``hold21211``
  unplaced; the second attempt set 547 locked cells free and placed every
  cell.
- ECO round 1: the first legalization left 6 cells unplaced; the second
  attempt set 1,004 cells free and placed every cell.
- ECO round 2 (setup -263.6 ps and hold -15.0 ps on round 1's extracted
  route, +6.6 and -6.6 ps after its edits): the first legalization left
  21 cells unplaced, the second attempt set 1,099 cells free and placed
  every cell; 601 cells changed, the wires of 804 nets on them and 307
  over them removed. The incremental global route after that was still in
  its maze routing (``grt::FastRouteCore::mazeRouteMSMD``, read from a
  stack trace) an hour later, when the run was stopped.

The procedure of ``f15d538``, run alone on the same round-2 inputs (route
round 1's database and extraction) from a worktree of that commit at 4
threads, set 637 locked cells free around the cells left overlapping and
placed every cell at its second run; 493 cells changed, the wires of 453
nets on them and 315 over them removed, and the incremental global route
ended within seconds (8 min 41 s for the whole stage).

So the first fallback is again that of ``f15d538`` (5 um around the cells
off the sites or overlapping), and the wider steps follow it only where it
fails.

Run route_20
------------

``make signoff`` at commit ``1b527e6`` on route_19's build folder: the
stages through the global route were kept (their inputs are the same),
and the hold repair and every stage after it ran again. Threads as in
route_19 (8, and 10 for the detailed route and the ECO's routes).

- Hold repair (2:29): the first legalization left ``hold22635`` and
  ``hold21211`` unplaced; the 5 um step set the same 243 locked cells free
  as the procedure of ``f15d538`` did on the same database, and placed
  every cell.
- Detailed route: 59:53 at 40.6 GiB peak, no violation.
- ECO round 1 (7:25): setup -200.2 ps and hold -7.7 ps on the extracted
  route; 415 hold buffers; the first legalization left 6 cells unplaced,
  the 5 um step set 656 cells free and placed every cell; 870 cells
  changed, the wires of 802 nets on them and 749 over them removed;
  setup +7.1 ps and hold -1.0 ps after the edits.
- ECO round 1's route (21:11): 2,128 nets routed around 112,365 kept
  wires, no violation at its last pass.
- ECO round 2 (6:55): setup +0.3 ps and hold -12.9 ps on round 1's
  extracted route; 42 hold buffers; the legalization placed every cell at
  its first attempt; 70 cells changed, the wires of 72 nets on them and 95
  over them removed; setup +10.8 ps and hold +5.1 ps after the edits.

The run went on to the ECO's re-route of every signal net, which started
at 19:42 UTC and takes about an hour on this machine; it had not ended
when this record was committed, so run route_20 has no final database,
no sign-off and no own checks. Run route_21 below is the current
commit's ``make signoff`` from a clean checkout.

Run route_21
------------

``make signoff`` from a fresh clone of commit ``25c7822`` (its flow is
that of ``1b527e6``; ``25c7822`` changed only the records and the README)
with an empty build folder under ``/var/cache``, with the Makefile's
thread counts (8, and 10 for the detailed route and the ECO's routes), on
the machine of route_19 and route_20. It began at 20:34 UTC.

Stage times from the ``.time`` files: placement 17:00, clock tree 20:54,
repair after the tree 6:45, global route 10:08, hold repair 3:37,
detailed route 59:28 (no violation), ECO round 1 edits 6:21, its route
18:22, ECO round 2 edits 15:28. The detailed placement of the repair after
the tree read an HPWL of 659,140.3 um, as route_17's build did.

- Hold repair: 3,277 hold buffers. The repair put ``hold22948``
  (``BUFx2``) at (102.86, 199.26) um, over the memory ``u_index_a`` (x
  95.29 to 112.01 um, y 120.10 to 204.10 um), its top 4.6 um below the
  memory's north edge, which lies 0.02 um below the core's. The first legalization left it
  unplaced; the 5 um step found no locked cell within its reach and set
  none free, and the second attempt left it unplaced again (one diamond
  failure, one rip-up and replace failure); the 30 um step set 1,572
  locked cells free and placed it at (93.80, 199.26) um, in the channel
  between ``u_index_b`` and ``u_index_a`` where route_19's two cells had
  been left.
- The procedure of ``f15d538``, run alone on this build's global route
  database (the hold repair's script up to and with its legalization,
  that commit's ``flow/legalize.tcl`` in place of the current one, at 4
  threads), inserted the same 3,277 buffers, left ``hold22948`` unplaced,
  set no locked cell free and stopped with ``Error: hold_repair.tcl, 51
  DPL-0036`` after the same movement summary (Diamond Move Failure 1,
  Rip-up and replace Failure 1, Total Placement Failures 1): the failure
  of the two machines, met on this one from a clean checkout.
- ECO round 1: setup -220.3 ps and hold -7.3 ps on the extracted route;
  37 slew buffers and 456 hold buffers. The first legalization left four
  slew buffers unplaced, the 5 um step set no cell free, and the 30 um
  step set 2,314 cells free and placed every cell (largest move 22.2 um);
  943 cells changed, the wires of 992 nets on them and 802 over them
  removed; setup +5.6 ps and hold -7.2 ps after the edits. Its route:
  2,403 nets routed around 113,643 kept wires, no violation at its last
  pass.
- ECO round 2: setup -540.4 ps and hold -68.3 ps on round 1's extracted
  route, with 83 slew misses (worst 641.3 ps against 320 ps at
  ``_074286_/A``); the paths behind these figures were not read. 8 slew
  buffers, 105 hold buffers and 55 resized cells; the first legalization
  left 32 cells unplaced and the 5 um step set 293 locked cells free and
  placed every cell; 538 cells changed, the wires of 586 nets on them and
  352 over them removed; setup +5.3 ps and hold +5.3 ps after the edits.

The ECO's re-route of every signal net took 52:48 at 40.6 GiB peak (the
detailed route 40.5 GiB) and ended with no violation. The Vt stage after
it (8:39) then stopped the run: on the re-routed block's extraction the
worst setup slack at SS was -798.7 ps; 528 swaps (511 for setup) brought
it to -567.2 ps, and the stage failed with ``FLW-0070 the swaps left
setup at -567.2 ps``. ``make signoff`` ended with exit code 2; run
route_21 has no final database, no sign-off and no own checks.
``runs/route_21_layout.png`` is its re-routed block (``flow/layout.tcl``
with ``PSE_PICTURE_DB`` set to the re-route's database).

The worst path, read from the re-routed block with the Vt stage's SS
extraction (``report_checks`` in a session of its own), runs from
``u_bank_mux.g_buffer[0].index_data[62]`` to ``u_index_a/u_ram/wd_in[62]``
through twelve hold buffers, one slew buffer and an inverter: arrival
2,128.7 ps against a required time of 1,330.0 ps. Three of its ``BUFx2``
drive 43.9 to 55.1 fF, with slews of 365 to 688 ps, because the chain
crosses memories: ``hold20022`` (93.42, 178.47) and ``hold15582`` (93.80,
201.96) lie in the channel between ``u_index_b`` and ``u_index_a``, where
the memory's pins are, ``eco_slew_5324951`` (113.78, 191.70) in the
channel east of ``u_index_a``, and ``hold8659`` (138.24, 203.31) in the
channel between ``u_bank_b3`` and ``u_bank_a3``. On the same extraction
140 pins exceed the 320 ps slew limit (worst 926.8 ps at ``_073605_/B``).

The channels on both sides of ``u_index_a`` (x 89.29 to 95.29 um and
112.01 to 118.01 um, y 120.10 to 204.10 um) are full after the hold
repair in both builds: 204.8 um2 of cell area each, with 586 and 671 hold
buffers in route_19's build and 589 and 676 in route_21's, counted from
the hold repair's databases. Buffers of these memories' input paths that
no longer fit there are legalized into the next channels, across a
memory, and the wires between them then cross it.

Why the two builds differ: route_19's build (at ``f15d538``, same flow
inputs through the global route) and route_21's have the same placement
(HPWL 544,314.0 um) and the same clock tree log, both at 8 threads on
this machine; the detailed placement of the repair after the tree
mirrored 43,973 cells in route_19's build and 43,972 in route_21's (HPWL
659,140.6 and 659,140.3 um). From there the global routes differ: at the
start of the hold repair, setup -145.4 ps and hold -87.1 ps with 725
endpoints short of hold in route_19's build, setup -249.2 ps and hold
-112.9 ps with 809 endpoints in route_21's, which took 3,277 hold buffers
against 1,756.

Why the ECO did not catch it: each round reports its figures after the
legalization with the extracted parasitics of the wires before its edits
and wire loads on new nets, so a buffer that the legalization moves
across a memory is still timed on its old wire. Round 2 estimated setup
+5.3 ps after its edits; the re-route read -798.7 ps.

A third edit round was tried by hand (``flow/eco.tcl`` on the re-route's
database with the Vt stage's extraction, 10 threads, outside the build
folder): setup -798.7 ps and hold -60.8 ps before its edits, 9 slew
buffers, 39 cells left unplaced at the first legalization and 978 locked
cells set free at the 5 um step, and setup +5.0 ps and hold +6.9 ps
estimated after the edits, the same kind of estimate as round 2's. Its
incremental global route (``grt::GlobalRouter::endIncremental``, maze
routing, read from a stack trace) had not ended 41 minutes later, when it
was stopped, so it gave no routed figure.

Open after route_21: the hold buffers of the memories' inputs need room
within their pin channel, or a repair that times a moved buffer on its
new wire before the route; neither is in the flow yet, and the current
commit is not signed off.

