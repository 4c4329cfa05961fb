# Collar muxes beside their macros' pins, then the cells the flow has added
# since the last step join their supply domain and the region of what they
# drive, ahead of a detailed placement

source $::env(MCG_FLOW)/collars.tcl
source $::env(MCG_FLOW)/domains.tcl
source $::env(MCG_FLOW)/regions.tcl
source $::env(MCG_FLOW)/spares.tcl
spares::release
domains::fence
regions::follow
domains::connect
