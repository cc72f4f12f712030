ECO on the routed database
==========================

The frozen RTL (``de1d341``) was taken through the database of run route_01
and the ECO stage of commit ``4b04c1b``, then filled, streamed and signed off
again with ``make signoff`` at 12 jobs.

ECO
---

The stage gated each ``scan_out`` with the scan enable, moved ten clock
leaf buffers onto their registers, inserted 35 slew buffers and 156 hold
buffers with placement-estimated wires, and removed every signal wire. The
incremental detailed route of the first attempt had stopped on a pin
without an access point::

    [ERROR DRT-1231] Pin u_plane_table.square_ring\[22\]\[19\]$_DFFE_PP_/SE does not have access point

so the block was routed again from its guides. The incremental global route
before it runs with ``-allow_congestion`` and printed no overflow figure.
Detailed routing took 45 minutes at 10 threads,
41.8 GB at the peak, zero violations.

Sign-off
--------

``make signoff`` gave ``SIGNOFF FAIL pse (not signed off): 23 passed;
failed: structure, slack, electrical; open: rtl, clocks``. The structure
check failed only on a pending row that no longer had a failure under it
(the ports are now listed), and the row is removed.

======================================  ==============  ==============
figure                                  route_01        route_02
======================================  ==============  ==============
setup slack at SS / TT / FF             +14.8 / +224.2  -1.7 / +209.7
                                        / +285.7 ps     / +271.4 ps
hold slack at SS / TT / FF              -5.4 / -0.5 /   -4.4 / +0.2 /
                                        +0.0 ps         -1.5 ps
data slew pins over 320 ps at SS        59              19
clock pins over 60 ps at TT             92 (121.0 ps)   51 (79.6 ps)
scan-out port buffers                   pass            fail (8 ports)
four-state simulation, final netlist    fail            pass
scan shift, eight chains                pass            pass
placed standard cells                   117,353         121,056
SLVT share                              12.6%           12.2%
utilization, L-shaped core              53.43%          53.91%
static drop VDD / VSS                   1.409 / 1.505%  1.409 / 1.506%
DRC, LVS, routing                       clean           clean
power at TT, workload                   86.7 mW         86.8 mW
======================================  ==============  ==============

The ECO cleared the unknown ``scan_out`` bits and most of the slew misses,
but it judged hold and slew on placement-estimated wires, and the full
re-route moved the worst setup path by 16.5 ps. The hold miss on
``pts_tdata[37]`` stays (-4.4 ps at SS), the scan enable nets keep 19 pins
over the limit, and lane 3 has one scan shift path 1.5 ps short at FF. The
AND gates that now drive ``scan_out`` meet the ports with no buffer, which
sign-off's ``port_buffers`` item rejects. The next ECO round reads
sign-off's own SPEF for each corner (``read_spef -corner``), puts a buffer
after each scan-out gate, and repairs hold and slew against those
parasitics.

``make clocks`` reads global-route estimates of the final database, not an
extracted SPEF, and gave the same core_clk figures as in route_01 (327.5 to
470.4 ps at SS, skew 143.0 ps; 200.2 to 301.4 ps at FF, skew 101.2 ps), so
the ten moved leaves do not show in it. The worst paths are in
``route_02_paths.txt``.
