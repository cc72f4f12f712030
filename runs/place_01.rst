First placement of the full RTL
===============================

The netlist of ``synth_01`` went through the own stages (outline, macros, pins,
power grid and taps, scan flops, placement) with ``make timing``. Timing is at
SS with ideal clocks, the functional SDC, 5% derates and 10% on the SRAMs.

Constraint check
----------------

The first attempt stopped before global placement::

    Warning: There is 1 unconstrained endpoint.
      u_core_reset_sync/sync_meta$_DFF_P_/D
    [ERROR FLW-0002] check_setup found untimed logic

``core_rst_n`` is bounded only by ``set_max_delay``, which sign-off accepts and
``check_setup`` does not count. The flow SDC now gives the reset a clock with a
zero input delay, and the bound still governs the path. The sign-off SDC is
unchanged.

Result
------

The outline came out at 343.9 x 214.9 um with the notch corner at
(229.2, 129.1) um, and the floorplan check passed every item at a starting
utilization of 51.81%. Global placement ended with::

    [INFO GPL-0042] Number of overflowed tiles: 24586 (10.82%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Placed timing in the functional mode::

    worst slack max -64.7
    tns max -4472.4
    worst slack min 12.6

All 151 failing endpoints are in the refit unit. The worst path runs from the
state register ``u_plane_table/u_refit/state[6]`` through a decode with a
fanout of 23 and four placement buffers into the 35-bit accumulation of
``work_square``, 28 cells in one cycle. The select of the accumulation has to
be registered, or the addition split over two cycles. Every other unit meets
900 MHz at placement.

The report also listed 393 pins over the 320 ps slew limit, all on the lane
broadcast nets (``lane_limit[10]`` drives 40 pins across the eight lanes at
754 ps). Setup repair had removed the buffers that electrical repair had put
on these nets. Electrical repair now runs again after setup repair.

The stage took about 55 minutes on 8 threads, most of it in the two
timing-driven iterations of global placement, each of which repairs the whole
design. That is well over the 20 minutes that CI aims at.

==================================  ==========
figure                              place_01
==================================  ==========
WNS at SS, func                     -64.7 ps
TNS at SS, func                     -4,472 ps
failing endpoints                   151
worst hold at SS, ideal clocks      +12.6 ps
overflowed tiles, global placement  10.82%
slew violations                     393
standard cells                      132,809
SLVT share                          29.2%
utilization over the L-shaped core  51.57%
==================================  ==========

Hold at FF, routing and DRC were not run.
