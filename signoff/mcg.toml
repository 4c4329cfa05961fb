# Sign-off of the level mcg, flat, with its three modes
include = "signoff/mcg.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mcg.v"
def = "build/flow/results/asap7/mcg/base/6_final.def"
gds = "build/flow/results/asap7/mcg/base/6_final.gds"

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
