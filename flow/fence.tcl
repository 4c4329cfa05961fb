# Cells the flow has added since the last step join their supply domain,
# ahead of a detailed placement

source $::env(MCG_FLOW)/domains.tcl
domains::fence
domains::connect
