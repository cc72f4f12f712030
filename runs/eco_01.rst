ECO routed incrementally, first attempt (run eco_01)
===================================================

The ECO stage repairs the routed block against its own extraction and then
routes it again. In run release_1_0 the edits changed 7,006 cells (6,901 of
them hold buffers, from 42.4 ps of hold miss at SS on the extraction) and
the stage removed every signal wire, so the router rebuilt the block from its
guides in 53 min 10 s at 43.4 GB. This run tried an incremental route on the
routed database of release_1_0, keeping the wires of the nets that the
edits leave alone. It used a scratch copy of the stage scripts, which are
not in the repository, at 10 threads with nothing else routing.

Cause of DRT-1231
-----------------

The router raises DRT-1231 in a worker when a net that keeps its wire meets
a pin where the wire ends, and none of the pin's access points lies inside
the worker's area. The SE pin of ``SDFHx1`` is an M2 bar over nearly the
whole cell (0.211 to 1.229 um from its origin), and in flipped rows its
centre lies halfway between two M2 tracks. Of the 13,858 SE pins whose nets
keep their wires, only 608 are reached by a via at the pin's preferred
access point, and about 8,900 by a VIA23 dropped on the bar in another
gcell. For example, ``u_bank_mux.bank_wdata[45]`` is flipped and has its
via at (238257, 92835) in database units, off the M2 track, while its access
point is at (238437, 92799). The flop named in run route_02,
``u_plane_table.square_ring[22][19]``, has the same pattern in this database,
its via two gcells from its access point. A router that reads these kept
wires as its own flags the off-track vias on the bars, including at flops
with no changed cell near them, and rips those nets up, and that is where a
worker can find a pin from the via with no access point in its area. No
cell is off the site grid, and a hold buffer next to the flop is not needed
for the fault. The pin and via counts come from probe scripts on the edited
database. DRT-1231 itself did not occur in this run, because the routes that
read the kept wires as the router's own were stopped for memory before it
could.

Attempts
--------

==========================================  =======  ========  ==========================================
step                                        wall     peak RSS  result
==========================================  =======  ========  ==========================================
edits, wires off the changed nets           5:53     4.85 GB   7,006 cells changed, 6,723 nets unrouted
route, kept wires as the router's own       4:10     46.4 GB   stopped for memory at 25% of the first pass
same, scan-enable nets unrouted too         5:00     44.6 GB   stopped for memory at 20% of the first pass
route, kept wires as fixed shapes           28:42    40.4 GB   stopped at 567 violations, 502 M2 shorts
edits, also nets with M1 or M2 over a cell  7:14     5.42 GB   13,362 nets unrouted, 102,901 kept
route, kept wires as fixed shapes           34:07    41.8 GB   0 violations after 33:16, then signal 11
==========================================  =======  ========  ==========================================

Kept wires were made fixed by copying each one into special wiring, dropping
its guides and detaching the real wire, which was put back after the route.
The M2 shorts of the fourth step each sat on a new hold buffer whose pin a
fixed M2 wire covered, so the fifth step also unroutes every net with an M1
or M2 shape over a changed cell. The last route converged (21,874, 2,959,
1,914, 9, 8, 8 and 0 violations by pass), and then crashed while writing
its pin access points back to the database::

    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

The edited database holds the pin access of the first route beside 6,988
new or resized cells that have none. The process still exited with status
0, so a stage must judge the route by its written database and not by the
exit status.

What was not checked
--------------------

No database came out of the route, so slack, antenna repair and sign-off DRC
were not reached, and fixed wires were never checked against each other or
against new cells by the router. The ECO stage of the flow still removes
every signal wire.

Size of the edit
----------------

The edit is large because of its margin, not because of its misses. On the
extraction of release_1_0's routed database, before the ECO, hold endpoints
count as follows (OpenSTA with the flow constraints for func and the shift
constraints, both corners loaded):

=====  ======  ======  =======  =======  =======
mode   < 0 ps  < 5 ps  < 10 ps  < 15 ps  < 20 ps
=====  ======  ======  =======  =======  =======
func   12      46      113      804      6,691
shift  11      35      89       498      3,838
=====  ======  ======  =======  =======  =======

The ECO repairs to 20 ps, because a full re-route moved hold by up to 16 ps
in run route_03, and that margin alone brings about 6,700 endpoints into the
edit. On global-route parasitics the picture is alike: the global route of
run route_06 had 106 endpoints under 10 ps, which took 135 hold buffers in
69 s outside the incremental router, and a new global route then read
-15.0 ps. A next attempt would pair an incremental route, which leaves the
kept nets' delays as extracted, with a margin of about 5 ps, which makes the
edit some 50 endpoints, and would clear the instances' pin access before the
route.
