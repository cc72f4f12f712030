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
