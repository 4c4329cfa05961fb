# Hand-off views of one corner: its Liberty model, and with the slow corner
# the LEF abstract

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc

set corner $::env(MCG_VIEW_CORNER)
set views $::env(MCG_VIEWS_DIR)

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model counts a clock's source latency into its arcs, and the top
# gives its own, so none is set here.
set_clock_latency -source 0 [all_clocks]
write_timing_model $views/mcg_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/mcg.lef
}
