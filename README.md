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
notch in the northeast corner kept free), from run route_01.

The design is not signed off. The RTL is frozen at commit `de1d341`, and
the frozen outline is 330.048 x 206.280 um (specification, Physical design).
The first whole sign-off run (`make signoff`, run route_01, layout of commit
`8619f8f`) gave SIGNOFF FAIL with 23 checks passed: DRC, LVS, routing,
placement, grid, IR drop, power, equivalence, crossings, gate-level
simulation, bench, coverage and mutants among them. Five checks failed, and
each stands in `signoff/pending` with its figure.

## Targets and results

The RTL of every row is that of commit `de1d341`. Rows marked route_01 come
from `make signoff` on the routed database of that run.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 6 to 8 | 6 | route_01 (sign-off bench) |
| cycles per tile at 6 lanes | at most 44,000 | 38,740 | route_01 (workload run) |
| logic cells after synthesis | about 50,000 (estimate), at most 150,000 | 103,103 | route_01 |
| placed standard cells | about 50,000 (estimate) | 117,353 | route_01 |
| cells off the approved list (routed) | 0 | 0 of 356,035 instances | route_01 (`make audit-final`) |
| SLVT share of standard cells (routed) | at most 35% | 12.6% | route_01 (`make audit-final`) |
| outline | 1.6:1 with a notch | 330.048 x 206.280 um, notch 109.998 x 82.620 um | route_01 |
| utilization over the L-shaped core | 52% at the floorplan | 51.8% at the floorplan, 53.4% routed | route_01 (`make utilization`) |
| setup slack, func, SS / TT / FF | at least 0 | +14.8 / +224.2 / +285.7 ps | route_01 |
| hold slack, func, SS / TT / FF | at least 0 | -5.4 / -0.5 / +0.0 ps (one endpoint) | route_01 |
| setup slack, shift, SS | at least 0 | +4.31 ns | route_01 |
| clock pin slew at TT | at most 60 ps | 121.0 ps (92 of 14,102 pins over) | route_01 |
| data slew at SS | at most 320 ps | 358.8 ps (59 scan enable pins over) | route_01 |
| core_clk skew at SS / FF (aim) | 40 ps | 143.0 / 101.2 ps | route_01 (`make clocks`) |
| core_clk insertion delay at SS (aim) | 300 ps | 327 to 470 ps, mean 383 ps | route_01 (`make clocks`) |
| ahb_clk skew at SS / FF | 40 ps | 5.6 / 4.4 ps | route_01 (`make clocks`) |
| static drop VDD / VSS | 3% (block aim 1.5%) | 1.41% / 1.51% | route_01 (`make ir-aim`) |
| global route overflow | 0 | 0 | route_01 |
| router and DRC violations | 0 | 0 / 0 | route_01 |
| LVS | clean | clean | route_01 |
| power at TT, workload | none | 86.7 mW (55.7 mW in the SRAMs) | route_01 |
| scan shift, eight chains | every bit | 8 of 8 chains pass | route_01 (`make scan-sim`) |
| four-state simulation | no unknown control output | RTL pass, final netlist fails on `scan_out` | route_01 (`make xcheck`) |
| testbench on RTL, synthesized and final netlists | 12 runs pass | 12 of 12 on each, from 4 starts | route_01 |
| coverage, lines / branches | 90% | 99.4% / 98.5% | route_01 |
| mutants, all / control | 85% / 70% | 29 of 30 / 19 of 20 | route_01 |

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
- Hold at SS misses by 5.4 ps on one point-stream input, scan enable nets
  exceed the 320 ps slew limit, and 92 clock pins of lane 3 and a few leaves
  exceed 60 ps of clock slew at TT. `flow/eco.tcl` repairs all three on the
  routed database; its result is not yet signed off.
- `rtl`: sign-off cannot pair 98 registers of the RTL that synthesis merged,
  so 3,779 next states are unproved or differ. Equivalence of the
  synthesized and final netlists passes, and the twelve runs pass on both.
- `structure`: the constant AHB outputs and the ignored inputs were not
  listed; they now are, and the check has not been run again.
- The four-state simulation fails on the final netlist: chains 3 to 6 end on
  flops without reset, so `scan_out[6:3]` is unknown after reset. The ECO
  gates each `scan_out` with the scan enable.
- Clock aims: core_clk skew 143 ps and insertion delay up to 470 ps at SS
  against 40 ps and 300 ps. VSS drop 1.51% against the 1.5% aim.
- Size: 117,353 placed cells against the 50,000 estimate.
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
