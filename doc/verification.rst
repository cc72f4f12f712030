Swiftlet-PSE verification
=========================

Reference model and cases
-------------------------

The reference model computes every beat that the descriptor stream must
carry for a given point stream and the configuration set of each tile. It
follows the arithmetic of the specification step by step in Python integers,
so its results are exact and the testbench compares them bit for bit. The
model has no timing. It gives the order and content of the beats, not the
cycles between them.

Each step of the specification is one function in ``model/pse_model.py``:
classing and the quality order, the subset schedule, the sampler LFSR and the
three-rank draw, the plane from three points, the scoring pass and the stop
rule, the label pass, the moments, the covariance and its normalization, the
Jacobi solve with its CORDIC, the result normal with its sign rule, the
offset and the flatness figure, and the merge test. ``process_tile`` runs the search and refit of one tile.
``run_stream`` cuts a point stream into tiles by ``pts_tlast`` as the ingest
does, so a discarded tile takes a sequence number and sets ``length_error``
in the next header. Every value whose width the specification states is
checked against that width, and the model stops with an error when one does
not fit.

Running
~~~~~~~

==================================================================  ================================================
command                                                             result
==================================================================  ================================================
``python3 model/gen_cases.py``                                      rewrites every case in ``tests/cases``
``python3 -m pytest tests/test_model.py``                           checks the model, and that the cases are current
``python3 model/pse_model.py tests/cases/scenes --tile 2``          prints the trace of one tile
``python3 model/pse_model.py tests/cases/scenes --tile 2 --beats``  adds the expected beats of that tile
==================================================================  ================================================

The generator runs in a few seconds. It prints one line per tile (planes
accepted, hypotheses run, merges, surviving labels and how the search ended)
and exits with status 1 when a scene check fails. The cases are regenerated
and committed with every change to the model, because the last model test
fails while they differ from what the generator writes.

The trace is meant for comparison with the RTL's internal state after a
mismatch. For each plane it gives the unlabelled counts by class. For each
hypothesis it gives ``c_h`` and ``m_h``, the three draws and ranks, how the
points were taken (``index``, ``capture`` or ``stream``), the point numbers,
the cross product, normal and offset, ``I(h)`` and ``Is(h)``, the best
hypothesis so far, both stop tests and the decision. For an accepted plane it
gives the number labelled and the refit (count, normal, offset, flatness,
the exact centroid, and the diagonal after the solve), followed by any merge.
Offset and flatness are also printed in units and squared units.

Scenes
~~~~~~

A good tile is a synthetic scene. Planes are rectangular patches with noise
of about 1 unit along the normal (a sum of four uniform variates) before the
coordinates are rounded to integers. Uniform outliers fill the tile to 2,048
points, and the arrival order is shuffled. The planarity scores of each
plane's points are drawn from a band of their own, highest for the first
plane, and outliers score at most 140, so the classes pick out the planes in
turn. Random numbers come from a splitmix64 generator with fixed seeds in the
script, so the cases do not change with the Python version.

Before it writes a case the generator runs every scene through the model.
Each plane of the scene must match a surviving descriptor within 2 degrees
and within 3 units at the patch centre. Tiles that are built to merge, to
leave a label gap, to reach a normal component of exactly 1.0 or to run a set
number of hypotheses must do so.

Every surviving plane of every case is also checked against the points that
carry its label. The plane must pass within 0.001 unit of their centroid,
measured as ``|n.c + d| / |n|`` with the reported ``n`` and ``d``. The
flatness is held to the accuracy that the specification states (section
"Refit and merge", Flatness) in two ways. The truncation bounds apply to the
exact form ``n^T C n / 2^(30 + flat_exp)``, computed in integers from those
points with the reported normal, so ``|n|`` is taken as 1.0. The 1% bound
applies, beyond the 0.1 unit, to the variance of the points about their own
least-squares plane in units of ``flat_mant`` (``variance * count^2 /
2^flat_exp``), computed in double precision. A saturated ``flat_mant`` of
65535 must come from an exact form of at least 65,534.9.

Cases
~~~~~

============  =====  ===================================================================
case          tiles  coverage
============  =====  ===================================================================
workload      4      Five planes of 320 to 400 points per tile plus outliers, with early
                     stopping disabled (CTRL = 1), so every tile runs five planes of
                     sixteen hypotheses. The throughput run uses it.
scenes        7      One to five planes per tile with the reset configuration. Bits
                     63:44 of every point carry random data, which must be ignored.
                     In tile 6 the third rank of the accepted hypothesis skips past
                     the higher of the first two.
merge         6      Two coplanar patches centred at x = 1000 and x = 3000 on one floor
                     are found as separate planes and merged, which checks the fixed
                     origin of the moments. In the third tile plane 2 merges into
                     plane 1, so the tile sends labels 1 and 3 with two descriptors.
                     Tile 3 holds three wall patches of slightly different slope.
                     Plane 3 merges into plane 2, and the re-solved plane 2 would
                     pass the test against plane 1, which it must not be given.
                     Tiles 4 and 5 (one in each buffer) use set 1, whose cosine
                     limit 0xFEB8 is above 1.0, so patch pairs that merge under the
                     reset set stay apart.
degenerate    9      A tile exactly on one plane (the search ends with no unlabelled
                     point), 2,048 identical points and 2,048 collinear points (sixteen
                     degenerate hypotheses and no plane), a plane that takes every point
                     of class 15 (plane 2 starts with a capture pass), only two points in
                     class 15 (the first subset reaches into class 14), and one plane
                     with ten points left over (a subset of 10, below the schedule).
                     Tile 6 leaves 11 coplanar points after plane 1, with subsets of
                     17 and 137, so the non-randomness bucket decides. Tile 7 has 20
                     points in class 15 and every other point in class 0, so the
                     subset of hypothesis 2 walks down fifteen empty classes while
                     hypothesis 1 is formed and the next ranks are late. Tile 8 is an
                     exact plane under set 1 (``dist_thr`` 4, a limit of 0.25).
banks         16     One exact plane in class 15, accepted at hypothesis 1 through the
                     index, four times under each of the seeds 310, 39, 25 and 1. The
                     three points of hypothesis 1 lie in bank 0, 1, 2 and 3 in turn.
                     Every tile takes the same steps, so the degenerate run checks
                     that they take the same time.
axis          4      Planes of constant x, y or z, with and without noise, and planes
                     tilted by 1/400 from an axis. Hypothesis and refit normals reach a
                     component of exactly 32768.
crossing      2      Two planes of 1,024 exact points that cross along a line, each the
                     mirror image of the other across it, under a set whose cosine
                     limit is 0. The perpendicular planes merge on their common
                     offset, and the merged moments have a diagonal covariance with
                     two equal entries, so the re-solve takes column 1. The line runs
                     along z in tile 0 and along x in tile 1. The ``merge_axis`` run
                     streams this case after the axis case.
configs       5      Sets 0, 1, 1, 2 and 0 in turn, given below.
length        5      Good, short (``pts_tlast`` on beat 500), good, long (1,024 beats
                     without ``pts_tlast``, then 20 more with it on the last), good. The
                     headers carry sequence numbers 0, 2 and 4, the last two with
                     ``length_error`` set.
backpressure  3      Far coplanar patches and one or two further planes, with merges in
                     every tile, for the run that holds ``dsc_tready`` low.
refit         4      Tile 0 holds 2,048 points exactly on x + 2y + 2z = 11,933, tile 2
                     two layers z = Z - 1 and z = Z + 1 of 1,024 points each (variance
                     1.0 about z = Z), and tiles 1 and 3 noisy planes of 380 to 700
                     points with variances of 0.25 to 3 squared units. Tiles 0 and 1
                     use the reset set, tiles 2 and 3 a set with ``dist_thr`` 4.0.
                     The generator checks that an offset taken from the centroid cut
                     to whole units would miss each plane of tiles 0, 1 and 3 by at
                     least 0.1 unit. The ``merge_axis`` run streams this case after
                     the crossing case, and the ``refit`` test streams it alone.
============  =====  ===================================================================

The configuration sets of the configs case:

===  =====================================  ========  ==========  =========  ==========  ====
set  thresholds ``th[i]``                   distance  seed        merge cos  merge dist  CTRL
===  =====================================  ========  ==========  =========  ==========  ====
0    reset values                           2.0       1           0.99       4.0         0
1    ``12 i + 40``                          3.0       0x1234ABCD  0.995      6.0         1
2    ``8 i + 120``, th13 and th14 swapped   1.5       0, used     0.95       10.0        0
                                                      as 1
===  =====================================  ========  ==========  =========  ==========  ====

Case files
~~~~~~~~~~

Each case is a folder of five files that the testbench reads with
``$readmemh``. The first line of each is a ``//`` comment that names the
generator and the case.

===============  ==========  ==========================================================
file             lines       content
===============  ==========  ==========================================================
``configs.hex``  8 per set   CTRL, THRESH0 to THRESH3, DIST, SEED and MERGE as
                             register values, 8 hex digits each
``tiles.hex``    1 per tile  bits 31:24 set index, bits 23:16 kind (0 good, 1 short,
                             2 long), bits 15:0 beats of the tile in ``points.hex``
``points.hex``   1 per beat  33 hex digits, bit 128 ``pts_tlast``, bits 127:0
                             ``pts_tdata``
``expect.hex``   1 per beat  17 hex digits, bit 65 ``dsc_tuser``, bit 64 ``dsc_tlast``,
                             bits 63:0 ``dsc_tdata``
``counts.hex``   3           tiles in bits 31:16 and lines of ``expect.hex`` in bits
                             15:0, then lines of ``points.hex``, then number of sets
===============  ==========  ==========================================================

A long tile's beat count includes the dropped beats up to and including the
one with ``pts_tlast``. Tiles and expected beats are concatenated in stream
order.

The testbench applies set ``k`` to exactly the tiles marked ``k``. Set 0 is in
force for the first tile. When it differs from the reset values (in the
workload case, CTRL = 1) it must be committed before the first beat. When a
tile's set differs from the previous tile's, the set is written and committed
after the previous tile's first beat has been accepted, and the tile's first
beat waits until ``COMMIT.BUSY`` reads 0.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over the twelve runs
of the testbench and draws the mutants from the RTL. ``make
signoff-function`` runs the bench, coverage and mutant checks, and ``make
ci`` includes that target, so each is judged on every landing.

The figures below come from ``signoff run signoff/pse.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_check``
on the RTL of commit ``fb18c8b``, with the testbench and cases of commit
``c71fbcb``, in which the ``merge_axis`` run streams the crossing case and
then the refit case.

==================  ======================  =======
figure              result                  bar
==================  ======================  =======
lines               99.4% (2,227 of 2,241)  90%
branches            98.8% (1,111 of 1,124)  90%
mutants, all        30 of 30                26
mutants, control    18 of 20                14
==================  ======================  =======

Mutant 18 of the full draw and mutant 90 of the control draw are proved
equivalent, and neither is counted.

The 14 lines and 13 branches left uncovered are the ``default`` arms of four
state machines, which no input reaches, the refit's choice of column 2, a
merge that waits for the moment stream, a hypothesis taken by the core in
``S_DECIDE``, and the sampler's wait when its plane request meets a rank
computation on the shared multiplier. Column 2 needs ``diag2`` below
``diag1`` after the last sweep, which no input reaches, because the last
rotation writes ``(sum - R) >> 1`` to index 1 and ``(sum + R) >> 1`` to index
2 with ``R`` never negative.

The degenerate run ends with the banks case. The testbench records the
cycles from the last point beat of each tile to its header beat, and the run
fails when the sixteen tiles differ by more than 32 cycles. Plane 1 never
meets a labelled point, so its hypothesis 1 never needs a capture pass, and
a capture pass adds 260 cycles to a tile.

These tests catch mutants that the earlier runs missed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutant
     - caught by
   * - ``S_MERGE_WRITE`` no longer sets ``again`` (``pse_refit.v``, line
       892)
     - merge tile 3 (``merge_axis``), where the re-solved plane 2 then
       merges into plane 1
   * - ``draw`` stuck at 0 in ``S_DRAW`` (``pse_sampler.v``, line 346)
     - degenerate tile 7, where the sampler then waits for ever
   * - bank enables of hypothesis 1 outside fetch steps 3 to 5
       (``pse_sampler.v``, line 313)
     - the banks case, in which some tiles then take a capture pass
   * - ``phase`` set to 1 when a merge starts (``pse_refit.v``, line 968)
     - crossing tile 0 (``merge_axis``), whose merged plane leaves with the
       normal of column 0 in place of column 1

The last of these enables the wrong bank, so the right bank returns an
unknown word. The simulator's value for that word decides whether the point
looks labelled, and the capture pass comes on some tiles and not on others.
The check compares tiles rather than a fixed figure for this reason.

Mutant 0 (``pse_refit.v``, line 968) sets ``phase`` to 1 in place of 0 when
a merge starts. The re-solve of the merged plane then enters ``S_RESULT`` in
phase 1, and step 0 (line 703) takes ``column`` from the adder result of the
cycle before. That result is the magnitude of ``mac_value`` (lines 646 to
648), which is never negative, so ``column`` becomes 0, and every later step
runs one cycle early with the right operands. The mutant is therefore seen
only when the merged plane's column is 1, that is when ``diag1`` ends below
``diag0``. Each Jacobi rotation writes the smaller root of its pair to the
lower index (``pse_jacobi.v``, lines 623 to 635), so that happens only by
rounding, when the two smallest eigenvalues of the merged covariance are
equal within a unit or two. Inliers along a line would give it, but the
strips of one line are mostly taken by a single plane, and the two small
eigenvalues of a line are only as equal as its noise is round. The crossing
case makes them exactly equal instead, and its seeds are those for which the
rounding of the solve puts the smaller one at index 1. The generator checks this for every tile of the
case and stops on a tile where the merged plane does not take column 1.

Two mutants of the control draw survive. Mutant 95 (``pse_ingest.v``, line
273) takes the core reset as released in the logic of ``fill_done`` alone,
which removes the reset of that flop. No input sequence that the interface
allows can observe it:

* The first edge of a core reset loads ``fill_done`` with ``cmp_valid &
  cmp_done`` (line 287) in place of 0, which is 1 only when the last beat of
  a good tile is in the compare stage as the reset arrives. The same edge
  clears ``cmp_valid`` (lines 220 and 221), so from the second edge on the
  mutant loads 0 as the design does. The difference is a pulse in the cycle
  after the first reset edge, and only a flop that samples ``fill_done`` at
  the second edge can see it.
* The flops with a reset that sample it (``discard_seen`` at line 97,
  ``base_pass`` at line 347 and the buffer states of ``pse_control.v`` at
  line 321) take their reset value at that edge, provided that
  ``core_reset`` is still high there.
* The flops without a reset (``base_class`` and ``base_sum`` at line 359,
  ``entry_point`` at line 430 and ``last_valid`` at line 534) take the
  values that every ``fill_done`` gives them. They are read only by the base
  and index passes, which start from ``base_pass`` and so only after the
  next tile's ``fill_done``, and that loads them again. No register clock
  gate takes ``fill_done`` into its enable.
* The interface requires ``core_rst_n`` to be low for at least 36
  ``core_clk`` cycles, and ``pse_reset_sync`` passes its fall and its rise
  through the same three flops, so ``core_reset`` is high for at least 36
  cycles. ``scan_mode``, which holds the synchronized reset released, is 0
  in functional mode.

Only a synchronized reset of a single cycle lets the pulse act: ``base_pass``
is then set after the reset and an index pass runs on a buffer that holds no
tile. The mutation proof of sign-off does not know the minimum reset length,
so it leaves the mutant undecided, and it is counted as a survivor.

Mutant 101 (``pse_refit.v``, line 844) sets ``flat_ready`` without waiting
for the flatness result. The flag is read only where ``S_OFFSET`` waits for
``offset_ready & flat_ready`` (line 935), and the flatness result always
arrives first, so the mutant changes no output. The products are those of
the specification (section "Refit and merge", Offset and Flatness). The
refit's multiplier (``pse_mac``) returns a sum four cycles after the last of
its parts is issued, and each group issues six parts, one a cycle. Counted
from the first cycle in ``S_OFFSET``, the two paths run as follows:

========  ================================================  ==========
path      event                                             cycle
========  ================================================  ==========
offset    parts of ``P = n.T`` issued (group 0)             0 to 5
offset    ``P`` returns and the offset divider starts       9
offset    division steps                                    10 to 48
offset    ``offset_done`` high                              50
offset    ``offset_ready`` high, ``S_WRITE`` next           51
flatness  parts of the rows ``w_a`` issued (groups 1 to 3)  6 to 23
flatness  rows ``w_a`` returned                             15, 21, 27
flatness  parts of ``F = n.w`` issued (group 4)             28 to 33
flatness  ``F`` returns and loads ``flat_mant``             37
flatness  ``flat_ready`` high                               38
========  ================================================  ==========

Group 4 waits for ``weight_count`` to reach 3 and issues in cycle 28.
``flat_ready`` is therefore high 13 cycles before ``offset_ready`` rises,
and the design leaves ``S_OFFSET`` in cycle 51 with or without the mutant.
No stall can change this order. In ``S_OFFSET`` the multiplier takes only
these products, because the Jacobi unit drops ``busy`` with ``done`` before
``S_RESULT``, the covariance products end in ``S_COV``, and the dot products
of the merge test are issued only in ``S_DOT``, after ``S_WRITE``.
``pse_mac`` has no handshake, ``op_issue`` depends only on the state,
``op_group`` and ``weight_count``, and the divider takes 39 steps whatever
its operands. The moment accumulators, which may stream the next plane's
moments meanwhile, use neither the multiplier nor the divider. The refit
gate stays open while the unit is out of ``S_IDLE``, and a ``clear`` or a
core reset returns it to ``S_IDLE`` with both flags cleared. ``flat_mant``
is loaded by the flatness result itself (line 767), not by the flag. The
mutation proof of sign-off leaves this mutant undecided as well, and it is
counted as a survivor.

Four-state simulation
---------------------

``tb/xcheck/run.sh`` simulates ``tb/xcheck/pse_xcheck_tb.sv`` with Icarus
(``iverilog -g2012``) in four states, on the RTL of ``design.json`` or on a
netlist. A netlist is simulated with the PDK's cell models, which the script
renames from RVT to LVT and SLVT, and with ``tb/models/fakeram_256x128.v``
and ``tb/models/ICGx1_ASAP7_75t_R.v``. Every flop and memory word starts
unknown, and the simulator initializes nothing.

==========================================  ================================
command                                     design
==========================================  ================================
``tb/xcheck/run.sh rtl [OUT]``              the RTL files of ``design.json``
``tb/xcheck/run.sh NETLIST [OUT]``          a gate-level netlist
==========================================  ================================

Both resets are held for 45 ns with every input idle and then released. From
the first edge after the release, on every falling edge of ``core_clk``, the
testbench checks that ``pts_tready``, ``dsc_tvalid``, ``dsc_tlast``,
``dsc_tuser`` and ``scan_out`` are 0 or 1, and that ``dsc_tdata`` is known
while ``dsc_tvalid`` is high. No whole tile is sent, so ``dsc_tvalid`` must
also stay low. On every falling edge of ``ahb_clk`` it checks
``ahb_hreadyout`` and ``ahb_hresp``. After 1,000 idle cycles it reads ID,
writes THRESH0 and SEED, reads THRESH0 back, commits, polls COMMIT until
BUSY clears and reads STATUS. It then sends a short tile of eight point
beats, and DROPPED and ERROR must show it discarded. Read data must be
known. The run ends after 4,000 ``core_clk`` cycles and prints ``XCHECK
PASS``. The script fails on a missing netlist, a build error, an ``ERROR``
line, a missing ``XCHECK PASS`` or a time-out (900 s, or
``XCHECK_SECONDS``).

======================================  ======  =====  ==========
design                                  result  build  simulation
======================================  ======  =====  ==========
RTL                                     pass    1 s    1 s
synthesized netlist                     pass    8 s    17 s
synthesized netlist, one reset cut      fail    7 s    17 s
stitched netlist (run route_01)         fail    13 s   59 s
final netlist (run route_01)            fail    10 s   53 s
final netlist after the ECO (route_02)  pass    15 s   80 s
final netlist of run release_1_0        pass    11 s   53 s
======================================  ======  =====  ==========

The third row shows the check failing. In a copy of the netlist the
``OA21x2`` gate that clears the ``dsc_tvalid`` flop takes a constant 1 in
place of ``core_rst_early_n``, and the run reports ``dsc_tvalid`` unknown
from the first checked cycle.

The stitched netlist fails because chains 3 to 6 end on flops without reset,
so ``scan_out[6:3]`` is unknown after reset while ``scan_en`` is low. The
ECO stage gates each ``scan_out`` with the scan enable, and the final
netlist of run route_02 passes.

Scan shift simulation
---------------------

``tb/scan/run.sh NETLIST CHAINS [WORK]`` shifts patterns through every chain
of a gate-level netlist with Verilator. ``CHAINS`` is the chain report that
the stitching stage writes (``build/flow/stitch/chains.txt``), one header and
one line per flop. The cell models are built from the SS Liberty with Yosys,
because the platform's Verilog models race behind gated clocks in Verilator.
Taps, fillers and decaps become empty modules, and any other cell without a
model fails the run.

With ``scan_mode`` and ``scan_en`` high and both clocks at 10 ns, the
testbench flushes every chain with zeros, then sends 24 ones, 24 zeros and a
PRBS-15 sequence as long as the longest chain plus 256 bits. Every bit at
``scan_out`` is compared with the bit sent one chain length earlier,
inverted once for each stage, since SDFHx flops have only QN. The length of
each chain is measured from the first 1 and must equal the report's. The
run prints one line per chain and fails on any bit error, a length mismatch
or a malformed chain report.

==========================================  ======  ================================
netlist                                     result  detail
==========================================  ======  ================================
stitched (run route_01)                     pass    8 chains, 0 errors
final, after the ECO (run route_02)         pass    8 chains, 0 errors
final, run release_1_0                      pass    8 chains, 0 errors
chain 3, flop 1000 shifting its own QN      fail    measured length 1, 2,139 errors
chain 5, flop 700 skipped                   fail    measured 1,941 of 1,942
chain report with one line deleted          fail    chain 2 position 101 out of order
==========================================  ======  ================================

The three failing rows were made by reconnecting one SI pin in a copy of the
stitched database, or by editing a copy of the report. Verilator builds the
stitched netlist in about 90 s and shifts in under 1 s.
