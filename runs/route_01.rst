First full pass to GDS
======================

The RTL at commit ``de1d341`` (tile counter on ``drain_done``) was
synthesized, placed, stitched, given clock trees, routed and filled with the
stages of commit ``f7b4947`` and the routing, ECO and finishing stages that
followed it. Threads were 8 for every stage and 10 for detailed routing.

Placement
---------

Placement took 19 minutes. With the ready handshake off the tile counter the
functional timing at SS, ideal clocks, went from +3.9 ps (place_03) to
+73.9 ps. The flow's own constraints leave ``scan_en`` free with a full core
period, so the flow's worst endpoints are now the scan enable pins of the
bank write registers (+3.7 ps), which sign-off does not time in ``func``.

Scan stitching
--------------

=======  ========  ======  ==================
chain    clock     flops   bits checked
=======  ========  ======  ==================
0 to 6   core_clk  1,942   4,158 or 4,159
         or 1,943
7        ahb_clk   493     5,608
=======  ========  ======  ==================

The timing engine placed 13,598 scan flops on ``core_clk`` (6,469 of them
behind the lane and refit gates) and 493 on ``ahb_clk``. The shift
simulation of the stitched netlist passed on every chain.

The four-state simulation of the stitched netlist failed::

    ERROR at 64.496 ns: unknown core output: pts_tready 1 dsc_tvalid 0 dsc_tlast 0 dsc_tuser 1 scan_out 1xxxx111
    XCHECK FAIL: 4000 errors

Chains 3 to 6 end on flops without reset, so their ``scan_out`` is unknown
after reset in functional mode. The ECO stage now replaces each scan-out
port buffer by an AND with the scan enable, so ``scan_out`` is 0 outside
shift.

Clock tree
----------

The first tree hung the SRAM clock pins on the nearest leaf nets after the
tree was built. The south row of SRAMs stands far from any register, and
four of them landed on one leaf net up to 93.5 um from its driver::

    memory u_bank_b1/u_ram on clknet_leaf_561_core_clk_regs, 93.5 um from its driver
    [INFO RSZ-0032] Inserted 12288 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The SRAMs were clocked at 394 to 565 ps against a register mean of 376 ps,
their 50 ps input hold took about five buffers an input, and the channels
in front of the south row had no room for them. Taking the clock two levels
above the leaves through one buffer a tap left the SRAMs late (364 to
445 ps), because each clock pin loads 25 fF and four shared one BUFx8. Each
SRAM now has its own BUFx12 beside its clock pin, fed from the nearest net
three levels above the leaves.

=========================================  ==========  ==========
figure (SS, placement estimate)            leaf nets   own buffer
=========================================  ==========  ==========
SRAM clock arrival                         394-565 ps  323-344 ps
register clock arrival, mean               376 ps      378 ps
hold buffers in the tree stage             12,288      6,394
detailed placement after repair            failed      passed
=========================================  ==========  ==========

After repair at SS and FF the tree stage reads +9.3 ps setup and +8.3 ps
hold. ``flow/clocks.tcl`` on the tree stage's database gives, for
``core_clk``, an insertion delay of 322 to 459 ps at SS (mean 370 ps) and
195 to 293 ps at FF, and a skew of 137 ps at SS and 98 ps at FF. Both miss
the plan's aims of 40 ps and 300 ps. The tree has seven or eight levels
under a BUFx16f root, and the registers alone spread from 336 to 459 ps.
``ahb_clk`` has 4.6 ps of skew.

Global route
------------

Global routing had no overflow at a layer adjustment of 0.25, with 18.5% of
the routing resources used (M2 36%, M3 29%). The congestion map
(``route_congestion.png``) is warmest south of the west SRAM row near the
notch's inner corner, as the plan expected. Placement's own estimate of
10.8% overflowed tiles did not carry over to the router.

In ``func`` at SS with global-route parasitics, after repair, the worst
setup slack is +21.0 ps and TNS 0. The worst hold is -11.0 ps on
``u_ingest.in_point0[37]/D``, a point stream input with a minimum input
delay of 0, and the scan enable nets break the 320 ps slew limit by up to
28 ps, because timing repair loaded them after electrical repair. The ECO
stage repairs both on the routed database.

Detailed route and GDS
----------------------

Detailed routing at 14 threads held 42.8 GB of the machine's 47 GB in its
second iteration, so it was stopped and run again at 10 threads, where it
peaked at 41.9 GB and took 44 minutes to reach zero violations. The stage
now loads no Liberty. Fill took 228,966 fillers and decaps once every
flavour was offered; with LVT fillers alone it stopped::

    [ERROR DPL-0050] No fillers found for RVTN.

Sign-off
--------

``make signoff`` ran on the layout of commit ``8619f8f`` (the detailed route
itself ran under the stage script of ``f7b4947``, which differs only in
loading Liberty and in its log names). The run took 39 minutes at 8 jobs
and gave ``SIGNOFF FAIL pse (not signed off): 23 passed; failed: rtl,
structure, slack, clocks, electrical``.

=====================================  =========================================
check                                  result
=====================================  =========================================
drc, lvs, routing, placement, grid     pass (0 router and deck violations)
ir                                     pass, VDD 1.409%, VSS 1.505%
slack                                  setup met at every corner in both modes;
                                       hold -5.4 ps at SS on one input
electrical                             59 scan enable pins over 320 ps at SS
clocks                                 92 clock pins over 60 ps at TT (121 ps)
rtl                                    3,779 next states unproved or different
structure                              constant and unread ports not listed
gatesim, bench, coverage, mutants      pass (24 netlist runs, 12 on RTL)
equiv, crossings, power, sdc           pass
=====================================  =========================================

The worst setup path at SS (+14.8 ps) and the hold miss::

    fail hold/func/SS: -0.005427 ns (at least 0), pts_tdata[37] to u_ingest.in_point0[37]$_DFF_P_/D
    fail slew/func/SS: 59 pins over; worst u_ingest.class_word[20]$_DFFE_PP_/SE 0.3588 ns (at most 0.32)
    fail slew/func/TT: 120.97 ps (at most 60), g_lane[3].u_lane/row_1_s2[7]$_DFF_P_/CLK; 92 of 14102 pins over

The clock slew comes from leaf buffers that the legalizer left up to 50 um
from their registers (``clkbuf_4_15_0_g_lane[3].lane_clk`` at (222, 36)
drives 18 flops near (270, 30)). The ``rtl`` check pairs registers by name,
and 98 registers of the RTL (bank write enables and addresses) were merged
by synthesis into 26 unnamed flops, so the points behind them stay open::

    note: 98 registers of the RTL have no partner: bank_we[6], bank_we[5], ...
    note: 26 registers of the final netlist have no partner: _155539_, ...

The project's own checks on the same database:

=========================================  =====================================
check                                      result
=========================================  =====================================
cell-list audit (356,035 instances)        pass, 0 off the list, SLVT 12.6%
scan shift, eight chains                   pass, 0 bit errors
four-state simulation, RTL                 pass
four-state simulation, final netlist       fail, ``scan_out[6:3]`` unknown
utilization, L-shaped core                 53.43%
core_clk at SS                             327-470 ps, skew 143.0 ps (aims missed)
core_clk at FF                             200-301 ps, skew 101.2 ps
ahb_clk at SS / FF                         skew 5.6 / 4.4 ps
IR-drop aim 1.5%                           VDD met, VSS missed (1.505%)
=========================================  =====================================

ECO
---

``flow/eco.tcl`` then took the routed database: the scan-out port buffers
became ANDs with the scan enable, the ten clock leaves whose registers saw
over 75 ps of slew at SS had their buffers moved to their registers,
electrical repair with a 20 ps slew margin inserted 35 buffers in 18 nets,
and hold repair inserted 156 buffers. Cells left alone were locked during
legalization, and the wires of 6,966 nets were removed for the router. The
stage's first attempts failed and were changed: OpenRCX extraction gave the
scan enable nets half of sign-off's slew, so the stage estimates from the
placement; the global-route estimate misses the pins of a routed database
(EST-0026); and the incremental global route stopped on congestion
(GRT-0116) until ``-allow_congestion`` left the remainder to the detailed
router.
