Run route_11: the register gates through routing, stopped at the ECO check
==========================================================================

Run route_11 built ``pse`` from a fresh clone of commit ``d04911f`` (the
84 register gates of the power recovery, with clock attempt 4 as in
trial h) with an empty build folder, by ``make signoff`` at 8 threads (10
for detailed routing, the ECO and its check and repair). It was meant as
release 1.1. It stopped after 3 h 47 min with exit status 2, at the
ECO's check and repair stage (``eco/checked.odb``), with 19 markers left
after the three repairs that the stage allows, so no final database, GDS,
sign-off run or own check exists for it, and release 1.1 is not made.

Cause
-----

Detailed routing itself was clean (0 violations in 38 min 16 s at
38.9 GiB). The ECO then had far more to do than in the release flow's
runs. On the extraction of the routed block it found 1,580 hold endpoints
under its 5 ps margin and inserted 776 hold buffers and 16 slew buffers in
round 1, and 236 hold buffers and 5 slew buffers in round 2, against 89
buffers in all in route_09, as the ECO's log counts them. A count of the
cells in the databases after the run gives more for round 1: 2,477 new
cells, 2,461 of them hold buffers (the log's 776 counts insertions, and
most were chains of buffers), and 241 for round 2, as logged. Because the new buffers land among dense logic,
legalisation moves their neighbours, and every net on a moved cell or
under an M1 or M2 change loses its wire: round 1 routed 6,921 nets around
108,303 kept wires, and the windowed check saw 7,489 changed nets in 42
tiles (route_09: 293 nets in 34 tiles). The router holds the kept wires as
fixed shapes and does not judge end-of-line keep-out and corner spacing
against them, so the check found 369 markers. Each repair halved them:

=====  =======================================  =========  ========
pass   markers (types)                          repair     peak GiB
=====  =======================================  =========  ========
1      369 (202 end-of-line keep-out, 115       50:09.7    20.5
       corner spacing, 44 end-of-line spacing,
       8 metal spacing)
2      72 (4 left by pass 1)                    19:58.9    13.0
3      37 (1 left by pass 2)                    11:24.4    11.7
4      19 (11 corner spacing, 6 end-of-line     (stage
       keep-out, 1 end-of-line spacing, 1       fails)
       short)
=====  =======================================  =========  ========

The hold burden comes from the tree: the register gates' trees and the
ungated trunk agree at SS but part at FF (``runs/clock_tree.rst``, trial i),
and the tree stage's repair already needed 13,940 hold buffers against
7,141 for the release tree. The incremental ECO was built for route_09's
few dozen edits, and its repair converges too slowly for a thousand.

Timing on the way
-----------------

========================================  ==================  =================
stage (flow's own estimate)               setup, worst        hold, worst
========================================  ==================  =================
tree stage, after repair (placement)      +5.8 ps             -37.8 ps
global route, before repair               -49.5 ps            -45.0 ps
global route, after repair                -31.8 ps            -88.9 ps
routed, extracted, before ECO round 1     -37.6 ps            -72.9 ps
after ECO round 1's edits (estimate)      +12.0 ps            +5.0 ps
routed, extracted, before ECO round 2     -315.7 ps           -8.9 ps
after ECO round 2's edits (estimate)      +6.9 ps             +3.8 ps
========================================  ==================  =================

The tree stage gave trial h's figures exactly (7,838 hold endpoints and
13,940 hold buffers). The setup miss of 315.7 ps before round 2 is at the
write data of ``u_bank_b2`` (``wd_in[38]``), behind round 1's hold buffers
on the memory inputs once their wires were extracted; round 2's repair took
it to +6.9 ps with 18 resizes. Global routing had no overflow.

Stage times
-----------

From the ``.time`` files and the synthesis logs of the build:

=======================================  =========  ========  =======
stage                                    wall time  peak GiB  threads
=======================================  =========  ========  =======
synthesis: read and canonicalize         0:02.8     0.1       1
synthesis: map                           2:12.5     0.6       1
netlist and floorplan stages             1:37.5     1.6       8
placement                                17:08.8    1.7       8
scan stitching                           0:37.1     1.3       8
clock tree                               10:04.9    2.7       8
repair after the tree                    4:39.8     2.2       8
global route                             2:57.6     3.2       8
detailed route                           38:16.4    38.9      10
ECO round 1: extraction and edits        5:00.7     5.0       10
ECO round 1: route of 6,921 nets         17:40.5    33.5      10
ECO round 2: extraction and edits        3:40.1     5.0       10
ECO round 2: route of 874 nets           11:26.0    24.3      10
ECO checks, 4 passes                     30:07.9    12.5      10
ECO repair routes, 3 passes              1:21:32.9  20.5      10
=======================================  =========  ========  =======

Placement, the tree stage and their repair ran beside trials of the tree
stage at 6 threads (trial i), so they took longer than they would alone;
nothing else ran beside detailed routing.

Further repair passes (trial after the run)
-------------------------------------------

After the run stopped, the stage's own scripts were run by hand on its
last database for more passes, each repair and check in a session of its
own at 10 threads, with their files in a folder of their own
(``eco_more``). The marker counts after each pass:

=====  ==========================================  =======  =========
pass   repair as run                               markers  left over
                                                   after    found
=====  ==========================================  =======  =========
4      as in d04911f (same place only)             12       0 of 19
5      as in d04911f                               13       0 of 12
6      same nets, layer and rule within 1 um       6        7 of 13
7      as pass 6                                   7        1 of 6
8      as pass 6, every earlier pass counted       3        7 of 7
=====  ==========================================  =======  =========

At ``d04911f`` the repair treats a marker as left over from the previous
pass only at exactly the same place. Seven of pass 5's twelve markers had
been reported by pass 4 for the same pair of nets, a few tens of nm away,
so none was escalated, and each got another obstruction and came back.
Counted by nets, layer and rule within a micron (``flow/eco_repair.tcl``
since this run), pass 6 routed both nets of the seven without an
obstruction and left 6 markers. Five of those had been reported two passes
earlier and cleared in between, so the repair now counts the markers of
every earlier pass (the Makefile passes their files): pass 8 then routed
all seven of its markers' nets again without an obstruction and left 3,
each one that earlier passes had reported (corner spacing of ``net5644``
and ``net7129`` on M2, and of ``net6610`` against no other net on M4).
These changed nets meet a different neighbour in each pass, so the loop
moves a few conflicts around more than it clears them, and it was not run
further. The stage still allows three repairs. Repair 7 stopped with a
Tcl error after writing its database, because the script was edited while
it ran; the check read that database.

Power of the routed block
-------------------------

Although the run has no final database, its last repaired database
(``eco/repair_3.odb``: both ECO rounds, 19 markers left) is routed and
extracts like a final one, so sign-off's ``power`` check was run on it
alone, from a copy of ``signoff/pse.toml`` in the run's clone whose
``odb`` names that database (``signoff run ... --only power -j 8`` with
a folder of its own; SIGNOFF PARTIAL, 4 of 4 items passed, 330 s). It is a
measurement of the gated block after routing, not a signed-off figure, and
fill and the Vt swaps would still follow:

=============================  ==============  ==============
sign-off power, TT, workload   route_10        route_11
                               (release 1.0's  (repair 3's
                               flow, final)    database)
=============================  ==============  ==============
power                          85.63 mW        75.90 mW
SRAMs, as modelled             55.66 mW        55.67 mW
logic (power less SRAMs)       29.97 mW        20.23 mW
clock class                    8.95 mW         4.77 mW
sequential class               11.87 mW        6.49 mW
combinational class            9.15 mW         8.97 mW
leakage                        1.47 mW         1.50 mW
=============================  ==============  ==============

Logic power is 32.5% below release 1.0's flow, under the 25.5 mW bar and
the 24.0 mW aim of release 1.1, with the ECO's thousand extra hold buffers
in it. The SRAM figure is unchanged, as the model charges every clock edge
whatever the chip select.

Next
----

The ECO needs a way through a large edit. Release 1.0's flow re-routed
every signal net after its ECO (6,901 buffers, 53 min at 41 GiB) and
signed off, so the check and repair stage could hand over to such a
re-route when its first pass finds more markers than a few repairs clear;
more repair passes alone did not converge in the trial above. The lasting
fix is a tree whose gated branches track the trunk from SS to FF, which
would cut the hold buffers at the tree stage and in the ECO alike.

The layout picture of that database (``route_11_layout.png``, no fill yet)
was made by ``flow/layout.tcl`` with ``PSE_PICTURE_DB`` naming it.
