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

![routed layout](runs/route_18_layout.png)

Routed layout of the current design at six lanes (signal wiring over the
SRAMs and cells, the notch in the northeast corner kept free), from run
route_18. Release 1.0's is `runs/route_layout.png` (run route_09).

Release 1.0 is made at commit `b0bf1fa` (run release_1_0, signed off with
`make signoff` and `signoff run --release`, `runs/release_1_0.rst`), and
the hand-off below comes from it. Run route_09 built that design from a
fresh clone of commit `1f8b2e7` and signed off with every own check
passing (`runs/route_09.rst`); the first results table comes from that
run. Route_09's and route_10's figures rebuild from commit `3335ff7`.

The current design differs from release 1.0 in its RTL and its flow:

- Register clock gates (93, every group of 16 bits or more that loads under
  one condition), from the power breakdown of release 1.0's flow
  (`runs/power_01.rst`).
- The refit arithmetic is mended (specification, Refit and merge): the
  plane offset passes through the centroid of the plane's points, where a
  centroid truncated to whole units had put it up to 1.65 units off, and
  the flatness figure is the variance along the reported normal, where the
  smallest Jacobi diagonal had read 0 for most real planes. The reference
  model, every case and the testbench follow, with a new `refit` case.
- The ECO: in each of its two rounds on extracted wires a port trim hangs
  the leaves of port registers more than 25 ps off the mean register
  arrival from a nearer tree buffer (`flow/eco_ports.tcl`), and scan hops
  between two clock leaves within 12 ps of hold get a buffer; every signal
  net is then routed again; the Vt stage mends setup by faster flavours
  and hold by slower ones, on the path and on the tree buffers at its two
  clock pins; and a last round takes each register clock pin over 60 ps
  at SS: on a trunk net it gets a leaf buffer of its own; on a leaf net it
  moves to a sibling leaf buffer whose straight run to it crosses no
  memory, or gets a leaf buffer beside it; the round routes those nets
  alone and runs the Vt stage again (`flow/eco_clock_pins.tcl`).
- The tree stage has rounds of its own for the port registers (commit
  `c02aead`), judged on the placement estimate; the ECO's port trim
  corrects them on extracted wires.

Run route_18 (`runs/route_17.rst`) is the current design's layout:
`make signoff` from a fresh clone of commit `5ccaacd` with an empty build
folder. Its sign-off ended in SIGNOFF PASS: the current design is signed
off, and every own check passed. Before it, run route_17 (a fresh clone
of `3397f91`) failed sign-off on the clock pin slew of one register whose
leaf net straddles a memory, which the ECO's last round at `5ccaacd` now
mends; and run route_16 (`runs/route_14.rst`), built on run route_13's
routed block, passed sign-off once a stale row of `signoff/pending` was
gone.

Since `5ccaacd` the flow differs in one respect: the legalization of new
and changed cells (`flow/legalize.tcl`, commit `1b527e6`) has steps after
its first fallback, which run only where that fallback leaves cells
unplaced; wherever the fallback of `5ccaacd` placed every cell, the
current flow places them the same way. Run route_21, `make signoff` of
the current commit from a fresh clone with an empty build folder, placed
every cell in each legalization but stopped in the ECO's Vt stage with
setup short at SS, so the current commit is not signed off (see Open).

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
route_09: `make signoff` (the sign-off run and the project's own checks)
from a fresh clone of commit `1f8b2e7` with an empty build folder.

| target | limit | measured | source |
|---|---|---|---|
| lanes | 6 to 8 | 6 | sign-off bench |
| cycles per tile at 6 lanes | at most 44,000 | 38,740 | workload run |
| die area | at most 68,082.31 um2 | 68,082.30 um2 | sign-off |
| logic cells after synthesis | about 50,000 (estimate), at most 150,000 | 101,582 | sign-off `size` |
| placed standard cells | about 50,000 (estimate) | 115,457 | `make audit-final` |
| cells off the approved list (routed) | 0 | 0 of 352,225 instances | `make audit-final` |
| SLVT share of standard cells (routed) | at most 35% | 9.6% | `make audit-final` |
| outline | 1.6:1 with a notch | 330.048 x 206.280 um, notch 109.998 x 82.620 um | sign-off |
| utilization over the L-shaped core | 52% at the floorplan | 53.06% routed | `make utilization` |
| setup slack, func, SS / TT / FF | at least 0 | +36.3 / +211.9 / +284.1 ps | sign-off |
| hold slack, func and shift, SS / TT / FF | at least 0 | +16.2 / +11.6 / +5.3 ps | sign-off |
| setup slack, shift, SS | at least 0 | +4.26 ns | sign-off |
| data slew, worst at any corner | at most 320 ps | 285.7 ps (SS) | sign-off `electrical` |
| clock pin slew at TT | at most 60 ps | 55.5 ps | sign-off `clocks` |
| core_clk skew at SS (aim) | 40 ps | 73.7 ps (extracted) | `make clocks` |
| core_clk insertion delay at SS (aim) | 300 ps | 286 to 360 ps, mean 331 ps | `make clocks` |
| ahb_clk skew at SS | 40 ps | 5.5 ps | `make clocks` |
| static drop VDD / VSS | 3% (block aim 1.5%) | 0.993% / 1.062% | sign-off `ir`, `make ir-aim` |
| router, DRC and LVS | clean | clean | sign-off |
| register comparison with the RTL | pass | 14,496 of 14,496 next states, 1,390 of 1,390 SRAM inputs proved | sign-off `rtl` |
| power at TT, workload | none | 85.6 mW (55.7 mW in the SRAMs) | sign-off |
| scan shift, eight chains | every bit | 8 of 8 chains pass | `make scan-sim` |
| four-state simulation | no unknown control output | pass on the RTL and the final netlist | `make xcheck` |
| testbench on RTL, synthesized and final netlists | 12 runs pass | 12 of 12 on each | sign-off `bench`, `gatesim` |
| coverage, lines / branches | 90% | 99.4% / 98.9% | sign-off |
| mutants, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off |
| integration check of the views | pass, both faulty views fail | pass (views of route_09) | `make integration` |
| flow run time, empty build folder to GDS | none | 2 h 05 min (sum of the stages), peak 40.1 GiB | `runs/route_09.rst` |

Current design, run route_18 (`make signoff` from a fresh clone of commit
`5ccaacd` with an empty build folder: its sign-off report and the
project's own checks in it):

| target | limit | measured | source |
|---|---|---|---|
| cycles per tile at 6 lanes | at most 44,000 | 38,785 | sign-off bench |
| logic cells after synthesis | at most 150,000 | 92,058 | sign-off `size` |
| placed standard cells | about 50,000 (estimate) | 112,781 | sign-off |
| setup slack, func, SS / TT / FF | at least 0 | +11.3 / +207.7 / +276.1 ps | sign-off |
| hold slack, func and shift, SS / TT / FF | at least 0 | +17.9 / +16.4 / +5.6 ps | sign-off |
| setup slack, shift, SS | at least 0 | +4.27 ns | sign-off |
| port registers about the mean arrival, func, SS / TT / FF | at most 55.55 ps | 39.9 / 43.2 / 45.1 ps | sign-off `clocks` |
| clock pin slew at TT | at most 60 ps | 48.3 ps | sign-off `clocks` |
| data slew, worst at any corner | at most 320 ps | 302.8 ps (SS) | sign-off `electrical` |
| router rules, opens, shorts | clean | clean | sign-off `routing` |
| DRC deck, LVS | clean | clean | sign-off |
| power at TT, workload | none | 75.90 mW (55.71 mW in the SRAMs, 20.19 mW logic) | sign-off |
| static drop VDD / VSS | 3% (block aim 1.5%) | 0.924% / 1.008% | sign-off `ir`, `make ir-aim` |
| SLVT share (routed) | at most 35% | 9.7% | `make audit-final` |
| utilization over the L-shaped core | 52% at the floorplan | 52.36% routed | `make utilization` |
| core_clk skew / insertion at SS (aims) | 40 ps / 300 ps | 257.2 ps / 227.4 to 484.6 ps | `make clocks` |
| scan shift, eight chains; four-state simulation | pass | pass; pass on the RTL and the final netlist | `make scan-sim`, `make xcheck` |
| coverage, lines / branches; mutants, all / control | 90%; 85% / 70% | 99.4% / 98.8%; 30 of 30 / 18 of 20 | sign-off |
| flow run time, empty build folder to GDS | none | 4 h 16 min (sum of the stages, placement beside a CI run), peak 40.4 GiB | `runs/route_17.rst` |

## What is closed and what is open

Closed:
- Specification with the frozen outline, planned size, interface, unit
  contracts, verification notes and the review table (`doc/`).
- Bit-accurate reference model with its generated cases, the refit's
  offset and flatness as the specification's Refit and merge section gives
  them (the generator holds every plane within 0.001 unit of its points'
  centroid and to the stated flatness accuracy).
- Full RTL, frozen at `de1d341` for release 1.0. From there an RTL change
  needs a reason from a report, a review or a failing test: the register
  gates come from the power breakdown (`runs/power_01.rst`), and the
  refit's offset divider and flatness form from the two failing cases of
  the review table's rows A1 and A2.
- Testbench with twelve runs, passing on the current RTL (the `refit` case
  runs in `merge_axis`, and fails on the RTL before the mend); coverage
  99.4% of lines and 98.8% of branches, mutants 30 of 30 and 18 of 20, the
  two survivors shown unobservable in the verification manual.
- Interface specification: the stream ports' handshakes, the status copies'
  age in cycles of both clocks, DROPPED and TILES wrapping, unused register
  bits, the shadow write at the commit, the clocks' ranges and the reset
  lengths, and the descriptor stream's rate.
- Flow to GDS with the project's own stages: synthesis that keeps every
  register and maps register arrays before the memory pass, a sweep of the
  mapped netlist that removes what nothing reads, floorplan, macros, pins,
  grid, scan flops, placement, scan stitching by clock branch with a scan
  enable tree, clock trees, repair at SS and FF in both modes, global
  routing with hold repair on its parasitics, detailed routing, an ECO in
  two rounds on extracted parasitics followed by a re-route of every signal
  net, Vt swaps for the last hold misses, fill and GDS. New and changed
  cells are legalized among locked ones; where the legalizer leaves cells
  unplaced, the locked cells near them are set free in widening steps, the
  last with a 100 um search, and the stage fails (FLW-0133) only when no
  step places them (`make legalize-probe`, `runs/route_19.rst`). Stages rerun when
  the content of their inputs changes, and each writes its wall time and
  peak memory.
- Every sign-off check, in `make signoff` and with `--release`, for
  release 1.0's design (runs release_1_0, route_06 and route_09).
- The current design's layout (run route_18, from a fresh clone with an
  empty build folder): SIGNOFF PASS, every own check passing, the port
  registers within 45.1 ps of the mean register arrival, and 20.19 mW of
  logic power on the workload at TT against release 1.1's 25.5 mW bar
  (release 1.1 itself is not made: no `--release` run). Run route_16
  passed too, on run route_13's routed block.
- Own checks: cell-list audit and Vt mix, scan shift simulation, four-state
  simulation, utilization, skew and insertion delay on extracted wires,
  IR-drop aim, and the floorplan check in CI, which fails on a starting
  utilization that `signoff/pending` does not list with its figure.
- Hand-off views, their integration check, integration notes, pin table
  and the wire-demand estimate, all from run release_1_0. The current
  design's views from route_18's final database (the signed-off layout)
  pass the integration check too (`make views integration`, each corner
  in a session of its own, at SS, TT and FF in both placements, both
  faulty views failing; `runs/route_17.rst`), as did route_16's
  (`runs/route_14.rst`); they are not a hand-off: no `--release` run.

Known weaknesses of the flow: the Vt stage counts a hold path under its margin once for each
mode, so such a path takes two steps in its first round; the port trim's
estimate of a moved leaf came out 1.2 to 6.6 ps early against round 1's
route (`runs/route_14.rst`); and builds of the same flow inputs at the
same thread counts on different machines are not identical: route_13's
stages (used by route_16), route_17 and route_18 read an HPWL of
659,140.6, 659,140.3 and 659,140.5 um after the detailed placement of the
repair after the tree, and the stages after it differ
(`runs/route_17.rst`). Nor are they on one machine: route_19's build and
route_21's, both on this machine at 8 threads, have the same placement
and clock tree log, but that detailed placement mirrored 43,973 and
43,972 cells (659,140.6 and 659,140.3 um), and from there the global
routes differ; route_21's hold repair then inserted 3,277 hold buffers
against route_19's 1,756 (`runs/route_19.rst`). Where the hold repair and
the ECO put their buffers follows from such differences, and with it
which cells the legalizer leaves unplaced: at commit `f15d538` the hold
repair stage failed on two other machines (one cell left unplaced after
the first fallback), and the procedure of that commit fails the same way
(DPL-0036 at its second attempt) on route_21's global route database,
whose hold repair the current steps carried through.

Scripts outside the flow: `flow/eco_check.tcl` and `flow/eco_repair.tcl`
(the windowed check of the changed wires and its repair route) last ran in
the flow at commit `e324f29` (run route_12); `flow/cts_balance.tcl` runs
only with `PSE_CTS_PAD=1` (trial i).

Open:
- Sign-off of the current commit from a clean checkout: run route_21
  (`make signoff` from a fresh clone of `25c7822`, empty build folder)
  placed every cell in each legalization, routed clean, and stopped in
  the ECO's Vt stage (FLW-0070): setup -798.7 ps at SS on the re-routed
  block's extraction, -567.2 ps after 528 swaps, with 140 pins over the
  320 ps slew limit (worst 926.8 ps). The worst paths run into
  `u_index_a`'s inputs through chains of hold buffers that cross
  memories: the channels on both sides of `u_index_a` are full after the
  hold repair, and the buffers that do not fit go to the next channels
  (`runs/route_19.rst`). The flow is not mended for this yet. The figures
  above are route_18's, at `5ccaacd`.
- Clock aims (rows `clock_skew`, `clock_insertion` of `signoff/pending`):
  core_clk skew 257.2 ps and insertion 227.4 to 484.6 ps at SS against
  40 ps and 300 ps on route_18 (`make clocks`; the gated registers spread
  over 297.6 to 484.6 ps, the ungated over 321.4 to 408.3 ps); release
  1.0's tree, before the register gates, read 73.7 ps and 286 to 360 ps
  (route_09, `runs/clock_tree.rst`).
- Size: 112,781 placed cells (route_18; 115,457 in route_09) against the
  50,000 estimate (specification, Planned size).
- Starting utilization (row `starting_utilization`): the frozen outline
  starts at 49.76% at the floorplan with the current RTL against the
  requirements' 52%, because the register gates removed the recirculation
  logic of every gated register.
- CI takes about 25 minutes against the project's 20-minute aim (the limit
  is 180 minutes): `.ci/run` from a fresh clone with an empty HOME took
  25 min 8 s with the function checks beside the flow, 24 min 54 s at
  commit `6219d69` with the register gates, and 27 min 44 s at commit
  `5ccaacd`, passing, while run route_18's placement ran on the same
  machine. Global placement alone takes 18 minutes at 8 threads on this
  block (18 min 26 s in that CI run).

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
    make legalize-probe  # legalization of changed cells on a crowded and a full input built from the placed block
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
