Swiftlet-PSE unit interfaces
============================

This document gives the signals between the units of ``pse`` and their
timing. Every unit is clocked by ``core_clk`` unless stated, and uses
``reset`` (the synchronized core reset, active high) as a synchronous reset.
A pulse is high for exactly one cycle. Multi-field buses pack item ``i`` at
bits ``W i + W - 1 : W i``.

Memory timing
-------------

A unit presents ``ce``, ``we``, ``addr`` and ``wdata`` in cycle ``t``.
``pse_bank_mux`` registers them at the end of ``t`` and the SRAM acts at the
end of ``t+1``. Read data is on the unit's ``rdata`` bus during ``t+2`` and
must be registered then. ``rdata`` is undefined in any other cycle. A unit
issues requests only while the memory's buffer is in a state that the unit
owns (specification, Buffers and ownership).

Banks are always grouped by buffer: bus bits ``128 b + 127 : 128 b`` are bank
``b`` (0 to 3) of the buffer that the unit owns.

The SRAM ignores ``addr`` and ``wdata`` while its ``ce`` is low, so
``pse_bank_mux`` loads a memory's write data only for a write and a buffer's
addresses only for an access to one of its five memories. Between accesses
these registers hold their last value. Each group is clocked through its own
gate, with the group's next ``ce`` and ``we`` as the enable.

==================================  ===================================  ====  ===============================
gate                                registers                            bits  enable
==================================  ===================================  ====  ===============================
g_buffer[i].g_bank[b].u_write_gate  ``write_data``, write data of bank   128   next ``ce & we`` of the bank
                                    ``b`` of buffer ``i``
g_buffer[i].u_address_gate          ``bank_address``, ``index_address``  40    any next ``ce`` of buffer ``i``
g_buffer[i].u_index_write_gate      ``index_data``, write data of index  128   next ``ce & we`` of the index
                                    ``i``
==================================  ===================================  ====  ===============================

There are eight write gates, two address gates and two index write gates.
The chip selects and write enables themselves load in every cycle and stay
on ``core_clk``.

``pse_sram``
------------

=========  ===  ===============================================
port       dir  function
=========  ===  ===============================================
clk        in   core clock
scan_mode  in   forces ``ce`` low in scan
ce         in   access enable
we         in   write (with ``ce``)
addr       in   word address, 8 bits
wdata      in   write data, 128 bits, the whole word is written
rdata      out  read data, 128 bits
=========  ===  ===============================================

It contains one ``fakeram_256x128`` named ``u_ram``.

``pse_reset_sync``, ``pse_sync``, ``pse_clock_gate``
----------------------------------------------------

``pse_reset_sync`` (``clk``, ``rst_in_n``, ``scan_mode``, ``rst_early_n``,
``rst_n``) has three flops with no asynchronous reset. The first two form a
synchronizer of ``rst_in_n``, the third delays it by one cycle.
``rst_early_n`` is the second stage and ``rst_n`` the third, each forced
high by ``scan_mode``.

``pse_sync`` (``clk``, ``reset``, ``d``, ``q``) is a two-flop synchronizer with a
``WIDTH`` parameter, reset to 0.

``pse_clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gclk``) contains one
``ICGx1_ASAP7_75t_R`` named ``u_icg``. The clock tree stage sizes it to its
load.

Register groups of 16 bits or more that load under one condition are
clocked through a gate of their own inside their unit. The gate takes the
unit's ``clk`` and ``scan_en``. Its enable is the group's load condition or
the core reset, so a gated register loads or resets at every edge that
reaches it and has no enable of its own, and every gate is open while the
core reset is asserted. A register without a reset loads its input during
reset and is not read before its next load. Where a group keeps a narrower
condition inside (marked (*) in the tables), the bits outside it hold through
that condition. Smaller groups keep their enable on the unit's clock. The
tables below give each gate's enable without the reset term.

``pse_ingest``
--------------

=================  ===  ==========================================================
port               dir  function
=================  ===  ==========================================================
scan_en            in   test enable of the register clock gates
port_reset         in   early reset for ``pts_tready`` (one cycle before ``reset``)
pts_*              -    point stream
cfg_core           in   committed configuration set
buf_empty[1:0]     in   buffer A (bit 0) and B (bit 1) are EMPTY
fill_start         out  pulse, first beat of a tile accepted into ``fill_buf``
fill_abort         out  pulse, the tile in ``fill_buf`` is discarded
fill_done          out  pulse, 1,024 beats of the tile are written
index_done         out  pulse, the index of ``fill_buf`` is written
fill_buf           out  buffer of the current fill, 0 A, 1 B
cfg_buf_a, _b      out  configuration copy of each buffer, taken at ``fill_start``
seq_buf_a, _b      out  sequence number of the tile in each buffer
err_buf_a, _b      out  a tile was discarded before this one (header bit 24)
hist[191:0]        out  class histogram of the last indexed tile, class ``c`` at
                        ``12 c``, stable from ``index_done`` to the next
                        ``fill_start``
dropped[15:0]      out  discarded tiles since reset
bank_*             -    the four banks of the buffer in FILLING or INDEXING
index_*            -    the index memory of that buffer
=================  ===  ==========================================================

Buffers are filled in turn, A first. The ingest waits for ``fill_buf``'s
buffer to be EMPTY before it accepts a first beat, so ``pts_tready`` is low
then. ``fill_buf`` moves to the other buffer after ``index_done``, not after
``fill_abort``. At most one buffer is FILLING or INDEXING at a time.

The ingest has nine register clock gates.

=================  ===========================================  ====  =========================
gate               registers                                    bits  enable
=================  ===========================================  ====  =========================
u_capture_a_gate   ``cfg_buf_a``, ``seq_buf_a``, ``err_buf_a``  218   ``capture_a``
u_capture_b_gate   ``cfg_buf_b``, ``seq_buf_b``, ``err_buf_b``  218   ``capture_b``
u_hist_gate        ``hist``                                     192   ``req_we``
u_position_gate    ``next_pos`` (*)                             192   ``base_write | e1_valid``
u_last_gate        ``last_addr``, ``last_word``                 136   ``s3_valid``
u_write_data_gate  ``req_wdata``                                96    ``fill_write``
u_class_gate       ``class_word``                               32    ``read_wait2``
u_sequence_gate    ``seq_count``                                16    ``reset | fill_start``
u_dropped_gate     ``dropped``                                  16    ``reset | fill_abort``
=================  ===========================================  ====  =========================

``capture_a`` and ``capture_b`` are registered, high in every cycle in which
a first beat into that buffer can be taken, so the enable of the
configuration copies does not depend on ``pts_tvalid``. ``req_wdata`` has 128
bits, of which 96 are not constant. Each of the 16 position counters
(``next_pos``, 12 bits each) loads under its own class match, which stays
inside the group as an enable (*). The input, compare and index pipelines
load in every cycle and have no gate.

``pse_output``
--------------

=================  ===  ==========================================================
port               dir  function
=================  ===  ==========================================================
port_reset         in   early reset for ``dsc_tvalid``
dsc_*              -    descriptor stream
take               in   pulse, the core hands over a finished tile
busy               out  1 from ``take`` until the last label beat is taken
hdr_seq, hdr_err   in   header fields, valid with ``take``
tbl_*              in   plane table, valid with ``take``
drain_done         out  pulse, the last label beat of the tile was taken
tiles_sent[15:0]   out  tiles whose last label beat was taken since reset, counted a cycle after ``drain_done``
bank_ce            out  read of all four banks of the DRAINING buffer
bank_addr          out  word address
bank_rdata         in   read data
=================  ===  ==========================================================

``take`` is given only while ``busy`` is 0. At ``take`` the output copies the
header fields and the table (``tbl_valid``, counts, normals, offsets,
flatness, remap), then sends the header, two beats per plane whose
``tbl_valid`` bit is set in ascending label order, and 128 label beats read
from the banks. A raw label ``l`` (1 to 5) leaves as ``tbl_remap`` entry
``l - 1``, and 0 leaves as 0.

Table fields, for label ``l = i + 1`` with ``i`` from 0 to 4: ``tbl_valid[i]``
surviving plane, ``tbl_count`` 12 bits, ``tbl_normal`` 51 bits ``{nz, ny,
nx}``, ``tbl_offset`` 30 bits signed (the descriptor carries bits 28:0),
``tbl_flat_mant`` 16 bits, ``tbl_flat_exp`` 5 bits, ``tbl_remap`` 3 bits.

The output has four register clock gates.

============  ==============================================  ====  ============================
gate          registers                                       bits  enable
============  ==============================================  ====  ============================
u_copy_gate   ``copy_seq``, ``copy_err``, ``copy_valid``,     602   ``take``
              ``copy_beat0``, ``copy_beat1``, ``copy_remap``
u_word_gate   ``label_word``, ``label_odd``, ``label_last``   34    ``read_wait2``
u_even_gate   ``label_even``                                  32    ``label_valid & ~label_odd``
u_count_gate  ``tiles_sent``                                  16    ``reset | drain_done``
============  ==============================================  ====  ============================

The output register (``dsc_tdata``) and the skid register keep their
enables on ``core_clk``. They load in every cycle in which ``dsc_tready`` is
high, so a gate would rarely stop their clock.

``pse_plane_table``
-------------------

The plane table holds the tile's per-class unlabelled counts and five plane
entries, and contains the refit unit (``pse_refit`` with ``pse_moments`` and
``pse_jacobi``) behind its clock gate ``u_refit_gate``, enabled while the
refit unit has work and while ``reset`` is high, and by ``scan_en``.

=======================  ===  =====================================================
port                     dir  function
=======================  ===  =====================================================
scan_en                  in   test enable of the clock gates
tile_start               in   pulse, a new tile: entries cleared, remap identity,
                              ``unlabelled`` loaded from ``hist``
hist[191:0]              in   valid with ``tile_start``
merge_cos, merge_dist    in   from the tile's configuration, stable during the tile
unlabelled[191:0]        out  ``U[c]`` at ``12 c``
unlabelled_total[11:0]   out  ``Utot``
dec_valid[1:0]           in   lower ``U`` of ``dec_class`` item 0 and/or 1 by one
dec_class[7:0]           in   two 4-bit classes
mom_start                in   pulse, the label pass of plane ``mom_plane`` starts
mom_plane[2:0]           in   1 to 5, valid with ``mom_start``
mom_valid[1:0]           in   points of ``mom_point`` to add to the moments
mom_point[71:0]          in   two points, each ``{z, y, x}`` of 12 bits
mom_end                  in   pulse, after the last ``mom_valid`` of the pass
refit_busy               out  moments, solves or merges still in progress
tbl_*                    out  the surviving planes' fields and the remap
=======================  ===  =====================================================

``unlabelled`` changes only through ``dec_valid`` and ``tile_start``.
``refit_busy`` rises in the cycle after ``mom_start`` and stays high until
every solve and merge queued by the label passes is done. The core hands a
tile to the output only when ``refit_busy`` is 0. A new label pass can start
while an earlier plane's solve runs, and the solves are done in plane order.

The counts (``unlabelled`` and ``unlabelled_total``, 204 bits) are clocked
through ``u_count_gate`` on ``clk``, enabled by ``reset | tile_start |
dec_valid[0] | dec_valid[1]``. In any other cycle they would load their own
value.

The plane entries and the register groups of the refit unit are gated a
second time below ``u_refit_gate``. These gates take ``refit_clk`` as their
clock, and the refit unit passes ``scan_en`` down to each of its sub-units.
The plane entries have three gates each, for ``i`` from 0 to 4.

========================  ======================================  ====  ====================================
gate                      registers                               bits  enable
========================  ======================================  ====  ====================================
g_entry[i].u_square_gate  ``square_ring``                         210   ``ring_rotate[i]``
g_entry[i].u_sum_gate     ``sum_ring``, ``count`` (*)             84    ``ring_rotate[i] & (ring_step < 3)``
g_entry[i].u_desc_gate    ``normal``, ``offset``, ``flat_mant``,  102   ``desc_write[i]``
                          ``flat_exp``
========================  ======================================  ====  ====================================

The refit unit has 38 gates, two of them in each of the two CORDIC
datapaths of ``pse_jacobi`` (``u_dp0`` 34 bits and ``u_dp1`` 27 bits wide).
``work_load`` is ``(state == S_LOAD) | (state == S_MERGE_ADD)`` in steps 2 to
7, and field 0 of the working copy holds the count and fields 0 to 2 the
first moments.

=================  =========================  =====================================  ==========  ============================================
unit               gate                       registers                              bits        enable
=================  =========================  =====================================  ==========  ============================================
pse_refit          g_work[f].u_work_gate      field ``f`` of the working copy        71, 59, 35  ``work_load & (load_field == f)``
pse_refit          g_guard[i].u_guard_gate    entry ``i`` of the guarded copy ``B``  33          ``norm_valid & (cov_written == i)``
pse_refit          u_result_gate              ``column``, ``normal``, ``best``,      90          ``(state == S_RESULT) & phase``
                                              ``lead``, ``magnitude``, ``flip`` (*)
pse_refit          g_weight[a].u_weight_gate  row ``a`` of the flatness form         35          ``weight_result & (weight_count == a)``
pse_refit          u_flat_gate                ``flat_mant``                          16          ``own_result & (mac_tag == TAG_FLAT)``
pse_refit          u_compare_gate             ``dot_magnitude``, ``dot_positive``,   52          ``(state == S_COMPARE) & phase``
                                              ``cos_pass``, ``offset_gap`` (*)
pse_refit          u_exponent_gate            ``high_bits``, ``exponent`` (*)        25          ``~(reset | clear) &``
                                                                                                 ``(diagonal_result | solve_start)``
pse_moments        u_select_gate              ``term_a`` to ``term_d``,              143         ``selecting``
                                              ``term_cross``
pse_moments        u_select_sum_gate          ``term_sum``, ``term_sum_carry``       48          ``selecting & ~select_cross``
pse_moments        u_out_gate                 ``out_square``, ``out_sum``,           71          ``adding``
                                              ``out_count``
pse_moments        u_total_gate               ``square_total`` (*)                   105         ``adding & ~term_cross``
pse_mac            u_accumulate_gate          ``acc_sum``, ``acc_carry``             100         ``valid_m1``
pse_mac            u_result_gate              ``out_value``                          50          ``valid_m2 & last_m2``
pse_offset_divide  u_divide_gate              ``dividend``, ``remainder``,           52          ``start | running``
                                              ``negative`` (*)
pse_offset_divide  u_result_gate              ``offset``                             30          ``finish``
pse_jacobi         u_matrix_gate              ``a00`` to ``a12`` (*)                 204         ``(a_write & ~busy) | vector_load |``
                                                                                                 ``(alu_op == 1) | (alu_op == 2) |``
                                                                                                 ``(result_valid & (mac_out_tag < 2))``
pse_jacobi         u_vector_gate              ``v`` (*)                              243         ``(start & ~busy) | (result_valid &``
                                                                                                 ``(mac_out_tag >= 2) & (mac_out_tag <= 7))``
pse_jacobi         u_prepare_gate             ``diff``, ``diff_negated``,            103         ``alu_op`` 4, 5 or 6
                                              ``diag_sum`` (*)
pse_jacobi         u_radius_gate              ``big_r``                              34          ``result_valid & (mac_out_tag == 8)``
pse_jacobi         u_low_gate                 ``low_hold``                           17          ``rotate_load``
pse_jacobi         u_angle_gate               ``angle``                              25          ``vector_load | rotate_load | angle_step``
pse_jacobi         u_table_gate               ``shift_amount``, ``atan``             30          ``vector_load | rotate_load |``
                                                                                                 ``(dp0_enable & count_odd)``
pse_cordic         u_add_gate                 ``add_x``, ``add_y``, ``operand_x``,   138, 110    ``load_add | enable``
                                              ``operand_y``, ``invert_x``,
                                              ``invert_y``
pse_cordic         u_shift_gate               ``shift_x``, ``shift_y``               68, 54      ``load_shift | enable``
=================  =========================  =====================================  ==========  ============================================

In the groups marked (*) some registers load under a narrower condition,
which stays inside the group as an enable. The other registers of the refit
unit load in every cycle of ``refit_clk`` and have no gate of their own (the
moment accumulators and their input registers, the multiplier's operand and
product registers, the adder operands, and the ring commands and ring head).
``solve_start`` is the last step of a load or merge, where a solve begins.

``pse_sampler``
---------------

=========================  ===  ===================================================
port                       dir  function
=========================  ===  ===================================================
tile_start, seed           in   pulse, load the LFSR with ``seed`` (0 becomes 1)
plane_start                in   pulse, start hypothesis 1 of a new plane; aborts
                                any hypothesis being formed
unlabelled[191:0]          in   stable from ``plane_start`` through the plane
mem_req                    out  the sampler needs the core's memory port
mem_grant                  in   the core gives it; requests only while high
index_ce, index_addr       out  index reads
index_rdata                in
bank_ce[3:0], bank_addr    out  bank reads (one address for the enabled banks)
bank_rdata                 in
capture_req                out  hypothesis 1 needs a capture pass
pass_start                 in   pulse, a scoring or capture pass begins
stream_ready               out  the sampler can follow the pass's stream
strm_valid, strm_last      in   read-register stream, ``strm_last`` on address 255
strm_points[511:0]         in   slot ``j`` (point ``8a + j``) at ``64 j``
hyp_valid                  out  a hypothesis is ready
hyp_take                   in   pulse, the core takes it (``hyp_valid`` falls)
hyp_normal[50:0]           out  ``{nz, ny, nx}``, Q2.15
hyp_offset[29:0]           out  ``d``
hyp_cmin[3:0]              out  ``c_h``
hyp_m[11:0]                out  ``m_h``
hyp_degenerate             out  the triple was degenerate
hyp_index[4:0]             out  ``h``, 1 to 16
=========================  ===  ===================================================

Sequence for one plane:

1. ``plane_start``. The sampler computes the subsets, draws the ranks of
   hypothesis 1, raises ``mem_req`` and, with ``mem_grant``, reads the three
   index entries and the three points. If all three are unlabelled it forms
   the plane and raises ``hyp_valid``. Otherwise it raises ``capture_req``.
2. For a capture, the core pulses ``pass_start``, waits for
   ``stream_ready`` and runs a read-only pass. ``capture_req`` falls at
   ``pass_start``. After ``strm_last`` the sampler forms the plane.
3. The core takes hypothesis ``h`` with ``hyp_take`` and pulses
   ``pass_start`` for its scoring pass. If ``h < 16`` the sampler draws the
   ranks of ``h + 1`` and raises ``stream_ready``, follows the stream, and
   after ``strm_last`` forms hypothesis ``h + 1``. If ``h = 16`` it raises
   ``stream_ready`` at once and forms nothing.
4. The core ends the plane at any point with ``plane_start`` for the next
   plane or ``tile_start`` for the next tile.

The stream carries every pass (scoring, capture and label), but the sampler
follows it only from a ``pass_start`` to the next ``strm_last``.

Scoring datapath
----------------

``pse_lane`` is instantiated ``LANES`` times in ``pse``, each clocked by its
own ``pse_clock_gate`` (``u_lane_gate``), and computes the scoring rule for
one point a cycle with a fixed latency ``LANE_LATENCY`` (a localparam of
``pse_lane``, at most 4).

================  ===  ================================================
port              dir  function
================  ===  ================================================
clk               in   gated core clock
reset             in
hyp_normal[50:0]  in   ``{nz, ny, nx}``, stable during a pass
hyp_offset[29:0]  in   ``d``
hyp_limit[26:0]   in   ``T = dist_thr << 11``
hyp_cmin[3:0]     in   ``c_h``
hyp_degenerate    in   no point is an inlier
in_valid          in   a point enters
in_point[63:0]    in   a point bank slot
out_valid         out  ``in_valid`` delayed by ``LANE_LATENCY``
out_inlier        out  the scoring rule's ``inlier``
out_in_sub        out  class at least ``hyp_cmin``
================  ===  ================================================

``pse_point_buffer`` (parameter ``LANES``) takes eight points a cycle from the
read register (``in_valid``, ``in_points[511:0]``, ``in_ready`` out) and gives
``LANES`` a cycle (``out_valid[LANES-1:0]``, ``out_points[64 LANES - 1:0]``)
in point order. ``in_ready`` low makes the pass engine pause its reads. With
eight lanes it is a wire and ``in_ready`` is 1. ``clear`` empties it.

``pse_score`` (parameter ``LANES``): ``clear`` (pulse, start of a pass),
``lane_valid``, ``lane_inlier``, ``lane_in_sub`` (``LANES`` bits each), and the
running counts ``inliers[11:0]`` and ``inliers_sub[11:0]``, final two cycles
after the last lane result.

``pse_stop`` keeps the best hypothesis of the plane and applies the stop rule.

=========================  ===  =============================================
port                       dir  function
=========================  ===  =============================================
plane_start                in   pulse, clears the best hypothesis
early_stop_disable         in   from the tile's configuration
unlabelled_total[11:0]     in   ``Utot``, fixed during the plane
result_valid               in   pulse, the pass of ``result_index`` is counted
result_index[4:0]          in   ``h``
inliers, inliers_sub       in   ``I(h)``, ``Is(h)``
result_m[11:0]             in   ``m_h``
result_normal[50:0]        in   the scored hypothesis's plane
result_offset[29:0]        in
decision_valid             out  pulse, a few cycles after ``result_valid``
decision[1:0]              out  0 next hypothesis, 1 accept, 2 end the tile
best_normal, best_offset   out  the accepted plane, valid with accept
best_inliers[11:0]         out  ``I(b)``
=========================  ===  =============================================

Timing of the scoring datapath:

* ``pse_lane`` has ``LANE_LATENCY`` 3. It reads ``hyp_cmin`` in the cycle a
  point enters, ``hyp_normal`` and ``hyp_offset`` one cycle later, and
  ``hyp_limit`` and ``hyp_degenerate`` two cycles later.
* ``pse_point_buffer`` accepts at most one read for each cycle in which
  ``in_ready`` is high, and the delay from that cycle to ``in_valid`` must be
  constant. ``clear`` comes only when no read is in flight. At six lanes
  ``in_ready`` is high three cycles in four, at seven lanes seven in eight.
* ``pse_score`` counts are final two cycles after the last lane result.
* ``pse_stop`` samples its inputs in the ``result_valid`` cycle, uses
  ``unlabelled_total`` one cycle later, and raises ``decision_valid`` three
  cycles after ``result_valid``. ``best_*`` hold until the next
  ``plane_start`` or a better result.

Register clock gates of the scoring datapath:

================  ===========  ================================  ====  =========================
unit              gate         registers                         bits  enable
================  ===========  ================================  ====  =========================
pse_point_buffer  u_held_gate  ``held``                          384   ``in_valid``
pse_stop          u_best_gate  ``best_normal``, ``best_offset``  81    ``result_valid & better``
================  ===========  ================================  ====  =========================

``held`` has 64 ``LANES`` bits, 384 at six lanes, and the point buffer has
no register and no gate at eight lanes. The enable of ``u_best_gate``
contains the 12-bit comparison of ``inliers`` with ``best_inliers``.
``best_inliers`` and ``best_non_random`` (13 bits) keep their enable on
``core_clk``. ``pse_score`` and the maximality pipeline of ``pse_stop`` load
in every cycle and have no gate.

Core control
------------

``pse_control`` holds the buffer states, the tile, plane and hypothesis
sequence, the pass engine with the read register, the hypothesis broadcast
and the core's memory port. ``pse_bank_mux`` registers every SRAM input and
returns read data to the unit that issued the read two cycles earlier, so a
change of owner with a read in flight is safe. ``pse_label`` runs the label
pass and feeds the lanes itself, two groups of points for each address, so
it does not use the point buffer. The following timing holds between the
units:

* The ingest's buffer is routed to it while still EMPTY, so the ingest may
  write in the cycle of ``fill_start``.
* ``hyp_take`` and ``pass_start`` come in the same cycle, and the control
  ignores ``stream_ready`` in that cycle.
* The sampler drops ``hyp_valid`` and ``capture_req`` at ``plane_start``.
  ``mem_grant`` follows ``mem_req`` by one cycle and stays high while
  ``mem_req`` is high.
* ``unlabelled`` and ``unlabelled_total`` settle within three cycles of
  ``tile_start`` or of the last ``dec_valid``.
* The point buffer sees ``in_ready`` in the cycle a read is issued, and
  ``in_valid`` follows exactly three cycles later.

Register clock gates of the control and the label unit:

===========  ================  ============================================  ====  ==========================
unit         gate              registers                                     bits  enable
===========  ================  ============================================  ====  ==========================
pse_control  u_stream_gate     ``strm_points``, ``strm_kind``, ``strm_end``  515   ``read_valid[1]``
pse_control  u_broadcast_gate  ``lane_normal``, ``lane_offset``,             86    ``hyp_take | label_start``
                               ``lane_cmin``, ``lane_degenerate``
pse_control  u_result_gate     ``result_index``, ``result_m``                17    ``hyp_take``
pse_control  u_limit_gate      ``lane_limit``                                16    ``tile_start``
pse_label    u_hold_gate       ``hold``                                      416   ``hold_move``
===========  ================  ============================================  ====  ==========================

``u_limit_gate`` clocks 16 flops, because synthesis removes the low 11 bits
of ``lane_limit``, which are always 0. The broadcast registers take the
hypothesis when ``hyp_take`` is high and the accepted plane otherwise. The
label unit's moment and class outputs (``mom_point``, ``dec_class``) load in
every cycle and have no gate.
