# Legalization that keeps every cell on its own domain's rows

# The stage scripts legalize new clock and repair buffers with plain calls to
# detailed_placement, which know nothing of the band. We wrap the command once
# per session, so that each call first puts the new cells into the band group
# or out of the band, and into the region of the logic they drive, and
# connects their supply pins by domain.
source $::env(MCG_FLOW)/domains.tcl
source $::env(MCG_FLOW)/regions.tcl

if {[info commands ::mcg_detailed_placement] eq ""} {
    rename ::detailed_placement ::mcg_detailed_placement
    proc ::detailed_placement {args} {
        domains::fence
        regions::follow
        domains::connect
        ::mcg_detailed_placement {*}$args
    }
}
