Synthesis with the hierarchy cut back to the lanes and wrappers
===============================================================

In the first synthesis every module kept its hierarchy
(``SYNTH_MINIMUM_KEEP_SIZE = 0``). The placed database then held 2,974 tie-low
cells, one for each constant input of a kept module, which showed that
constants were not crossing module ports. The CSA trees, squaring rows and
CORDIC stages of the refit unit are fed with constant rows and shifts from
their parents, so their logic stayed in full.

The second run keeps only ``pse_lane``, ``pse_sync``, ``pse_reset_sync``,
``pse_clock_gate`` and ``pse_sram`` (``SYNTH_KEEP_MODULES``) and flattens
everything else (``SYNTH_MINIMUM_KEEP_SIZE = 100000000``). The lanes stay
separate so that synthesis cannot merge their pipeline registers, and the
wrappers stay so that the scan step finds synchronizer flops by module. The
RTL (eight lanes) and all other settings were those of the first run.

==========================  ===========  ===========
figure                      synth_01     synth_02
==========================  ===========  ===========
standard cells              135,410      114,868
logic cells                 122,890      107,712
buffers                     12,479       7,154
ties                        41           2
SLVT share                  33.6%        19.9%
cell area with scan flops   17,607 um2   15,602 um2
flops                       13,775       14,019
outline                     343.9 x 214.9  333.5 x 208.4
==========================  ===========  ===========

The lanes grew from 3,763 to 3,952 cells each, which was not looked into.
Everything else shrank. The logic count is still 2.2 times the planned 50,000,
so the RTL has to shrink as the first record says. The scan step reported::

    synchronizers: u_config_cdc.u_cfg_ack_sync/ u_config_cdc.u_cfg_req_sync/
    u_config_cdc.u_status_ack_sync/ u_config_cdc.u_status_req_sync/ u_core_reset_sync/
    scan flops: 14008, synchronizer flops kept: 11
