ECO route with neighbours as the router's own (trials eco_03)
=============================================================

Run route_07's incremental ECO held every kept wire as a fixed special
shape, and sign-off then found 23 rule violations between new and kept
wires that the router had not judged (``runs/route_07.rst``). These trials
looked for a route in which the router judges the new wires against the
kept wires around them. Each ran on route_07's own round-1 inputs
(``build/flow/eco/edited.def``, ``edited.guide`` and ``edited.odb`` of
that run: 208 nets to route, 116,516 kept wires), with scratch copies of
the stage scripts at 10 threads and nothing else routing. None went to
sign-off; the scripts that came out of them are in commit ``dfbe756``,
and run route_08 ran them as a whole flow (``runs/route_08.rst``).

"Neighbour" below is a kept net with a shape within a reach of a new
wire's shape on the same metal layer (a via counts on both of its metal
layers). The rules that the router misses against fixed shapes reach at
most 0.048 um in the technology LEF (end-of-line keep-out extension on M4
to M7, corner spacing 0.04 um); the trials used 0.2 um and then 0.1 um.

=====  ============================================  ========  ========  ===========================================
trial  route                                         wall      peak RSS  result
=====  ============================================  ========  ========  ===========================================
1      new nets around fixed wires, then in the      11:44     22.8 GB   first route 779, 85, 34, 9, 9, 0
       same process the 12,996 neighbours (0.2 um)                       violations by pass; the second stopped
       as the router's own with guides drawn from                        at once: 126 x DRT-0229 (a guide piece
       their wires, without guides on M1                                 that meets no guide of a neighbouring
                                                                         layer) and DRT-0218 (pins not covered)
2      the first route's result taken from           21:18     43.4 GB   second route 104, 99, 99, 0 violations,
       route_07 (same inputs, same wires); 12,996                        57 neighbours moved; a third route for
       neighbours (0.2 um), guides on each shape's                       the 323 fixed nets within reach of the
       layer and the next, pins on their own layers                      moved shapes stopped on DRT-0218 (23 nets)
3      as 2 at 0.1 um: 9,207 neighbours, guides      20:29     42.5 GB   100, 95, 95, 0 violations, 44
       drawn again before each route                                     neighbours moved, 206 fixed nets within
                                                                         reach of moved shapes; the third route
                                                                         again stopped on DRT-0218 (11 nets)
4      one route: the new nets unrouted, and the     17:35     41.9 GB   1,354 then 112 violations, then DRT-1231
       16,660 kept nets within 0.1 um of the new                         in the third pass on
       nets' global-route guides as the router's                         ``u_sampler.bank_word[270]$_DFF_P_/D``,
       own                                                               a kept net that the router had ripped
                                                                         up to repair a violation
=====  ============================================  ========  ========  ===========================================

What they show:

- The router takes a kept wire as its own and leaves it in place when the
  net has guides that connect its pins: guides on every routing-grid cell
  that a shape of the wire touches, on the shape's layer and on the next
  one (each guide piece must meet a guide of a neighbouring layer or a
  pin, DRT-0229), and over each pin on the pin's own layers (the router
  looks for a pin's access points in guides of their layer, DRT-0215 and
  DRT-0218).
- With the new wires already in place and their neighbours as its own,
  the router found about 100 violations in its first pass and repaired
  them to 0 in four passes, moving 44 of 9,207 neighbours (trial 3). This
  is what the second route session of ``dfbe756`` does.
- A later call of the router in the same process that owns more nets
  finds pins without access points (DRT-0218, trials 2 and 3). Its log has
  no pin-access step, unlike the first call's, and the router's pin access
  leaves out pins whose net is special (read in OpenROAD's FlexPA source),
  so the pins of the nets taken back after the first call have none. The
  second route therefore runs in a process of its own, from a DEF written
  by the first.
- Routing the new nets in the same call as a large neighbourhood (trial
  4) makes the router rip up many kept nets to repair its first passes,
  and a kept net whose vias do not sit on the access points that this
  process computed then stops it with DRT-1231, as in run eco_01.
- A second route in a separate process for the fixed nets near the moved
  shapes was not tried. The scripts of ``dfbe756`` count those fixed nets
  and leave them to sign-off's routing check, which judges every wire.
- The second route held 42.5 to 43.4 GB: as much as the full re-route.
  The memory does not follow the number of neighbours (12,996 and 9,207
  gave nearly the same), and its cause was not looked into.
