Placement of the flattened netlist
==================================

The netlist of ``synth_02`` (eight lanes) went through the same stages as ``place_01`` with
three flow changes: tie cells are split to their loads before global placement
instead of after it, electrical repair runs again after setup repair, and the
flow SDC gives ``scan_en`` and ``scan_mode`` no outside delay, since they only
change at test speed.

Result
------

The outline came out at 333.5 x 208.4 um with the notch corner at
(222.3, 125.0) um. Placed timing in the functional mode::

    setup at SS, func, placed, ideal clocks
    worst slack max 17.2
    tns max 0.0
    worst slack min 12.5

The refit paths that failed in ``place_01`` now meet. Flattening let the
constant rows and shifts of the CSA trees and CORDIC stages fold away, which
took the worst accumulation path off the critical list. No pin is over its
slew limit.

The worst paths left, all at SS with ideal clocks:

======  ====================================  =====================================================
slack   from                                  to
======  ====================================  =====================================================
17.2    ``dsc_tready`` (555 ps outside)       ``u_output.tiles_sent[13]``
19.2    ``u_sampler.hyp_cmin[1]``             ``u_sampler.u_capture.g_rank[0].point_labelled``
23.9    ``u_sampler.u_capture...``            ``u_sampler.u_capture.g_rank[0].remaining[11]``
======  ====================================  =====================================================

The first is the port ``dsc_tready`` feeding the increment of the 16-bit tile
counter in the same cycle, through a chain of seven OR3 cells. The port is not
registered at the boundary, as the plan's ports section asks for the streams,
and the counter should count on a registered handshake. The second is the
class compare of the broadcast ``hyp_cmin`` in the capture unit.

Global placement still ended over its routability target::

    [INFO GPL-0042] Number of overflowed tiles: 23027 (10.78%)

Congestion was not looked at beyond this figure, and no global route was run.
The stage took about 36 minutes on 8 threads against 55 for ``place_01``.

==================================  ==========  ==========
figure                              place_01    place_02
==================================  ==========  ==========
WNS at SS, func                     -64.7 ps    +17.2 ps
TNS at SS, func                     -4,472 ps   0
worst hold at SS, ideal clocks      +12.6 ps    +12.5 ps
overflowed tiles                    10.82%      10.78%
slew violations                     393         0
standard cells                      132,809     113,204
tie cells                           3,017       490
SLVT share                          29.2%       15.6%
starting utilization (L-shaped)     51.81%      51.68%
placed utilization (L-shaped)       51.57%      51.77%
==================================  ==========  ==========

``make check-floorplan`` passed all 24 items, the audit found no off-list
instance, ``signoff run signoff/pse.toml --early build/flow/place/pse.odb``
gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passed, and ``--only crossings`` passed all seven items. Hold at FF, the shift
mode's timing, routing and DRC were not run.

Checks on bad inputs
--------------------

Both checks were seen to fail on a damaged copy of this database. The floorplan
check, with one memory moved into the notch and turned to R90 and one
descriptor pin moved to the west edge::

    openroad -no_init -exit <<'EOF'
    read_db build/flow/place/pse.odb
    set block [ord::get_db_block]
    set memory [$block findInst u_bank_b1/u_ram]
    $memory setPlacementStatus PLACED
    $memory setOrient R90
    $memory setLocation 250000 150000
    set pin [lindex [[$block findBTerm dsc_tvalid] getBPins] 0]
    odb::dbBox_destroy [lindex [$pin getBoxes] 0]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M4] 0 20000 84 20024
    write_db /tmp/bad_floorplan.odb
    EOF
    PSE_CHECK_DB=/tmp/bad_floorplan.odb PSE_ROOT=$PWD PSE_BUILD=$PWD/build/flow PSE_THREADS=8 \
        PSE_NETLIST=$PWD/build/flow/synth/pse.v openroad -no_init -exit flow/check_floorplan.tcl

It ended with exit code 1::

    FAIL  no instance in the notch     u_bank_b1/u_ram
    FAIL  south row fit                3 south, 6 west, 84.88 um of 111.19 um for four
    FAIL  south row on east edge       22.720 um
    FAIL  orientations and pin edges   {u_bank_b1/u_ram R90}
    FAIL  memories fixed inside the core u_bank_b1/u_ram
    FAIL  pin sides                    dsc_tvalid
    18 passed, 6 failed

The chain trace was tried on a copy with three scan flops stitched between
``scan_in[0]`` and ``scan_out[0]``. It found that chain and failed the
database for the rest::

    FAIL  eight chains                 0:3
    FAIL  every scan flop on a chain   3 of 14008

The audit, with every LVT and RVT gate of the simple families swapped to SLVT
and one NAND2x1 swapped to NAND2xp5::

    openroad -no_init -exit <<'EOF'
    read_db build/flow/place/pse.odb
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(AND|OR|NAND|NOR|XOR|XNOR|INV|BUF|AO|OA|AOI|OAI)[0-9]*x[0-9]+f?_ASAP7_75t_[LR]$} $name]} {
            $inst swapMaster [[ord::get_db] findMaster [regsub {_[LR]$} $name _SL]]
        } elseif {$name eq "NAND2x1_ASAP7_75t_SL"} {
            set victim $inst
        }
    }
    $victim swapMaster [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_SL]
    write_db /tmp/bad_audit.odb
    EOF
    PSE_AUDIT_DB=/tmp/bad_audit.odb PSE_BUILD=$PWD/build/flow openroad -no_init -exit flow/audit.tcl

It ended with exit code 1::

    off the list                    1
      g_lane\[7\].u_lane/_7492_ NAND2xp5_ASAP7_75t_SL
    AUDIT FAIL: 1 instances are off the approved list
    AUDIT FAIL: SLVT share 83.1% is over 35%
