# Placed timing and setup repair with scan_mode held low, as the flow's
# constraints hold it, or free (MCG_SCAN_MODE=held or free), on a copy of
# the placed database that is not written back

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(MCG_FLOW)/slack.tcl

set block [ord::get_db_block]
set mode $::env(MCG_SCAN_MODE)
set out [open $::env(REPORTS_DIR)/scan_mode_$mode.txt w]
proc report_line {out line} {
    puts $line
    puts $out $line
}

# scan_en stays low, as in the flow's setup repair
set_case_analysis 0 [get_ports scan_en]
if {$mode eq "free"} {
    unset_case_analysis [get_ports scan_mode]
}
estimate_parasitics -placement

# Endpoints behind the macros' read data
proc read_data_ends {} {
    set pins [get_pins -hierarchical *u_macro/rd_out*]
    with_output_to_variable text [list report_checks -path_delay max -scenes slow -through $pins \
        -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0 -digits 1]
    regexp -all -line {\(VIOLATED\)} $text
}

proc scan_mode_ends {} {
    with_output_to_variable text [list report_checks -path_delay max -scenes slow \
        -from [get_ports scan_mode] -format end -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0.0 -digits 1]
    regexp -all -line {\(VIOLATED\)} $text
}

report_line $out "scan_mode $mode, placed, before repair"
report_line $out [corner_line slow max]
report_line $out "failing ends through read data   [read_data_ends]"
report_line $out "failing ends from scan_mode      [scan_mode_ends]"
report_checks -path_delay max -scenes slow -from [get_ports scan_mode] -digits 1 > $::env(REPORTS_DIR)/scan_mode_${mode}_path.txt

# Setup repair as the flow's stages run it
set before [llength [$block getInsts]]
repair_timing_helper -setup
set added [expr {[llength [$block getInsts]] - $before}]
report_line $out "scan_mode $mode, after setup repair"
report_line $out [corner_line slow max]
report_line $out "failing ends through read data   [read_data_ends]"
report_line $out "failing ends from scan_mode      [scan_mode_ends]"
report_line $out "instances added  $added"
close $out
