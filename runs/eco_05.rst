Check and repair loop of the ECO on route_07's database (trial eco_05)
======================================================================

Run route_07's ECO (two rounds, each an incremental route of the new nets
around the kept wires held as fixed shapes) failed sign-off with 23
``routing`` violations and 2 ``drc`` markers between new and kept wires
(``runs/route_07.rst``). The routing scripts of that ECO are those of the
current flow (``flow/eco_route.tcl`` routes the same way; only the
comparison script gained a list of nets allowed to change). This trial ran
the flow's new stage, ``make build/flow/eco/checked.odb`` with ``BUILD``
pointed at a scratch folder holding route_07's routed database before the
ECO (``route/pse.odb``) and after both rounds (``eco_2/pse.odb``), at 10
threads, with the Makefile and scripts of commit ``1f8b2e7``; two earlier
attempts are described below.

Loop
----

========  =======================================================  =========  ========
step      result                                                   wall time  peak GiB
========  =======================================================  =========  ========
check 1   292 changed or new nets, 34 tiles: 23 markers between    6:17       12.0
          a changed net and another net, 9 within one changed net
repair 1  9 nets routed again, 23 obstructions; router 170, 24,    9:17       10.0
          9, 3, then 3 to the 64th iteration, all 3 against the
          obstruction on net6001's marker
check 2   2 markers, both net6001 (M2 corner spacing): the one at  6:11       12.0
          181.328, 87.876 um again, one new at 197.420, 89.226
repair 2  the repeated marker: net6001 and ``_063864_`` both       2:02       8.0
          routed again, no obstruction; the new one: an
          obstruction; router 44, then 0 violations
check 3   293 changed nets, 34 tiles: 0 markers between two        6:00       11.9
          sources, 5 within one changed net; stage done
========  =======================================================  =========  ========

The whole stage took 29:47 at up to 12.0 GiB, with nothing else running.

The first check's 23 markers match route_07's sign-off ``routing`` count
and kinds by place: 8 corner spacing on M2, end-of-line keep-out and
spacing on M2, M4 and M5, and the metal spacing on M4 between ``net6601``
and ``net7256`` at the place of the 2 ``drc`` markers (M4.S.2). So the
check, run on a database that failed sign-off, reports it as failing.

A marker that outlives a repair
-------------------------------

In the first repair, ``net6001`` (58 pins) kept a shape inside the
obstruction on its marker, and the router ended at 3 violations against it
after all 64 iterations (7 of the 9 minutes). The same corner-spacing pair
was there at the second check. Routing the net again cannot leave the spot
when its own pin access is what touches the marker. The second pass
therefore routes every net that a repeated marker names, here also the
kept net ``_063864_`` (3 pins), without an obstruction, so that the router
judges the pair between two of its own wires; it converged to 0 in two
iterations.

Earlier attempts
----------------

A first loop, with scripts before ``ca7e56d`` in which each repair routed
only the changed net with an obstruction, gave the same first two passes
and then repeated the same 3 violations against the obstruction in its
second repair; it was stopped there, and the escalation above was added.
With the scripts of ``ca7e56d`` the check crashed after its tiles, on the
first marker line (a counter and the list of other nets shared a name);
the parser was then run alone on that check's tile reports, which gave the
23 markers above, and ``1f8b2e7`` was committed.

Sign-off's view of the result
-----------------------------

The stage's database went through the flow's fill and GDS steps (``make
gds`` with ``FINISH_IN`` set to it, so without the Vt swaps, which change
no wire), and ``signoff run --only routing,drc`` (own ``--out``) ran on it:
``routing`` PASS, 6 of 6 items (752 s), and ``drc`` PASS, 3 of 3 items
(857 s). Sign-off's ``drc`` ran the deck on 143 of the die's 714 windows
(its own draw), so its pass covers those windows; ``routing`` judges every
wire, and it is the check that found route_07's 23 violations. No other
sign-off check ran on this database, and its timing was not read.

What it shows
-------------

- On a database whose ECO left sign-off's routing violations, the check
  reports them and the loop repairs them until the check and sign-off's
  ``routing`` and ``drc`` pass, in three checks and two repairs.
- Markers within one net (5 here, 11 in trial eco_04) are not repaired
  and sign-off passed with them both times.
- The stage adds about 30 minutes and 12 GiB to the ECO, whose two routes
  took 31 minutes at 21.5 GiB in route_07, against 55 minutes at 38.6 GiB
  for route_08's ECO with its second route session.

Run route_09 (a fresh clone of ``1f8b2e7``) ran this stage as part of the
whole flow, with the same passes, and signed off (``runs/route_09.rst``).
