First synthesis of the full RTL
===============================

The first RTL that elaborated with every unit present, at eight lanes, was
synthesized by the ORFS Yosys script at the slow corner (``CORNER = WC``), with
the approved list plus ``DFFHQx4`` as ``DONT_USE_CELLS``, ``ASAP7_USE_VT = LVT
RVT SLVT``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``,
``SYNTH_HIERARCHICAL = 1`` and ``SYNTH_MINIMUM_KEEP_SIZE = 0``. Yosys took 4 min 48 s.

Netlist reader
--------------

The netlist was written, but the step that loads it into OpenROAD stopped::

    [ERROR STA-0171] .../1_2_yosys.v line 65679, syntax error
    Error: synth_odb.tcl, 4 STA-0171

The line is a port of a kept module (``input signed [26:0] load_x;`` in
``pse_cordic``). With the hierarchy kept, Yosys writes the signedness of module
ports, and the OpenROAD Verilog reader does not accept the keyword. A mapped
netlist holds no arithmetic, so the keyword carries no meaning there. The
Makefile now writes ``build/flow/synth/pse.v`` from the Yosys netlist with the
keyword removed, and every later stage and sign-off read that file. The ORFS
step that loads the netlist is no longer used.

Size
----

The audit of the synthesized database (``make synth``)::

    standard cells             135410
      buffers                   12479
      ties                         41
      logic cells              122890
      LVT                       22574   16.7%
      RVT                       67379   49.8%
      SLVT                      45457   33.6%
    off the list                    0

The design is about 2.5 times the planned 50,000 cells. Every unit is over its
estimate, and the refit unit most of all.

====================================  =========  ============
unit (instances)                      estimate   synthesized
====================================  =========  ============
refit (moments, Jacobi, MAC, centroid)  11,000     43,218
plane table without refit                3,300     10,983
lanes (eight)                           20,000     30,104
sampler                                  4,500     13,679
control and bank multiplexer             3,000     13,201
ingest                                   3,500      9,029
output                                   2,200      4,427
registers and crossing                   2,500      3,752
====================================  =========  ============

Standard-cell area with the scan flops that replace the 13,996 plain flops is
17,607 um2, against the 7,000 um2 that the first outline assumed. The lane
count cannot bring the design near 50,000 cells, because six lanes still leave
about 115,000. The refit unit, the plane table and the sampler are where the
RTL has to shrink. The count stays under the locked ceiling of 1.5 times
100,000 logic cells.

The SLVT share is 33.6%, close to the 35% cap before any repair. Repair and
hold fixing add cells, so the share has to be watched at every stage.
