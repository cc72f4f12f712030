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

![placed layout](runs/place_layout.png)

Placed layout at six lanes (SRAMs blue, cells green, the notch in the northeast corner kept free, signal pins red), from run place_03.

The design is not signed off. The RTL is complete and passes its testbench,
and the flow reaches placed timing. Clock tree, routing, GDS and the whole
sign-off run have not been run yet.

## Targets and results

Figures are from the commits and runs named in each row; the RTL last changed
at commit `becbfac` (lane count) and the refit timing commit after it.

| target | limit | measured | run |
|---|---|---|---|
| lanes | 6 to 8 | 6 (`FIGURE lanes 6`) | lanes_01 |
| cycles per tile at 6 lanes | at most 44,000 | 38,740 | lanes_01, workload run |
| cycles per tile at 8 lanes | at most 36,000 | 31,934 | signoff bench at 53bde6f |
| logic cells, first synthesis | about 50,000 (estimate), at most 150,000 | 111,221 at 6 lanes | lanes_01 |
| logic cells, synthesis with the refit unit flattened | about 50,000 (estimate) | 107,712 | synth_02 |
| cells off the approved list | 0 | 0 | synth_01 |
| SLVT share | at most 35% | 33.6% after synthesis (8 lanes) | synth_01 |
| outline | 1.6:1 with a notch | 330.0 x 206.3 um | place_03 |
| placed WNS / TNS at SS, func | no worse than -55 ps | +3.9 ps / 0 (6 lanes, ideal clocks) | place_03 |
| utilization over the L-shaped core | 52% at the floorplan | 51.78% at the floorplan | place_03 |
| testbench | 12 runs pass | 12 of 12 (`signoff --only bench`) | 53bde6f |
| coverage | 90% lines and branches | pass | signoff --only coverage |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | signoff --only mutants at 6b32546 |
| setup, hold, skew, IR drop, DRC, LVS | sign-off | not run | |

## What is closed and what is open

Closed:
- Specification, interface, unit contracts and the review table (`doc/`).
- Bit-accurate reference model with its generated cases and 31 checks.
- Full RTL of every unit, with clock gates on each lane and on the refit
  unit, and the wrappers for SRAMs, synchronizers and clock gates.
- The self-checking testbench (twelve runs) passes on the RTL. Its
  workload, scenes and degenerate runs also pass on Yosys's reading of it.
- Approved cell list, constraints for `func` and `shift`, synthesis,
  floorplan, macro and pin placement, power grid and placement scripts.

Open (each stands in `signoff/pending` once the whole run exists):
- Size: the design is about 2.2 times the planned 50,000 cells at six lanes.
  The refit unit is about four times its estimate.
- Placed timing meets with only 3.9 ps to spare. The worst path runs from
  `dsc_tready` into the output's tile counter and needs a boundary register.
  About 10.8% of placement tiles overflow, and global routing has not been run.
- Scan stitching, the scan shift simulation, clock trees, routing, GDS,
  the four-state simulation script, the whole sign-off run and the IR-drop
  figure.

## Use

The tools needed are the machine's `signoff` command (the project's
sign-off), OpenROAD, ORFS, Yosys, Verilator, Icarus and Python 3 with pytest.

    make ci            # model checks, testbench, coverage, mutants, flow to placement, early sign-off
    make synth         # ORFS synthesis on the approved list
    make place         # floorplan, grid, scan flops, placement
    make timing        # placed timing at SS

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
