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
notch in the northeast corner kept free), from run route_05.

Release 1.0 is not made yet. The clean-checkout run route_05 (commit
`8b88f31`, a fresh clone with an empty build folder, `runs/route_05.rst`)
ended in SIGNOFF FAIL on one check: the register comparison with the RTL
(`rtl`) finds one differing next state and three SRAM write enables, though
it passes on the same run's synthesized netlist and `equiv` proves the final
netlist equal to that one. Every other sign-off check passes, among them
setup, hold, slew and clock slew at SS, TT and FF in both modes, DRC, LVS and
static drop, and every own check passes. The hand-off views were built from
that database and pass their integration check. Open besides `rtl` are the
clock aims, the ECO's full re-route, the size against the requirements'
estimate and CI's 20-minute aim, each listed below and, where sign-off
judges it or the specification sets an aim, in `signoff/pending`.

## Hand-off

Every item comes from run route_05, which is not signed off (see above). Paths are under `build/flow/`.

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
| cell-list audit and Vt mix | `make audit-final` | `own/audit/audit.rpt`, `own/audit/vt_mix.rpt` |
| integration notes | | `doc/integration.rst`, pin table `doc/pins.rst` (`make pin-table`) |
| wire demand at the notch | `make wire-demand` | `integration/wire_demand.rpt`, specification (Physical design) |

## Targets and results

The RTL of every row is that of commit `de1d341`. Figures come from run
route_05: `make signoff` (the sign-off run and the project's own checks)
from an empty build folder at commit `8b88f31`.

| target | limit | measured | source |
|---|---|---|---|
| lanes | 6 to 8 | 6 | sign-off bench |
| cycles per tile at 6 lanes | at most 44,000 | 38,740 | workload run |
| die area | at most 68,082.31 um2 | 68,082.30 um2 | sign-off |
| logic cells after synthesis | about 50,000 (estimate), at most 150,000 | 101,780 | sign-off `size` |
| placed standard cells | about 50,000 (estimate) | 121,178 | sign-off |
| cells off the approved list (routed) | 0 | 0 of 363,306 instances | `make audit-final` |
| SLVT share of standard cells (routed) | at most 35% | 9.2% | `make audit-final` |
| outline | 1.6:1 with a notch | 330.048 x 206.280 um, notch 109.998 x 82.620 um | sign-off |
| utilization over the L-shaped core | 52% at the floorplan | 53.82% routed | `make utilization` |
| setup slack, func, SS / TT / FF | at least 0 | +15.8 / +186.6 / +261.8 ps | sign-off |
| hold slack, func and shift, SS / TT / FF | at least 0 | +37.3 / +21.3 / +3.7 ps | sign-off |
| setup slack, shift, SS | at least 0 | +4.25 ns | sign-off |
| clock pin slew at TT | at most 60 ps | 56.3 ps | sign-off |
| core_clk skew at SS (aim) | 40 ps | 97.2 ps (extracted) | `make clocks` |
| core_clk insertion delay at SS (aim) | 300 ps | 279 to 376 ps, mean 329 ps | `make clocks` |
| ahb_clk skew at SS | 40 ps | 10.2 ps | `make clocks` |
| static drop VDD / VSS | 3% (block aim 1.5%) | 0.939% / 1.024% | sign-off `ir`, `make ir-aim` |
| router, DRC and LVS | clean | clean | sign-off |
| register comparison with the RTL | pass | 1 next state and 3 SRAM inputs differ | sign-off `rtl` (open) |
| power at TT, workload | none | 85.7 mW (55.7 mW in the SRAMs) | sign-off |
| scan shift, eight chains | every bit | 8 of 8 chains pass | `make scan-sim` |
| four-state simulation | no unknown control output | pass on the RTL and the final netlist | `make xcheck` |
| testbench on RTL, synthesized and final netlists | 12 runs pass | 12 of 12 on each | sign-off `bench`, `gatesim` |
| coverage, lines / branches | 90% | 99.4% / 98.9% | sign-off |
| mutants, all / control | 85% / 70% | 30 of 30 / 19 of 20 | sign-off |
| integration check of the views | pass, both faulty views fail | pass | `make integration` |
| flow run time, empty build folder to GDS | none | 2 h 35 min, peak 41.5 GiB | `runs/route_05.rst` |

## What is closed and what is open

Closed:
- Specification with the frozen outline, planned size, interface, unit
  contracts, verification notes and the review table (`doc/`).
- Bit-accurate reference model with its generated cases.
- Full RTL, frozen at `de1d341`. From here an RTL change needs a reason from
  a report, a review or a failing test.
- Testbench with twelve runs, passing on the RTL and on both netlists.
- Flow to GDS with the project's own stages: synthesis that keeps every
  register and maps register arrays before the memory pass, floorplan,
  macros, pins, grid, scan flops, placement, scan stitching with a scan
  enable tree, clock trees, repair at SS and FF in both modes, global and
  detailed routing, an ECO on extracted parasitics, Vt swaps for the last
  hold misses, fill and GDS. Stages rerun when the content of their inputs
  changes, and each writes its wall time and peak memory.
- Every sign-off check but `rtl`. Synthesis now maps register arrays and
  case tables before the memory pass, which removed the 12 unnamed flops and
  76 differing next states of route_03 and route_04; the synthesized netlist
  passes `rtl`.
- Static drop: the M9 straps are centred on the core, and the worst drop
  fell from 1.506% to 1.024%, under the block's 1.5% aim.
- Own checks: cell-list audit and Vt mix, scan shift simulation, four-state
  simulation, utilization, skew and insertion delay on extracted wires,
  IR-drop aim.
- Hand-off views, their integration check, integration notes and the
  wire-demand estimate, all from run route_05.

Open:
- `rtl` on the final netlist (rows `pse:rtl:registers` and `pse:rtl:macros`
  of `signoff/pending`, with the evidence above); hence no release 1.0 yet.
- Clock aims (rows `clock_skew`, `clock_insertion`): core_clk skew 97.2 ps
  and insertion up to 376 ps at SS against 40 ps and 300 ps, after two
  attempts (`runs/clock_tree.rst`). The memories are clocked early on purpose
  for their input hold.
- The ECO still removes every signal wire: an incremental route that kept
  the rest did not converge (1.3 million violations, 45 GB). Detailed routing
  after the ECO takes 52 minutes and 41.5 GiB at 10 threads. The last hold
  misses are fixed by Vt swaps that need no routing.
- Size: 121,178 placed cells against the 50,000 estimate (specification,
  Planned size).
- CI takes about 36 minutes against the project's 20-minute aim (the limit
  is 180 minutes).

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
