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
Jacobi solve with its CORDIC, the result normal with its sign rule, and the
merge test. ``process_tile`` runs the search and refit of one tile.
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
centroid, and the diagonal after the solve), followed by any merge.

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
merge         5      Two coplanar patches centred at x = 1000 and x = 3000 on one floor
                     are found as separate planes and merged, which checks the fixed
                     origin of the moments. In the third tile plane 2 merges into
                     plane 1, so the tile sends labels 1 and 3 with two descriptors.
                     Tiles 3 and 4 (one in each buffer) use set 1, whose cosine
                     limit 0xFEB8 is above 1.0, so patch pairs that merge under the
                     reset set stay apart.
degenerate    8      A tile exactly on one plane (the search ends with no unlabelled
                     point), 2,048 identical points and 2,048 collinear points (sixteen
                     degenerate hypotheses and no plane), a plane that takes every point
                     of class 15 (plane 2 starts with a capture pass), only two points in
                     class 15 (the first subset reaches into class 14), and one plane
                     with ten points left over (a subset of 10, below the schedule).
                     Tile 6 leaves 11 coplanar points after plane 1, with subsets of
                     17 and 137, so the non-randomness bucket decides. Tile 7 is an
                     exact plane under set 1 (``dist_thr`` 4, a limit of 0.25).
axis          4      Planes of constant x, y or z, with and without noise, and planes
                     tilted by 1/400 from an axis. Hypothesis and refit normals reach a
                     component of exactly 32768.
configs       5      Sets 0, 1, 1, 2 and 0 in turn, given below.
length        5      Good, short (``pts_tlast`` on beat 500), good, long (1,024 beats
                     without ``pts_tlast``, then 20 more with it on the last), good. The
                     headers carry sequence numbers 0, 2 and 4, the last two with
                     ``length_error`` set.
backpressure  3      Far coplanar patches and one or two further planes, with merges in
                     every tile, for the run that holds ``dsc_tready`` low.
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
