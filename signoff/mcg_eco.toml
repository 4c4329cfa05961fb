# Sign-off of release 1.3.1, the window change made in metal alone on
# release 1.3's routed database. The limits are the same locked ones. The
# function checks and equivalence take the patched tree that make eco-tree
# builds, and the layout is the ECO route's variant of the flow.
include = "signoff/mcg.limits.toml"
design = "build/eco/design.json"
patience = 3

# The layout's work folder; -D layout=FOLDER judges a copy elsewhere
[vars]
layout = "build/flow"

# Equivalence takes the patched RTL's synthesized netlist with the spare
# flops that the ECO left unused added by name, and the registers that it
# built from spare flops stored in complement as the layout stores them
# (flow/spare_netlist.py)
[files]
synth = "build/eco/synth_spares.v"
def = "$layout/results/asap7/mcg/eco_route/6_final.def"
gds = "$layout/results/asap7/mcg/eco_route/6_final.gds"

# Release 1.3's routed layout is the start. Every cell stays where it is,
# fill too, with the ports, pins, pin order, outline and clock tree.
[frozen]
start = "$layout/results/asap7/mcg/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "release 1.3.1 is a metal-only change: spare cells are connected by routing alone"

# No cell added, removed, resized or moved, and no net rerouted beyond the
# ones that the ECO script reports as touched (build/eco_route/touched.txt)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 114

# Peak power: the bench's sustained workload, in the functional mode
[power]
# The patched tree's runs carry the cases folder, so the workload is named
# by its plusargs
workload = "+test=workload +seed=1 +cases=build/eco/tree/tests/cases"
mode = "func"

# The SRAM views' own power at the workload falls short of the
# specification's 3 mW and 6 mW; these add the rest, as derived in the
# specification under Sizes and margins.
macro_mw.fakeram_256x64 = 0.15
macro_mw.fakeram7_64x256 = 3.19

# Each net is fed over its bumps' pads: a point every 2 um along each of its
# M9 straps under a pad of flow/bumps.csv, as flow/ir_sources.py prints them
# from the floorplan's DEF. Run it again when the grid or the bumps move.
sources.VDD = [["M9", 8.596, 125.5], ["M9", 8.596, 127.5], ["M9", 8.596, 129.5], ["M9", 8.596, 131.5], ["M9", 8.596, 133.5], ["M9", 8.596, 135.5], ["M9", 8.596, 137.5], ["M9", 8.596, 139.5], ["M9", 14.596, 125.5], ["M9", 14.596, 127.5], ["M9", 14.596, 129.5], ["M9", 14.596, 131.5], ["M9", 14.596, 133.5], ["M9", 14.596, 135.5], ["M9", 14.596, 137.5], ["M9", 14.596, 139.5], ["M9", 20.596, 125.5], ["M9", 20.596, 127.5], ["M9", 20.596, 129.5], ["M9", 20.596, 131.5], ["M9", 20.596, 133.5], ["M9", 20.596, 135.5], ["M9", 20.596, 137.5], ["M9", 20.596, 139.5], ["M9", 110.596, 125.5], ["M9", 110.596, 127.5], ["M9", 110.596, 129.5], ["M9", 110.596, 131.5], ["M9", 110.596, 133.5], ["M9", 110.596, 135.5], ["M9", 110.596, 137.5], ["M9", 110.596, 139.5], ["M9", 116.596, 125.5], ["M9", 116.596, 127.5], ["M9", 116.596, 129.5], ["M9", 116.596, 131.5], ["M9", 116.596, 133.5], ["M9", 116.596, 135.5], ["M9", 116.596, 137.5], ["M9", 116.596, 139.5], ["M9", 122.596, 125.5], ["M9", 122.596, 127.5], ["M9", 122.596, 129.5], ["M9", 122.596, 131.5], ["M9", 122.596, 133.5], ["M9", 122.596, 135.5], ["M9", 122.596, 137.5], ["M9", 122.596, 139.5], ["M9", 206.596, 125.5], ["M9", 206.596, 127.5], ["M9", 206.596, 129.5], ["M9", 206.596, 131.5], ["M9", 206.596, 133.5], ["M9", 206.596, 135.5], ["M9", 206.596, 137.5], ["M9", 206.596, 139.5], ["M9", 212.596, 125.5], ["M9", 212.596, 127.5], ["M9", 212.596, 129.5], ["M9", 212.596, 131.5], ["M9", 212.596, 133.5], ["M9", 212.596, 135.5], ["M9", 212.596, 137.5], ["M9", 212.596, 139.5], ["M9", 218.596, 125.5], ["M9", 218.596, 127.5], ["M9", 218.596, 129.5], ["M9", 218.596, 131.5], ["M9", 218.596, 133.5], ["M9", 218.596, 135.5], ["M9", 218.596, 137.5], ["M9", 218.596, 139.5], ["M9", 308.596, 125.5], ["M9", 308.596, 127.5], ["M9", 308.596, 129.5], ["M9", 308.596, 131.5], ["M9", 308.596, 133.5], ["M9", 308.596, 135.5], ["M9", 308.596, 137.5], ["M9", 308.596, 139.5], ["M9", 314.596, 125.5], ["M9", 314.596, 127.5], ["M9", 314.596, 129.5], ["M9", 314.596, 131.5], ["M9", 314.596, 133.5], ["M9", 314.596, 135.5], ["M9", 314.596, 137.5], ["M9", 314.596, 139.5], ["M9", 320.596, 125.5], ["M9", 320.596, 127.5], ["M9", 320.596, 129.5], ["M9", 320.596, 131.5], ["M9", 320.596, 133.5], ["M9", 320.596, 135.5], ["M9", 320.596, 137.5], ["M9", 320.596, 139.5]]
sources.VDD_CMP = [["M9", 8.596, 25.5], ["M9", 8.596, 27.5], ["M9", 8.596, 29.5], ["M9", 8.596, 31.5], ["M9", 8.596, 33.5], ["M9", 8.596, 35.5], ["M9", 8.596, 37.5], ["M9", 8.596, 39.5], ["M9", 14.596, 25.5], ["M9", 14.596, 27.5], ["M9", 14.596, 29.5], ["M9", 14.596, 31.5], ["M9", 14.596, 33.5], ["M9", 14.596, 35.5], ["M9", 14.596, 37.5], ["M9", 14.596, 39.5], ["M9", 20.596, 25.5], ["M9", 20.596, 27.5], ["M9", 20.596, 29.5], ["M9", 20.596, 31.5], ["M9", 20.596, 33.5], ["M9", 20.596, 35.5], ["M9", 20.596, 37.5], ["M9", 20.596, 39.5], ["M9", 110.596, 25.5], ["M9", 110.596, 27.5], ["M9", 110.596, 29.5], ["M9", 110.596, 31.5], ["M9", 110.596, 33.5], ["M9", 110.596, 35.5], ["M9", 110.596, 37.5], ["M9", 110.596, 39.5], ["M9", 116.596, 25.5], ["M9", 116.596, 27.5], ["M9", 116.596, 29.5], ["M9", 116.596, 31.5], ["M9", 116.596, 33.5], ["M9", 116.596, 35.5], ["M9", 116.596, 37.5], ["M9", 116.596, 39.5], ["M9", 122.596, 25.5], ["M9", 122.596, 27.5], ["M9", 122.596, 29.5], ["M9", 122.596, 31.5], ["M9", 122.596, 33.5], ["M9", 122.596, 35.5], ["M9", 122.596, 37.5], ["M9", 122.596, 39.5], ["M9", 206.596, 25.5], ["M9", 206.596, 27.5], ["M9", 206.596, 29.5], ["M9", 206.596, 31.5], ["M9", 206.596, 33.5], ["M9", 206.596, 35.5], ["M9", 206.596, 37.5], ["M9", 206.596, 39.5], ["M9", 212.596, 25.5], ["M9", 212.596, 27.5], ["M9", 212.596, 29.5], ["M9", 212.596, 31.5], ["M9", 212.596, 33.5], ["M9", 212.596, 35.5], ["M9", 212.596, 37.5], ["M9", 212.596, 39.5], ["M9", 218.596, 25.5], ["M9", 218.596, 27.5], ["M9", 218.596, 29.5], ["M9", 218.596, 31.5], ["M9", 218.596, 33.5], ["M9", 218.596, 35.5], ["M9", 218.596, 37.5], ["M9", 218.596, 39.5], ["M9", 308.596, 25.5], ["M9", 308.596, 27.5], ["M9", 308.596, 29.5], ["M9", 308.596, 31.5], ["M9", 308.596, 33.5], ["M9", 308.596, 35.5], ["M9", 308.596, 37.5], ["M9", 308.596, 39.5], ["M9", 314.596, 25.5], ["M9", 314.596, 27.5], ["M9", 314.596, 29.5], ["M9", 314.596, 31.5], ["M9", 314.596, 33.5], ["M9", 314.596, 35.5], ["M9", 314.596, 37.5], ["M9", 314.596, 39.5], ["M9", 320.596, 25.5], ["M9", 320.596, 27.5], ["M9", 320.596, 29.5], ["M9", 320.596, 31.5], ["M9", 320.596, 33.5], ["M9", 320.596, 35.5], ["M9", 320.596, 37.5], ["M9", 320.596, 39.5], ["M9", 56.596, 75.5], ["M9", 56.596, 77.5], ["M9", 56.596, 79.5], ["M9", 56.596, 81.5], ["M9", 56.596, 83.5], ["M9", 56.596, 85.5], ["M9", 56.596, 87.5], ["M9", 56.596, 89.5], ["M9", 62.596, 75.5], ["M9", 62.596, 77.5], ["M9", 62.596, 79.5], ["M9", 62.596, 81.5], ["M9", 62.596, 83.5], ["M9", 62.596, 85.5], ["M9", 62.596, 87.5], ["M9", 62.596, 89.5], ["M9", 68.596, 75.5], ["M9", 68.596, 77.5], ["M9", 68.596, 79.5], ["M9", 68.596, 81.5], ["M9", 68.596, 83.5], ["M9", 68.596, 85.5], ["M9", 68.596, 87.5], ["M9", 68.596, 89.5], ["M9", 158.596, 75.5], ["M9", 158.596, 77.5], ["M9", 158.596, 79.5], ["M9", 158.596, 81.5], ["M9", 158.596, 83.5], ["M9", 158.596, 85.5], ["M9", 158.596, 87.5], ["M9", 158.596, 89.5], ["M9", 164.596, 75.5], ["M9", 164.596, 77.5], ["M9", 164.596, 79.5], ["M9", 164.596, 81.5], ["M9", 164.596, 83.5], ["M9", 164.596, 85.5], ["M9", 164.596, 87.5], ["M9", 164.596, 89.5], ["M9", 170.596, 75.5], ["M9", 170.596, 77.5], ["M9", 170.596, 79.5], ["M9", 170.596, 81.5], ["M9", 170.596, 83.5], ["M9", 170.596, 85.5], ["M9", 170.596, 87.5], ["M9", 170.596, 89.5], ["M9", 260.596, 75.5], ["M9", 260.596, 77.5], ["M9", 260.596, 79.5], ["M9", 260.596, 81.5], ["M9", 260.596, 83.5], ["M9", 260.596, 85.5], ["M9", 260.596, 87.5], ["M9", 260.596, 89.5], ["M9", 266.596, 75.5], ["M9", 266.596, 77.5], ["M9", 266.596, 79.5], ["M9", 266.596, 81.5], ["M9", 266.596, 83.5], ["M9", 266.596, 85.5], ["M9", 266.596, 87.5], ["M9", 266.596, 89.5], ["M9", 272.596, 75.5], ["M9", 272.596, 77.5], ["M9", 272.596, 79.5], ["M9", 272.596, 81.5], ["M9", 272.596, 83.5], ["M9", 272.596, 85.5], ["M9", 272.596, 87.5], ["M9", 272.596, 89.5]]
sources.VSS = [["M9", 59.556, 25.5], ["M9", 59.556, 27.5], ["M9", 59.556, 29.5], ["M9", 59.556, 31.5], ["M9", 59.556, 33.5], ["M9", 59.556, 35.5], ["M9", 59.556, 37.5], ["M9", 59.556, 39.5], ["M9", 65.556, 25.5], ["M9", 65.556, 27.5], ["M9", 65.556, 29.5], ["M9", 65.556, 31.5], ["M9", 65.556, 33.5], ["M9", 65.556, 35.5], ["M9", 65.556, 37.5], ["M9", 65.556, 39.5], ["M9", 71.556, 25.5], ["M9", 71.556, 27.5], ["M9", 71.556, 29.5], ["M9", 71.556, 31.5], ["M9", 71.556, 33.5], ["M9", 71.556, 35.5], ["M9", 71.556, 37.5], ["M9", 71.556, 39.5], ["M9", 161.556, 25.5], ["M9", 161.556, 27.5], ["M9", 161.556, 29.5], ["M9", 161.556, 31.5], ["M9", 161.556, 33.5], ["M9", 161.556, 35.5], ["M9", 161.556, 37.5], ["M9", 161.556, 39.5], ["M9", 167.556, 25.5], ["M9", 167.556, 27.5], ["M9", 167.556, 29.5], ["M9", 167.556, 31.5], ["M9", 167.556, 33.5], ["M9", 167.556, 35.5], ["M9", 167.556, 37.5], ["M9", 167.556, 39.5], ["M9", 173.556, 25.5], ["M9", 173.556, 27.5], ["M9", 173.556, 29.5], ["M9", 173.556, 31.5], ["M9", 173.556, 33.5], ["M9", 173.556, 35.5], ["M9", 173.556, 37.5], ["M9", 173.556, 39.5], ["M9", 257.556, 25.5], ["M9", 257.556, 27.5], ["M9", 257.556, 29.5], ["M9", 257.556, 31.5], ["M9", 257.556, 33.5], ["M9", 257.556, 35.5], ["M9", 257.556, 37.5], ["M9", 257.556, 39.5], ["M9", 263.556, 25.5], ["M9", 263.556, 27.5], ["M9", 263.556, 29.5], ["M9", 263.556, 31.5], ["M9", 263.556, 33.5], ["M9", 263.556, 35.5], ["M9", 263.556, 37.5], ["M9", 263.556, 39.5], ["M9", 269.556, 25.5], ["M9", 269.556, 27.5], ["M9", 269.556, 29.5], ["M9", 269.556, 31.5], ["M9", 269.556, 33.5], ["M9", 269.556, 35.5], ["M9", 269.556, 37.5], ["M9", 269.556, 39.5], ["M9", 11.556, 75.5], ["M9", 11.556, 77.5], ["M9", 11.556, 79.5], ["M9", 11.556, 81.5], ["M9", 11.556, 83.5], ["M9", 11.556, 85.5], ["M9", 11.556, 87.5], ["M9", 11.556, 89.5], ["M9", 17.556, 75.5], ["M9", 17.556, 77.5], ["M9", 17.556, 79.5], ["M9", 17.556, 81.5], ["M9", 17.556, 83.5], ["M9", 17.556, 85.5], ["M9", 17.556, 87.5], ["M9", 17.556, 89.5], ["M9", 23.556, 75.5], ["M9", 23.556, 77.5], ["M9", 23.556, 79.5], ["M9", 23.556, 81.5], ["M9", 23.556, 83.5], ["M9", 23.556, 85.5], ["M9", 23.556, 87.5], ["M9", 23.556, 89.5], ["M9", 107.556, 75.5], ["M9", 107.556, 77.5], ["M9", 107.556, 79.5], ["M9", 107.556, 81.5], ["M9", 107.556, 83.5], ["M9", 107.556, 85.5], ["M9", 107.556, 87.5], ["M9", 107.556, 89.5], ["M9", 113.556, 75.5], ["M9", 113.556, 77.5], ["M9", 113.556, 79.5], ["M9", 113.556, 81.5], ["M9", 113.556, 83.5], ["M9", 113.556, 85.5], ["M9", 113.556, 87.5], ["M9", 113.556, 89.5], ["M9", 119.556, 75.5], ["M9", 119.556, 77.5], ["M9", 119.556, 79.5], ["M9", 119.556, 81.5], ["M9", 119.556, 83.5], ["M9", 119.556, 85.5], ["M9", 119.556, 87.5], ["M9", 119.556, 89.5], ["M9", 209.556, 75.5], ["M9", 209.556, 77.5], ["M9", 209.556, 79.5], ["M9", 209.556, 81.5], ["M9", 209.556, 83.5], ["M9", 209.556, 85.5], ["M9", 209.556, 87.5], ["M9", 209.556, 89.5], ["M9", 215.556, 75.5], ["M9", 215.556, 77.5], ["M9", 215.556, 79.5], ["M9", 215.556, 81.5], ["M9", 215.556, 83.5], ["M9", 215.556, 85.5], ["M9", 215.556, 87.5], ["M9", 215.556, 89.5], ["M9", 221.556, 75.5], ["M9", 221.556, 77.5], ["M9", 221.556, 79.5], ["M9", 221.556, 81.5], ["M9", 221.556, 83.5], ["M9", 221.556, 85.5], ["M9", 221.556, 87.5], ["M9", 221.556, 89.5], ["M9", 311.556, 75.5], ["M9", 311.556, 77.5], ["M9", 311.556, 79.5], ["M9", 311.556, 81.5], ["M9", 311.556, 83.5], ["M9", 311.556, 85.5], ["M9", 311.556, 87.5], ["M9", 311.556, 89.5], ["M9", 317.556, 75.5], ["M9", 317.556, 77.5], ["M9", 317.556, 79.5], ["M9", 317.556, 81.5], ["M9", 317.556, 83.5], ["M9", 317.556, 85.5], ["M9", 317.556, 87.5], ["M9", 317.556, 89.5], ["M9", 323.556, 75.5], ["M9", 323.556, 77.5], ["M9", 323.556, 79.5], ["M9", 323.556, 81.5], ["M9", 323.556, 83.5], ["M9", 323.556, 85.5], ["M9", 323.556, 87.5], ["M9", 323.556, 89.5], ["M9", 59.556, 125.5], ["M9", 59.556, 127.5], ["M9", 59.556, 129.5], ["M9", 59.556, 131.5], ["M9", 59.556, 133.5], ["M9", 59.556, 135.5], ["M9", 59.556, 137.5], ["M9", 59.556, 139.5], ["M9", 65.556, 125.5], ["M9", 65.556, 127.5], ["M9", 65.556, 129.5], ["M9", 65.556, 131.5], ["M9", 65.556, 133.5], ["M9", 65.556, 135.5], ["M9", 65.556, 137.5], ["M9", 65.556, 139.5], ["M9", 71.556, 125.5], ["M9", 71.556, 127.5], ["M9", 71.556, 129.5], ["M9", 71.556, 131.5], ["M9", 71.556, 133.5], ["M9", 71.556, 135.5], ["M9", 71.556, 137.5], ["M9", 71.556, 139.5], ["M9", 161.556, 125.5], ["M9", 161.556, 127.5], ["M9", 161.556, 129.5], ["M9", 161.556, 131.5], ["M9", 161.556, 133.5], ["M9", 161.556, 135.5], ["M9", 161.556, 137.5], ["M9", 161.556, 139.5], ["M9", 167.556, 125.5], ["M9", 167.556, 127.5], ["M9", 167.556, 129.5], ["M9", 167.556, 131.5], ["M9", 167.556, 133.5], ["M9", 167.556, 135.5], ["M9", 167.556, 137.5], ["M9", 167.556, 139.5], ["M9", 173.556, 125.5], ["M9", 173.556, 127.5], ["M9", 173.556, 129.5], ["M9", 173.556, 131.5], ["M9", 173.556, 133.5], ["M9", 173.556, 135.5], ["M9", 173.556, 137.5], ["M9", 173.556, 139.5], ["M9", 257.556, 125.5], ["M9", 257.556, 127.5], ["M9", 257.556, 129.5], ["M9", 257.556, 131.5], ["M9", 257.556, 133.5], ["M9", 257.556, 135.5], ["M9", 257.556, 137.5], ["M9", 257.556, 139.5], ["M9", 263.556, 125.5], ["M9", 263.556, 127.5], ["M9", 263.556, 129.5], ["M9", 263.556, 131.5], ["M9", 263.556, 133.5], ["M9", 263.556, 135.5], ["M9", 263.556, 137.5], ["M9", 263.556, 139.5], ["M9", 269.556, 125.5], ["M9", 269.556, 127.5], ["M9", 269.556, 129.5], ["M9", 269.556, 131.5], ["M9", 269.556, 133.5], ["M9", 269.556, 135.5], ["M9", 269.556, 137.5], ["M9", 269.556, 139.5]]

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

# Both models read the bench's fault settings from the package macro_faults
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/macro_faults.sv", "rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/macro_faults.sv", "rtl/macros/fakeram7_64x256.sv"]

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
from = ["u_ring.u_config_sender.data", "u_ring.u_config_sender.tag"]
to = ["u_core.u_config.pending_config", "u_core.u_config.pending_tag"]
reason = "the configuration and the run tag are held still while the request is high, and the core loads both in the first cycle that its synchronized request shows"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.snapshot"]
to = ["u_ring.u_status_refresher.counters"]
reason = "the snapshot of the counters and the memory test status is held still while ack is high, and the ring copy loads when its synchronized ack rises"

# Hand-off views of release 1.3.1: the committed ones in views/eco equal those
# that make eco-views rebuilds from the ECO's layout
[[rebuilt]]
committed = "views/eco/mcg.lef"
built = "build/eco/views/mcg.lef"

[[rebuilt]]
committed = "views/eco/mcg_*.lib"
built = "build/eco/views/mcg_*.lib"

[[rebuilt]]
committed = "views/eco/mcg_*.sdc"
built = "build/eco/views/mcg_*.sdc"

[[rebuilt]]
committed = "views/eco/mcg.upf"
built = "build/eco/views/mcg.upf"

[[rebuilt]]
committed = "views/eco/mcg_*.csv"
built = "build/eco/views/mcg_*.csv"
