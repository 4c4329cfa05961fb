# First global placement, the spare groups, then the scan chains stitched
# by location

set scan_stitch $::env(MCG_FLOW)/scan_stitch.tcl
if {[file exists $scan_stitch]} {
    global_placement -skip_io -density [place_density_with_lb_addon]

    # Spares go in before stitching, so that their flops join the chains
    source $::env(MCG_FLOW)/spares.tcl
    spares::place

    source $scan_stitch
} else {
    utl::warn FLW 960 "place_first.tcl: no flow/scan_stitch.tcl, so the design has no scan chains yet"
}
