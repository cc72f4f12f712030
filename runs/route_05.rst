Clean-checkout run toward release 1.0 (run route_05)
====================================================

Run route_05 was built from a fresh clone of the repository with an empty
build folder, by ``make signoff`` at 8 threads (10 for detailed routing and
the ECO), and ``make views integration wire-demand pin-table
layout-picture`` on the same final database. It ended in SIGNOFF FAIL on
one check, ``rtl``, so release 1.0 was not made and ``signoff run --release``
was not run on it. The build
began at commit ``44a3267`` and was stopped three times, each time for a
cause found in the run, fixed in a commit and taken up by ``make`` in the
same build folder. The flow's content stamps rebuilt exactly the stages whose
inputs had changed, so every stage's inputs are those of commit
``8b88f31``:

- The global route stage repaired hold on global-route parasitics, and each
  hold buffer sent the resizer through the incremental router's search for
  congested nets (``grt::FastRouteCore::findNetsNearPosition`` in a stack
  trace). After 35 minutes it had placed 67 buffers for 755 endpoints. The
  stage was stopped, hold repair left to the tree stage and the ECO
  (``0c1d7e0``), and the build resumed at global routing.
- The first sign-off of the build failed one item: hold at FF, -5.2 ps in
  both modes, on the scan path ``g_lane[3].u_lane/x_s1[3]`` to
  ``x_s1[4]/SI``. The ECO had moved that lane's clock leaf buffer for slew
  and judged hold on the leaf's old wires. A new stage on the re-routed
  database (``flow/eco_vt.tcl``, ``713264f``) swaps the launching flop of
  each path under 5 ps of hold from LVT to RVT, which share their layout, and
  checks setup again. It swapped 8 flops and moved the path to +3.7 ps with
  setup unchanged at 15.8 ps (flow extraction). The build resumed there.
- The sign-off of that layout passed slack but failed ``lvs``
  (``gds/wires``): 17 M2 shapes of the database were missing from the GDS,
  none of them at a swapped flop. The stage had written the database of its
  own session after OpenRCX extraction, which rewrites the wires (a DEF
  written after the extraction differs from one written before it on the
  same database). The stage now applies the swaps to a second copy read from
  its input (``8b88f31``), and the build resumed at that stage.

Stage times
-----------

From the ``.time`` files of the build (``python3 tools/stage_times.py``).
The global route and Vt swap lines are the runs that completed. The 40
minutes of the stopped global route and the two stopped sign-off runs are
not in the table.

=================================  =========  ========  =======
stage                              wall time  peak GiB  threads
=================================  =========  ========  =======
synthesis: read and canonicalize   0:04.5     0.1       1
synthesis: map                     2:59.3     0.6       1
netlist into the database          0:04.3     0.4       8
floorplan: outline                 0:02.4     0.3       8
floorplan: memories                0:01.2     0.3       8
floorplan: pins                    0:01.6     0.3       8
floorplan: power grid              1:43.5     1.6       8
floorplan: scan flops              0:04.9     0.4       8
placement                          21:29.8    1.8       8
scan stitching                     0:38.9     1.4       8
clock tree                         0:48.0     2.0       8
repair after the tree              5:11.8     2.3       8
global route                       3:45.9     3.2       8
detailed route                     50:48.9    40.6      10
ECO on extracted parasitics        7:00.2     4.1       10
detailed route after the ECO       52:11.9    41.5      10
Vt swaps for the last hold misses  8:10.7     3.6       8
fill and final database            0:13.8     0.9       8
total                              2:35:21.8
=================================  =========  ========  =======

Sign-off
--------

``SIGNOFF FAIL pse (not signed off): 27 passed; failed: rtl; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. The record
check wrote the run's figures to ``runs/signoff.csv``.

The ``rtl`` check failed two items::

    fail registers: 1 of 14507 registers' next states differ from the RTL: hyp_m
    fail macros: 3 of 1390 macro inputs differ from the RTL: u_bank_b3.u_ram/we_in,
         u_bank_b2.u_ram/we_in, u_bank_b1.u_ram/we_in
    note: 8 registers of the RTL have no partner: bank_we[6], bank_we[5], hyp_m[10], ...
    note: 19 registers of the final netlist have no partner: u_control.result_m[0], ...

The same check passes on the run's synthesized netlist (``signoff run --only
rtl`` with that netlist as the layout, 7 of 7 items, one point of 43,578 on
random cycles), whose flops carry the same names, and ``equiv`` proves the
final netlist equal to the synthesized one. The same check on the run's stitched
database fails with the same items, so the difference comes in at the
scan-flop swap of the floorplan, at placement or at stitching. One
candidate is the scan chains, which make the unread ``hyp_m[6:0]`` and
``result_m[6:0]`` flops read (each feeds the next flop's SI pin). The cause
has not been traced further. Both items stand in
``signoff/pending`` with this evidence.

Figures
-------

==========================================  ==============  ==============
figure                                      route_04        route_05
==========================================  ==============  ==============
setup slack, func, SS / TT / FF             +18.4 / +170.9  +15.8 / +186.6
                                            / +253.9 ps     / +261.8 ps
hold slack, both modes, SS / TT / FF        +31.0 / +21.1   +37.3 / +21.3
                                            / +4.9 ps       / +3.7 ps
worst clock pin slew at TT                  59.6 ps         56.3 ps
core_clk skew at SS (extracted)             108.2 ps        97.2 ps
core_clk insertion at SS                    293 to 401 ps   279 to 376 ps
static drop VDD / VSS                       1.410 / 1.506%  0.939 / 1.024%
rtl                                         76 states       1 state, 3
                                            differ          SRAM inputs
logic cells after synthesis                 102,895         101,780
placed standard cells                       123,681         121,178
SLVT share                                  9.2%            9.2%
utilization, L-shaped core                  54.16%          53.82%
power at TT, workload                       85.7 mW         85.7 mW
DRC, LVS, routing                           clean           clean
==========================================  ==============  ==============

The drop fell by a third once the M9 straps were centred on the core: the
worst point is still at ``u_bank_b1`` on the east side, at 7.17 mV on VSS.
Skew and insertion moved with the second clock tree attempt
(``clock_tree.rst``).

The worst paths at SS and FF are in ``route_05_paths.txt``, and excerpts
of the cell-list audit and the Vt mix in ``route_05_cells.txt``.

Own checks
----------

All pass: cell-list audit (0 of 363,306 instances off the list, SLVT 9.2%),
four-state simulation on the RTL and the final netlist, scan shift through
the eight chains (1,946, 1,945 five times, 1,946 and 493 flops, no bit
error), utilization 53.82%, IR aim (VSS 1.024% against 1.5%). The clock
aims are missed: core_clk skew 97.2 ps and insertion up to 376.3 ps at SS.

Views
-----

``make views`` wrote the abstract, the timing models, netlists, SPEF and
SDC from the final database, one corner a session, and ``make
integration`` passed at SS, TT and FF in ``R0``/``MY`` and at SS in
``MX``/``R180``, and failed on both faulty views as it must. The
integration notes and the wire-demand section of the specification take
their figures from these views.

What is open
------------

- ``rtl``: the pairing of the final netlist with the RTL, above.
- The clock aims (40 ps skew, 300 ps insertion at SS).
- The ECO still removes every signal wire and routes again (52 minutes,
  41.5 GiB).
- Release 1.0: the next clean-checkout run, once ``rtl`` passes on the
  final netlist, followed by ``signoff run --release``.
