run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_01,synthesis,,,,,,31652
place_01,placement,-64.7,-4472,12.6,10.82%,,31804
synth_02,synthesis,,,,,,29647
place_02,placement,17.2,0,12.5,10.78%,,29984
synth_03,synthesis,,,,,,29073
place_03,placement,3.9,0,12.5,10.83%,,29391
route_01,sign-off (GDS),14.8,0,-5.4,0,0,30007
route_02,sign-off (GDS after ECO),-1.7,-1.7,-4.4,0,0,30281
route_03,sign-off (GDS after ECO),13.6,0,-8.0,0,0,29969
route_04,sign-off (GDS after ECO),18.4,0,4.9,0,0,30425
route_05,sign-off (GDS after ECO and Vt swaps),15.8,0,3.7,0,0,30230
release_1_0,sign-off PASS and --release (GDS after ECO and Vt swaps),32.4,0,5.1,0,0,30270
eco_01,ECO route on release_1_0 (router at 0 violations then crashed before writing),,,,,,
route_06,sign-off PASS and --release (GDS after ECO and Vt swaps; third clock-tree attempt),29.5,0,5.4,0,0,30297
eco_02,ECO trial on route_06 before its ECO (incremental route: 208 nets routed around 116516 kept wires; router at 0 violations; no sign-off),,,,,,
route_07,sign-off FAIL: routing (23 rule violations) and drc (2) between incremental-ECO wires and kept wires; ECO of a47bbcf,36.3,0,5.3,0,2,29797
eco_03,ECO route trials on route_07's round-1 inputs (kept nets near new wires as the router's own; no sign-off),,,,,,
route_08,sign-off FAIL: routing (6 corner spacing M2 as in route_07 and 1 on M4; a clock root net on M8); drc passes; incremental ECO with a neighbour route of dfbe756,36.3,0,5.1,0,0,29797
eco_04,windowed router check and blockage repair route by hand on route_08's last ECO database; full sign-off run PASS on it (not a flow run),36.3,0,4.2,0,0,29797
eco_05,ECO check and repair loop of 1f8b2e7 on route_07's last ECO database (3 checks and 2 repairs to 0 markers); sign-off routing and drc PASS on it (no other check run),,,,,,
route_09,sign-off PASS (GDS after incremental ECO with windowed check and repair; fresh clone of 1f8b2e7),36.3,0,5.3,0,0,29797
route_10,sign-off PASS (fresh clone of 3335ff7 on this machine; figures equal route_09; power baseline of the recovery),36.3,0,5.3,0,0,
power_02,tree stage of the gated RTL (trial h; power estimate at TT: 19.84 mW of logic against 29.88 mW for route_10 at the same stage),5.8,,-37.8,,,
tree_i,tree stage of the gated RTL with early branches padded (trial i in clock_tree.rst; opt-in and not in the flow),24.3,,-16.8,,,29375
route_11,ECO check and repair (stopped with 19 markers after 3 repairs; fresh clone of d04911f; sign-off power check alone on the last repaired database: 75.90 mW of which 20.23 mW logic),6.9,0,3.8,0,19,
power_03,power breakdown of route_11's last repaired database (sign-off power check alone: 75.90 mW; logic 20.23 mW against 29.97 mW for route_10),,,,,,
tree_j,tree stage and global route with scan chains by clock branch and the hold stage on the global route (trial j in clock_tree.rst; in the flow since cf11418 and 4f8a464),4.9,0,5.4,0,,29222
route_12,ECO check and repair (stopped with 9 markers after 3 repairs; fresh clone; sign-off by hand on the last repaired database: SIGNOFF FAIL on routing; clocks (port register skew 59.0 ps) and record; 75.74 mW of which 20.05 mW logic),18.2,0,5.2,0,9,
size_02,synthesis with every module kept (logic cells by unit of 428bf9c: 104850 against 116331 for de1d341 in size_01; not a flow run),,,,,,
tree_k,tree stage with port rounds (trial k in clock_tree.rst; main build on the gated RTL; port registers -12.0 to +21.8 ps about the mean at SS at the placement estimate against -24.2 to +45.7 ps; in the flow from eb5ec0d to fb8f608, then withdrawn),,,,,,
route_13,ECO re-route (Vt swap stage stopped on a 12.9 ps scan-hop hold miss; fresh clone; sign-off timing groups alone on the re-routed block filled by hand: slack FAIL (hold -12.9 ps at FF on 24 endpoints) and clocks port skew 114.3 ps at SS against 55.55),1.5,0,-12.9,0,0,
eco_a,ECO first round edit stage alone on route_13's routed block (port trim of fb8f608 with a 60 um reach: 12 leaves moved; worst port register 111.6 ps off the mean before; 416 hold buffers; 56 scan-hop buffers),,,,,,
route_14,sign-off FAIL on clocks alone (clock pin slew 184.8 ps at TT on u_bank_mux.index_we[0]; stale port register skew row); port registers 38.1 / 39.0 / 39.1 ps off the mean; ECO with port trim and scan-hop buffers at 7df81ea on route_13's build folder; own checks pass,6.4,0,5.2,0,0,29441
route_15,sign-off FAIL on routing alone (3 end-of-line keep-out markers on M5 left by the last ECO round's route around kept wires); last ECO round on route_14's Vt stage database; 27 groups pass; logic power 20.26 mW; own checks pass,6.4,0,5.2,0,3,29442
route_16,ECO leaf buffer for a register on a trunk net before the re-route (aec9873; ECO again from route_13's routed block); sign-off in make signoff FAIL only on the stale routing pending row, then SIGNOFF PASS with the row removed; own checks pass,8.0,0,6.2,0,0,29442
route_17,sign-off FAIL on clocks alone (clock pin slew 92.9 ps at TT at u_ingest.last_word[27] on a leaf net that straddles u_index_a); fresh clone of 3397f91 with an empty build folder; own checks pass,3.8,0,5.6,0,0,
route_18,SIGNOFF PASS (28 passed) from a fresh clone of 5ccaacd with an empty build folder; the last ECO round moved 4 slow leaf-net clock pins to sibling leaves and gave 3 one leaf buffer; clock pin slew 48.3 ps at TT; own checks pass,11.3,0,5.6,0,0,
route_19,stopped in ECO round 2 (45000b9: first legalization fallback freed locked cells within 10 um of the unplaced cells; the incremental global route after it still maze routing after an hour); build from empty at f15d538 through the global route; detailed route clean,,,,0,0,
route_20,reached the ECO re-route of every signal net (1b527e6 on route_19 build from the hold repair on; every legalization placed its cells by the 5 um step or at once); stopped there; no sign-off,,,,0,0,
route_21,stopped in the ECO Vt stage (FLW-0070: setup -567.2 ps at SS after 528 swaps and -798.7 ps before on the re-routed block; 140 pins over the 320 ps slew limit; hold-buffer chains into u_index_a cross memories); fresh clone of 25c7822 with an empty build folder; every legalization placed its cells (hold repair: hold22948 at the 30 um step where the procedure of f15d538 fails with DPL-0036 on the same database); no sign-off,-798.7,,,0,0,
