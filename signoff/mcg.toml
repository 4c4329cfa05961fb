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
workload = "test=workload,seed=1"
mode = "func"

# The SRAM views' own power at the workload falls short of the
# specification's 3 mW and 6 mW; these add the rest, as derived in the
# specification under Sizes and margins.
macro_mw.fakeram_256x64 = 0.15
macro_mw.fakeram7_64x256 = 3.19

# Each net is fed over its bumps' pads: a point every 2 um along each of its
# M9 straps under a pad of flow/bumps.csv, as flow/ir_sources.py prints them
# from the floorplan's DEF. Run it again when the grid or the bumps move.
sources.VDD = [["M9", 86.596, 128.0], ["M9", 86.596, 130.0], ["M9", 86.596, 132.0], ["M9", 86.596, 134.0], ["M9", 86.596, 136.0], ["M9", 86.596, 138.0], ["M9", 86.596, 140.0], ["M9", 86.596, 142.0], ["M9", 92.596, 128.0], ["M9", 92.596, 130.0], ["M9", 92.596, 132.0], ["M9", 92.596, 134.0], ["M9", 92.596, 136.0], ["M9", 92.596, 138.0], ["M9", 92.596, 140.0], ["M9", 92.596, 142.0], ["M9", 98.596, 128.0], ["M9", 98.596, 130.0], ["M9", 98.596, 132.0], ["M9", 98.596, 134.0], ["M9", 98.596, 136.0], ["M9", 98.596, 138.0], ["M9", 98.596, 140.0], ["M9", 98.596, 142.0], ["M9", 290.596, 128.0], ["M9", 290.596, 130.0], ["M9", 290.596, 132.0], ["M9", 290.596, 134.0], ["M9", 290.596, 136.0], ["M9", 290.596, 138.0], ["M9", 290.596, 140.0], ["M9", 290.596, 142.0], ["M9", 296.596, 128.0], ["M9", 296.596, 130.0], ["M9", 296.596, 132.0], ["M9", 296.596, 134.0], ["M9", 296.596, 136.0], ["M9", 296.596, 138.0], ["M9", 296.596, 140.0], ["M9", 296.596, 142.0], ["M9", 302.596, 128.0], ["M9", 302.596, 130.0], ["M9", 302.596, 132.0], ["M9", 302.596, 134.0], ["M9", 302.596, 136.0], ["M9", 302.596, 138.0], ["M9", 302.596, 140.0], ["M9", 302.596, 142.0]]
sources.VDD_CMP = [["M9", 86.596, 28.0], ["M9", 86.596, 30.0], ["M9", 86.596, 32.0], ["M9", 86.596, 34.0], ["M9", 86.596, 36.0], ["M9", 86.596, 38.0], ["M9", 86.596, 40.0], ["M9", 86.596, 42.0], ["M9", 92.596, 28.0], ["M9", 92.596, 30.0], ["M9", 92.596, 32.0], ["M9", 92.596, 34.0], ["M9", 92.596, 36.0], ["M9", 92.596, 38.0], ["M9", 92.596, 40.0], ["M9", 92.596, 42.0], ["M9", 98.596, 28.0], ["M9", 98.596, 30.0], ["M9", 98.596, 32.0], ["M9", 98.596, 34.0], ["M9", 98.596, 36.0], ["M9", 98.596, 38.0], ["M9", 98.596, 40.0], ["M9", 98.596, 42.0], ["M9", 188.596, 28.0], ["M9", 188.596, 30.0], ["M9", 188.596, 32.0], ["M9", 188.596, 34.0], ["M9", 188.596, 36.0], ["M9", 188.596, 38.0], ["M9", 188.596, 40.0], ["M9", 188.596, 42.0], ["M9", 194.596, 28.0], ["M9", 194.596, 30.0], ["M9", 194.596, 32.0], ["M9", 194.596, 34.0], ["M9", 194.596, 36.0], ["M9", 194.596, 38.0], ["M9", 194.596, 40.0], ["M9", 194.596, 42.0], ["M9", 200.596, 28.0], ["M9", 200.596, 30.0], ["M9", 200.596, 32.0], ["M9", 200.596, 34.0], ["M9", 200.596, 36.0], ["M9", 200.596, 38.0], ["M9", 200.596, 40.0], ["M9", 200.596, 42.0], ["M9", 290.596, 28.0], ["M9", 290.596, 30.0], ["M9", 290.596, 32.0], ["M9", 290.596, 34.0], ["M9", 290.596, 36.0], ["M9", 290.596, 38.0], ["M9", 290.596, 40.0], ["M9", 290.596, 42.0], ["M9", 296.596, 28.0], ["M9", 296.596, 30.0], ["M9", 296.596, 32.0], ["M9", 296.596, 34.0], ["M9", 296.596, 36.0], ["M9", 296.596, 38.0], ["M9", 296.596, 40.0], ["M9", 296.596, 42.0], ["M9", 302.596, 28.0], ["M9", 302.596, 30.0], ["M9", 302.596, 32.0], ["M9", 302.596, 34.0], ["M9", 302.596, 36.0], ["M9", 302.596, 38.0], ["M9", 302.596, 40.0], ["M9", 302.596, 42.0], ["M9", 38.596, 78.0], ["M9", 38.596, 80.0], ["M9", 38.596, 82.0], ["M9", 38.596, 84.0], ["M9", 38.596, 86.0], ["M9", 38.596, 88.0], ["M9", 38.596, 90.0], ["M9", 38.596, 92.0], ["M9", 44.596, 78.0], ["M9", 44.596, 80.0], ["M9", 44.596, 82.0], ["M9", 44.596, 84.0], ["M9", 44.596, 86.0], ["M9", 44.596, 88.0], ["M9", 44.596, 90.0], ["M9", 44.596, 92.0], ["M9", 50.596, 78.0], ["M9", 50.596, 80.0], ["M9", 50.596, 82.0], ["M9", 50.596, 84.0], ["M9", 50.596, 86.0], ["M9", 50.596, 88.0], ["M9", 50.596, 90.0], ["M9", 50.596, 92.0], ["M9", 140.596, 78.0], ["M9", 140.596, 80.0], ["M9", 140.596, 82.0], ["M9", 140.596, 84.0], ["M9", 140.596, 86.0], ["M9", 140.596, 88.0], ["M9", 140.596, 90.0], ["M9", 140.596, 92.0], ["M9", 146.596, 78.0], ["M9", 146.596, 80.0], ["M9", 146.596, 82.0], ["M9", 146.596, 84.0], ["M9", 146.596, 86.0], ["M9", 146.596, 88.0], ["M9", 146.596, 90.0], ["M9", 146.596, 92.0], ["M9", 152.596, 78.0], ["M9", 152.596, 80.0], ["M9", 152.596, 82.0], ["M9", 152.596, 84.0], ["M9", 152.596, 86.0], ["M9", 152.596, 88.0], ["M9", 152.596, 90.0], ["M9", 152.596, 92.0], ["M9", 236.596, 78.0], ["M9", 236.596, 80.0], ["M9", 236.596, 82.0], ["M9", 236.596, 84.0], ["M9", 236.596, 86.0], ["M9", 236.596, 88.0], ["M9", 236.596, 90.0], ["M9", 236.596, 92.0], ["M9", 242.596, 78.0], ["M9", 242.596, 80.0], ["M9", 242.596, 82.0], ["M9", 242.596, 84.0], ["M9", 242.596, 86.0], ["M9", 242.596, 88.0], ["M9", 242.596, 90.0], ["M9", 242.596, 92.0], ["M9", 248.596, 78.0], ["M9", 248.596, 80.0], ["M9", 248.596, 82.0], ["M9", 248.596, 84.0], ["M9", 248.596, 86.0], ["M9", 248.596, 88.0], ["M9", 248.596, 90.0], ["M9", 248.596, 92.0], ["M9", 188.596, 128.0], ["M9", 188.596, 130.0], ["M9", 188.596, 132.0], ["M9", 188.596, 134.0], ["M9", 188.596, 136.0], ["M9", 188.596, 138.0], ["M9", 188.596, 140.0], ["M9", 188.596, 142.0], ["M9", 194.596, 128.0], ["M9", 194.596, 130.0], ["M9", 194.596, 132.0], ["M9", 194.596, 134.0], ["M9", 194.596, 136.0], ["M9", 194.596, 138.0], ["M9", 194.596, 140.0], ["M9", 194.596, 142.0], ["M9", 200.596, 128.0], ["M9", 200.596, 130.0], ["M9", 200.596, 132.0], ["M9", 200.596, 134.0], ["M9", 200.596, 136.0], ["M9", 200.596, 138.0], ["M9", 200.596, 140.0], ["M9", 200.596, 142.0]]
sources.VSS = [["M9", 41.556, 28.0], ["M9", 41.556, 30.0], ["M9", 41.556, 32.0], ["M9", 41.556, 34.0], ["M9", 41.556, 36.0], ["M9", 41.556, 38.0], ["M9", 41.556, 40.0], ["M9", 41.556, 42.0], ["M9", 47.556, 28.0], ["M9", 47.556, 30.0], ["M9", 47.556, 32.0], ["M9", 47.556, 34.0], ["M9", 47.556, 36.0], ["M9", 47.556, 38.0], ["M9", 47.556, 40.0], ["M9", 47.556, 42.0], ["M9", 53.556, 28.0], ["M9", 53.556, 30.0], ["M9", 53.556, 32.0], ["M9", 53.556, 34.0], ["M9", 53.556, 36.0], ["M9", 53.556, 38.0], ["M9", 53.556, 40.0], ["M9", 53.556, 42.0], ["M9", 137.556, 28.0], ["M9", 137.556, 30.0], ["M9", 137.556, 32.0], ["M9", 137.556, 34.0], ["M9", 137.556, 36.0], ["M9", 137.556, 38.0], ["M9", 137.556, 40.0], ["M9", 137.556, 42.0], ["M9", 143.556, 28.0], ["M9", 143.556, 30.0], ["M9", 143.556, 32.0], ["M9", 143.556, 34.0], ["M9", 143.556, 36.0], ["M9", 143.556, 38.0], ["M9", 143.556, 40.0], ["M9", 143.556, 42.0], ["M9", 149.556, 28.0], ["M9", 149.556, 30.0], ["M9", 149.556, 32.0], ["M9", 149.556, 34.0], ["M9", 149.556, 36.0], ["M9", 149.556, 38.0], ["M9", 149.556, 40.0], ["M9", 149.556, 42.0], ["M9", 239.556, 28.0], ["M9", 239.556, 30.0], ["M9", 239.556, 32.0], ["M9", 239.556, 34.0], ["M9", 239.556, 36.0], ["M9", 239.556, 38.0], ["M9", 239.556, 40.0], ["M9", 239.556, 42.0], ["M9", 245.556, 28.0], ["M9", 245.556, 30.0], ["M9", 245.556, 32.0], ["M9", 245.556, 34.0], ["M9", 245.556, 36.0], ["M9", 245.556, 38.0], ["M9", 245.556, 40.0], ["M9", 245.556, 42.0], ["M9", 251.556, 28.0], ["M9", 251.556, 30.0], ["M9", 251.556, 32.0], ["M9", 251.556, 34.0], ["M9", 251.556, 36.0], ["M9", 251.556, 38.0], ["M9", 251.556, 40.0], ["M9", 251.556, 42.0], ["M9", 89.556, 78.0], ["M9", 89.556, 80.0], ["M9", 89.556, 82.0], ["M9", 89.556, 84.0], ["M9", 89.556, 86.0], ["M9", 89.556, 88.0], ["M9", 89.556, 90.0], ["M9", 89.556, 92.0], ["M9", 95.556, 78.0], ["M9", 95.556, 80.0], ["M9", 95.556, 82.0], ["M9", 95.556, 84.0], ["M9", 95.556, 86.0], ["M9", 95.556, 88.0], ["M9", 95.556, 90.0], ["M9", 95.556, 92.0], ["M9", 101.556, 78.0], ["M9", 101.556, 80.0], ["M9", 101.556, 82.0], ["M9", 101.556, 84.0], ["M9", 101.556, 86.0], ["M9", 101.556, 88.0], ["M9", 101.556, 90.0], ["M9", 101.556, 92.0], ["M9", 191.556, 78.0], ["M9", 191.556, 80.0], ["M9", 191.556, 82.0], ["M9", 191.556, 84.0], ["M9", 191.556, 86.0], ["M9", 191.556, 88.0], ["M9", 191.556, 90.0], ["M9", 191.556, 92.0], ["M9", 197.556, 78.0], ["M9", 197.556, 80.0], ["M9", 197.556, 82.0], ["M9", 197.556, 84.0], ["M9", 197.556, 86.0], ["M9", 197.556, 88.0], ["M9", 197.556, 90.0], ["M9", 197.556, 92.0], ["M9", 203.556, 78.0], ["M9", 203.556, 80.0], ["M9", 203.556, 82.0], ["M9", 203.556, 84.0], ["M9", 203.556, 86.0], ["M9", 203.556, 88.0], ["M9", 203.556, 90.0], ["M9", 203.556, 92.0], ["M9", 287.556, 78.0], ["M9", 287.556, 80.0], ["M9", 287.556, 82.0], ["M9", 287.556, 84.0], ["M9", 287.556, 86.0], ["M9", 287.556, 88.0], ["M9", 287.556, 90.0], ["M9", 287.556, 92.0], ["M9", 293.556, 78.0], ["M9", 293.556, 80.0], ["M9", 293.556, 82.0], ["M9", 293.556, 84.0], ["M9", 293.556, 86.0], ["M9", 293.556, 88.0], ["M9", 293.556, 90.0], ["M9", 293.556, 92.0], ["M9", 299.556, 78.0], ["M9", 299.556, 80.0], ["M9", 299.556, 82.0], ["M9", 299.556, 84.0], ["M9", 299.556, 86.0], ["M9", 299.556, 88.0], ["M9", 299.556, 90.0], ["M9", 299.556, 92.0], ["M9", 41.556, 128.0], ["M9", 41.556, 130.0], ["M9", 41.556, 132.0], ["M9", 41.556, 134.0], ["M9", 41.556, 136.0], ["M9", 41.556, 138.0], ["M9", 41.556, 140.0], ["M9", 41.556, 142.0], ["M9", 47.556, 128.0], ["M9", 47.556, 130.0], ["M9", 47.556, 132.0], ["M9", 47.556, 134.0], ["M9", 47.556, 136.0], ["M9", 47.556, 138.0], ["M9", 47.556, 140.0], ["M9", 47.556, 142.0], ["M9", 53.556, 128.0], ["M9", 53.556, 130.0], ["M9", 53.556, 132.0], ["M9", 53.556, 134.0], ["M9", 53.556, 136.0], ["M9", 53.556, 138.0], ["M9", 53.556, 140.0], ["M9", 53.556, 142.0], ["M9", 137.556, 128.0], ["M9", 137.556, 130.0], ["M9", 137.556, 132.0], ["M9", 137.556, 134.0], ["M9", 137.556, 136.0], ["M9", 137.556, 138.0], ["M9", 137.556, 140.0], ["M9", 137.556, 142.0], ["M9", 143.556, 128.0], ["M9", 143.556, 130.0], ["M9", 143.556, 132.0], ["M9", 143.556, 134.0], ["M9", 143.556, 136.0], ["M9", 143.556, 138.0], ["M9", 143.556, 140.0], ["M9", 143.556, 142.0], ["M9", 149.556, 128.0], ["M9", 149.556, 130.0], ["M9", 149.556, 132.0], ["M9", 149.556, 134.0], ["M9", 149.556, 136.0], ["M9", 149.556, 138.0], ["M9", 149.556, 140.0], ["M9", 149.556, 142.0], ["M9", 239.556, 128.0], ["M9", 239.556, 130.0], ["M9", 239.556, 132.0], ["M9", 239.556, 134.0], ["M9", 239.556, 136.0], ["M9", 239.556, 138.0], ["M9", 239.556, 140.0], ["M9", 239.556, 142.0], ["M9", 245.556, 128.0], ["M9", 245.556, 130.0], ["M9", 245.556, 132.0], ["M9", 245.556, 134.0], ["M9", 245.556, 136.0], ["M9", 245.556, 138.0], ["M9", 245.556, 140.0], ["M9", 245.556, 142.0], ["M9", 251.556, 128.0], ["M9", 251.556, 130.0], ["M9", 251.556, 132.0], ["M9", 251.556, 134.0], ["M9", 251.556, 136.0], ["M9", 251.556, 138.0], ["M9", 251.556, 140.0], ["M9", 251.556, 142.0]]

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
