Placement at six lanes
======================

The RTL at commit 888dd48 (``LANES = 6``) was synthesized with the settings of
``synth_02`` and placed with the flow of ``place_02``.

Grid check
----------

The power stage stopped on the new outline::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_436_9_Right_5279/VDD at location (287.388um, 120.150um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The end caps sat in the 6 um channel between two memories of the south row.
With the 1 um halo, the rows there are 4 um long, and the M5 straps stood
5.4 um apart, so on this outline some channel rails met no strap of their net
and floated. The M5 pitch is now 2.7 um, which puts a strap of each net on
every rail of a channel. The earlier outlines had passed by the position of
their channels alone.

Result
------

==================================  ==========  ==========
figure                              place_02    place_03
==================================  ==========  ==========
lanes                               8           6
logic cells after synthesis         107,712     102,859
outline                             333.5 x 208.4  330.0 x 206.3
WNS at SS, func                     +17.2 ps    +3.9 ps
TNS at SS, func                     0           0
worst hold at SS, ideal clocks      +12.5 ps    +12.5 ps
overflowed tiles                    10.78%      10.83%
slew violations                     0           0
standard cells                      113,204     108,215
SLVT share                          15.6%       14.1%
starting utilization (L-shaped)     51.68%      51.78%
placed utilization (L-shaped)       51.77%      51.84%
==================================  ==========  ==========

Setup is met at placement with ideal clocks. The seven worst endpoints are the
tile counter ``u_output.tiles_sent[15:9]``, reached from the port
``dsc_tready`` in the same cycle::

    555.0  555.0 ^ input external delay
    ...
     2    1.3   19.4   30.7  918.0 v _092893_/Y (OR3x1_ASAP7_75t_SL)
    ...
                              3.9   slack (MET)

These have no room for the clock tree or for routing. Registering the ready
handshake before the counter, as the plan asks for every stream port, removes
them. The next group, at 66 ps, is the capture of sampled points in
``u_sampler.u_capture``.

``make check-floorplan`` passed all 24 items, the audit found no off-list
instance, and ``signoff run signoff/pse.toml --early build/flow/place/pse.odb``
gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed. Hold at FF, the shift mode's timing, routing and DRC were not run.
