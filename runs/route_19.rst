Runs route_19 and route_20: legalization that widens its reach
===============================================================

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
no sign-off and no own checks here. ``make signoff`` of the current commit from a clean checkout
through sign-off is still to be run.
