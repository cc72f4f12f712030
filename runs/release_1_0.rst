Release 1.0 (run release_1_0)
=============================

Release 1.0 of ``pse`` was built from a fresh clone of the repository at
commit ``3e36de7`` with an empty build folder, by ``make signoff`` at 8
threads (10 for detailed routing and the ECO). While the flow ran, the
pending list lost its two ``rtl`` rows (commit ``b0bf1fa``, brought into the
clone with a fast-forward before the sign-off step), because ``rtl`` had
already passed on the run's stitched database and sign-off requires a row
under which nothing fails to be removed. No flow input differs between the
two commits, so every stage ran on the inputs of ``b0bf1fa``.

``make signoff`` ended in SIGNOFF PASS with every own check passing and exit
status 0. ``signoff run signoff/pse.toml --release`` then ran on the same
database and ended in SIGNOFF PASS, and ``make views integration
wire-demand pin-table layout-picture`` built the hand-off views, their
integration check, the wire-demand estimate, the pin table and the layout
picture from the same final database.

Cause and fix
-------------

Run route_05 failed ``rtl`` on the final netlist only (``differs registers
hyp_m``, three SRAM write enables, ``u_sampler.hyp_m[0..6]`` and
``u_control.result_m[0..6]`` only in the final netlist). The synthesis hook
keeps every register so that equal registers are not merged, and so 32
flops that nothing reads once the hierarchy is flattened stayed in the
mapped netlist. The comparison's own reading of the RTL and of the
synthesized netlist drops them as unread, but the scan chains made them read
(each one's output drives the next flop's scan input). The RTL reading of
route_05 was checked and holds none of the 32.

``flow/synth_sweep.tcl`` now removes the keep marks from the mapped netlist
and cleans it, so exactly the cells whose outputs nothing reads leave it
before the scan flops are swapped in: 201 cells, 32 of them flops
(``build/flow/synth/swept.txt``). ``rtl`` on the stitched database of this
run then passed (6 of 6 items, 165 s, ``signoff run --only rtl`` with that
database as the layout), and so did the whole sign-off.

Stage times
-----------

From the ``.time`` files of the build (``python3 tools/stage_times.py``).
The sweep itself (about 12 s in Yosys) writes no ``.time`` file. The whole
``make signoff``, sign-off and own checks included, took 3 h 28 min with a
peak of 41.4 GiB (``/usr/bin/time``), ``make views integration wire-demand
pin-table layout-picture`` 15 min 44 s at 3 threads, beside the
``--release`` run.

=================================  =========  ========  =======
stage                              wall time  peak GiB  threads
=================================  =========  ========  =======
synthesis: read and canonicalize   0:04.7     0.1       1
synthesis: map                     3:01.7     0.6       1
netlist into the database          0:03.6     0.4       8
floorplan: outline                 0:01.6     0.3       8
floorplan: memories                0:01.4     0.3       8
floorplan: pins                    0:01.6     0.3       8
floorplan: power grid              1:35.0     1.6       8
floorplan: scan flops              0:03.6     0.4       8
placement                          20:22.7    1.8       8
scan stitching                     0:43.4     1.3       8
clock tree                         0:44.1     2.0       8
repair after the tree              4:45.0     2.2       8
global route                       3:34.4     3.2       8
detailed route                     53:46.6    41.0      10
ECO on extracted parasitics        6:58.9     4.2       10
detailed route after the ECO       53:09.5    41.4      10
Vt swaps for the last hold misses  6:46.9     3.6       8
fill and final database            0:11.8     0.9       8
total                              2:35:56.3
=================================  =========  ========  =======

The ECO inserted 87 slew buffers and 6,901 hold buffers against extracted
parasitics, and the Vt-swap stage swapped one flop
(``u_label.mem_wdata[469]``, hold 4.9 ps before the swap). Both detailed
routes ended with no violation.

Sign-off
--------

``make signoff`` gave ``SIGNOFF PASS pse: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` and wrote the run's
figures to ``runs/signoff.csv``. With ``--release`` on the same database it
gave ``SIGNOFF PASS pse: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, its ``record`` check passing 18 of 18 items
against those figures. The ``--release`` run
emptied the sign-off folder of the first, so the per-check figures below
come from the ``--release`` run's reports, on the same database.

==========================================  ==============  ==============
figure                                      route_05        release_1_0
==========================================  ==============  ==============
rtl                                         1 state, 3      14,496 of
                                            SRAM inputs     14,496 states,
                                            differ          1,390 of 1,390
                                                            SRAM inputs
setup slack, func, SS / TT / FF             +15.8 / +186.6  +32.4 / +192.1
                                            / +261.8 ps     / +268.4 ps
hold slack, both modes, SS / TT / FF        +37.3 / +21.3   +18.7 / +14.9
                                            / +3.7 ps       / +5.1 ps
worst data slew (any corner)                261.1 ps        269.6 ps
worst clock pin slew at TT                  56.3 ps         57.9 ps
core_clk skew at SS (extracted)             97.2 ps         91.5 ps
core_clk insertion at SS                    279 to 376 ps   284 to 376 ps
static drop VDD / VSS                       0.939 / 1.024%  0.938 / 1.023%
logic cells after synthesis                 101,780         101,582
placed standard cells                       121,178         121,940
SLVT share                                  9.2%            9.1%
utilization, L-shaped core                  53.82%          53.89%
power at TT, workload                       85.7 mW         85.7 mW
DRC, LVS, routing                           clean           clean
==========================================  ==============  ==============

The synthesized netlist is the same as route_05's but for the 201 swept
cells, so the other figures moved only with placement and routing.

The worst paths at SS and FF are in ``release_1_0_paths.txt``, and excerpts
of the cell-list audit and the Vt mix in ``release_1_0_cells.txt``.

Own checks
----------

All pass (``make own-checks`` inside ``make signoff``): cell-list audit (0
of 364,185 instances off the list, SLVT 9.1%), four-state simulation on the
RTL and the final netlist, scan shift through the eight chains (1,941 five
times, 1,940 twice and 493 flops, no bit error), utilization 53.89%, IR aim
(VSS 1.023% against 1.5%). The clock aims are reported as missed and stay
in ``signoff/pending``: core_clk skew 91.5 ps and insertion up to 375.8 ps
at SS.

Views
-----

``make views`` wrote the abstract, the timing models at SS, TT and FF, both
netlists, SPEF and the SDC of both modes, one corner a session, and ``make
integration`` passed at SS, TT and FF in ``R0``/``MY`` and at SS in
``MX``/``R180``, and failed on both faulty views (notch obstructed, and a
``pts_tvalid`` setup arc changed by 20 ps) as it must.

What is open
------------

- The clock aims (40 ps skew, 300 ps insertion at SS), after two attempts
  (``clock_tree.rst``).
- The ECO still removes every signal wire and routes again (53 minutes,
  41.4 GiB).
- CI's 20-minute aim. With the function checks beside the flow
  (``make -j2 ci``), ``.ci/run`` from a fresh clone took 25 min 8 s. Global
  placement alone takes 18 minutes at 4 threads on this block (measured on
  the placement stage's own commands with route_05's scan database), so the
  flow through placement cannot fit the aim as it stands.
