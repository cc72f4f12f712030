include = "signoff/pse.limits.toml"
design = "design.json"
# The whole run reads a flat 110,000-cell layout and simulates its netlists, so every tool gets four times its time-out.
patience = 4

[files]
synth = "build/flow/synth/pse.v"
odb = "build/flow/final/pse.odb"
gds = "build/flow/final/pse.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# specified constant and ignored ports
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and no error response; the interface fixes HREADYOUT at 1 and HRESP at OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_hsize", "ahb_htrans[0]", "pts_tdata[44]",
         "pts_tdata[45]", "pts_tdata[46]", "pts_tdata[47]", "pts_tdata[48]", "pts_tdata[49]", "pts_tdata[50]",
         "pts_tdata[51]", "pts_tdata[52]", "pts_tdata[53]", "pts_tdata[54]", "pts_tdata[55]", "pts_tdata[56]",
         "pts_tdata[57]", "pts_tdata[58]", "pts_tdata[59]", "pts_tdata[60]", "pts_tdata[61]", "pts_tdata[62]",
         "pts_tdata[63]", "pts_tdata[108]", "pts_tdata[109]", "pts_tdata[110]", "pts_tdata[111]", "pts_tdata[112]",
         "pts_tdata[113]", "pts_tdata[114]", "pts_tdata[115]", "pts_tdata[116]", "pts_tdata[117]", "pts_tdata[118]",
         "pts_tdata[119]", "pts_tdata[120]", "pts_tdata[121]", "pts_tdata[122]", "pts_tdata[123]", "pts_tdata[124]",
         "pts_tdata[125]", "pts_tdata[126]", "pts_tdata[127]"]
reason = "the interface ignores HSIZE, HBURST, HPROT, HTRANS[0] and the byte address, and bits 63:44 of each point"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan, and the chains are stitched after placement"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.cfg_req", "u_config_cdc.status_ack"]
to = ["u_config_cdc.u_cfg_req_sync.sync_meta", "u_config_cdc.u_status_ack_sync.sync_meta"]
gated_by = ["u_core_reset_sync.sync_delay"]
reason = "request and acknowledge of the core side, each through a two-stage pse_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.cfg_ack", "u_config_cdc.status_req"]
to = ["u_config_cdc.u_cfg_ack_sync.sync_meta", "u_config_cdc.u_status_req_sync.sync_meta"]
gated_by = ["ahb_rst_n"]
reason = "acknowledge and request of the AHB side, each through a two-stage pse_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.cfg_xfer", "u_config_cdc.status_xfer"]
reason = "transfer banks held still from request to acknowledge and taken on the synchronized request"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through pse_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronized core reset released during shift"
