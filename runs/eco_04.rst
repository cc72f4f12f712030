Windowed check and repair route after the ECO (trial eco_04)
============================================================

Run route_08's ECO left 7 corner-spacing violations and one clock net on M8
(``runs/route_08.rst``). This trial, on that run's last routed database
(``build/flow/eco_2/pse.odb``) after the run, checked the wires that the
ECO had changed with the router's checker in windows, routed the failing
nets again with a blockage on each marker, and ran sign-off's ``routing``
and ``drc`` on the result. It used scratch scripts, not the flow, at 10
threads with nothing else running.

Steps
-----

1. Nets: a comparison of the routed database before the ECO
   (``route/pse.odb``) with ``eco_2/pse.odb`` found 264 nets with other
   wires and 89 new nets; 116,406 nets had the same wires.
2. Windowed check: ``drt::check_drc`` on each 40 um tile that a shape of
   those 353 nets touches, grown by 2 um (35 tiles), in one process: 362 s,
   9.4 GB. It reported 18 markers on those nets: the 7 pairs of sign-off's
   ``routing`` check exactly, and 11 markers that each name a single net
   (end-of-line keep-out, end-of-line spacing or metal spacing within one
   net), which sign-off does not report.
3. Repair route: from a DEF of the database, every wire held fixed except
   the changed net of each pair (``net16881``, ``net5269``, ``net5745``,
   ``net7003``, ``net9304``; 2 to 65 pins), whose wires were removed and
   whose guides were drawn from the removed wires; a routing obstruction on
   the marker's box and layer for each of the 7 pairs; routing layers as
   in the flow (``set_routing_layers -signal M2-M7 -clock M4-M7``). The
   router went 60, 17, 1, 0 violations; the process took 1:52 at 8.6 GB.
   The wires were copied into the database and the obstructions removed.
4. The windowed check on the 6 tiles of those 5 nets: no marker (85 s).
5. Clock net: ``clknet_0_core_clk_regs`` routed again the same way
   without an obstruction, with its guides held to M7 (its M8 shape gave
   a guide above the routing range, DRT-0155): 3, 0 violations, 1:11 at
   6.7 GB.
6. Fill, final database and GDS as in the flow, then ``signoff run
   --only routing,drc``: ``routing`` PASS (6 of 6 items, no net above M7)
   and ``drc`` PASS.

What it shows
-------------

- The clock net reached M8 because the second route session of
  ``dfbe756`` (``flow/eco_neighbours.tcl``) sets no routing layers, while
  the first (``flow/eco_route.tcl``) sets them. The router refused its own
  ``-bottom_routing_layer`` option as deprecated in favour of
  ``set_routing_layers`` (DRT-0509), and with that command set it kept the
  clock net on M4 to M7.
- A windowed run of the router's checker finds the violations between two
  nets that the ECO leaves, and a route of the changed net with a blockage
  on each marker clears them, in minutes and under 10 GB. The router's
  own count inside a route missed them (route_08), so the check has to
  run apart from the route.
- Markers on a single net in the windowed check are not among sign-off's
  findings; only markers between two nets were repaired.

Full sign-off of the repaired database
--------------------------------------

``signoff run signoff/pse.toml`` (own ``--out``) on the repaired database,
in route_08's build folder with the final database and GDS made from it:
SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna, rebuilt,
levels, faults), record 18 of 18. Setup +36.3 / +212.8 / +285.4 ps and
hold +13.8 / +11.6 / +4.2 ps at SS / TT / FF in both modes, clock pin slew
55.5 ps at TT, static drop 1.062%, 0 router violations, power 85.6 mW,
115,457 placed cells. Hold at FF is 0.9 ps lower than route_08's (+5.1 ps)
after the clock root net's new route. ``make -k own-checks`` in the same
build folder then passed: audit 0 instances off the list with SLVT 9.6%,
four-state simulation on the RTL and the final netlist, scan shift through
the eight chains, utilization 53.06%; ``make clocks`` gave core_clk skew
75.2 ps and insertion up to 358.6 ps at SS (aims missed, as in every run).
Its IR-aim step read route_08's sign-off report, not this one (1.062%
in both).

This is not a signed-off run of the flow: the repair was run by hand once,
on one run's database, and is not a flow stage with a loop until the
windowed check is clean. The trial did not show whether the second route
of ``dfbe756`` is still needed when this repair follows the first route.
