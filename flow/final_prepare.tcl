# Before the final report: supplies by domain

source $::env(MCG_FLOW)/domains.tcl

# The final report runs global_connect, whose rules from the grid stage put
# the band's cells on VDD_CMP again. We keep only the ground rule and connect
# every supply pin by domain here, fill and the router's cells included.
clear_global_connect
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
domains::connect
