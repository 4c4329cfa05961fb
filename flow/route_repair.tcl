# Repair on the global routes, in place of the stage's own: setup with
# scan_en held low as in sign-off's functional mode, then hold with it free

# The stage's repair times scan_en to every scan flop within one clk_core
# cycle, which no tree can meet and sign-off never asks, and spent its setup
# moves there (4,400 cells resized on the first clean build, seven data
# endpoints left at -34 ps after routing).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design_helper

set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold

# New and moved cells legalized on their domain's rows, and only their nets
# routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
