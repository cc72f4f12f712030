Run route_13: the mended refit, stopped at the Vt swaps
=======================================================

Run route_13 built ``pse`` from a fresh clone with an empty build folder,
by ``make signoff`` at 8 threads (10 for detailed routing and the ECO's
routes), to lay out the mended refit arithmetic (specification, Refit and
merge) with the ECO's new ending, a re-route of every signal net after the
second round. Synthesis to scan stitching ran at commit ``fb18c8b``, the
tree stage to the global route at ``c02aead`` (port rounds in the tree
stage). The hold stage on the global route stopped twice, because
detailed placement found no site for two of its 1,756 hold buffers among
the locked cells (DPL-0036, ``hold22635`` and ``hold21211``). The retry of
``901407e`` frees the locked cells around a cell left overlapping and freed
none, since the two buffers overlapped no cell; that of ``248b04f`` also
counts a cell off the site grid, freed 243 cells and let the run go on, and
every later stage ran at ``248b04f``. Neither change touches an input of an
earlier stage.

The Vt swap stage then stopped with FLW-0071: one hold path that a swap
cannot mend, so ``make signoff`` ended with exit status 2 and no stage
after the ECO ran in the flow. The port rounds' wire term of ``eb5ec0d``
came after the tree stage and is not in this run.

Stage times
-----------

``tools/stage_times.py`` on the run's build folder (the last row is the
fill stage run by hand on the re-routed database, see below)::

    ======================================  =========  ========  =======
    stage                                   wall time  peak GiB  threads
    ======================================  =========  ========  =======
    synthesis: read and canonicalize        0:05.9     0.1       1
    synthesis: map                          3:03.1     0.6       1
    netlist into the database               0:04.5     0.3       8
    floorplan: outline                      0:02.2     0.2       8
    floorplan: memories                     0:01.6     0.2       8
    floorplan: pins                         0:01.2     0.2       8
    floorplan: power grid                   1:50.8     1.6       8
    floorplan: scan flops                   0:05.3     0.4       8
    placement                               18:04.3    1.7       8
    scan stitching                          0:42.4     1.3       8
    clock tree                              17:13.8    2.8       8
    repair after the tree                   6:39.7     2.2       8
    global route                            10:02.7    3.3       8
    hold repair on the global route         3:06.3     3.7       8
    detailed route                          69:05.0    40.9      10
    extraction for the ECO                  1:09.7     0.6       8
    ECO on extracted parasitics             6:24.1     5.3       10
    ECO route: new nets around fixed wires  20:53.3    28.1      10
    extraction for ECO round 2              1:04.5     0.6       8
    ECO round 2 on extracted parasitics     5:39.8     5.3       10
    ECO re-route: signal wires removed      0:15.4     1.1       8
    ECO re-route: every signal net          67:35.0    40.4      10
    Vt swaps for the last hold misses       7:25.6     3.1       8
    fill and final database                 0:12.3     0.7       8
    total                                   4:00:48.5
    ======================================  =========  ========  =======

Flow figures
------------

=============================================  ==========================
figure                                         route_13
=============================================  ==========================
starting utilization at the floorplan          49.76%
tree stage: hold buffers                       7,448
tree stage, after repair: setup, hold          +15.5 ps, -27.4 ps
port registers about the mean, SS, estimate    -27.3 to +50.4 ps
global route, after its repair: setup, hold    -156.6 ps, -86.8 ps
hold stage: endpoints, buffers                 725 and 4, 1,752 and 4
detailed route                                 69 min, 40.9 GiB, 0
                                               violations
routed, extracted: setup, hold                 -200.2 ps, -7.7 ps
ECO round 1: repair_design                     40 cells resized, 50
                                               buffers on 99 nets
ECO round 1: setup repair                      64 cells (59 Vt swaps)
ECO round 1: slow nets repeated, hold buffers  56, 80
ECO round 1: nets routed again                 1,190, 21 min, 0
                                               violations
round 1's route, extracted: setup, hold        -19.9 ps, -18.0 ps
ECO round 2: buffers, repeated, hold buffers   2, 9, 51
re-route of every signal net                   113,951 nets, 68 min,
                                               40.4 GiB, 0 violations
re-routed, extracted: worst setup              +1.5 ps
=============================================  ==========================

The worst setup paths of the routed block end at the write data inputs of
``u_index_a`` (``wd_in[36]`` at -200.2 ps), which the first round's setup
repair brought to +7.1 ps on its own estimate.

Why the Vt stage stopped
------------------------

On the re-routed block's extraction (``flow/eco_vt.tcl``, SS and FF in
both modes) the stage swapped five launch flops from LVT to RVT and left
one miss, a scan hop in functional mode:

::

    hold func: u_ingest.last_word\[51\]$_DFF_P_ to u_ingest.last_word[59]$_DFF_P_/SI -12.9 ps
    round 2: u_ingest.last_word\[51\]$_DFF_P_ is SDFHx2_ASAP7_75t_R, no slower flavour, left alone
    [ERROR FLW-0071] 1 hold paths still miss after the swaps

It also lists the point-stream capture registers ``u_ingest.in_point0``
and ``in_point1``, whose inputs from the ``pts_tdata`` port miss hold by
up to 10.5 ps at FF, as port paths that it leaves alone. Those registers
are the late port registers of the tree stage (+50.4 ps at SS), whose
late clock raises the hold that the port's minimum input delay must
cover. The second ECO round repaired hold with a 5 ps margin on round 1's
route, and the re-route then changed every wire. The flow has no stage
that repairs hold on the re-routed block with buffers, and a buffer there
would need another route.

Sign-off's timing on the re-routed block
----------------------------------------

With the Vt stage stopped, the re-routed database was filled by hand
(``make final FINISH_IN=build/flow/eco/rerouted.odb``) and sign-off's
timing groups alone were run on it (``signoff run signoff/pse.toml --only
slack,clocks``, pending list of ``62083b5``)::

    FAIL  slack        34 of 36 items passed, 396 s
            fail hold/func/FF: -0.012949 ns (at least 0), u_ingest.last_word[51]$_DFF_P_/QN to u_ingest.last_word[59]$_DFF_P_/SI; 24 of 30097 endpoints miss, by 0.08291 ns in all
    OPEN  clocks       13 of 16 items passed, 739 s
            fail port_skew/func/SS/core_clk: 0.11434 ns (at most 0.05555), u_ingest.in_point1[7]$_DFF_P_/CLK at 0.4725, mean 0.3582; 81 of 186 port registers over
    figures: period_ns=1.111 setup_slack_ns=0.001548 hold_slack_ns=-0.012949

==========================================  ==============  ==============
figure, sign-off on extracted wires         route_12        route_13
==========================================  ==============  ==============
worst setup                                 +18.2 ps        +1.5 ps
worst hold                                  +5.2 ps         -12.9 ps (FF,
                                                            24 endpoints)
port registers, latest after the mean, SS   56.2 ps         114.3 ps
port registers, latest after the mean, FF   59.0 ps         108.4 ps
port registers over 55.55 ps, FF            66 of 186       81 of 186
==========================================  ==============  ==============

The tree stage's placement estimate put the latest port registers at
+50.4 ps at SS and the extracted block at +114.3 ps: the port rounds'
moves hang the capture leaves by the notch from drivers more than 100 um
away, whose routed clock wires are slower than the estimate's M5 model.
The wire term of ``eb5ec0d`` counts such wire in the move, but it too is
judged at the estimate, so it is an open attempt.


Not run: the GDS, sign-off's other checks and the project's own checks on
this run's block, so the refit RTL's layout is not signed off; its
function checks (lock, design, bench, coverage, mutants) passed on the
same RTL outside this run (``doc/verification.rst``).
