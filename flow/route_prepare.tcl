# Before global routing: repair buffers of this stage stay on their domain's rows

source $::env(MCG_FLOW)/legalize.tcl

# Clamps kept as they are, as in the tree's stage
set_dont_touch [get_cells u_clamp_*]
