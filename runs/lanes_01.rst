Lane count from the first synthesis
===================================

The RTL at commit 53bde6f was synthesized at six, seven and eight lanes with
the project's ORFS settings (slow corner, approved list, ``ASAP7_USE_VT = LVT
RVT SLVT``, empty adder map, ``-noabc``, hierarchy kept), changing only
``LANES`` through ``VERILOG_TOP_PARAMS``. Logic cells are all mapped standard
cells less buffers, hold buffers and ties, counted over the hierarchy from
Yosys's ``synth_stat.txt``.

=====  ===========  ==================  ===========
lanes  all cells    buffers and ties    logic cells
=====  ===========  ==================  ===========
6      120,242      9,011               111,221
7      126,254      9,480               116,764
8      135,420      12,520              122,890
=====  ===========  ==================  ===========

The eight-lane row is the flow's own synthesis of an RTL about an hour older
(the refit unit has changed since), so it is an estimate. Every lane count is
more than twice the planned 50,000, and six lanes comes nearest, so ``LANES``
is 6. The seven-lane build carries a point buffer that realigns the stream by
one point every read, which is why seven lanes costs nearly as much as eight.

At six lanes the tile limit is 12,000 + 192,000 / 6 = 44,000 cycles. The
workload run of the testbench on the six-lane RTL printed::

    FIGURE lanes 6
    FIGURE tile_cycles 38740
    BENCH PASS

against 31,934 cycles at eight lanes (limit 36,000).

The size is an open item. The refit unit (moments for two points a cycle,
the multiply-accumulate for the exact covariance, four CORDIC rotations in
parallel and the centroid division) is about four times its estimate, and
every other unit is over its estimate too. The synthesized netlist stays
within sign-off's ceiling of 1.5 times the locked 100,000 cells.
