Design review
=============

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. Each fault below was
shown with a failing case. A second reading of the plan added the cases
C1 to C5. The column "covered by" names the testbench run (``+test=NAME``)
or flow run that must show the fault absent, with its result on the frozen
RTL (commit ``de1d341``). Testbench runs were last run in the whole sign-off
run route_01.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Tile n's labels and descriptors are still leaving, or held by
       ``dsc_tready`` low, while tile n+1 writes the plane table, so tile n
       leaves with tile n+1's normals and with labels that no descriptor
       names.
     - high
     - The output takes its own copy of the header, descriptors and remap
       when a tile ends. The next tile waits only if the output still holds
       an earlier copy.
     - ``backpressure`` (pass)
   * - R2
     - After plane 1 labels the whole best class, plane 2's subset holds no
       unlabelled point and rejection sampling never ends. Identical or
       collinear points reject every triple.
     - high
     - Per-class unlabelled counts, a subset of at least three unlabelled
       points, ranks drawn among unlabelled points, at most one capture pass
       a plane, every triple counted against the sixteen hypotheses, and the
       search ends below three unlabelled points.
     - ``degenerate`` (pass)
   * - R3
     - The next tile is classed with one threshold set and scored with
       another committed meanwhile, or a set is snapshotted between two
       writes of one update.
     - medium
     - Software commits a whole set with the COMMIT bit. The ingest copies
       the committed set into the fill buffer's own copy at the tile's first
       beat, and every step of the tile uses that copy.
     - ``configs`` (pass)
   * - R4
     - Moments of two coplanar patches taken about different anchors give a
       merged centroid at the first anchor and lose the between-centroid
       term.
     - medium
     - Every plane's moments are taken about (2048, 2048, 2048) and the
       covariance is formed exactly in integers, so a merge is a sum.
     - ``merge_axis`` (pass)
   * - R5
     - A Q1.15 normal cannot hold 1.0, so an exact unit component wraps to
       -1.0 and true inliers are lost.
     - medium
     - The normal is 17-bit Q2.15.
     - ``merge_axis`` (pass)
   * - R6
     - A synchronizer on ``ahb_rst_n`` keeps the AHB logic in reset for two
       cycles after release, so the master's first transfer is lost.
     - medium
     - ``ahb_rst_n`` is released synchronously, as HRESETn is, and is used
       as a synchronous reset with no synchronizer.
     - ``ahb_reset``, ``both_resets`` (pass)
   * - R7
     - A clock gate passes no edge during reset, so gated flops keep their
       power-up state.
     - medium
     - Every clock gate is enabled while its domain's reset is asserted.
     - sign-off ``gatesim``: the twelve runs on the synthesized and final
       netlists from three random starts and all ones (pass, run route_01)
   * - R8
     - The fractional-drive rule strikes FILLERxp5, the only filler of one
       site.
     - medium
     - Physical-only cells (taps, fillers, decaps) have no drive and stay on
       the list.
     - ``make audit-final`` on every routed instance, fillers included
       (pass, 0 of 356,035 off the list, run route_01)
   * - R9
     - Sign-off's utilization divides by the core's bounding box, and a
       floorplan sized to read 52% there leaves the south row of four SRAMs
       no room.
     - medium
     - Utilization is taken over the L-shaped core by the project's own
       floorplan check. If the south row does not fit, the rows become three
       and seven.
     - CI floorplan check on the placed database (pass) and ``make
       utilization`` on the routed one (53.43%, run route_01)
   * - R10
     - The SoC grid's drop adds to the block's, so a block that uses the
       whole 3% leaves the cells at 4% to 6%.
     - medium
     - Sign-off holds the block to 3% from its M9 pins, the block aims at
       1.5%, and the integration notes give the measured drop and current.
     - sign-off ``ir`` (pass at 3%) and ``make ir-aim``: VDD 1.41% met,
       VSS 1.51% missed by 0.005 points (run route_01, listed as pending)
   * - R11
     - Counted as placed cells with hold buffers, every lane count exceeds
       50,000 and the rule always picks six lanes.
     - medium
     - The lane count is set from the first synthesis's logic cells,
       buffers and ties aside.
     - synthesis runs at six, seven and eight lanes (six chosen, pass)
   * - N1
     - The cell ceiling of 100,000 is twice the 50,000 estimate.
     - none
     - Not changed. Synthesis settings alone move the count by half, and the
       planned size is held by the lane-count rule.
     - none
   * - C1
     - A short tile makes the ingest drop beats up to the next
       ``pts_tlast``, which is the end of the following good tile, so two
       tiles are lost. A core reset in mid-tile does the same.
     - high
     - Only a long tile (1,024 beats without ``pts_tlast``) drops beats up
       to the next ``pts_tlast``. After an early ``pts_tlast`` the next beat
       is beat 0 of a new tile.
     - ``length``, ``core_reset`` (pass)
   * - C2
     - With a toggle handshake, a reset of one domain alone creates or loses
       a configuration commit depending on how many commits came before.
     - high
     - A four-phase request that is 0 in reset, and a transfer bank without
       reset that changes only while the handshake is idle. A core reset
       loads the reset values, and an AHB reset leaves the core's set alone.
     - ``ahb_reset``, ``core_reset``, ``both_resets`` (pass)
   * - C3
     - The plan's unit table takes moments about the hypothesis anchor while
       its text takes them about a fixed origin.
     - medium
     - The specification uses the fixed origin everywhere.
     - ``merge_axis`` (pass)
   * - C4
     - The asynchronous assertion of the core reset reaches synchronous
       reset logic within its setup window, and ``pts_tready`` is still high
       at the edge that clears the skid buffer.
     - medium
     - The core reset is synchronized on assertion too, and
       ``pts_tready`` and ``dsc_tvalid`` are reset one cycle before the rest
       of the core.
     - ``core_reset`` (pass)
   * - C5
     - After a merge the labels have a gap, and a DSP that takes the n-th
       descriptor as label n gives a plane's descriptor to a label that no
       point carries.
     - medium
     - Each descriptor carries its label, and the header counts the planes
       left after merging.
     - ``merge_axis`` (pass)

Implementation findings
-----------------------

The first whole sign-off runs (route_01 and route_02) showed faults in the
implementation rather than in the plan. Each has its fix in the flow and the
run that shows the result, here the clean-checkout run of release 1.0
(``runs/release_1_0.rst``), and route_05 (``runs/route_05.rst``) where it
first showed a fault.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - id
     - finding
     - severity
     - fix
     - shown by
   * - P1
     - The ``core_clk`` tree had nine to ten buffer levels with a fanout-2
       BUFx12 trunk, 143 ps of skew and up to 470 ps of insertion at SS,
       and long leaf wires left 51 clock pins over the 60 ps slew limit at
       TT. Registers at the same depth spread over 90 ps through leaf wires.
     - high
     - Sinks clustered by 24 within 24 um, a BUFx8 to BUFx16f tree under a
       BUFx24 root, a 45 ps clock slew target at SS in the flow constraints,
       and leaf buffers checked on extracted wires in the ECO. Then repair
       buffers folded into the branch level and branch buffers over 10 leaf
       buffers split. Then the late leaf groups re-driven from earlier
       tree buffers (``runs/clock_tree.rst``).
     - release 1.0: clock slew 57.9 ps at TT (pass); skew 91.5 ps
       and insertion 284 to 376 ps at SS against the 40 ps and 300 ps aims
       (open); route_06: clock slew 56.3 ps (pass), skew 75.5 ps and
       insertion 283 to 359 ps (open after three attempts)
   * - P2
     - Hold was repaired with the functional constraints only, so a scan
       shift path in lane 3 missed hold at FF, and an input port missed hold
       at SS where its capture register sits late in the tree.
     - medium
     - Hold is repaired in both modes after the tree and in the ECO on
       extracted parasitics with 20 ps of margin, and the inputs carry 25 ps
       of hold margin in the flow constraints.
     - release 1.0: hold +18.7 / +14.9 / +5.1 ps at SS / TT / FF in both
       modes, after the Vt swap of one flop for the last miss (pass)
   * - P3
     - The ECO removed every signal wire and routed the block again from its
       guides, because an incremental route stopped on a pin without an
       access point (DRT-1231).
     - medium
     - The ECO reads parasitics extracted from the routed database at both
       corners. The cause of DRT-1231 is in the kept wires: most reach the
       SE bar of a scan flop by a via off its access points, in another
       gcell, and a router that reads them as its own rips them up
       (``runs/eco_01.rst``). An incremental ECO in two rounds, with 5 ps
       margins and the kept wires held as fixed shapes on a DEF copy of the
       block (``runs/eco_02.rst``), routed cleanly by the router's own count
       but left 23 rule violations and 2 DRC markers between new wires and
       kept ones, which the router does not judge against fixed shapes
       (``runs/route_07.rst``). A second route in a process of its own, with
       the kept nets within 0.1 um of new wires as the router's own
       (``runs/eco_03.rst``), cleared those but left 7 corner-spacing
       violations that the router's checker did not report, and moved a
       clock root net onto M8 (``runs/route_08.rst``). A windowed check of
       the changed wires with the router's checker and a route of the
       failing nets with blockages on their markers, by hand on route_08's
       database, cleared them, and the full sign-off run on it passed
       (``runs/eco_04.rst``). That check and repair stage signed off in
       route_09 but did not converge on the gated RTL (route_11 and
       route_12: 19 and 9 markers left after three repairs), so the flow
       now routes every signal net again from the guides after the
       second round, as release 1.0 did after its only round; the second
       round still reads the first round's incremental route.
     - release 1.0: open (full re-route, 53 minutes, 41.4 GiB); eco_01:
       cause found, incremental route crashed (open); route_06: full
       re-route, 42 minutes, 40.8 GiB (open); route_07: incremental, 31
       minutes and 21.5 GiB for the whole ECO, sign-off failed routing and
       drc (open); route_08: incremental with a neighbour route, 55 minutes
       and 38.6 GiB, drc passes, routing fails with 7 violations and one
       net above M7 (open); eco_04: repair by hand on route_08's database,
       full sign-off run passes (open until a flow run); eco_05: check and
       repair stage on route_07's database, sign-off routing and drc pass;
       route_09: whole flow from a fresh clone, SIGNOFF PASS, ECO 56 minutes
       at 21.7 GiB; route_11, route_12: check and repair stopped (open);
       route_13: re-route of every signal net after the second round
   * - P4
     - ``scan_en`` reached about 14,000 pins through buffers placed by
       fanout, and 19 pins were over the 320 ps slew limit at SS. The
       ``scan_out`` gates drove the ports without a buffer.
     - medium
     - A scan enable tree by region at stitching (32 sinks a leaf, then
       twelve a level), and the output gates with their port buffers added
       at stitching.
     - release 1.0: port buffers pass; data slew 269.6 ps at FF, 265.1 ps
       at SS (pass)
   * - P5
     - Synthesis merged 98 registers that the RTL duplicates (bank addresses
       and enables, pipeline copies) and recoded the refit state machine,
       so 3,779 next states could not be proved against the RTL.
     - medium
     - Every register is kept through synthesis and FSM recoding is off.
       Register arrays and case tables are mapped to flops before the
       memory pass, which had folded copies of their address registers into
       read ports (12 unnamed flops without a partner in route_03 and
       route_04).
     - route_05: ``rtl`` passes on the synthesized netlist but not on the
       final one (closed under P6); release 1.0: 14,496 of 14,496 next
       states proved (pass)
   * - P6
     - Keeping every register also kept 32 flops that nothing reads once
       the hierarchy is flattened (``u_sampler.hyp_m[6:0]``,
       ``u_control.result_m[6:0]``, 16 bits of ``u_ingest.next_pos`` and
       two more). The scan chains then made them read, each through the
       next flop's scan input, and the comparison of the final netlist with
       the RTL failed on ``hyp_m`` and on three SRAM write enables, while it
       passed on the synthesized netlist.
     - medium
     - The mapped netlist is swept of cells whose outputs nothing reads
       before the scan flops are swapped in (``flow/synth_sweep.tcl``, 201
       cells, 32 of them flops).
     - release 1.0: ``rtl`` passes on the final netlist, 6 of 6 items (pass)

Power recovery
--------------

The plan for register clock gates and a new clock tree after release 1.0 was
read against the requirements, the plan and the released block before the
work started. Each fault below was shown with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The scan shift and four-state scripts compiled the project's model of
       ``ICGx1_ASAP7_75t_R`` only, and the kit's other gate models race the
       gated clocks in a zero-delay netlist, so a larger gate ends in a
       failed build or a false scan failure.
     - high
     - Models of ICGx2 to ICGx5 and ICGx8DC (RVT) beside the ICGx1 model.
       Both scripts compile every gate model under ``tb/models`` and drop
       the kit's models of those cells.
     - scan shift and four-state simulation of the final netlist of the
       release that carries the new gates
   * - L2
     - An ICGx1 driving a 13 to 17 fF cluster needs a buffer under it, so
       gated registers sit a level or two below the ungated ones. The tree
       stage protected every ancestor of every gate, so with gates across
       the block the late-leaf move finds no candidate, and the memory-tap
       walk, which followed buffers only, took a net that feeds only gates
       for a leaf.
     - high
     - The gates leave the clock net while the tree builder runs. Each gate
       then drives up to 24 registers itself, sized to them (ICGx3, ICGx5
       or ICGx8DC), or a tree of its own, and hangs from the nearest net of
       its clock's register tree at its own level, as a tree buffer of that
       level would. Only the memory taps are protected, gates move like
       leaf buffers, and the memory taps are chosen by arrival on the
       ungated tree.
     - clock levels, skew and insertion from the extracted final database,
       gated and ungated registers reported apart; open: the gated branches
       agree with the trunk at SS but not at FF, so hold repair needs about
       14,000 buffers at the tree stage (``runs/clock_tree.rst``, attempt 4
       and trial i), and in run route_11 the ECO's thousand hold buffers
       left the routing check with 19 markers after three repairs
   * - L3
     - The clock tree is built after placement and stitching, so a placement
       estimate holds no tree power, and in the flat netlist only registers
       carry unit names, so most combinational and clock power has no unit.
     - medium
     - Each change is judged on the database after the clock tree and its
       repair, with propagated clocks and the workload's activity, checked
       once against sign-off's figure. Other cells go to the unit whose
       registers or gate they feed.
     - the power breakdown and its script
   * - L4
     - The memory's Liberty charges its clock energy on every edge whatever
       the chip select, and sign-off adds a fixed figure per memory, so fewer
       accesses move no figure.
     - medium
     - SRAM power is outside the recovery target and is reported as
       modelled.
     - the power breakdown's memory line
   * - L5
     - The mutant draw follows the RTL's text, so rewritten register enables
       move it, and a new survivor under the locked testbench could fail a
       bar of 30 of 30.
     - medium
     - Mutants are held to sign-off's bars on the new draw, with release
       1.0's score beside them. A new survivor gets a directed case in new
       files beside the locked ones where the testbench can take it, and is
       listed otherwise.
     - the release record's mutant figures on the new draw

The first bar of 80% of release 1.0's logic power was judged borderline,
since it needs most of the idle registers gated off all the time. The bar is
85%, with 80% as an aim.

Refit arithmetic
----------------

Two faults of the refit arithmetic were shown with failing cases on the
laid-out block. Both are mended in the specification, the reference model,
the cases and the RTL, and the block was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A tile of 2,048 points on x + 2y + 2z = 11,933 gives the normal
       (10923, 21846, 21846) and an offset 0.333 units off every point,
       because the offset was formed from a centroid truncated to whole
       units. In random scenes the miss reached 1.65 units, against an
       inlier band of 2.0 and a merge limit of 4.0, and merge decisions
       carried it.
     - high
     - The offset is ``-round(n.T / N)`` with ``T`` the raw coordinate sums,
       by a restoring division after the solve and after the re-solve of a
       merge.
     - ``refit`` case in ``merge_axis`` (pass); the generator holds every
       plane within 0.001 unit of its points' centroid
   * - A2
     - Two layers of 1,024 points at z = Z - 1 and Z + 1 (variance exactly
       1.0) give ``flat_mant`` 0, as do 83% of the planes in random scenes,
       because the smallest Jacobi diagonal entry is below the rounding of
       the rotations.
     - medium
     - The figure is ``n^T C n`` of a copy of the exact covariance with six
       guard bits and the final normal, within 1.1 units of ``flat_mant``
       below and 1% above.
     - ``refit`` case in ``merge_axis`` (pass); the generator holds every
       plane to the stated accuracy
