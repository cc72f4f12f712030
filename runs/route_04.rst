ECO margins for the re-route (run route_04)
===========================================

Run route_03 missed hold by 8.0 ps at FF on one scan path and the data slew
limit on two pins, because the ECO judged both on the extraction before its
own re-route (margins of 8 ps hold, 10 ps slew, 5 ps setup) and the re-route
moved them by about 16 ps. Run route_04 took the layout of route_03 through
the ECO again with margins of 20 ps (hold), 25 ps (slew) and 10 ps (setup),
stages of commit ``3e13955``, and then ``make signoff`` at 8 jobs. Placement,
stitching and the tree were those of route_03, so the run did not start
from an empty build folder.

ECO and re-route, from the stage's log and ``.time`` file::

    ECO: 6,159 hold buffers added (123,681 placed standard cells)
    detailed route after the ECO: 48:11 wall time, 43,114,848 kB peak at 10 threads

Result
------

``SIGNOFF FAIL``, 25 checks passed. Slack and electrical were marked failed
only by two pending rows with nothing left under them (the hold and slew
rows of route_03), which were then removed; the one open check was ``rtl``.

======================================  ==============  ==============
figure                                  route_03        route_04
======================================  ==============  ==============
setup slack at SS / TT / FF             +13.6 / +169.7  +18.4 / +170.9
                                        / +250.4 ps     / +253.9 ps
hold slack at SS / TT / FF, both modes  +6.2 / -3.8 /   +31.0 / +21.1
                                        -8.0 ps         / +4.9 ps
worst data slew at SS                   325.8 ps        262.2 ps
worst clock pin slew at TT              56.1 ps         59.6 ps
rtl next states different               76              76
core_clk skew at SS / FF (extracted)    109.9 / 82.6    108.2 / 81.0 ps
core_clk insertion at SS                293 to 403 ps   293 to 401 ps
placed standard cells                   117,475         123,681
SLVT share                              9.6%            9.2%
utilization, L-shaped core              53.36%          54.16%
static drop VDD / VSS                   1.410 / 1.505%  1.410 / 1.506%
DRC, LVS, routing                       clean           clean
power at TT, workload                   85.6 mW         85.7 mW
======================================  ==============  ==============

The four-state simulation (RTL and final netlist), scan shift through all
eight chains (1,954, 1,953 six times, 493 flops) and the cell-list audit (0
off the list) pass. Mutants are 30 of 30 and 19 of 20, coverage 99.4% of
lines and 98.9% of branches. The worst paths at SS and FF are in
``route_04_paths.txt``.

What was left
-------------

The register comparison with the RTL found 26 registers of the final netlist
without a partner (``u_sampler.hyp_m[6:0]``, ``u_control.result_m[6:0]`` and
12 unnamed flops), and all 76 differing next states came through them. The
12 unnamed flops were copies of the refit's ``field`` and of the subset
walk's ``index`` that the memory pass had folded into the read ports of
small register arrays and case tables; kept beside the originals, they had
no RTL partner. ``hyp_m[6:0]`` and ``result_m[6:0]`` are unread (the stop
rule reads ``result_m[11:7]``) and change no next state. The synthesis hook
now maps arrays and tables to flops before that pass; ``signoff run --only
rtl`` on the resulting synthesized netlist passed (7 of 7 items, one compare
point of 43,578 on random cycles).

The clock aims (40 ps skew, 300 ps insertion) and the 1.5% drop aim were
missed; the next attempts are in ``clock_tree.rst`` and in the release
record.
