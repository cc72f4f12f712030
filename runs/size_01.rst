Logic cells by unit
===================

The first synthesis (run lanes_01) counted 111,221 logic cells at six lanes,
but only as a whole, and synth_01 split an eight-lane netlist of an older
RTL. The specification needs the split of the design as frozen, so the RTL of
commit ``de1d341`` was synthesized again at six lanes by
``tools/unit_cells.py``. It runs the ORFS Yosys script with the settings of
``flow/config.mk`` and the approved list, except that every module keeps its
hierarchy (``SYNTH_MINIMUM_KEEP_SIZE = 0``, as in the first synthesis) and
the register hook of the flow is left out. It then adds up the cells of each
unit's instances from ``synth_stat.txt``. Logic cells are standard cells
less buffers (BUF, HB) and ties, as the flow's audit counts them. Yosys took
5 min on one thread::

    python3 tools/unit_cells.py --threads 1 --out OUT

    unit                                              cells    logic    flops
    ingest                                             8980     8037     1691
    sampler                                           13761    12673     1218
    scoring lanes and their gates                     22584    21936      912
    point buffer                                       3536     3219      388
    score and stop                                     1561     1490      172
    label                                              3686     2751      548
    refit                                             39971    36229     3608
    plane table without refit                         11337    10568     2205
    output                                             4432     4088      849
    control and bank multiplexer                      13198    11064     2082
    registers and crossing                             3754     3465      737
    top level, reset synchronizer, SRAM wrappers        904      811        3
    total at 6 lanes                                 127704   116331    14413
    buffers 11333, ties 40, memories 10

The script fails when a module of the report belongs to no unit, when a
module's cell lines do not add up to its total, or when the units do not add
up to the design. Given the flow's own flattened report it stops with
``UNIT_CELLS FAIL: pse holds pse_sync, which belongs to no unit``.

Inside the refit unit the report gives:

=============================================  ===========  =====
part                                           logic cells  flops
=============================================  ===========  =====
moments (``pse_moments`` and its trees)        13,966       1,159
Jacobi solve with both CORDIC datapaths        9,497        1,132
sequencing, adder, shifter, working copy       7,293        921
multiply-accumulate (``pse_mac``)              4,866        315
centroid                                       606          81
=============================================  ===========  =====

The same run on the RTL of the first synthesis (``--revision 53bde6f``)
gives 115,926 logic cells, so the RTL changes since then add 405. That is
4.2% above the 111,221 recorded by lanes_01. The cell list and the flow
settings were committed after that run, and the difference was not traced,
so the split totals 116,331 and the planned size stays the recorded figure.

=====================  ==================  =========================  ==========================
figure                 lanes_01, 53bde6f   size_01, 53bde6f           size_01, de1d341 (frozen)
=====================  ==================  =========================  ==========================
standard cells         120,242             127,289                    127,704
buffers and ties       9,011               11,363                     11,373
logic cells            111,221             115,926                    116,331
=====================  ==================  =========================  ==========================

Not checked: the counts come from Yosys alone. The flow's netlist, in which
only the lanes and wrappers keep their hierarchy, has 103,103 logic cells
(run route_02), and the split of that flattened netlist by unit is not known.
