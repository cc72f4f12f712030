Swiftlet-PSE integration notes
==============================

The SoC carries two plane segmentation engines, one per depth camera. Each is
the hard macro ``pse``, placed with its depth front end in the notch at one
corner of the block. The front end drives the point stream into pins on the
notch's inner edge. The descriptor stream, the core clock and the core reset
are on the south edge, and the AHB-Lite port, the fabric clock and scan on
the west edge (in the block's own orientation).

The figures in these notes come from run release_1_0, the routed and filled
database of a clean-checkout build at commit ``3e36de7`` after its ECO
stages, unless another run is named. The block is signed off. Every check of
that run passed or did not apply (section Sign-off coverage). The clock-tree
aims of the specification were missed, and stand in ``signoff/pending``.

Outline
-------

=======================================  ====================================
figure                                   value (block coordinates, um)
=======================================  ====================================
bounding box (LEF ``SIZE``)              330.048 x 206.280
notch, north-east corner                 (220.050, 123.660) to
                                         (330.048, 206.280)
notch size                               109.998 x 82.620
area of the L (Liberty ``area``)         58,994.3 um2
area of the bounding box                 68,082.3 um2
=======================================  ====================================

The notch holds nothing of the block on any layer: no cell, wire, strap, pin
or obstruction. The abstract describes the L with obstructions, two
rectangles per layer, on M1 to M8 and the implant layers. M9 carries only the
supply straps, which are pins, and the layer above it carries nothing.
The platform's technology LEF defines no ``OVERLAP`` layer (its definition
is commented out), and OpenROAD drops every obstruction of a macro that
names a missing layer, so the abstract has no rectilinear outline shape.
Tools that check macro overlap by bounding box will therefore report the
front end as overlapping the engine. The front end is placed in the notch as
``FIRM`` and that overlap is expected. Routing, DRC and the integration check
see the true L.

Orientation and placement grid
------------------------------

The abstract allows mirroring on either axis (``SYMMETRY X Y``). Rotation by
90 degrees is not allowed, because the block's rows, gate direction and
preferred routing directions would turn with it.

==========  ===============  =======================  ==========================
orient      notch at         point pins face          x origin (um)
==========  ===============  =======================  ==========================
``R0``      north-east       east, into the notch     0.048 n
``MY``      north-west       west, into the notch     0.024 + 0.048 n
``MX``      south-east       east, into the notch     0.048 n
``R180``    south-west       west, into the notch     0.024 + 0.048 n
==========  ===============  =======================  ==========================

The origin is the lower-left corner of the placed bounding box. Its y must be
a multiple of 0.048 um in every orientation. With these origins the M4 pins
lie on the platform's M4 tracks (y = 0.012 + 0.048 k) and the M5 pins on its
M5 tracks (x = 0.012 + 0.048 k). Mirroring about the y axis moves the south
pins by half a track pitch, so ``MY`` and ``R180`` take the half-pitch
offset. Two engines side by side, one in ``R0`` and one in ``MY``, put both
notches and both front ends next to each other at the top.

Pins
----

Signal pins are on M4 (west edge and the notch's inner edge) and M5 (south
edge), 0.024 um wide. West and south pins reach 0.084 um into the block, the
point stream pins 0.240 um. They lie inside the obstruction of their layer,
as ``write_abstract_lef`` writes them, and are reached from the edge. The
clock pins are marked ``USE CLOCK``.

The tables are generated from the final database of run release_1_0 by
``flow/pin_table.tcl`` (``make pin-table``).

.. include:: pins.rst

Power
-----

The block's grid runs from M1 and M2 rails through M5, M6 and M7 straps to
M8 and M9 straps of 1.6 um at a 21.6 um pitch (specification, Physical
design). Its supply pins are the 15 M9 straps of each net in the table
above, VSS at x = 12.060 + 21.6 k and VDD at x = 13.980 + 21.6 k
(k = 0 to 14) in ``R0``, a pattern centred on the block. The five straps of
each net east of x = 220.050 stop 1 um short of the notch. In ``MY`` and
``R180`` a strap's west side moves to 330.048 - 1.600 - x. Because the
pattern is centred, mirroring swaps the two nets: a mirrored engine has VSS
0.008 um east of where an ``R0`` engine has VDD, and the reverse. The SoC's
M9 straps must run over the block's straps of the same net, at least 1.6 um
wide, and connect to them by overlap. M9 between the block's straps is free.

==================================================  =========================
figure (run release_1_0, TT, 0.70 V)                value
==================================================  =========================
power on the workload                               85.7 mW
current into VDD, and out of VSS                    122 mA (8.2 mA a strap)
static drop from the M9 pins, VDD                   0.94% (6.57 mV)
static drop from the M9 pins, VSS                   1.02% (7.16 mV)
worst place                                         ``u_bank_b1``
limit at the block's own pins, and aim              3%, 1.5%
==================================================  =========================

The drops add to the SoC grid's drop up to the M9 pins. The SoC budgets its
own share as its total limit less these figures.

The workload is the testbench's sustained run: tiles back to back with early
stopping off, ``core_clk`` at 900 MHz and ``ahb_clk`` at 400 MHz, with
activity from a simulation without cell delays. Of the 85.7 mW, 55.7 mW are
the ten SRAMs, 11.9 mW the flops, 8.8 mW the clock trees and 9.3 mW the
other logic. The SRAM figure, and with it the total and the drop, is an
estimate, because the SRAM model has no power of its own beyond what its
Liberty and the 3 mW per SRAM of the locked limits give.

Clocks
------

``core_clk`` enters on the south edge and ``ahb_clk`` on the west edge, with
pin capacitances of 15.8 fF and 6.0 fF at SS (timing models, run
release_1_0). The insertion delay below is the latency from a sharp edge at
the clock pin to each sink, taken midway between the early and late arrival
so that the derates cancel. The sinks of ``core_clk`` include the ten SRAM
clock pins, which are clocked about 45 ps ahead of the registers by design,
so its minimum is an SRAM.

========  ======  ============  =========  ==========  ========
clock     corner  minimum (ps)  mean (ps)  maximum     skew
                                           (ps)        (ps)
========  ======  ============  =========  ==========  ========
core_clk  SS      250.6         293.3      342.1       91.5
core_clk  TT      199.2         229.8      276.1       76.9
core_clk  FF      169.4         194.0      238.8       69.4
ahb_clk   SS      85.7          88.2       91.8        6.0
ahb_clk   TT      66.6          68.8       71.7        5.1
ahb_clk   FF      55.6          58.1       60.9        5.2
========  ======  ============  =========  ==========  ========

These come from the views (``pse_CORNER.clocks``) with extracted parasitics,
run release_1_0. Sign-off and the flow's own clock report drive the clock
pins through the BUFx4 of the constraints, which adds 34 ps to ``core_clk``
and 19 ps to ``ahb_clk`` at SS (sign-off gives means of 327 and 108 ps, run
release_1_0). The flow's report (``make clocks``, run release_1_0) gives
``core_clk`` 284.3 to 375.8 ps (mean 327.3, skew 91.5) at SS and 180.8 to
250.2 ps (mean 205.4, skew 69.4) at FF, and ``ahb_clk`` skew 6.0 and
5.2 ps. The port budgets count from the registers' mean arrival, and the
timing models carry the trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the clock pins, so that a top-level tree can
balance against them.

Resets
------

The two resets are independent. Either can be asserted alone, at any time,
and both can be asserted and released in any order. The interface
specification, section Resets, gives what each does and how long each must
be held low. For the SoC:

* ``core_rst_n`` is asynchronous and is synchronized inside on assertion and
  release by two stages, so ``core_clk`` must run while it is low. It is
  timed as a bound of 1,111 ps from the pin to the first synchronizer stage,
  without a hold check.
* ``ahb_rst_n`` is HRESETn. It is asserted and released on an ``ahb_clk``
  edge by the fabric and is timed with the AHB-Lite inputs. A transfer may
  start in the first cycle after it rises.
* While the core is in reset, and for three ``core_clk`` cycles after
  ``core_rst_n`` rises, ``pts_tready`` and ``dsc_tvalid`` are low.
* With ``scan_mode`` high the core reset synchronizer is held released.

Port budgets
------------

The block was closed to these budgets in its functional mode
(``constraints/pse_func.sdc``, ``signoff/pse.limits.toml``). Every input is
driven by ``BUFx4_ASAP7_75t_R``. Delays count from the mean clock arrival at
the block's own registers, not from the clock pin. At SS that arrival is
293.3 ps after the edge at the ``core_clk`` pin and 88.2 ps after the edge
at the ``ahb_clk`` pin (table above, run release_1_0), and the hand-off SDC
names the register nearest the mean as ``-reference_pin``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 10

   * - ports
     - clock
     - input max / min (ps)
     - output max / min (ps)
     - load (fF)
   * - ``pts_tdata``, ``pts_tvalid``, ``pts_tlast``
     - core_clk
     - 445 / 0
     -
     -
   * - ``pts_tready``
     - core_clk
     -
     - 445 / 0
     - 4
   * - ``dsc_tready``
     - core_clk
     - 555 / 0
     -
     -
   * - ``dsc_tdata``, ``dsc_tvalid``, ``dsc_tlast``, ``dsc_tuser``
     - core_clk
     -
     - 555 / 0
     - 10
   * - AHB-Lite inputs and ``ahb_rst_n``
     - ahb_clk
     - 1,250 / 0
     -
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - ahb_clk
     -
     - 1,100 / 0
     - 10
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core_clk
     - 556 / 0
     - 556 / 0
     - 10
   * - ``scan_in[7]``, ``scan_out[7]``
     - ahb_clk
     - 1,250 / 0
     - 1,250 / 0
     - 10

The clock uncertainty is 35 ps (``core_clk``) and 75 ps (``ahb_clk``) for
setup and 8 ps for hold, with a 5% derate on cells and wires (10% on the
SRAMs). ``scan_mode`` and ``scan_en`` are held at 0. Paths between the two
clocks are bounded by one ``core_clk`` period. In the shift mode
(``constraints/pse_shift.sdc``) both clocks run at 10 ns, every port has
5,000 ps on each side and every output a 10 fF load.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, all on the west
edge. Every flop is a scan flop except the synchronizer and
reset-synchronizer flops, and no chain changes clock.

=======  ========  ========================
chains   clock     flops (run release_1_0)
=======  ========  ========================
0 to 6   core_clk  1,941 (0 to 4) and
                   1,940 (5 and 6)
7        ahb_clk   493
=======  ========  ========================

In functional mode ``scan_mode`` and ``scan_en`` must be held at 0. To
shift, both are held at 1 and both clocks run at up to 100 MHz. The block
then holds its reset synchronizers released, its SRAM enables low and every
clock gate open. The scan flops have only an inverted output, so each stage
inverts the shifted bit. Each ``scan_out`` is gated by ``scan_en`` and reads 0
while it is low. The chain order is written by the stitching stage to
``build/flow/stitch/chains.txt``, and the shift was simulated through all
eight chains of the final netlist of run release_1_0 with no error
(verification notes, Scan shift simulation). Capture with ``scan_en`` low
and ``scan_mode`` high was not timed.

Fill and density
----------------

Every gap in the rows holds a filler or a decap of its neighbours' flavour.
Run release_1_0 has 242,235 decaps, fillers and taps. The standard cells,
taps and macros fill 53.9% of the L-shaped core (``make utilization``). No
metal fill was added, because the platform's DRC deck has no density rule. Metal
fill at the top level must keep out of the L on M1 to M8 and off the M9
straps.

Approved cell list
------------------

The block uses only cells of the approved list and ``fakeram_256x128``.
``flow/cells.tcl`` (``make cells``) derives the list from the installed
ASAP7 platform into ``build/flow/cells``: it takes the 636 cells of the L, R
and SL libraries, removes 207 of fractional drive (``p`` in the drive
name), 66 three-group AND-OR and OR-AND cells and 37 SLVT flops, latches,
clock gates and clock buffers, and keeps 30 physical-only cells and 296
logic cells, 326 in all. The audit of run release_1_0 (``make
audit-final``) found none of the 364,185 instances off the list, with 9.1%
SLVT.

Views
-----

``make views`` writes the views into ``build/flow/views`` from the final
database, one OpenROAD session for each corner. ``views.txt`` lists them with
their SHA-256 and the path of the GDS.

=========================  =================================================  ===========
view                       file                                               make target
=========================  =================================================  ===========
GDS with fillers           ``build/flow/final/pse.gds``                       ``gds``
abstract                   ``pse.lef``                                        ``views``
timing models, functional  ``pse_SS.lib``, ``pse_TT.lib``, ``pse_FF.lib``     ``views``
parasitics                 ``pse_SS.spef``, ``pse_TT.spef``, ``pse_FF.spef``  ``views``
netlist                    ``pse.v``                                          ``views``
netlist with VDD and VSS   ``pse.pg.v``                                       ``views``
constraints                ``pse_func.sdc``, ``pse_shift.sdc``                ``views``
clock insertion            ``pse_SS.clocks`` and so on                        ``views``
=========================  =================================================  ===========

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
of the platform's libraries. The parasitics are extracted by OpenRCX with the
platform's rules and its via resistances. The platform has one set of
extraction rules, so the three files carry the same RC. Both netlists leave
out taps, fillers and decaps, which have no signal pin, as the block's own
LVS does. The constraints are written per mode with the libraries' units
(ps, fF), on the SS parasitics.

The timing models are written by OpenSTA's ``write_timing_model`` from the
functional constraints without the port drivers, because the generator would
count the clock port's driver into every arc. Note the following about them:

* They are nominal. The generator sets the block's derates aside, so the
  SoC applies its own on-chip variation to them.
* An input's setup and hold arcs are scalars, the block's own margins for
  an input arriving with a sharp edge.
* An output has one clock-to-output arc, the latest, in a table against the
  load. The generator rebuilds the last stage from the port driver's table,
  which makes the arc late by up to that stage's delay (11 ps on
  ``pts_tready`` and 27 ps on the descriptor and AHB-Lite outputs at SS,
  run release_1_0). The earliest clock-to-output, which hold at a receiver
  needs, is not in the model and is given below, for the worst port of each
  group.

=============================  =========  ========  ========  ========
outputs                        load (fF)  SS (ps)   TT (ps)   FF (ps)
=============================  =========  ========  ========  ========
``pts_tready``                 4          590.5     442.8     351.4
``dsc_tdata`` and the others   10         449.0     334.8     268.6
``ahb_hrdata``                 10         208.7     151.2     118.3
=============================  =========  ========  ========  ========

These are nominal figures from the block's own timing with the SPEF of each
corner, counted from the clock edge at the block's clock pin. They come from
run route_02, an earlier layout, and were not measured again on a later
run. The integration check of run release_1_0 reports output hold slacks but
no earliest arrival, and its timing models hold only the latest arc.
``ahb_hreadyout`` and ``ahb_hresp`` are constants, and ``scan_out`` is 0 in
functional mode.

Integration check
-----------------

``make integration`` checks the views as the SoC will use them, in
``build/flow/integration``. A small top level reads only the technology LEF,
the abstract and one timing model. It places two engines, each with a
placeholder front end that fills the notch on M1 to M9, and checks:

* the outline against the frozen figures of the specification;
* that no obstruction or pin of either engine lies in its notch, and that
  the obstructions of M1 to M8 cover the whole L;
* that every signal pin lies on the edge that the specification names, on
  its layer and on the platform's track, that the point stream pins meet
  the front end, and that the supply pins are on M9 alone;
* that the orientations are ones the abstract allows, and that nothing else
  overlaps.

It then times every port of one engine with the functional budgets, counted
from the clock edge at the block's clock pins, and compares each with the
block's own timing at the same corner. OpenSTA times the final netlist with
the SPEF of that corner, under the same budgets and without derates, as the
model is written. The model must agree to 1 ps on an input's setup and hold,
and may be late on an output by no more than the delay of its last stage
(the port driver and its wire, 31 to 56 ps at SS in run release_1_0), and
never early by more than 1 ps. The bound follows from how the generator
works: it keeps the block's own arrival at the port driver's input and rebuilds only that stage
from the driver's table, so any error larger than the stage means a wrong
arc. Hold at an output is reported and not judged, because the model has no
earliest clock-to-output.

The check must also fail on two faulty copies of the views that
``flow/view_faults.py`` makes in the build folder, an abstract with an M4
obstruction over the notch and a model whose ``pts_tvalid`` setup arc is
20 ps longer, and the target fails unless both do, with the expected
finding. Run release_1_0 gave:

================================  =========  =========  =========
result (run release_1_0)          SS         TT         FF
================================  =========  =========  =========
engines in ``R0`` and ``MY``      pass       pass       pass
engines in ``MX`` and ``R180``    pass       -          -
largest input difference          0.01 ps    0.00 ps    0.00 ps
output lateness, ``pts_tready``   11.25 ps   6.87 ps    5.10 ps
output lateness, other outputs    27.01 ps   17.62 ps   12.47 ps
================================  =========  =========  =========

On the faulty abstract the check reports the M4 obstruction in the notch of
both engines, and on the faulty model a ``pts_tvalid`` setup slack of
503.83 ps from the model against 523.83 ps in the block, and fails both
times.

The worst setup path of each port group at SS, timed from the clock edge at
the block's pin (run release_1_0), is 471.9 ps on the point stream inputs,
-21.7 ps on ``pts_tready`` from the model (-10.5 ps in the block), 429.5 ps
on ``dsc_tready``, -8.7 ps on the descriptor outputs (18.0 ps in the block),
648.3 ps on the AHB-Lite inputs and 1,042.9 ps on its outputs (1,069.8 ps
in the block). The negative figures come from counting the output budget
from the clock pin rather than from the registers' mean arrival. With the
sign-off constraints ``pts_tready`` kept 272.9 ps and the descriptor outputs
308.2 ps (``dsc_tvalid``) at SS in run release_1_0.

Sign-off coverage
-----------------

The sign-off of run release_1_0 (``make signoff``) gave SIGNOFF PASS with
28 checks passed. Its ``record`` check did not apply, because that run
writes its figures to ``runs/signoff.csv``. ``signoff run --release`` on the
same database then passed 29 checks, with ``record`` passing 18 of 18 items against the figures
as written:

.. list-table::
   :header-rows: 1
   :widths: 46 10 44

   * - checks
     - status
     - figures (run release_1_0)
   * - ``lock``, ``design``, ``size``, ``structure``
     - pass
     -
   * - ``bench``, ``coverage``, ``mutants``, ``gatesim``
     - pass
     - 99.4% of lines, 98.9% of branches, 100% of mutants (95% of
       control mutants)
   * - ``equiv`` (synthesized against final netlist)
     - pass
     -
   * - ``rtl`` (final netlist against the RTL)
     - pass
     - 6 of 6 items, 14,496 registers and 1,390 SRAM inputs equal
   * - ``crossings``
     - pass
     - 239 crossings
   * - ``placement``, ``macros``, ``grid``, ``routing``
     - pass
     - 0 router violations
   * - ``power``, ``ir``
     - pass
     - 85.7 mW, drop 1.02%
   * - ``drc``, ``lvs``
     - pass
     - 0 DRC violations
   * - ``corners``, ``parasitics``
     - pass
     -
   * - ``slack``
     - pass
     - setup 32.4 ps (SS), hold 5.1 ps (FF)
   * - ``clocks``, ``electrical``
     - pass
     - clock slew 57.9 ps (TT)
   * - ``sdc``, ``constrained``, ``exceptions``, ``goals``
     - pass
     - 16 exceptions
   * - ``record`` (release run)
     - pass
     - 16 figures of ``runs/signoff.csv``
   * - ``antenna``, ``frozen``, ``rebuilt``, ``levels``, ``faults``
     - n/a
     -

The proof against the RTL found all 102 outputs, the next state, clock and
reset of every register and all 1,390 SRAM inputs of the final netlist equal
to the RTL. The synthesized and final netlists were proved equal as well.
The mapped netlist is swept of cells that nothing reads before scan
(``flow/synth_sweep.tcl``, 201 cells with 32 flops), because the scan chains
would make those flops read and the final netlist would then differ from the
RTL.

Setup and hold pass in both modes at SS, TT and FF. The worst hold slack is
5.1 ps at FF in both modes, on the scan path from
``u_bank_mux.bank_wdata[165]`` to ``bank_wdata[160]``. Flat timing at the
SoC top can read hold inside the block a few ps worse than the block alone,
so these 5.1 ps at FF are the hold margin that the top has.

It rests on these assumptions, and did not cover these things:

* The SRAM model has a typical view only. It serves the slow and fast
  corners with a derate of 10% in place of 5%, so every path through an SRAM
  is an estimate. The SRAMs have no layout, and DRC and LVS take them as
  their LEF pins.
* The platform has one set of extraction rules, so the slow and fast
  corners use the same RC.
* On-chip variation is a flat derate. No crosstalk or noise analysis was
  run.
* The platform has no LVS deck. The metal and vias of the GDS were traced to
  the cells' pins, and no device was extracted.
* The DRC deck ran on 143 of the die's 714 windows, and 85,493 markers of 17
  rules that stock blocks also break were not judged.
* The platform has no antenna rules, so antennas were not checked.
* Power comes from activity without cell delays, so glitch power is left
  out, and the SRAM power is the fixed figure above. The IR drop is static,
  with ideal supplies at the M9 pins. Dynamic drop and electromigration were
  not signed off.
* Timing covers the functional and the shift mode. Scan capture and at-speed
  test were not timed.
* Both equivalence checks compare the functional mode only (``scan_en`` at
  0) and leave out the eight ``scan_out`` outputs. The crossing check
  searched the functional mode only, by structure, and ``core_rst_n`` is
  listed there with its reason and not verified.
* Neither the Liberty nor the constraints limit fanout.
* The views were not routed to at a top level, so the router's access to the
  abstract's pins, the SoC's LVS with ``pse.pg.v`` and the hand-off SDC in the
  SoC's tools are untested.
