# Swiftlet-PSE

Swiftlet-PSE is a plane segmentation engine for a warehouse-robot depth SoC,
which carries two of them. It takes tiles of 2,048 depth points on a 128-bit
AXI4-Stream, finds up to five planes per tile with a progressive-sampling
consensus search scored by parallel lanes, refines each plane from the
scatter moments of its inliers with a fixed-point Jacobi solve, merges
near-coplanar planes, and sends plane descriptors and a 4-bit label per point
on a 64-bit AXI4-Stream. Thresholds sit behind a 32-bit AHB-Lite port. The
block is closed flat as one hard macro (`pse`) on a restricted ASAP7 cell
list at 900 MHz, with ten 256x128 SRAMs.

![routed layout](runs/route_layout.png)

Routed layout at six lanes (signal wiring over the SRAMs and cells, the
notch in the northeast corner kept free), from run route_06.

Release 1.0 is made at commit `b0bf1fa` (run release_1_0, signed off with
`make signoff` and `signoff run --release`, `runs/release_1_0.rst`). After
it, run route_06 built the block with a third attempt at the clock aims
from a fresh clone with an empty build folder, and `make signoff` ended in
SIGNOFF PASS with every own check passing (`runs/route_06.rst`). The clone
was taken at `831f14c` and brought to `ce9d385` before the clock-tree
stage; the two differ only in the tree stage's script. The results table
below comes from route_06, and the hand-off from release 1.0.
`signoff run --release` (pending list of `5b1f6e0`) then also passed on
route_06's database, 29 checks with its record 18 of 18. The flow of the
current commit is no longer route_06's: its ECO routes incrementally and
then checks and repairs the changed wires in a loop (below); no run of it
has been signed off yet. Runs route_07 and route_08 tried an
incremental ECO from fresh clones; both failed sign-off on `routing`
(route_07 also on `drc`), route_08 with 7 corner-spacing violations and one
clock net on M8 (`runs/route_07.rst`, `runs/route_08.rst`), and the flow
went back to the full re-route each time. A repair of route_08's database
by hand then passed the full sign-off run (trial eco_04), which points to
the next ECO stage. Open are the clock aims (skew
and insertion delay at SS, missed after three attempts), the ECO's full
re-route, the size against the requirements' estimate and CI's 20-minute
aim, each listed below and, where the specification sets an aim, in
`signoff/pending`.

## Hand-off

Every item comes from run release_1_0 (release 1.0), which is signed off and passed `--release`. The
notes in `doc/` quote that run. Paths are under `build/flow/`.

| item | make target | path |
|---|---|---|
| GDS with fill | `make gds` | `final/pse.gds` |
| LEF abstract of the L | `make views` | `views/pse.lef` |
| timing models at SS, TT, FF | `make views` | `views/pse_SS.lib`, `pse_TT.lib`, `pse_FF.lib` |
| final netlist, and with supply pins | `make views` | `views/pse.v`, `views/pse.pg.v` |
| parasitics at SS, TT, FF | `make views` | `views/pse_SS.spef`, `pse_TT.spef`, `pse_FF.spef` |
| constraints, `func` and `shift` | `make views` | `views/pse_func.sdc`, `views/pse_shift.sdc` |
| clock insertion per corner | `make views` | `views/pse_SS.clocks` and so on |
| integration check of the views | `make integration` | `integration/` |
| cell-list script and approved list | `make cells` | `flow/cells.tcl`, `cells/approved.txt` |
| cell-list audit and Vt mix | `make audit-final` | `own/audit/audit.rpt`, `own/audit/vt_mix.rpt` (excerpt in `runs/release_1_0_cells.txt`) |
| integration notes | | `doc/integration.rst`, pin table `doc/pins.rst` (`make pin-table`) |
| wire demand at the notch | `make wire-demand` | `integration/wire_demand.rpt`, specification (Physical design) |

## Targets and results

The RTL of every row is that of commit `de1d341`. Figures come from run
route_06: `make signoff` (the sign-off run and the project's own checks)
from an empty build folder, flow inputs of commit `ce9d385`.

| target | limit | measured | source |
|---|---|---|---|
| lanes | 6 to 8 | 6 | sign-off bench |
| cycles per tile at 6 lanes | at most 44,000 | 38,740 | workload run |
| die area | at most 68,082.31 um2 | 68,082.30 um2 | sign-off |
| logic cells after synthesis | about 50,000 (estimate), at most 150,000 | 101,582 | sign-off `size` |
| placed standard cells | about 50,000 (estimate) | 122,243 | `make audit-final` |
| cells off the approved list (routed) | 0 | 0 of 364,643 instances | `make audit-final` |
| SLVT share of standard cells (routed) | at most 35% | 9.1% | `make audit-final` |
| outline | 1.6:1 with a notch | 330.048 x 206.280 um, notch 109.998 x 82.620 um | sign-off |
| utilization over the L-shaped core | 52% at the floorplan | 53.94% routed | `make utilization` |
| setup slack, func, SS / TT / FF | at least 0 | +29.5 / +188.9 / +267.5 ps | sign-off |
| hold slack, func and shift, SS / TT / FF | at least 0 | +14.7 / +12.1 / +5.4 ps | sign-off |
| setup slack, shift, SS | at least 0 | +4.26 ns | sign-off |
| data slew, worst at any corner | at most 320 ps | 269.0 ps (SS) | sign-off `electrical` |
| clock pin slew at TT | at most 60 ps | 56.3 ps | sign-off `clocks` |
| core_clk skew at SS (aim) | 40 ps | 75.5 ps (extracted) | `make clocks` |
| core_clk insertion delay at SS (aim) | 300 ps | 283 to 359 ps, mean 331 ps | `make clocks` |
| ahb_clk skew at SS | 40 ps | 5.9 ps | `make clocks` |
| static drop VDD / VSS | 3% (block aim 1.5%) | 0.992% / 1.061% | sign-off `ir`, `make ir-aim` |
| router, DRC and LVS | clean | clean | sign-off |
| register comparison with the RTL | pass | 14,496 of 14,496 next states, 1,390 of 1,390 SRAM inputs proved | sign-off `rtl` |
| power at TT, workload | none | 85.8 mW (55.7 mW in the SRAMs) | sign-off |
| scan shift, eight chains | every bit | 8 of 8 chains pass | `make scan-sim` |
| four-state simulation | no unknown control output | pass on the RTL and the final netlist | `make xcheck` |
| testbench on RTL, synthesized and final netlists | 12 runs pass | 12 of 12 on each | sign-off `bench`, `gatesim` |
| coverage, lines / branches | 90% | 99.4% / 98.9% | sign-off |
| mutants, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off |
| integration check of the views | pass, both faulty views fail | pass | `make integration` |
| flow run time, empty build folder to GDS | none | 2 h 17 min (sum of the stages), peak 40.8 GiB | `runs/route_06.rst` |

## What is closed and what is open

Closed:
- Specification with the frozen outline, planned size, interface, unit
  contracts, verification notes and the review table (`doc/`).
- Bit-accurate reference model with its generated cases.
- Full RTL, frozen at `de1d341`. From here an RTL change needs a reason from
  a report, a review or a failing test.
- Testbench with twelve runs, passing on the RTL and on both netlists.
- Flow to GDS with the project's own stages: synthesis that keeps every
  register and maps register arrays before the memory pass, a sweep of the
  mapped netlist that removes what nothing reads, floorplan, macros, pins,
  grid, scan flops, placement, scan stitching with a scan enable tree, clock
  trees, repair at SS and FF in both modes, global and detailed routing, an
  ECO on extracted parasitics, Vt swaps for the last hold misses, fill and
  GDS. Stages rerun when the content of their inputs changes, and each
  writes its wall time and peak memory.
- Every sign-off check, in `make signoff` and with `--release` (runs
  release_1_0 and route_06). `rtl` passes on the final netlist since the sweep removed
  32 unread flops that the scan chains had made read.
- Static drop: the M9 straps are centred on the core, and the worst drop
  is 1.061% (VSS, run route_06), under the block's 1.5% aim.
- Own checks: cell-list audit and Vt mix, scan shift simulation, four-state
  simulation, utilization, skew and insertion delay on extracted wires,
  IR-drop aim.
- Hand-off views, their integration check, integration notes, pin table
  and the wire-demand estimate, all from run release_1_0.

Open:
- Clock aims (rows `clock_skew`, `clock_insertion` of `signoff/pending`):
  core_clk skew 75.5 ps and insertion up to 358.5 ps at SS against 40 ps
  and 300 ps, after three attempts (`runs/clock_tree.rst`). The memories
  are clocked early on purpose for their input hold, 48 ps before the
  median register, and every register sits nine or ten levels below the
  clock pin.
- The ECO still removes every signal wire, and detailed routing after it
  takes 42 minutes and 40.8 GiB at 10 threads (route_06). The cause of
  DRT-1231 is known (kept wires reach scan-flop SE bars by vias off their
  access points, `runs/eco_01.rst`). An incremental ECO in two rounds, with
  5 ps margins and the kept wires held as fixed shapes on a DEF copy of the
  block, left 23 rule violations and 2 DRC markers between new and kept
  wires, which the router does not judge against fixed shapes
  (`runs/eco_02.rst`, run route_07). A second route in a process of its
  own, with the kept nets within 0.1 um of new wires as the router's own
  (trials in `runs/eco_03.rst`), removed the end-of-line and spacing
  violations and the DRC markers in run route_08, but 7 corner-spacing
  violations that the router's count did not show, and a clock root net
  moved onto M8 (that session sets no routing layers), failed sign-off's
  `routing` (`runs/route_08.rst`; scripts at commit `dfbe756`). That ECO
  took 55 minutes at 38.6 GiB, against 53 minutes at 40.8 GiB for the full
  re-route, and 116,406 of its 116,759 routed nets kept the wires of
  detailed routing. On route_08's database, a windowed run of the router's
  checker around the changed wires found exactly those 7 pairs (6 min),
  and a route of the changed net of each pair with a blockage on its
  marker, and of the clock net with the routing layers set, cleared them
  (1 to 2 min each); the full sign-off run on that database then passed
  (trial eco_04, `runs/eco_04.rst`, by hand, not a flow run). The current
  commit's flow drops the second route session and follows the two rounds'
  routes (route_07's ECO) with a stage that runs the windowed check
  (`flow/eco_check.tcl`) and the repair route (`flow/eco_repair.tcl`) in
  turn until the check is clean, failing after three repairs; a marker
  that outlives a repair has all its nets routed again. No run of it has
  been signed off yet.
- Size: 122,243 placed cells against the 50,000 estimate (specification,
  Planned size).
- CI takes about 25 minutes against the project's 20-minute aim (the limit
  is 180 minutes): `.ci/run` from a fresh clone with an empty HOME took
  25 min 8 s with the function checks beside the flow, against about 36
  minutes one after the other. Global placement alone takes 18 minutes at 4
  threads on this block.

## Use

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD, ORFS, Yosys, Verilator, Icarus, KLayout, xvfb-run (for the
congestion picture), GNU time and Python 3 with pytest.

    make ci            # model checks, testbench, coverage, mutants, flow to placement, early sign-off
    make synth         # ORFS synthesis on the approved list
    make place         # floorplan, grid, scan flops, placement
    make gds           # stitching, clock trees, routing, ECO, fill and GDS
    make signoff       # the whole sign-off run, then the project's own checks
    make views         # abstract, timing models at SS, TT and FF, SPEF, netlists, SDC (build/flow/views)
    make integration   # two engines from the views, checked against the block's own timing
    make audit-final   # cell-list audit and Vt mix of the final database (build/flow/own/audit)
    make wire-demand   # Rent's-rule estimate and global-route use around the notch
    make pin-table     # pin table of the integration notes (doc/pins.rst)

The test command that CI runs is `make -j2 ci`, which runs the function checks beside the flow to placement.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog, one module per file, top `pse` |
| `tb/` | testbench `pse_tb.sv`, simulation models, unit benches |
| `model/` | reference model and case generator |
| `tests/` | model checks and generated cases |
| `constraints/` | SDC per mode |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, unit contracts, review, verification |
| `runs/` | run table and records |
