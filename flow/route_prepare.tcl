# Before global routing: repair buffers of this stage stay on their domain's rows

source $::env(MCG_FLOW)/legalize.tcl
