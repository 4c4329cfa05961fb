# Sign-off of the level mcg, flat, with its three modes
include = "signoff/mcg.limits.toml"
design = "design.json"
patience = 3

# The layout's work folder; -D layout=FOLDER judges a copy elsewhere
[vars]
layout = "build/flow"

[files]
synth = "build/synth/mcg.v"
def = "$layout/results/asap7/mcg/base/6_final.def"
gds = "$layout/results/asap7/mcg/base/6_final.gds"

# Peak power: the bench's sustained workload, in the functional mode
[power]
workload = "test=workload"
mode = "func"

[[mode]]
name = "func"
sdc = ["constraints/mcg.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "cmp_off"
sdc = ["constraints/mcg.sdc"]
vars = { SIGNOFF_MODE = "cmp_off" }

[[mode]]
name = "shift"
sdc = ["constraints/mcg.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

[routing]
top_layer = "M7"

# Crossings between clk_core and clk_ring, all by four-phase handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_sender.request", "u_core.u_config.ack", "u_core.u_config.needed", "u_ring.u_status_refresher.request", "u_snapshot.ack"]
gated_by = ["u_power.iso_register", "u_power.reset_register_n"]
reason = "handshake levels into mcg_sync: the configuration request into the core, its ack and the needed level back to the ring node through their clamps, the status request into the snapshot registers and their ack back"

[[crossing]]
scheme = "reset"
from = ["u_power.iso_register", "u_power.reset_register_n"]
reason = "the isolation and domain reset registers close the clamps of the ack and needed levels, which reach only the ring node's synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sender.data"]
to = ["u_core.u_config.pending_config"]
reason = "the configuration is held still while the request is high, and the core loads it in the first cycle that its synchronized request shows"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot"]
to = ["u_ring.u_status_refresher.counters"]
reason = "the snapshot is held still while ack is high, and the ring copy loads when its synchronized ack rises"
