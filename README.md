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
notch in the northeast corner kept free), from run route_09.

Release 1.0 is made at commit `b0bf1fa` (run release_1_0, signed off with
`make signoff` and `signoff run --release`, `runs/release_1_0.rst`), and
the hand-off below comes from it. Run route_09 then built the block from
a fresh clone of commit `1f8b2e7` with an empty build folder, and `make
signoff` ended in SIGNOFF PASS with every own check passing
(`runs/route_09.rst`); the results table below comes from that run. Run
route_10 rebuilt the flow of commit `3335ff7` (route_09's flow, with
documents only changed since) from a fresh clone on this machine and
signed off with the same figures to the last digit (`runs/route_10.rst`). Its ECO routes incrementally: the edits' new
nets are routed around the kept wires, and a stage then checks the changed
wires in windows with the router's checker and routes the failing nets
again until the check is clean. `signoff run --release` (pending list of
`1f8b2e7`) then also passed on route_09's database, 29 checks with its
record 18 of 18. Detailed routing of
route_09 was stopped once by the out-of-memory killer, with a sign-off job
of a trial beside it, and `make signoff` was started again in the same
build from that stage (the record says how). The current commit carries
the register gates of the power recovery, so its flow does not reproduce
these figures: release 1.0 stays buildable from `b0bf1fa`, and route_09's
and route_10's figures from `3335ff7`. Open are the clock aims (skew and
insertion delay at SS, missed after three routed attempts, a fourth routed
twice without a final database that the flow passed), the size against the
requirements' estimate, CI's 20-minute aim, the ECO check's convergence,
the port register skew of the gated tree and the power recovery toward
release 1.1, each listed below and, where a
target or aim is set, in `signoff/pending`.

## Power recovery toward release 1.1 (in progress)

The current commit carries work toward release 1.1, which is to cut the
block's logic power (power less the SRAMs, 29.97 mW on the workload at TT in
run route_10) to at most 25.5 mW with every released target holding.
Release 1.1 is not made: its two full runs (route_11, route_12) routed
the block but stopped at the ECO's check before sign-off, so none of the
tables below come from them.
Done so far:

- Power breakdown of route_10 by class and by unit, with its scripts
  (`runs/power_01.rst`, `tools/power_breakdown.py`, `make power-estimate`
  for the estimate on the database after the clock tree).
- 84 register clock gates in the RTL (every group of 16 bits or more that
  loads under one condition, 45 of them below the refit gate), listed in
  the unit contracts. The twelve testbench runs pass at 38,740 cycles a
  tile, coverage is 99.4% of lines and 98.8% of branches, and mutants are
  30 of 30 and 19 of 20 on the new draw, the one survivor being the one of
  release 1.0. The netlist simulations take every gate size, with models
  of ICGx2 to ICGx5 and ICGx8DC beside the locked ICGx1 model.
- A tree stage that gives every gate a tree of its own, as the fourth
  attempt at the clock aims (`runs/clock_tree.rst`). At the tree stage its
  hold repair needs 13,940 buffers (trial h) against 7,141 for the release
  tree, and the release tree stage does no better on the gated RTL (14,880).
  Trial i padded early branches at SS (`flow/cts_balance.tcl`, off unless
  `PSE_CTS_PAD=1`): the spread of register arrivals fell from 109 to 69 ps,
  but hold buffers only to 12,758, because the gates' trees of short
  stages and the trunk's long M5 stages agree at SS and part at FF, where
  hold is checked.
- Run route_11 (`runs/route_11.rst`): `make signoff` from a fresh clone of
  `d04911f`. Detailed routing was clean, but the ECO inserted 1,012 hold
  buffers, which changed the wires of 7,489 nets, and its check and repair
  stage stopped with 19 routing markers left after three repairs (369, 72,
  37, 19).
  Sign-off's power check alone on that last repaired database reads
  75.90 mW, 20.23 mW of it logic (32.5% below release 1.0's flow, under the
  24.0 mW aim), with the clock class at 4.77 mW against 8.95 mW. That is a
  measurement of an unfinished database, not a signed-off figure. Its
  breakdown beside route_10's is in `runs/power_03.rst`: the gates took
  4.67 mW from registers that hold and 4.20 mW from the clock tree, and the
  scoring lanes' logic (6.81 mW) is now the largest line.
- Trial j (`runs/clock_tree.rst`): the ECO's hold buffers came from a
  tree whose gated branches and ungated trunk part at FF, seen by scan hops
  between branches and, on the global route's wires, by data paths and the
  memories' inputs. The scan chains are now ordered by clock branch (tree
  stage hold buffers 10,716 against 14,058, its repair converged), and
  hold is repaired once more on the global route's parasitics in a stage of
  its own before detailed routing (509 endpoints, 968 buffers).
- Run route_12 (`runs/route_12.rst`): `make signoff` from a fresh clone
  with those changes, and a step in the ECO that repeats nets left over the
  slew limit (380 ps on one 130 um net at the first extraction). The
  routed block read hold -7.0 ps at the worst endpoint before the ECO
  (route_11: -72.9 ps), the ECO added 72 and 16 hold buffers in its two
  rounds and changed 535 nets, but its check and repair stage again
  stopped after three repairs (57, 15, 5 and 9 markers), so release 1.1 is
  still not made. Sign-off on that last database finished by hand reads
  75.74 mW, 20.05 mW of it logic (33% under release 1.0), and fails only
  `routing` (those markers), `record` (release 1.0's figures) and `clocks`
  (port register skew 59.0 ps against 55.55 ps).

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

## What is closed and what is open

Closed:
- Specification with the frozen outline, planned size, interface, unit
  contracts, verification notes and the review table (`doc/`).
- Bit-accurate reference model with its generated cases.
- Full RTL, frozen at `de1d341` for release 1.0. From there an RTL change
  needs a reason from a report, a review or a failing test; the register
  gates since then come from the power breakdown (`runs/power_01.rst`).
- Testbench with twelve runs, passing on the RTL and on both netlists.
- Flow to GDS with the project's own stages: synthesis that keeps every
  register and maps register arrays before the memory pass, a sweep of the
  mapped netlist that removes what nothing reads, floorplan, macros, pins,
  grid, scan flops, placement, scan stitching by clock branch with a scan
  enable tree, clock trees, repair at SS and FF in both modes, global
  routing with hold repair on its parasitics, detailed routing, an ECO on
  extracted parasitics that routes incrementally and checks and repairs its
  wires, Vt swaps for the last hold misses, fill and GDS.
  Stages rerun when the content of their inputs changes, and each writes
  its wall time and peak memory.
- Every sign-off check, in `make signoff` and with `--release` (runs
  release_1_0, route_06 and route_09). `rtl` passes on the final netlist
  since the sweep removed 32 unread flops that the scan chains had made
  read.
- Static drop: the M9 straps are centred on the core, and the worst drop
  is 1.062% (VSS, run route_09), under the block's 1.5% aim.
- ECO: incremental in two rounds on extracted parasitics (5 ps margins);
  the edits' new nets are routed on a DEF copy of the block around the kept
  wires held as fixed shapes, which avoids DRT-1231 (kept vias on scan-flop
  SE bars off their access points, `runs/eco_01.rst`). The router does not
  judge every rule against fixed shapes (route_07: 23 violations between
  new and kept wires), so a stage runs the router's checker on 40 um tiles
  around every changed wire and routes the failing nets again with an
  obstruction on each marker, or both nets of a marker that outlived a
  repair, until the check is clean (trials eco_04 and eco_05). In route_09
  the ECO kept the detailed-route wires of all but 293 of 116,759 routed
  nets and signed off; it took 56 minutes at up to 21.7 GiB, against 53
  minutes at 40.8 GiB for route_06's full re-route, the three checks being
  19 of those minutes (`runs/route_09.rst`). Route_08's second route session
  is not in the flow (`runs/route_08.rst`).
- Own checks: cell-list audit and Vt mix, scan shift simulation, four-state
  simulation, utilization, skew and insertion delay on extracted wires,
  IR-drop aim.
- Hand-off views, their integration check, integration notes, pin table
  and the wire-demand estimate, all from run release_1_0.

Open:
- Clock aims (rows `clock_skew`, `clock_insertion` of `signoff/pending`):
  core_clk skew 73.7 ps and insertion up to 359.6 ps at SS against 40 ps
  and 300 ps (route_09, with the third attempt's tree), after three attempts (`runs/clock_tree.rst`). The memories
  are clocked early on purpose for their input hold, 48 ps before the
  median register, and every register sits nine or ten levels below the
  clock pin.
- ECO check limits: the windowed check repairs only markers between a
  changed net and another source; markers within one net (5 in route_09)
  are left, and sign-off passed with them in trials eco_04 and eco_05 and
  in route_09, which is evidence from three databases, not a proof that
  the router's checker and sign-off agree. Each pass checks all tiles of
  the changed wires again (6 minutes a check); checking only the tiles of
  the last repair's nets was not tried.
- Size: 115,457 placed cells (route_09) against the 50,000 estimate (specification,
  Planned size).
- Starting utilization: with the register gates the frozen outline starts
  at 49.47% at the floorplan (main build of the gated RTL) against the
  requirements' 52%, because the gates removed the recirculation logic of
  every gated register. The floorplan check reports it as a miss and still
  fails a start above 52.5%.
- Power recovery (row `logic_power` of `signoff/pending`): release 1.1 is
  not made. With the register gates, sign-off reads 20.05 mW of logic on
  route_12's last repaired database, finished by hand after its ECO check
  failed (20.23 mW on route_11's), under the 25.5 mW bar, but no database
  that the flow passed exists yet, so no figure is signed off.
- Port register skew: on that database sign-off's `clocks` check fails
  because the gated ingest registers that take the point stream arrive up
  to 59.0 ps after the mean clock arrival at FF, against its 55.55 ps bar
  (1, 11 and 66 of 186 port registers over it at SS, TT and FF). Every
  other check but `routing` (the ECO check's 9 markers) and `record`
  (release 1.0's figures) passed there (`runs/route_12.rst`). The register
  gates' tree also leaves core_clk skew at 203.5 ps and insertion at 241 to
  444 ps at SS (attempt 4, `runs/clock_tree.rst`).
- ECO check convergence: the incremental ECO's check and repair stage
  fails after three repairs, which was enough for route_09's 293 changed
  nets and for neither route_11's 7,489 (369, 72, 37 and 19 markers) nor
  route_12's 535 (57, 15, 5 and 9). In both, a few changed nets in a
  crowded area come back at the places of earlier passes, because a repair
  holds every other kept wire as a fixed shape, against which the router
  does not judge end-of-line and corner rules (`runs/route_12.rst`). A
  repair that also routes again the kept nets near a recurring marker, as
  the router's own, made it worse in a trial (9 to 55 markers).
  Release 1.0's flow re-routed every signal net after its ECO instead, and
  on route_12's ECO database such a re-route took 40 minutes at 39.6 GiB
  with no violation and left hold at +3.4 ps at the worst endpoint before
  the Vt swaps (not signed off); that fallback is not in the flow yet.
- CI takes about 25 minutes against the project's 20-minute aim (the limit
  is 180 minutes): `.ci/run` from a fresh clone with an empty HOME took
  25 min 8 s with the function checks beside the flow, against about 36
  minutes one after the other, and 24 min 54 s at commit `6219d69` with the
  register gates. Global placement alone takes 18 minutes at 4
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
