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
notch in the northeast corner kept free), from run route_02.

The design is not signed off. The RTL is frozen at commit `de1d341`, and
the frozen outline is 330.048 x 206.280 um (specification, Physical design).
The whole sign-off run on the layout of commit `4b04c1b` (run route_02,
after the ECO stage) gave SIGNOFF FAIL with 23 checks passed, among them
DRC, LVS, routing, placement, grid, IR drop, power, equivalence, crossings,
gate-level simulation, bench, coverage and mutants. Slack misses by 1.7 ps
(setup, SS) and 4.4 ps (hold, SS) on single endpoints, and slew, clock slew,
scan-out port buffers and the RTL-to-netlist check are open. Each miss
stands in `signoff/pending` with its figure. Run route_01, before the ECO,
is recorded beside it.

## Targets and results

The RTL of every row is that of commit `de1d341`. Figures come from `make
signoff` (the sign-off run and the project's own checks) of run route_02.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 6 to 8 | 6 | route_02 (sign-off bench) |
| cycles per tile at 6 lanes | at most 44,000 | 38,740 | route_02 (workload run) |
| logic cells after synthesis | about 50,000 (estimate), at most 150,000 | 103,103 | route_02 |
| placed standard cells | about 50,000 (estimate) | 121,056 | route_02 |
| cells off the approved list (routed) | 0 | 0 of 362,413 instances | route_02 (`make audit-final`) |
| SLVT share of standard cells (routed) | at most 35% | 12.2% | route_02 (`make audit-final`) |
| outline | 1.6:1 with a notch | 330.048 x 206.280 um, notch 109.998 x 82.620 um | route_02 |
| utilization over the L-shaped core | 52% at the floorplan | 51.8% at the floorplan, 53.9% routed | route_02 (`make utilization`) |
| setup slack, func, SS / TT / FF | at least 0 | -1.7 / +209.7 / +271.4 ps (one endpoint at SS) | route_02 |
| hold slack, func, SS / TT / FF | at least 0 | -4.4 / +0.2 / -1.5 ps (one endpoint each) | route_02 |
| setup slack, shift, SS | at least 0 | +4.31 ns | route_02 |
| clock pin slew at TT | at most 60 ps | 79.6 ps (51 of 14,102 pins over) | route_02 |
| data slew at SS | at most 320 ps | 362.6 ps (19 scan enable pins over) | route_02 |
| core_clk skew at SS / FF (aim) | 40 ps | 143.0 / 101.2 ps (global-route estimate) | route_02 (`make clocks`) |
| core_clk insertion delay at SS (aim) | 300 ps | 327 to 470 ps, mean 383 ps | route_02 (`make clocks`) |
| ahb_clk skew at SS / FF | 40 ps | 5.6 / 4.4 ps | route_02 (`make clocks`) |
| static drop VDD / VSS | 3% (block aim 1.5%) | 1.41% / 1.51% | route_02 (`make ir-aim`) |
| global route overflow | 0 | 0 | route_01 |
| router and DRC violations | 0 | 0 / 0 | route_02 |
| LVS | clean | clean | route_02 |
| power at TT, workload | none | 86.8 mW (55.7 mW in the SRAMs) | route_02 |
| scan shift, eight chains | every bit | 8 of 8 chains pass | route_02 (`make scan-sim`) |
| four-state simulation | no unknown control output | pass on the RTL and the final netlist | route_02 (`make xcheck`) |
| testbench on RTL, synthesized and final netlists | 12 runs pass | 12 of 12 on each, from 4 starts | route_02 |
| coverage, lines / branches | 90% | 99.4% / 98.5% | route_02 |
| mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | route_02 |

## What is closed and what is open

Closed:
- Specification with the frozen outline, interface, unit contracts,
  verification notes and the review table (`doc/`).
- Bit-accurate reference model with its generated cases.
- Full RTL, frozen at `de1d341`. From here an RTL change needs a reason from
  a report, a review or a failing test.
- Testbench with twelve runs, passing on the RTL and on both netlists.
- Flow to GDS with the project's own stages: floorplan, macros, pins, grid,
  scan flops, placement, scan stitching, clock trees, repair at SS and FF,
  global and detailed routing, ECO, fill and GDS. Stages rerun when the
  content of their inputs changes.
- Own checks: cell-list audit and Vt mix, scan shift simulation, four-state
  simulation, utilization, skew and insertion delay, IR-drop aim.

Open (each is a row of `signoff/pending`):
- Slack: setup -1.7 ps at SS and hold -4.4 ps at SS and -1.5 ps at FF, one
  endpoint each. The ECO judged them on placement-estimated wires; the next
  round reads sign-off's SPEF per corner.
- Electrical: 19 scan enable pins over 320 ps at SS, and the scan-out AND
  gates meet the ports without a buffer.
- Clock slew: 51 clock pins over 60 ps at TT (79.6 ps).
- `rtl`: sign-off cannot pair 98 registers of the RTL that synthesis merged,
  so 3,779 next states are unproved or differ. Equivalence of the
  synthesized and final netlists passes, and the twelve runs pass on both.
- Clock aims: core_clk skew 143 ps and insertion delay up to 470 ps at SS
  against 40 ps and 300 ps. VSS drop 1.506% against the 1.5% aim.
- Size: 121,056 placed cells against the 50,000 estimate.
- The ECO's incremental global route allows congestion and printed no
  overflow figure; detailed routing after it reached zero violations.
- Hand-off views (`make views`) are written but have not been built.
- CI takes about an hour against the 20-minute aim.

## Use

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD, ORFS, Yosys, Verilator, Icarus, KLayout, xvfb-run (for the
congestion picture) and Python 3 with pytest.

    make ci            # model checks, testbench, coverage, mutants, flow to placement, early sign-off
    make synth         # ORFS synthesis on the approved list
    make place         # floorplan, grid, scan flops, placement
    make gds           # stitching, clock trees, routing, ECO, fill and GDS
    make signoff       # the whole sign-off run, then the project's own checks
    make views         # abstract, timing models and parasitics at SS and FF

The test command that CI runs is `make ci`.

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
