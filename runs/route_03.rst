Closure round on the frozen RTL
===============================

The frozen RTL (``de1d341``) was synthesized again with every register kept
and taken through the whole flow with the stages of commits ``78f90d3`` to
``ba75962`` (Makefile of ``af54b85``), then signed off with ``make signoff``
at 8 jobs. The run did not start from an empty build folder. Placement was
reused after the flow constraints gained their hold and clock slew lines,
and stitching and the tree after the flow-only false path from ``scan_en``
to ``scan_out`` was added, because neither change reaches those stages (they
repair no timing). A clean rebuild repeats them.

Causes and fixes
----------------

Synthesis had merged 98 registers that the RTL duplicates and recoded the
refit state machine, so the register comparison with the RTL could not pair
them. A synthesis hook now keeps every flop and turns FSM recoding off (69
more flops). The comparison fell from 3,779 unproved or different next states
to 76, and every SRAM input is now proved.

The scan enable is rebuilt at stitching as a tree by region (512 BUFx8 over
at most 32 sinks, 64 and 8 BUFx12 above, a BUFx16f at the pin), and each
chain ends in an AND2 and a BUFx2 at its port. The clock tree clusters sinks
by 24 within 24 um under a BUFx24 root, with a 45 ps clock slew target at SS.
Hold is repaired in both modes at every step, with 25 ps of margin at the
inputs. The ECO reads parasitics extracted from the routed database.

The first ECO attempt routed incrementally, with the wires of the 42 changed
cells and of their row neighbours removed (161 nets). Its first pass reached
1,326,954 violations at 30% and 45 GB of the machine's 47, and it was
stopped. The stage now removes every signal wire, as before::

    ECO: 42 cells changed, 118754 signal wires removed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 39:55.07
    Maximum resident set size (kbytes): 42320148

Result
------

``SIGNOFF FAIL pse (not signed off): 24 passed; failed: rtl, slack, clocks,
electrical``. The clocks and electrical failures beyond the rows below are
pending rows with nothing left under them (clock slew, port buffers), and
those rows are removed.

======================================  ==============  ==============
figure                                  route_02        route_03
======================================  ==============  ==============
setup slack at SS / TT / FF             -1.7 / +209.7   +13.6 / +169.7
                                        / +271.4 ps     / +250.4 ps
hold slack at SS / TT / FF              -4.4 / +0.2 /   +6.2 / -3.8 /
                                        -1.5 ps         -8.0 ps
data slew pins over 320 ps at SS        19 (362.6 ps)   2 (325.8 ps)
clock pins over 60 ps at TT             51 (79.6 ps)    0 (56.1 ps)
scan-out port buffers                   fail            pass
rtl next states unproved or different   3,779           76
core_clk skew at SS / FF                143.0 / 101.2   109.9 / 82.6 ps
core_clk insertion at SS                327 to 470 ps   293 to 403 ps
placed standard cells                   121,056         117,475
SLVT share                              12.2%           9.6%
utilization, L-shaped core              53.91%          53.36%
static drop VDD / VSS                   1.409 / 1.506%  1.410 / 1.505%
DRC, LVS, routing                       clean           clean
power at TT, workload                   86.8 mW         85.6 mW
======================================  ==============  ==============

The skew figures of route_02 are global-route estimates and those of
route_03 come from the routed database's own extraction (``make clocks``).
The four-state simulation, scan shift through all eight chains (1,954 to 493
flops) and the cell-list audit (0 off the list) pass. Mutants are 30 of 30
and 19 of 20, coverage 99.4% of lines and 98.9% of branches.

What is left
------------

One scan path (``u_label.mom_point[6]`` to the SI pin of
``u_point_buffer.g_paced.held[286]``) misses hold by 8.0 ps at FF and 3.8 ps
at TT in both modes, and two data pins are over the slew limit at SS. The ECO
judged both on the extraction before the re-route, with margins of 8 ps
(hold) and 10 ps (slew), and the re-route moved them by about 16 ps. The
register comparison with the RTL still finds 26 registers of the final
netlist without a partner (``u_sampler.hyp_m[6:0]``,
``u_control.result_m[6:0]`` and 12 unnamed flops), and every one of the 76
differing next states comes through them. The worst paths are in
``route_03_paths.txt``.
