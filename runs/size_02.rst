Logic cells by unit with register clock gates
=============================================

Since run size_01 most units have gained register clock gates, and the refit
unit has exchanged its centroid divider for an offset divider, a guarded copy
of the covariance and the rows of the flatness form. The split of size_01 no
longer described the design, so the RTL of commit ``428bf9c`` was synthesized
again at six lanes by ``tools/unit_cells.py`` with the settings of size_01
(every module keeps its hierarchy and the register hook of the flow is left
out). Logic cells are standard cells less buffers (BUF, HB) and ties, so the
clock gates (ICGx1) count as logic. Yosys took 4 min::

    python3 tools/unit_cells.py --threads 2 --revision 428bf9c --out OUT

    unit                                              cells    logic    flops
    ingest                                             7370     6611     1691
    sampler                                           13750    12668     1218
    scoring lanes and their gates                     22584    21936      912
    point buffer                                       2396     2195      388
    score and stop                                     1403     1352      172
    label                                              2757     1914      548
    refit                                             38153    34647     3879
    plane table without refit                          6956     6644     2205
    output                                             2934     2734      849
    control and bank multiplexer                      11215     9873     2082
    registers and crossing                             3754     3465      737
    top level, reset synchronizer, SRAM wrappers        904      811        3
    total at 6 lanes                                 114176   104850    14684
    buffers 9286, ties 40, memories 10

None of the script's checks failed, and reading the same ``synth_stat.txt``
again with ``--stat`` gives the same table.

A register behind a clock gate loads at every edge that reaches it, so it no
longer needs the multiplexer that held its value. Outside the refit unit the
gates are the only RTL change since size_01. The plane table loses the most,
and the lanes, the registers and crossing and the top level, which gained no
gate, are unchanged.

==================================  ================  ================  =======
unit (logic cells)                  size_01, de1d341  size_02, 428bf9c  change
==================================  ================  ================  =======
ingest                              8,037             6,611             -1,426
sampler                             12,673            12,668            -5
scoring lanes and their gates       21,936            21,936            0
point buffer                        3,219             2,195             -1,024
score and stop                      1,490             1,352             -138
label                               2,751             1,914             -837
refit                               36,229            34,647            -1,582
plane table without refit           10,568            6,644             -3,924
output                              4,088             2,734             -1,354
control and bank multiplexer        11,064            9,873             -1,191
registers and crossing              3,465             3,465             0
top level                           811               811               0
total                               116,331           104,850           -11,481
==================================  ================  ================  =======

Inside the refit unit the report gives the parts below. Each part includes
the modules that it instantiates, and the sequencing row is the refit
module's own cells with its 19 clock gates.

=======================================================  ==============  ==============  ==============  ==============
part                                                     logic, size_01  logic, size_02  flops, size_01  flops, size_02
=======================================================  ==============  ==============  ==============  ==============
moments (``pse_moments`` and its trees)                  13,966          13,552          1,159           1,159
Jacobi solve with both CORDIC datapaths                  9,497           8,751           1,132           1,132
sequencing, adder, shifters, working copy, guarded copy  7,293           7,175           921             1,182
multiply-accumulate (``pse_mac``)                        4,866           4,538           315             315
centroid, then offset divider (``pse_offset_divide``)    606             614             81              91
clock gates held by the plane table                      1               17              0               0
refit unit                                               36,229          34,647          3,608           3,879
=======================================================  ==============  ==============  ==============  ==============

The 271 added flops are all in the refit unit. The guarded copy of the
covariance (six entries of 33 bits) and the rows of the flatness form (three
of 35 bits) sit in the sequencing, and the offset divider holds ten flops
more than the centroid did.

The script gives the refit unit every clock gate that the plane table holds.
In size_01 that was the refit gate alone, which the split of that record
left out. Now the plane table holds 17 gates. One is the refit gate, and the
other 16 clock the plane table's own registers (the unlabelled counts, and
each entry's square ring, sum ring and descriptor below the refit gate). The
refit figure is therefore 16 cells too high and the plane table's 16 too
low. The script was not changed for this.

=====================  ==================  ==================
figure                 size_01, de1d341    size_02, 428bf9c
=====================  ==================  ==================
standard cells         127,704             114,176
buffers and ties       11,373              9,326
logic cells            116,331             104,850
flops                  14,413              14,684
=====================  ==================  ==================

Not checked: the counts come from Yosys alone, at six lanes only. The flow's
netlist of the same RTL, in which only the lanes and wrappers keep their
hierarchy, has 92,058 logic cells after the sweep of unread registers (the
synthesis of run route_13, counted as the audit counts them), and its split
by unit is not known. Both netlists hold 93 clock gates, while the
specification's Clock gates section gives 84, and that difference was not
traced.
