Swiftlet-PSE specification
==========================

Swiftlet-PSE is a plane segmentation engine. It receives tiles of 2,048 depth
points from the depth front end, finds up to five planes in each tile with a
progressive-sampling consensus search, refines each plane from the scatter
moments of its inliers, merges near-coplanar planes, and sends plane
descriptors and a 4-bit label for every point to the mapping DSP. The SoC
carries two engines, one per depth camera, and each is delivered as one flat
hard macro (level ``pse``, top module ``pse``) on ASAP7.

The externally visible behaviour (ports, stream formats, registers, resets) is
given in the interface specification. This document gives the function, the
arithmetic exactly as the reference model and the RTL compute it, the
micro-architecture, and the physical plan.

Data flow
---------

A tile passes through five steps, each on one of two point buffers:

1. Ingest writes the 1,024 beats of the tile into the fill buffer, classes
   every point by its planarity score, and counts the class histogram.
2. Ingest builds the quality-ordered index of the tile in a second pass.
3. The processing core searches for planes. Each plane is found by up to
   sixteen hypotheses. A hypothesis is a plane through three sampled points,
   scored by the lanes against every point of the tile.
4. An accepted plane is labelled into the point buffer. Its inliers' moments
   are accumulated and the refit unit solves for the refined plane and
   merges it with an earlier plane where the two are coplanar.
5. The output sends the tile header, the descriptors and the labels.

Steps 1 and 2 of tile n+1 and step 5 of tile n-1 run while tile n is in steps
3 and 4.

Points, classes and words
-------------------------

A point has unsigned 12-bit coordinates ``x``, ``y``, ``z`` and an 8-bit
planarity score. Point number ``p`` (0 to 2047) is the arrival order: beat
``k`` carries points ``2k`` (bits 63:0) and ``2k+1`` (bits 127:64).

The class of a point is the number of the fifteen thresholds ``th1`` to
``th15`` that its score reaches::

    class = count of i in 1..15 with score >= th[i]

Class 15 is the best. The quality order of a tile lists class 15 first and
class 0 last, and arrival order within a class.

Point bank word (128 bits, slot 0 in bits 63:0, slot 1 in bits 127:64):

===========  ======  ============================================
bits         field   meaning
===========  ======  ============================================
11:0         x       coordinate
23:12        y       coordinate
35:24        z       coordinate
43:36        score   planarity score as received
47:44        label   0 unlabelled, 1 to 5 the plane that took it
51:48        class   0 to 15
63:52        spare   written as 0
===========  ======  ============================================

Point ``p`` is stored in bank ``(p >> 1) & 3`` at address ``p >> 3``, slot
``p & 1``. So beat ``k`` goes to bank ``k mod 4`` at address ``k div 4``, and
one read of the four banks of a buffer at address ``a`` returns points ``8a``
to ``8a+7`` (bank ``b`` slot ``s`` holds point ``8a + 2b + s``).

Index word (128 bits): eight 16-bit entries, entry ``e`` at bits
``16(e mod 8)+15 : 16(e mod 8)``, word address ``e >> 3``. Entry bits 15:12
hold the class, bits 11:1 the point number and bit 0 is 0. Entry ``e`` is the
point at position ``e`` of the quality order.

Configuration set
-----------------

The core uses one configuration set per tile (see the interface
specification for how software commits it). Its fields:

======================  ======  =========================================
field                   bits    meaning
======================  ======  =========================================
``th[1..15]``           8 each  class thresholds
``dist_thr``            16      inlier distance, in 1/16 coordinate units
``seed``                32      sampler LFSR seed for every tile
``merge_cos``           16      merge angle limit, cosine in Q1.15
``merge_dist``          16      merge offset limit, in 1/16 coordinate units
``early_stop_disable``  1       1 runs all sixteen hypotheses of every plane
======================  ======  =========================================

Inside the RTL the set is one vector ``cfg[200:0]``: ``th[i]`` at bits
``8i-1 : 8i-8``, ``dist_thr`` at 135:120, ``seed`` at 167:136, ``merge_cos``
at 183:168, ``merge_dist`` at 199:184 and ``early_stop_disable`` at bit 200.

Reset values: ``th[i] = 16 i``, ``dist_thr = 32`` (2.0), ``seed = 1``,
``merge_cos = 32440`` (0.99), ``merge_dist = 64`` (4.0),
``early_stop_disable = 0``.

The derived inlier limit is ``T = dist_thr << 11`` (a distance in Q.15 units).

Plane search
------------

State kept for the tile: ``U[c]``, the unlabelled points of class ``c``
(initially the class histogram), ``Utot`` their sum, the LFSR, and the plane
count ``P`` (accepted planes, 0 to 5).

For plane ``p = P + 1``, while ``P < 5``:

1. If ``Utot < 3`` the search ends.
2. Hypotheses ``h = 1 .. 16`` run in order. Each has a subset and three
   sampled points, forms a plane, and is scored in a pass over the tile.
3. After each pass the stop rule below decides to accept the best hypothesis
   so far, to run the next one, or to end the search of the tile.
4. An accepted plane is labelled ``p`` in a label pass, ``P`` becomes ``p``,
   and the refit unit takes the plane's moments.

The search also ends when a plane is not accepted after its sixteenth
hypothesis. Every drawn triple counts as a hypothesis, degenerate or not.

Subset schedule
~~~~~~~~~~~~~~~

``sched[1..16] = 16, 24, 32, 48, 64, 96, 128, 192, 256, 384, 512, 768, 1024,
1536, 2048, 2048``.

The subset of hypothesis ``h`` is the classes ``c >= c_h``, where ``c_h`` is
the largest class for which ``sum(U[c] for c >= c_h) >= max(3, sched[h])``,
or 0 if no class reaches it. Its size is ``m_h = sum(U[c] for c >= c_h)``.
``U`` does not change during the hypotheses of one plane, so ``c_h`` and
``m_h`` are fixed when the plane starts.

LFSR and ranks
~~~~~~~~~~~~~~

The sampler LFSR is 32 bits, Galois form, with the taps of
``x^32 + x^22 + x^2 + x + 1``. One step is::

    lsb = s & 1
    s = s >> 1
    if lsb: s = s ^ 0x80200003

It is loaded with the tile's ``seed`` (0 is replaced by 1) when processing of
the tile starts. A draw takes sixteen steps and returns ``u = s >> 16`` of
the new state.

Three distinct ranks below ``m`` (``m >= 3``) are drawn as::

    r0 = (u0 * m) >> 16
    t  = (u1 * (m - 1)) >> 16
    r1 = t + 1 if t >= r0 else t
    t  = (u2 * (m - 2)) >> 16
    lo = min(r0, r1)
    hi = max(r0, r1)
    if t >= lo: t = t + 1
    if t >= hi: t = t + 1
    r2 = t

with ``u0``, ``u1``, ``u2`` from three consecutive draws.

The ranks of hypothesis 1 of a plane are drawn when the plane starts. The
ranks of hypothesis ``h + 1`` (for ``h < 16``) are drawn at the start of the
pass of hypothesis ``h``, whether or not that hypothesis is then used. So a
plane accepted at hypothesis ``h < 16`` has used ``3(h + 1)`` draws, and one
accepted or abandoned at 16 has used 48.

Point selection
~~~~~~~~~~~~~~~

Hypothesis ``h >= 2`` takes its points from the pass of hypothesis ``h - 1``.
A point is eligible when it is unlabelled and its class is at least ``c_h``.
Eligible points are counted in arrival order from 0, and the points whose
count equals ``r0``, ``r1`` and ``r2`` become ``p0``, ``p1`` and ``p2``.

Hypothesis 1 of a plane reads index entries ``r0``, ``r1`` and ``r2`` (quality
order positions) and then the three points they name. If all three are
unlabelled they become ``p0``, ``p1``, ``p2``. Otherwise a capture pass, a
read-only pass over the tile, selects them by the eligibility rule above with
the same three ranks.

Plane from three points
~~~~~~~~~~~~~~~~~~~~~~~

All values are integers. ``>>`` on a signed value truncates toward zero where
noted, and ``tdiv`` is division truncating toward zero::

    u = p1 - p0          (13-bit signed, per component)
    v = p2 - p0
    c = (u.y*v.z - u.z*v.y, u.z*v.x - u.x*v.z, u.x*v.y - u.y*v.x)

The triple is degenerate when ``c = (0, 0, 0)``. A degenerate hypothesis
still takes a pass, in which it scores no inlier.

Normalization::

    M  = max(|c.x|, |c.y|, |c.z|)
    k  = bit length of M                 (1 to 26)
    a_i = sign(c_i) * (|c_i| >> (k - 16))    if k > 16
    a_i = c_i << (16 - k)                     otherwise
    S  = a.x^2 + a.y^2 + a.z^2           (at most 34 bits)
    r  = isqrt(S)                        (floor of the square root, 17 bits)
    n_i = sign(a_i) * ((|a_i| << 15) div r)

The unit normal ``n`` is 17-bit signed Q2.15. Each ``|n_i|`` is at most
32768, which is exactly 1.0, because ``|a_i| <= r``. The offset is::

    d = -(n.x*p0.x + n.y*p0.y + n.z*p0.z)      (30-bit signed, Q.15)

Scoring
~~~~~~~

For each point ``q`` of the tile::

    dist   = n.x*q.x + n.y*q.y + n.z*q.z + d
    inlier = (label == 0) and (-T <= dist <= T) and (hypothesis not degenerate)
    in_sub = class >= c_h

The pass gives ``I(h) = count(inlier)`` and ``Is(h) = count(inlier and
in_sub)``.

Stop rule
~~~~~~~~~

The best hypothesis of the plane is the first ``h`` with the largest ``I(h)``,
and there is none while every ``I(h)`` is 0. With ``b`` the best so far, two
tests apply:

* non-randomness: ``Is(b) >= IMIN[min(15, m_b >> 7)]``
* maximality at ``h``: ``1024 * I(b) >= E[h] * Utot``

``IMIN[0..15] = 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 52,
55``. These are ``3 + ceil(beta n + 1.645 sqrt(beta (1 - beta) n))`` with
``beta = 0.02`` and ``n = 128 (i + 1)``, the upper end of each bucket, so the
test is conservative within a bucket.

``E[1..16] = 1007, 942, 879, 828, 786, 751, 721, 695, 673, 653, 635, 620,
605, 592, 580, 569``. These are ``ceil(1024 (1 - 0.05^(1/h))^(1/3))``: the
inlier fraction above which a better plane is missed with a probability
below 5% after ``h`` hypotheses.

After the pass of hypothesis ``h``:

* if ``early_stop_disable`` is 0, a best exists and both tests hold, ``b`` is
  accepted;
* otherwise, if ``h = 16``, ``b`` is accepted when it exists and passes
  non-randomness, and the search of the tile ends if not;
* otherwise hypothesis ``h + 1`` runs.

Label pass
~~~~~~~~~~

The accepted hypothesis's plane ``(n, d)`` labels every point for which the
scoring rule gives ``inlier``: its label becomes ``p``, ``U[class]`` and
``Utot`` are lowered by one, and the point joins the plane's moments. The
number labelled equals ``I(b)``.

Refit and merge
---------------

Moments about the fixed origin ``(2048, 2048, 2048)``, with
``q' = q - 2048`` (13-bit signed)::

    N          number of points                     12 bits
    Sx Sy Sz   sums of q'                           24-bit signed
    Sxx Sxy Sxz Syy Syz Szz   sums of products      35-bit signed

Covariance, exactly, for ``a, b`` in ``x, y, z``::

    C_ab = N * S_ab - S_a * S_b          (46-bit signed)

Normalization: with ``L`` the bit length of the largest ``|C_ab|``, every
entry is shifted right by ``e = max(0, L - 26)``, truncating toward zero, so
that ``|A_ab| < 2^26``. ``e`` is kept for the flatness figure.

Jacobi solve. ``A`` is the normalized 3x3 matrix, ``V`` starts as the identity
with 1.0 = ``2^24``. Four sweeps run, each over the pairs ``(0,1)``,
``(0,2)``, ``(1,2)`` in this order, with ``r`` the third index. For a pair
``(p, q)``::

    (phi, X) = vectoring(A[q][q] - A[p][p], 2 * A[p][q])
    R     = (X * INVK) >> 16             (arithmetic shift)
    sum   = A[p][p] + A[q][q]
    A[p][p] = (sum - R) >> 1             (arithmetic shift)
    A[q][q] = (sum + R) >> 1
    A[p][q] = A[q][p] = 0
    theta = phi >> 1                     (arithmetic shift)
    (A[p][r], A[q][r]) = rotate(A[p][r], A[q][r], theta)
    A[r][p] = A[p][r]
    A[r][q] = A[q][r]
    for i in 0, 1, 2:
        (V[i][p], V[i][q]) = rotate(V[i][p], V[i][q], theta)

CORDIC with 20 iterations, angles in radians with 1.0 = ``2^22``, and
``ATAN[0..19] = 3294199, 1944679, 1027515, 521583, 261803, 131029, 65531,
32767, 16384, 8192, 4096, 2048, 1024, 512, 256, 128, 64, 32, 16, 8``
(``round(atan(2^-i) 2^22)``). ``INVK = 39797`` (the inverse CORDIC gain in
Q0.16), ``HALF_PI = 6588397``. All shifts below are arithmetic::

    vectoring(x, y):
        z = 0
        if x < 0:
            if y >= 0: (x, y, z) = (y, -x, HALF_PI)
            else:      (x, y, z) = (-y, x, -HALF_PI)
        for i in 0..19:
            if y >= 0: (x, y, z) = (x + (y >> i), y - (x >> i), z + ATAN[i])
            else:      (x, y, z) = (x - (y >> i), y + (x >> i), z - ATAN[i])
        return (z, x)

    rotate(x, y, z):
        for i in 0..19:
            if z >= 0: (x, y, z) = (x - (y >> i), y + (x >> i), z - ATAN[i])
            else:      (x, y, z) = (x + (y >> i), y - (x >> i), z + ATAN[i])
        return ((x * INVK) >> 16, (y * INVK) >> 16)

Every value in the solve fits 34-bit signed arithmetic.

Result. The smallest of ``A[0][0]``, ``A[1][1]``, ``A[2][2]`` (the first on a
tie) gives column ``k``, and::

    n_i  = (V[i][k] + 256) >> 9          (Q2.15)

The sign of ``n`` is chosen so that its component of largest magnitude (the
first on a tie) is positive.

Offset. The plane passes through the centroid of its inliers. With
``T_a = S_a + 2048 N``, the sum of the raw coordinates, the offset is
rounded to the nearest unit of its 15 fraction bits, halves away from zero::

    P = n.x*T_x + n.y*T_y + n.z*T_z            (40-bit signed)
    d = -sign(P) * floor((2|P| + N) / (2N))     (Q.15, 29-bit signed)

Flatness. The figure is the quadratic form ``n^T C n`` of the exact
covariance with the final normal, taken with ``|n|`` as 1.0 and scaled by
``2^-e``. It is formed from a copy of ``C`` with six guard bits, with
arithmetic shifts::

    B_ab      = (C_ab << 6) >> e                 (33-bit signed)
    w_a       = (B_a0*n.x + B_a1*n.y + B_a2*n.z) >> 15    (35-bit signed)
    F         = n.x*w_0 + n.y*w_1 + n.z*w_2      (50-bit signed)
    flat_mant = min(65535, max(0, F >> 21))      (16 bits)
    flat_exp  = e                                (5 bits)

The variance of the inliers about the plane is about
``flat_mant * 2^flat_exp / N^2``. The truncations keep ``flat_mant`` within
1.1 units below and 0.1 unit above the exact form, and the error of the
normal adds less than 1% to the variance about the least-squares plane.

Merge. After plane ``k`` is solved, each surviving plane ``j < k`` is tested in
ascending order, and the first that passes takes ``k``::

    dot   = n_k . n_j                      (Q4.30)
    s     = +1 if dot >= 0 else -1
    pass  = (|dot| >> 15) >= merge_cos
            and |d_k - s * d_j| <= merge_dist << 11

When ``k`` merges into ``j``, ``j``'s moments become the sum of both, ``j`` is
solved again, ``k`` is marked merged and ``remap[k] = j``. Surviving planes
keep their own number, so labels can have gaps. A plane's count is the ``N``
of its moments. The re-solved plane ``j`` is not tested again against the
planes below it.

Output
------

When the search of a tile has ended and the refit unit is idle, the output
takes its own copy of the header, the descriptors of the surviving planes
and the remap. If the output still holds an earlier tile's copy, the core
waits. The stream formats are in the interface specification.

Micro-architecture
------------------

Buffers and ownership
~~~~~~~~~~~~~~~~~~~~~

Buffer A is banks ``u_bank_a0`` to ``u_bank_a3`` and index ``u_index_a``, and
buffer B likewise. Each buffer moves through the states below, and in every
state exactly one unit owns its memories.

==========  ==========  ================================================
state       owner       leaves when
==========  ==========  ================================================
EMPTY       none        ingest accepts the first beat of a tile
FILLING     ingest      1,024 beats arrive (INDEXING), or the tile is
                        discarded (EMPTY)
INDEXING    ingest      the index is written
READY       none        the core starts the tile
PROCESSING  core        the output takes the tile's copy
DRAINING    output      the last label beat is accepted
==========  ==========  ================================================

Tiles use the buffers in turn, A first after reset. A discarded tile leaves
its buffer for the next tile.

Memory access
~~~~~~~~~~~~~

Every SRAM input is driven from a register in ``pse_bank_mux``, which selects
the owner by buffer state. A request presented by a unit in cycle ``t`` is
registered at the end of ``t``, reaches the SRAM in ``t+1``, and its read data
is on the unit's read bus during ``t+2``. Each unit registers the read data
on arrival. A read returns the word before a write in the same cycle, and no
unit reads and writes one word in the same cycle.

Pipeline of a scoring pass
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass issues one read of the four banks per cycle, addresses 0 to 255.
From the address register to the updated inlier count it takes at most ten
cycles: request, SRAM, read register, two multiply stages, sum and compare,
popcount, count update, and a spare stage for the distance from the SRAM
corner. The hypothesis ``(n, d, c_h, degenerate)`` reaches every lane in one
registered broadcast before the pass and is constant during it.

The sampler sees the same read-register stream as the lanes, so it captures
the next hypothesis's points during the pass and forms its plane in the
pass's tail.

The label pass reads one address every four cycles. The lanes compute the
inlier bits with the accepted plane, the label unit writes the four words
back with the labels set, and two points a cycle go to the moment
accumulators.

Lane count
~~~~~~~~~~

``LANES`` is 6, 7 or 8. Lanes ``2b`` and ``2b+1`` take slot 0 and 1 of bank
``b``. With fewer than eight lanes a point buffer between the read register
and the lanes takes eight points a cycle while it has room and gives
``LANES`` a cycle, so the reads pause and the pass takes
``ceil(2048 / LANES)`` cycles.

Clock gates
~~~~~~~~~~~

Each lane, and the refit unit, is clocked through a ``pse_clock_gate``. So
is every group of 16 register bits or more that loads under one condition
(93 gates in all, 53 of them below the refit gate). A register behind such a
gate loads at every edge that reaches it and has no enable of its own. The
unit contracts list each gate with its registers and enable. A gate is
enabled while its unit or group works and while the core reset is asserted,
so that reset reaches every gated flop. In scan shift ``scan_en`` enables
every gate.

Throughput
----------

The limit is ``12000 + 192000 / LANES`` core cycles per tile: 36,000 at eight
lanes and 44,000 at six. The budget at eight lanes, with five planes of
sixteen hypotheses each and a capture pass for every plane:

========================================================  =====  ======  ======
step                                                      count  cycles  total
========================================================  =====  ======  ======
scoring pass (reads, latency, decision, hypothesis load)  80     300     24,000
label and moment pass                                     5      1,040   5,200
first hypothesis of a plane, through the index            5      60      300
capture pass                                              5      260     1,300
solve and merge of the last plane                         1      1,500   1,500
tile start and buffer swap                                1      100     100
total                                                                    32,400
========================================================  =====  ======  ======

Ingest and indexing of the next tile (about 5,200 cycles) and the output of
the previous one (139 beats) run on the other buffer at the same time.

Planned size
------------

The requirements estimate about 50,000 placed cells. The first synthesis of
the full RTL gave 111,221 logic cells at six lanes (standard cells less
buffers and ties, run lanes_01), so the planned size is corrected to about
111,000 logic cells, 2.2 times the estimate. Six lanes is the lane count
that comes nearest to the estimate, and the design is neither padded nor cut
toward it. Hold buffers, the clock trees and repair come on top of this
figure.

The split by unit comes from run size_02, which synthesizes the RTL of commit
``428bf9c`` with the flow's settings but keeps every module, so that each unit
is counted on its own (``tools/unit_cells.py``). It totals 104,850 logic
cells. The flow's own synthesis flattens all modules except the lanes and the
wrappers, which lets constants cross module ports, and its netlist of the
same RTL has 92,058 (the synthesis of run route_13). The estimates are those
of the plan, with the lanes scaled to six.

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 7 57

   * - unit
     - estimate
     - logic cells
     - flops
     - reason for the excess
   * - ingest
     - 3,500
     - 6,611
     - 1,691
     - A configuration copy of 201 bits for each buffer, a two-stage input
       pipeline, three 128-bit words for the read-modify-write of the index,
       and sixteen 12-bit class counts and quality-order positions.
   * - sampler
     - 4,500
     - 12,668
     - 1,218
     - Plane formation has its own 17 x 13 multiplier, square root and three
       radix-4 dividers (7,315 cells), and the capture follows three ranks
       over eight slots a cycle (2,141).
   * - scoring lanes (six)
     - 15,000
     - 21,936
     - 912
     - Each lane (3,655) adds 36 partial-product rows and the offset in a
       carry-save tree whose rows carry the full 31-bit sign extension, and
       tests each end of the window with a 30-bit compare of its own.
   * - point buffer
     - none
     - 2,195
     - 388
     - Not in the estimate. It exists below eight lanes and realigns eight
       points a read to six a cycle.
   * - score and stop
     - 2,500
     - 1,352
     - 172
     - Within the estimate.
   * - label
     - 1,000
     - 1,914
     - 548
     - The eight points of an address (416 bits) are held between read and
       write-back, each slot's label field is set from its inlier bit, and
       two points a cycle are fed to the moments.
   * - refit
     - 11,000
     - 34,647
     - 3,879
     - Moments of two points a cycle take 13,552 cells (fifteen carry-save
       trees and twelve squaring rows into nine running sums), the Jacobi
       solve with two CORDIC datapaths and the A and V matrices 8,751, the
       sequencing with its 35-bit adder, normalization shifters, working
       copy of the moments, guarded copy of the covariance and rows of the
       flatness form 7,175, the multiply-accumulate of the exact covariance
       4,538 and the offset divider 614. The figure also holds the 17 clock
       gates of the plane table.
   * - plane table
     - 3,300
     - 6,644
     - 2,205
     - Five entries of moments (294 bits each) sit in rings that hold, turn
       or take a write, beside five descriptors and sixteen 12-bit
       unlabelled counts that fall by up to two a cycle.
   * - output
     - 2,200
     - 2,734
     - 849
     - The output's own copy of the finished tile, the beat sequence with a
       skid register, and the remap of sixteen labels a beat.
   * - control and bank multiplexer
     - 3,000
     - 9,873
     - 2,082
     - The bank multiplexer (7,836) registers every SRAM input, 1,024 bits
       of bank write data among them, and returns a 512-bit read bus to each
       of three units. The control holds the 512-bit read register of the
       pass and the hypothesis broadcast.
   * - registers and crossing
     - 2,500
     - 3,465
     - 737
     - The shadow set, the held transfer bank and the core's committed copy
       are 201 bits each.
   * - top level
     - none
     - 811
     - 3
     - Glue between the units, the reset synchronizer and the SRAM wrappers.
   * - total
     - 48,500
     - 104,850
     - 14,684
     -

Two causes run through every unit. The estimates count few of the registers
that the plan itself asks for (copies of the configuration set, the output's
own table, registered SRAM inputs), and the 14,684 flops alone are 29% of the
50,000. The library has no flop with an enable or a synchronous reset, so a
register bit with a synchronous reset, or with an enable that no clock gate
takes over, needs a gate or two in front of its flop.

Physical design
---------------

The block is closed flat as one hard macro. Its timing is the flat timing of
the routed layout, so no partition views or budgets between levels exist.

Outline
~~~~~~~

The die is a 1.6:1 rectangle with its northeast corner notched for the front
end. The notch is a third of the width and two fifths of the height. The die
stays a rectangle for every tool, with a hard placement blockage over the
core's notch and a routing obstruction on every layer over the die's, so the
notch holds no cell, wire, strap or pin shape. The core is inset 2.16 um from
the die on every side. Utilization is taken over the L-shaped core as
standard cells, taps and macros over its area, and the floorplan sizes the
die for 52% at the start.

The outline was frozen with the RTL at 52% starting utilization:

=====================================  ===================
figure                                 frozen value
=====================================  ===================
width W                                330.048 um
height H                               206.280 um
notch (width x height)                 109.998 x 82.620 um
notch inner corner                     (220.050, 123.660) um
die area of the bounding box           68,082.3 um2
die area of the L shape                58,994.3 um2
=====================================  ===================

``flow/floorplan.tcl`` computes H from the synthesized areas, and at the
freeze it takes H as the fixed value above, so a later netlist cannot move
the outline.

Memories and pins
~~~~~~~~~~~~~~~~~

Four SRAMs (banks a0, b0, a1, b1) stand in a row under the notch against the
east edge, in R0 with their pins facing west toward the lanes. Six (banks
a2, a3, b2, b3 and both index memories) stand in a row west of the notch
against the north edge, mirrored (MY) so that their pins face east. The
channels between memories are 6 um, with a 1 um halo. The point stream pins
lie on the notch's east-facing inner edge on M4, the descriptor stream,
``core_clk`` and ``core_rst_n`` on the south edge, and the AHB-Lite, scan and
``ahb_clk`` pins on the west edge.

Power grid
~~~~~~~~~~

==========  =========  ==========  =========  ==================================
layer       width      spacing     pitch      role
==========  =========  ==========  =========  ==================================
M1, M2      0.018 um   rails       0.27 um    follow the rows
M5          0.12 um    0.072 um    2.7 um     reach every rail, SRAM M4 pins
M6          0.288 um   0.096 um    5.4 um     straps
M7          0.544 um   0.128 um    21.6 um    straps
M8, M9      1.6 um     0.32 um     21.6 um    straps, block pins on M9
==========  =========  ==========  =========  ==================================

The M5 pitch puts a strap of each net on every rail of a channel between two
memories. The V6 and V8 via arrays are given a cut pitch (0.078 um and
0.114 um), because the default arrays break the cut spacing rules. Signals
route on M2 to M7 and the clock trees on M4 to M7.

Clock trees and scan
~~~~~~~~~~~~~~~~~~~~

Both trees are built from LVT buffers of the approved list (BUFx8, BUFx12
and BUFx16f, with a BUFx24 root), on M5 wires. ``core_clk`` enters on the
south edge and ``ahb_clk`` on the west edge. Sinks are clustered by at most
24 within a diameter of 24 um under BUFx12 leaf buffers. At about 0.25 flops
per um2 a cluster of 24 spans some 11 um, so the count binds in the datapath
and the diameter in the sparse control logic, and every leaf wire stays
short. The flow constraints ask for 45 ps of clock slew at SS, which leaves
room under the 60 ps limit at TT for extraction.

The clock gates and the SRAM clock pins are taken off the clock net before
the tree is built, so the tree builder sees the ungated registers alone.
Each gate then gets a tree of its own: it drives up to 24 registers within a
half perimeter of 36 um itself, or such clusters under BUFx12 leaf buffers
and groups of ten under BUFx16f, and gates below the refit gate join its
tree at their level. A gate is sized to its load (ICGx3, ICGx5 or ICGx8DC,
RVT) and hangs from the register-tree net nearest to it at its own level,
then from the net whose arrival brings its registers nearest the median.
Each SRAM gets a BUFx12 of its own next to its clock pin, fed from the
register-tree net whose arrival brings it about 45 ps ahead of the register
median, so the SRAMs are clocked ahead of the registers that launch into
them and their 50 ps input hold needs few buffers. Leaves that arrive more
than 10 ps from the median are then driven from an earlier or later tree
buffer. This tree is the fourth attempt at the skew and insertion aims
(``runs/clock_tree.rst``). The constraints are read again once the
tree exists, so that the port budgets count from the registers' mean clock
arrival. Setup and hold are repaired at SS and FF together, hold in both
modes (the functional constraints with the scan enable free, then the shift
constraints). The repair sees the minimum input delays 25 ps below the budget,
because a capture register late in the tree loses hold at an input by its
distance from the mean arrival, which moves between the placement estimate
and extraction.

The placement estimate takes every clock wire at M5's resistance, and on
routed wires the gated branches and the ungated trunk part further at FF.
Hold is therefore repaired once more before detailed routing, in both modes
with a 5 ps margin, on the parasitics of the global route (a stage of its
own, ``flow/hold_repair.tcl``): the buffers are placed among locked cells
and routed by the incremental router, so that detailed routing takes them
with every other net and the ECO on the routed block has few to add.

Scan flops replace every flop at the floorplan except the synchronizer and
reset-synchronizer flops. After placement the flops are stitched into eight
chains: the ``core_clk`` flops are cut by height into seven strips of equal
count (chains 0 to 6), and the ``ahb_clk`` flops form chain 7. Within a
chain the flops of one clock branch (the root clock or one clock gate's
output) follow each other, each branch ordered in bands so that it starts
and ends on the west edge, and the branches in order of their mean height,
so that a shift crosses from one branch's tree to another's only once per
branch and strip. SDFHx flops have only QN, so every stage inverts the
shifted data.

Each chain ends in an AND2 with the scan enable and a BUFx2 at its
``scan_out`` port, so that ``scan_out`` is 0 outside shift even where a chain
ends on a flop without reset. The scan enable reaches some 14,200 pins (scan
flops, clock gate test inputs and the output gates). Its tree is built by
region at stitching: the sinks are split at the median of the longer side
until a group holds at most 32, each group gets a BUFx8 (RVT) at its centre,
the buffers are grouped again by twelve under BUFx12, and the top level hangs
from a BUFx16f next to the ``scan_en`` pin. The routed block's slew is then
repaired against extracted wires in the ECO.

Wire demand at the notch's inner corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two memory rows meet at the notch's inner corner, and every lane reads
from both, so the wires of the block converge on the logic just south-west of
that corner. The demand there is estimated from Rent's rule with the cut-net
formula of "Improved Cut Sequences for Partitioning Based Placement" (Yildiz
and Madden, DAC 2001, section 3, Estimation of Cut Sizes and Wire Lengths)
and compared with the wires that the global route puts across the same
boundary. ``flow/wire_demand.tcl`` (``make wire-demand``) computes both from
the routed database. The figures below come from the final database of run
release_1_0.

The region is a square of 60 um side whose north-east corner is the point
where the west face of the memory row south of the notch meets the south face
of the row west of it, at (243.008, 120.096) um. The script finds that point
from the placed memories. The square holds 13,310 of the block's 121,940
cells (taps, fillers and decaps aside) and no memory. Of the 23,112 lane
cells, 6,258 lie in it.

The Rent parameters are fitted to the placed design. For fifteen nested
squares from the same corner, of 5 to 110 um side, the cells C and the nets
with pins both inside and outside T are counted, a memory pin or a port
counting as outside, and log T is fitted to log C by least squares. This
gives k = 3.431 and p = 0.679 (r\ :sup:`2` = 0.986). For comparison, the
average number of pins per cell, which the paper takes as k, is 3.42.

With the region as C1 = 13,310 cells and the rest of the block as
C2 = 108,630 cells (C0 = 121,940), each T = k C\ :sup:`p` and the cut is
(T1 + T2 - T0) / 2:

=====================================================  ================
figure                                                 run release_1_0
=====================================================  ================
T0, T1, T2 from Rent's rule                            9,755, 2,168,
                                                       9,018
cut nets, estimate                                     716
nets with pins on both sides of the boundary (placed)  2,547
global-route crossings of the boundary                 4,307
nets among them                                        3,012
routing tracks across the boundary (M2 to M7)          15,412
share of those tracks in use                           27.9%
=====================================================  ================

A crossing is a global-route guide, on a layer that runs across a boundary
line, that spans the line. Tracks are counted on the layers that run across
each line, from M2 to M7.

======  =========  ======  =====  ===============================================
side    crossings  tracks  use    by layer (crossings / tracks)
======  =========  ======  =====  ===============================================
west    1,928      3,853   50.0%  M2 1,115 / 1,666, M4 598 / 1,250, M6 215 / 937
east    674        3,853   17.5%  M2 50 / 1,666, M4 195 / 1,250, M6 429 / 937
south   771        3,853   20.0%  M3 681 / 1,666, M5 85 / 1,250, M7 5 / 937
north   934        3,853   24.2%  M3 615 / 1,666, M5 277 / 1,250, M7 42 / 937
======  =========  ======  =====  ===============================================

The estimate comes out at 28% of the nets that the placement actually cuts.
The formula takes the rest of the block as a Rent region of its own, but a
block with a small hole has about the terminals of the whole block, so
T2 - T0 is negative (-737) and the cut falls below T1 / 2. The formula
fits a bisection better. For the region and the square of the same
size west of it (12,652 cells), it gives 425 nets, where 967 nets of the
placement join the two. For the square south of it (11,766 cells) it gives
414, where 410 join them. The west line still carries 1,928 crossings, 4.54
times its bisection estimate, because the wires from the west part of the
block to the south memory row and to the point pins pass through the region.

The boundary uses 27.9% of the tracks that cross it, and its busiest side,
the west one, 50.0%, with 67% of its M2 tracks. The detailed route of run
release_1_0 finished with no violation. A change that moves logic toward the
corner, or more lanes, should be judged against the west side's M2 and M4 use
first.
