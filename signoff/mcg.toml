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
sources.VDD = [["M9", 86.596, 125.5], ["M9", 86.596, 127.5], ["M9", 86.596, 129.5], ["M9", 86.596, 131.5], ["M9", 86.596, 133.5], ["M9", 86.596, 135.5], ["M9", 86.596, 137.5], ["M9", 86.596, 139.5], ["M9", 92.596, 125.5], ["M9", 92.596, 127.5], ["M9", 92.596, 129.5], ["M9", 92.596, 131.5], ["M9", 92.596, 133.5], ["M9", 92.596, 135.5], ["M9", 92.596, 137.5], ["M9", 92.596, 139.5], ["M9", 98.596, 125.5], ["M9", 98.596, 127.5], ["M9", 98.596, 129.5], ["M9", 98.596, 131.5], ["M9", 98.596, 133.5], ["M9", 98.596, 135.5], ["M9", 98.596, 137.5], ["M9", 98.596, 139.5], ["M9", 182.596, 125.5], ["M9", 182.596, 127.5], ["M9", 182.596, 129.5], ["M9", 182.596, 131.5], ["M9", 182.596, 133.5], ["M9", 182.596, 135.5], ["M9", 182.596, 137.5], ["M9", 182.596, 139.5], ["M9", 188.596, 125.5], ["M9", 188.596, 127.5], ["M9", 188.596, 129.5], ["M9", 188.596, 131.5], ["M9", 188.596, 133.5], ["M9", 188.596, 135.5], ["M9", 188.596, 137.5], ["M9", 188.596, 139.5], ["M9", 194.596, 125.5], ["M9", 194.596, 127.5], ["M9", 194.596, 129.5], ["M9", 194.596, 131.5], ["M9", 194.596, 133.5], ["M9", 194.596, 135.5], ["M9", 194.596, 137.5], ["M9", 194.596, 139.5], ["M9", 284.596, 125.5], ["M9", 284.596, 127.5], ["M9", 284.596, 129.5], ["M9", 284.596, 131.5], ["M9", 284.596, 133.5], ["M9", 284.596, 135.5], ["M9", 284.596, 137.5], ["M9", 284.596, 139.5], ["M9", 290.596, 125.5], ["M9", 290.596, 127.5], ["M9", 290.596, 129.5], ["M9", 290.596, 131.5], ["M9", 290.596, 133.5], ["M9", 290.596, 135.5], ["M9", 290.596, 137.5], ["M9", 290.596, 139.5], ["M9", 296.596, 125.5], ["M9", 296.596, 127.5], ["M9", 296.596, 129.5], ["M9", 296.596, 131.5], ["M9", 296.596, 133.5], ["M9", 296.596, 135.5], ["M9", 296.596, 137.5], ["M9", 296.596, 139.5]]
sources.VDD_CMP = [["M9", 86.596, 25.5], ["M9", 86.596, 27.5], ["M9", 86.596, 29.5], ["M9", 86.596, 31.5], ["M9", 86.596, 33.5], ["M9", 86.596, 35.5], ["M9", 86.596, 37.5], ["M9", 86.596, 39.5], ["M9", 92.596, 25.5], ["M9", 92.596, 27.5], ["M9", 92.596, 29.5], ["M9", 92.596, 31.5], ["M9", 92.596, 33.5], ["M9", 92.596, 35.5], ["M9", 92.596, 37.5], ["M9", 92.596, 39.5], ["M9", 98.596, 25.5], ["M9", 98.596, 27.5], ["M9", 98.596, 29.5], ["M9", 98.596, 31.5], ["M9", 98.596, 33.5], ["M9", 98.596, 35.5], ["M9", 98.596, 37.5], ["M9", 98.596, 39.5], ["M9", 182.596, 25.5], ["M9", 182.596, 27.5], ["M9", 182.596, 29.5], ["M9", 182.596, 31.5], ["M9", 182.596, 33.5], ["M9", 182.596, 35.5], ["M9", 182.596, 37.5], ["M9", 182.596, 39.5], ["M9", 188.596, 25.5], ["M9", 188.596, 27.5], ["M9", 188.596, 29.5], ["M9", 188.596, 31.5], ["M9", 188.596, 33.5], ["M9", 188.596, 35.5], ["M9", 188.596, 37.5], ["M9", 188.596, 39.5], ["M9", 194.596, 25.5], ["M9", 194.596, 27.5], ["M9", 194.596, 29.5], ["M9", 194.596, 31.5], ["M9", 194.596, 33.5], ["M9", 194.596, 35.5], ["M9", 194.596, 37.5], ["M9", 194.596, 39.5], ["M9", 284.596, 25.5], ["M9", 284.596, 27.5], ["M9", 284.596, 29.5], ["M9", 284.596, 31.5], ["M9", 284.596, 33.5], ["M9", 284.596, 35.5], ["M9", 284.596, 37.5], ["M9", 284.596, 39.5], ["M9", 290.596, 25.5], ["M9", 290.596, 27.5], ["M9", 290.596, 29.5], ["M9", 290.596, 31.5], ["M9", 290.596, 33.5], ["M9", 290.596, 35.5], ["M9", 290.596, 37.5], ["M9", 290.596, 39.5], ["M9", 296.596, 25.5], ["M9", 296.596, 27.5], ["M9", 296.596, 29.5], ["M9", 296.596, 31.5], ["M9", 296.596, 33.5], ["M9", 296.596, 35.5], ["M9", 296.596, 37.5], ["M9", 296.596, 39.5], ["M9", 32.596, 75.5], ["M9", 32.596, 77.5], ["M9", 32.596, 79.5], ["M9", 32.596, 81.5], ["M9", 32.596, 83.5], ["M9", 32.596, 85.5], ["M9", 32.596, 87.5], ["M9", 32.596, 89.5], ["M9", 38.596, 75.5], ["M9", 38.596, 77.5], ["M9", 38.596, 79.5], ["M9", 38.596, 81.5], ["M9", 38.596, 83.5], ["M9", 38.596, 85.5], ["M9", 38.596, 87.5], ["M9", 38.596, 89.5], ["M9", 44.596, 75.5], ["M9", 44.596, 77.5], ["M9", 44.596, 79.5], ["M9", 44.596, 81.5], ["M9", 44.596, 83.5], ["M9", 44.596, 85.5], ["M9", 44.596, 87.5], ["M9", 44.596, 89.5], ["M9", 134.596, 75.5], ["M9", 134.596, 77.5], ["M9", 134.596, 79.5], ["M9", 134.596, 81.5], ["M9", 134.596, 83.5], ["M9", 134.596, 85.5], ["M9", 134.596, 87.5], ["M9", 134.596, 89.5], ["M9", 140.596, 75.5], ["M9", 140.596, 77.5], ["M9", 140.596, 79.5], ["M9", 140.596, 81.5], ["M9", 140.596, 83.5], ["M9", 140.596, 85.5], ["M9", 140.596, 87.5], ["M9", 140.596, 89.5], ["M9", 146.596, 75.5], ["M9", 146.596, 77.5], ["M9", 146.596, 79.5], ["M9", 146.596, 81.5], ["M9", 146.596, 83.5], ["M9", 146.596, 85.5], ["M9", 146.596, 87.5], ["M9", 146.596, 89.5], ["M9", 236.596, 75.5], ["M9", 236.596, 77.5], ["M9", 236.596, 79.5], ["M9", 236.596, 81.5], ["M9", 236.596, 83.5], ["M9", 236.596, 85.5], ["M9", 236.596, 87.5], ["M9", 236.596, 89.5], ["M9", 242.596, 75.5], ["M9", 242.596, 77.5], ["M9", 242.596, 79.5], ["M9", 242.596, 81.5], ["M9", 242.596, 83.5], ["M9", 242.596, 85.5], ["M9", 242.596, 87.5], ["M9", 242.596, 89.5], ["M9", 248.596, 75.5], ["M9", 248.596, 77.5], ["M9", 248.596, 79.5], ["M9", 248.596, 81.5], ["M9", 248.596, 83.5], ["M9", 248.596, 85.5], ["M9", 248.596, 87.5], ["M9", 248.596, 89.5]]
sources.VSS = [["M9", 35.556, 25.5], ["M9", 35.556, 27.5], ["M9", 35.556, 29.5], ["M9", 35.556, 31.5], ["M9", 35.556, 33.5], ["M9", 35.556, 35.5], ["M9", 35.556, 37.5], ["M9", 35.556, 39.5], ["M9", 41.556, 25.5], ["M9", 41.556, 27.5], ["M9", 41.556, 29.5], ["M9", 41.556, 31.5], ["M9", 41.556, 33.5], ["M9", 41.556, 35.5], ["M9", 41.556, 37.5], ["M9", 41.556, 39.5], ["M9", 47.556, 25.5], ["M9", 47.556, 27.5], ["M9", 47.556, 29.5], ["M9", 47.556, 31.5], ["M9", 47.556, 33.5], ["M9", 47.556, 35.5], ["M9", 47.556, 37.5], ["M9", 47.556, 39.5], ["M9", 131.556, 25.5], ["M9", 131.556, 27.5], ["M9", 131.556, 29.5], ["M9", 131.556, 31.5], ["M9", 131.556, 33.5], ["M9", 131.556, 35.5], ["M9", 131.556, 37.5], ["M9", 131.556, 39.5], ["M9", 137.556, 25.5], ["M9", 137.556, 27.5], ["M9", 137.556, 29.5], ["M9", 137.556, 31.5], ["M9", 137.556, 33.5], ["M9", 137.556, 35.5], ["M9", 137.556, 37.5], ["M9", 137.556, 39.5], ["M9", 143.556, 25.5], ["M9", 143.556, 27.5], ["M9", 143.556, 29.5], ["M9", 143.556, 31.5], ["M9", 143.556, 33.5], ["M9", 143.556, 35.5], ["M9", 143.556, 37.5], ["M9", 143.556, 39.5], ["M9", 233.556, 25.5], ["M9", 233.556, 27.5], ["M9", 233.556, 29.5], ["M9", 233.556, 31.5], ["M9", 233.556, 33.5], ["M9", 233.556, 35.5], ["M9", 233.556, 37.5], ["M9", 233.556, 39.5], ["M9", 239.556, 25.5], ["M9", 239.556, 27.5], ["M9", 239.556, 29.5], ["M9", 239.556, 31.5], ["M9", 239.556, 33.5], ["M9", 239.556, 35.5], ["M9", 239.556, 37.5], ["M9", 239.556, 39.5], ["M9", 245.556, 25.5], ["M9", 245.556, 27.5], ["M9", 245.556, 29.5], ["M9", 245.556, 31.5], ["M9", 245.556, 33.5], ["M9", 245.556, 35.5], ["M9", 245.556, 37.5], ["M9", 245.556, 39.5], ["M9", 83.556, 75.5], ["M9", 83.556, 77.5], ["M9", 83.556, 79.5], ["M9", 83.556, 81.5], ["M9", 83.556, 83.5], ["M9", 83.556, 85.5], ["M9", 83.556, 87.5], ["M9", 83.556, 89.5], ["M9", 89.556, 75.5], ["M9", 89.556, 77.5], ["M9", 89.556, 79.5], ["M9", 89.556, 81.5], ["M9", 89.556, 83.5], ["M9", 89.556, 85.5], ["M9", 89.556, 87.5], ["M9", 89.556, 89.5], ["M9", 95.556, 75.5], ["M9", 95.556, 77.5], ["M9", 95.556, 79.5], ["M9", 95.556, 81.5], ["M9", 95.556, 83.5], ["M9", 95.556, 85.5], ["M9", 95.556, 87.5], ["M9", 95.556, 89.5], ["M9", 185.556, 75.5], ["M9", 185.556, 77.5], ["M9", 185.556, 79.5], ["M9", 185.556, 81.5], ["M9", 185.556, 83.5], ["M9", 185.556, 85.5], ["M9", 185.556, 87.5], ["M9", 185.556, 89.5], ["M9", 191.556, 75.5], ["M9", 191.556, 77.5], ["M9", 191.556, 79.5], ["M9", 191.556, 81.5], ["M9", 191.556, 83.5], ["M9", 191.556, 85.5], ["M9", 191.556, 87.5], ["M9", 191.556, 89.5], ["M9", 197.556, 75.5], ["M9", 197.556, 77.5], ["M9", 197.556, 79.5], ["M9", 197.556, 81.5], ["M9", 197.556, 83.5], ["M9", 197.556, 85.5], ["M9", 197.556, 87.5], ["M9", 197.556, 89.5], ["M9", 281.556, 75.5], ["M9", 281.556, 77.5], ["M9", 281.556, 79.5], ["M9", 281.556, 81.5], ["M9", 281.556, 83.5], ["M9", 281.556, 85.5], ["M9", 281.556, 87.5], ["M9", 281.556, 89.5], ["M9", 287.556, 75.5], ["M9", 287.556, 77.5], ["M9", 287.556, 79.5], ["M9", 287.556, 81.5], ["M9", 287.556, 83.5], ["M9", 287.556, 85.5], ["M9", 287.556, 87.5], ["M9", 287.556, 89.5], ["M9", 293.556, 75.5], ["M9", 293.556, 77.5], ["M9", 293.556, 79.5], ["M9", 293.556, 81.5], ["M9", 293.556, 83.5], ["M9", 293.556, 85.5], ["M9", 293.556, 87.5], ["M9", 293.556, 89.5], ["M9", 35.556, 125.5], ["M9", 35.556, 127.5], ["M9", 35.556, 129.5], ["M9", 35.556, 131.5], ["M9", 35.556, 133.5], ["M9", 35.556, 135.5], ["M9", 35.556, 137.5], ["M9", 35.556, 139.5], ["M9", 41.556, 125.5], ["M9", 41.556, 127.5], ["M9", 41.556, 129.5], ["M9", 41.556, 131.5], ["M9", 41.556, 133.5], ["M9", 41.556, 135.5], ["M9", 41.556, 137.5], ["M9", 41.556, 139.5], ["M9", 47.556, 125.5], ["M9", 47.556, 127.5], ["M9", 47.556, 129.5], ["M9", 47.556, 131.5], ["M9", 47.556, 133.5], ["M9", 47.556, 135.5], ["M9", 47.556, 137.5], ["M9", 47.556, 139.5], ["M9", 131.556, 125.5], ["M9", 131.556, 127.5], ["M9", 131.556, 129.5], ["M9", 131.556, 131.5], ["M9", 131.556, 133.5], ["M9", 131.556, 135.5], ["M9", 131.556, 137.5], ["M9", 131.556, 139.5], ["M9", 137.556, 125.5], ["M9", 137.556, 127.5], ["M9", 137.556, 129.5], ["M9", 137.556, 131.5], ["M9", 137.556, 133.5], ["M9", 137.556, 135.5], ["M9", 137.556, 137.5], ["M9", 137.556, 139.5], ["M9", 143.556, 125.5], ["M9", 143.556, 127.5], ["M9", 143.556, 129.5], ["M9", 143.556, 131.5], ["M9", 143.556, 133.5], ["M9", 143.556, 135.5], ["M9", 143.556, 137.5], ["M9", 143.556, 139.5], ["M9", 233.556, 125.5], ["M9", 233.556, 127.5], ["M9", 233.556, 129.5], ["M9", 233.556, 131.5], ["M9", 233.556, 133.5], ["M9", 233.556, 135.5], ["M9", 233.556, 137.5], ["M9", 233.556, 139.5], ["M9", 239.556, 125.5], ["M9", 239.556, 127.5], ["M9", 239.556, 129.5], ["M9", 239.556, 131.5], ["M9", 239.556, 133.5], ["M9", 239.556, 135.5], ["M9", 239.556, 137.5], ["M9", 239.556, 139.5], ["M9", 245.556, 125.5], ["M9", 245.556, 127.5], ["M9", 245.556, 129.5], ["M9", 245.556, 131.5], ["M9", 245.556, 133.5], ["M9", 245.556, 135.5], ["M9", 245.556, 137.5], ["M9", 245.556, 139.5]]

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

# Hand-off views: the committed ones equal those that make views rebuilds
[[rebuilt]]
committed = "views/mcg.lef"
built = "build/views/mcg.lef"

[[rebuilt]]
committed = "views/mcg_*.lib"
built = "build/views/mcg_*.lib"

[[rebuilt]]
committed = "views/mcg_*.sdc"
built = "build/views/mcg_*.sdc"

[[rebuilt]]
committed = "views/mcg.upf"
built = "build/views/mcg.upf"

[[rebuilt]]
committed = "views/mcg_*.csv"
built = "build/views/mcg_*.csv"
