Swiftlet-PSE interface
======================

This document gives everything that is seen at the ports and registers of
``pse``. Functional results (which planes, which labels) are defined by the
specification and its reference model.

Ports
-----

=================  =====  ===  ============  ===============================
port               width  dir  clock         function
=================  =====  ===  ============  ===============================
``core_clk``       1      in                 core clock, 900 MHz
``core_rst_n``     1      in   async         core reset, active low
``ahb_clk``        1      in                 AHB-Lite fabric clock, 400 MHz
``ahb_rst_n``      1      in   ``ahb_clk``   AHB reset (HRESETn), active low
``pts_tdata``      128    in   ``core_clk``  point stream data
``pts_tvalid``     1      in   ``core_clk``
``pts_tlast``      1      in   ``core_clk``  last beat of a tile
``pts_tready``     1      out  ``core_clk``
``dsc_tdata``      64     out  ``core_clk``  descriptor stream data
``dsc_tvalid``     1      out  ``core_clk``
``dsc_tlast``      1      out  ``core_clk``  last label beat of a tile
``dsc_tuser``      1      out  ``core_clk``  high on header and descriptor beats
``dsc_tready``     1      in   ``core_clk``
``ahb_hsel``       1      in   ``ahb_clk``   AHB-Lite slave select
``ahb_haddr``      12     in   ``ahb_clk``
``ahb_htrans``     2      in   ``ahb_clk``
``ahb_hwrite``     1      in   ``ahb_clk``
``ahb_hsize``      3      in   ``ahb_clk``   ignored
``ahb_hburst``     3      in   ``ahb_clk``   ignored
``ahb_hprot``      4      in   ``ahb_clk``   ignored
``ahb_hwdata``     32     in   ``ahb_clk``
``ahb_hready``     1      in   ``ahb_clk``
``ahb_hrdata``     32     out  ``ahb_clk``
``ahb_hreadyout``  1      out  ``ahb_clk``   always 1
``ahb_hresp``      1      out  ``ahb_clk``   always 0 (OKAY)
``scan_mode``      1      in                 0 in functional mode
``scan_en``        1      in                 scan shift enable
``scan_in``        8      in                 scan chain inputs
``scan_out``       8      out                scan chain outputs
=================  =====  ===  ============  ===============================

The two clocks are asynchronous to each other, and either may run at any
frequency up to its rated one in the table. Every stream output is driven
from a register, and ``ahb_hrdata`` comes from a register.

Point stream
------------

A transfer happens on a rising ``core_clk`` edge with ``pts_tvalid`` and
``pts_tready`` both high. Each beat holds two points, point ``2k`` in bits
63:0 and point ``2k+1`` in bits 127:64 of beat ``k``. Each 64-bit half is:

=======  =========  ===================
bits     field      meaning
=======  =========  ===================
11:0     x          unsigned coordinate
23:12    y          unsigned coordinate
35:24    z          unsigned coordinate
43:36    score      planarity score
63:44    reserved   ignored
=======  =========  ===================

A tile is exactly 1,024 beats with ``pts_tlast`` on beat 1,023 and only
there.

* A tile whose ``pts_tlast`` comes on beat ``j < 1023`` is short. It is
  discarded, and the next beat is beat 0 of a new tile.
* A tile whose beat 1,023 has ``pts_tlast`` low is long. It is discarded, and
  the ingest drops every following beat up to and including the next beat
  with ``pts_tlast`` high. The beat after that is beat 0 of a new tile.

Each discarded tile adds one to ``DROPPED`` and takes a tile sequence
number, so the next header shows the gap. The new value of ``DROPPED`` sets
the ``TILE_LENGTH`` error bit as section ERROR gives. Dropped beats are
accepted (``pts_tready`` high) without effect.

``pts_tready`` is low while no point buffer is free for a new tile (until
two cycles after the last label beat of the older tile is taken), while the
ingest builds the index of the previous tile (about 4,100 cycles), and
while the core is in reset. It is also low in the four cycles after the
last beat of a short tile, and in those of the four cycles after beat 1,023
of a long tile that follow its last dropped beat. It is high otherwise,
including during a tile. Whether it is high does not depend on
``pts_tvalid``.

Descriptor stream
-----------------

A transfer happens on a rising ``core_clk`` edge with ``dsc_tvalid`` and
``dsc_tready`` both high. ``dsc_tvalid``, once high, stays high with stable
``dsc_tdata``, ``dsc_tlast`` and ``dsc_tuser`` until the beat is taken.
Each tile gives, in order:

1. one header beat (``dsc_tuser`` high);
2. two descriptor beats for each surviving plane, in ascending label order
   (``dsc_tuser`` high);
3. 128 label beats (``dsc_tuser`` low), ``dsc_tlast`` high on the last.

With ``dsc_tready`` high, header and descriptor beats leave one a cycle and
label beats one every two cycles.

Header beat:

=======  =============  ==================================================
bits     field          meaning
=======  =============  ==================================================
15:0     sequence       tile sequence number, from 0 after core reset
18:16    planes         surviving planes after merging, 0 to 5
23:19    reserved       0
24       length_error   at least one tile was discarded between the
                        previous tile that was not discarded (or the
                        core reset) and this one, in arrival order
31:25    reserved       0
63:32    reserved       0
=======  =============  ==================================================

Every tile whose first beat the ingest accepts takes the next sequence
number, whether it is processed or discarded.

Descriptor beat 0:

=======  =======  ===========================================
bits     field    meaning
=======  =======  ===========================================
11:0     count    inliers of the plane after merging
28:12    nx       unit normal x, signed Q2.15
45:29    ny       unit normal y, signed Q2.15
62:46    nz       unit normal z, signed Q2.15
63       0
=======  =======  ===========================================

Descriptor beat 1:

=======  ==========  ===============================================
bits     field       meaning
=======  ==========  ===============================================
2:0      label       the label that this plane's points carry, 1 to 5
7:3      flat_exp    flatness exponent
36:8     offset      plane offset ``d``, signed, Q.15 (29 bits)
52:37    flat_mant   flatness mantissa
63:53    0
=======  ==========  ===============================================

A point ``q`` lies on the plane where ``n.q + d = 0``. The plane passes
through the centroid of the points that carry its label, to the rounding of
the 15 fraction bits of ``d``. The variance of those points about the plane
is ``flat_mant * 2^flat_exp / count^2`` squared units, to within 1.1 units
of ``flat_mant`` below and 1% above. For a plane of 100 points or more with
a variance of 0.25 squared units or more, whose points spread evenly over at
most the full coordinate range, ``flat_mant`` is 5 or more and the figure is
within 20% of the variance.

Label beat ``i`` (0 to 127) holds the labels of points ``16i`` to
``16i+15``, point ``16i+j`` in bits ``4j+3 : 4j``. Label 0 means no plane. A
nonzero label names the descriptor whose ``label`` field has that value.
After a merge the labels can have gaps (labels 1 and 3 with two planes, for
example). Codes 6 to 15 are not used.

Back-pressure reaches the point stream: while the output still holds a tile,
the next tile's processing cannot finish, and while both buffers are in use
``pts_tready`` stays low.

AHB-Lite registers
------------------

The slave has zero wait states and always responds OKAY. A transfer is
taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
Every access acts on the whole 32-bit register at ``ahb_haddr[11:2]``,
whatever ``ahb_hsize``. Write data is taken in the data phase. A read returns
the register's value at the end of its address phase, so a read right after
a write to the same register returns the old value. Unmapped addresses, and
the bits of a register outside its fields in the table, read 0 and ignore
writes.

=======  ===========  ======  ============  ====================================
offset   name         access  reset         fields
=======  ===========  ======  ============  ====================================
0x000    ID           RO      0x5053_01nn   [31:16] 0x5053, [15:8] version 1,
                                            [7:0] ``LANES``
0x004    CTRL         RW      0             [0] early_stop_disable
0x008    COMMIT       RW1S    0             [0] BUSY: write 1 to commit
0x00C    STATUS       RO      0             [0] core_active
0x010    ERROR        W1C     0             [0] TILE_LENGTH
0x014    DROPPED      RO      0             [15:0] discarded tiles
0x018    TILES        RO      0             [15:0] tiles sent
0x020    THRESH0      RW      0x4030_2010   th1 [7:0] to th4 [31:24]
0x024    THRESH1      RW      0x8070_6050   th5 to th8
0x028    THRESH2      RW      0xC0B0_A090   th9 to th12
0x02C    THRESH3      RW      0x00F0_E0D0   th13 to th15 in [23:0]
0x030    DIST         RW      0x0000_0020   [15:0] dist_thr
0x034    SEED         RW      0x0000_0001   [31:0] seed
0x038    MERGE        RW      0x0040_7EB8   [15:0] merge_cos, [31:16] merge_dist
=======  ===========  ======  ============  ====================================

Configuration and commit
~~~~~~~~~~~~~~~~~~~~~~~~

CTRL, THRESH0 to THRESH3, DIST, SEED and MERGE are the shadow set. Writing
them does not affect the core. Writing 1 to COMMIT bit 0 sends the whole
shadow set to the core as one update:

* If no commit is in flight, the shadow set is copied into the transfer
  bank in the cycle after the write's data phase, and BUSY reads 1. A
  shadow write whose data phase is that cycle is not part of the set.
* If a commit is in flight, the new one is held pending and starts, with the
  shadow set of that moment, when the one in flight ends. A third commit
  while one is pending merges into the pending one.
* BUSY reads 1 from the cycle after the write until the core has taken the
  last update and the handshake has returned to idle.

The core applies a committed set to the next tile whose first beat is
accepted after the core takes it. A tile already started keeps the set it
started with, for its classing, index, processing and output. A commit
that the core takes in the same cycle as a tile's first beat applies to the
tile after it.

STATUS, DROPPED and TILES
~~~~~~~~~~~~~~~~~~~~~~~~~

These are copied from the core domain through a handshake. A read returns a
value that the core held at most 12 ``ahb_clk`` cycles plus 8 ``core_clk``
cycles earlier (about 16 ``ahb_clk`` cycles at the rated clocks), and never
a mixture of two values. From the start of a core reset until the first
copy after it, a read returns a value that the core held before the reset.
That copy is made at most 4 ``ahb_clk`` cycles plus 5 ``core_clk`` cycles
after ``core_rst_n`` rises. ``TILES`` counts tiles whose last label beat was
taken. ``DROPPED`` and ``TILES`` count modulo 65,536. ``core_active`` is 1
while a buffer is not EMPTY.

ERROR
~~~~~

``TILE_LENGTH`` is set when the AHB copy of ``DROPPED`` changes to a value
other than 0, so a discard that takes ``DROPPED`` to 0 does not set it.
Writing 1 clears it. A set and a clear in the same cycle leave it set. The
AHB copy of ``DROPPED`` is 0 after an AHB reset, so the first copy after it
sets ``TILE_LENGTH`` again when ``DROPPED`` is not 0.

Resets
------

Each reset must be held low for at least 16 ``ahb_clk`` cycles and at least
36 ``core_clk`` cycles (40 ns at the rated clocks). That covers the core
reset synchronizer and one full round trip of either handshake.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` is synchronized on assertion and on release (two stages).
One cycle after the synchronized reset asserts, ``pts_tready`` and
``dsc_tvalid`` are low, and the rest of the core is reset one cycle later,
so no beat is taken or offered by logic in reset. During core reset and for
three ``core_clk`` cycles after ``core_rst_n`` rises the ports stay idle.

The core reset empties both buffers, ends any tile in progress (its beats are
lost, and a tile interrupted mid-stream is not counted as discarded), clears
the output (a beat offered but not taken is withdrawn), sets the sequence
number, DROPPED and TILES to 0, and loads the reset values of the
configuration set. If a commit is in flight when the core reset ends, the
core takes it after the reset and its set applies. After the reset the
ingest expects beat 0 of a tile, so the rest of an interrupted tile arrives
as a short or long tile and is discarded by the rules above.

AHB reset alone
~~~~~~~~~~~~~~~

``ahb_rst_n`` is released synchronously to ``ahb_clk``. While it is low the
slave responds OKAY with ``ahb_hreadyout`` high and takes no write. It resets
the shadow set, COMMIT, ERROR and the AHB side of both handshakes. It does
not change the core's configuration: a commit whose transfer the core has
taken stays applied, and one that the core has not taken when the reset
asserts is either taken whole or not at all. A write or read in the first
cycle after ``ahb_rst_n`` rises is served.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both domains return to their reset state, in any order of assertion and
release, provided that each reset is held for the minimum length.

Scan
----

``scan_mode`` is 0 in functional mode. In scan shift (``scan_mode`` and
``scan_en`` high) the reset synchronizers are held released, the SRAM
enables are held low and every clock gate is enabled. Chains 0 to 6 hold the
``core_clk`` flops and chain 7 the ``ahb_clk`` flops. Each ``scan_out`` bit
is the last flop of its chain gated by ``scan_en``, so it is 0 whenever
``scan_en`` is low. In the RTL, before the chains are stitched, ``scan_out``
is 0.
