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
notch in the northeast corner kept free), from run route_03.

The design is not signed off. The RTL is frozen at commit `de1d341`, and
the frozen outline is 330.048 x 206.280 um (specification, Physical design).
The whole sign-off run on the layout of the commit that adds this paragraph
(run route_04, the ECO with wider margins) gave SIGNOFF FAIL with 25 checks
passed. Setup, hold, slew, clock slew and every other timing and electrical
item pass at SS, TT and FF in both modes; slack and electrical were marked
failed only because two pending rows had nothing left under them, and those
rows are removed. Open are the register comparison with the RTL (`rtl`, 76
next states through 26 registers without a partner) and the aims in
`signoff/pending`. Run route_03 (`runs/route_03.rst`) is recorded beside it.

## Targets and results

The RTL of every row is that of commit `de1d341`. Figures come from `make
signoff` (the sign-off run and the project's own checks) of run route_04,
except rows that name another run.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 6 to 8 | 6 | route_03 (sign-off bench) |
| cycles per tile at 6 lanes | at most 44,000 | 38,740 | route_03 (workload run) |
| die area | at most 68,082.31 um2 | 68,082.30 um2 | route_03 |
| logic cells after synthesis | about 50,000 (estimate), at most 150,000 | 102,895 | route_03 |
| placed standard cells | about 50,000 (estimate) | 123,681 (6,159 hold buffers from the ECO) | route_04 |
| cells off the approved list (routed) | 0 | 0 of 356,571 instances | route_03 (`make audit-final`) |
| SLVT share of standard cells (routed) | at most 35% | 9.2% | route_04 (`make audit-final`) |
| outline | 1.6:1 with a notch | 330.048 x 206.280 um, notch 109.998 x 82.620 um | route_03 |
| utilization over the L-shaped core | 52% at the floorplan | 54.16% routed | route_04 (`make utilization`) |
| setup slack, func, SS / TT / FF | at least 0 | +18.4 / +170.9 / +253.9 ps | route_04 |
| hold slack, func and shift, SS / TT / FF | at least 0 | +31.0 / +21.1 / +4.9 ps | route_04 |
| setup slack, shift, SS | at least 0 | +4.26 ns | route_03 |
| clock pin slew at TT | at most 60 ps | 59.6 ps | route_04 |
| data slew at SS | at most 320 ps | 262.2 ps | route_04 |
| core_clk skew at SS / FF (aim) | 40 ps | 108.2 / 81.0 ps (extracted) | route_04 (`make clocks`) |
| core_clk insertion delay at SS (aim) | 300 ps | 293 to 401 ps, mean 342 ps | route_04 (`make clocks`) |
| ahb_clk skew at SS / FF | 40 ps | 7.3 / 6.8 ps | route_03 (`make clocks`) |
| static drop VDD / VSS | 3% (block aim 1.5%) | 1.41% / 1.506% | route_04 (`make ir-aim`) |
| global route overflow | 0 | 0 | route_03 |
| router and DRC violations | 0 | 0 / 0 | route_03 |
| LVS | clean | clean | route_03 |
| power at TT, workload | none | 85.7 mW (55.7 mW in the SRAMs) | route_04 |
| scan shift, eight chains | every bit | 8 of 8 chains pass | route_03 (`make scan-sim`) |
| four-state simulation | no unknown control output | pass on the RTL and the final netlist | route_03 (`make xcheck`) |
| testbench on RTL, synthesized and final netlists | 12 runs pass | 12 of 12 on each | route_03 |
| coverage, lines / branches | 90% | 99.4% / 98.9% | route_03 |
| mutants, all / control | 85% / 70% | 30 of 30 / 19 of 20 | route_03 |

## What is closed and what is open

Closed:
- Specification with the frozen outline, planned size, interface, unit
  contracts, verification notes and the review table (`doc/`).
- Bit-accurate reference model with its generated cases.
- Full RTL, frozen at `de1d341`. From here an RTL change needs a reason from
  a report, a review or a failing test.
- Testbench with twelve runs, passing on the RTL and on both netlists.
- Flow to GDS with the project's own stages: synthesis that keeps every
  register, floorplan, macros, pins, grid, scan flops, placement, scan
  stitching with a scan enable tree, clock trees, repair at SS and FF in both
  modes, global and detailed routing, an ECO on extracted parasitics, fill
  and GDS. Stages rerun when the content of their inputs changes.
- Setup, clock slew, port buffers and the SRAM inputs of the RTL comparison,
  open in route_02, pass in route_03.
- Own checks: cell-list audit and Vt mix, scan shift simulation, four-state
  simulation, utilization, skew and insertion delay on extracted wires,
  IR-drop aim.
- Hand-off view scripts and their integration check (`make views`,
  `make integration`), integration notes (`doc/integration.rst`) and the
  wire-demand estimate (specification, Physical design).

Open (each is a row of `signoff/pending`):
- Hold and slew, open in route_03, pass in route_04 after the ECO's margins
  were raised to 20 ps (hold) and 25 ps (slew); the ECO then added 6,159 hold
  buffers. The ECO's new margins are not yet written up in a run record.
- `rtl`: 76 next states differ, all through 26 registers of the final
  netlist without a partner (`u_sampler.hyp_m[6:0]`,
  `u_control.result_m[6:0]` and 12 unnamed flops). Equivalence of the
  synthesized and final netlists passes, and the twelve runs pass on both.
- Clock aims: core_clk skew 109.9 ps and insertion up to 403 ps at SS
  against 40 ps and 300 ps. VSS drop 1.505% against the 1.5% aim; the grid
  at `u_bank_b1` has not been changed.
- The ECO still removes every signal wire: an incremental route that kept
  the rest did not converge (1.3 million violations, 45 GB). Detailed
  routing takes 40 minutes and 42.3 GB at 10 threads.
- Size: 117,475 placed cells against the 50,000 estimate (specification,
  Planned size).
- The hand-off views and the integration check were built from route_04
  (`make views integration` pass, both faulty views fail); release 1.0 is not
  made, and some figures of `doc/integration.rst` may still name older runs.
- Run route_03 reused placement, stitching and the tree across constraint
  changes that do not reach them; a sign-off run from an empty build folder
  has not been made.
- CI takes about 36 minutes against the 20-minute aim.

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
