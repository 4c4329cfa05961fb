# Repair on the global routes, in place of the stage's own: setup with
# scan_en held low as in sign-off's functional mode, then hold with it free

# The stage's repair times scan_en to every scan flop within one clk_core
# cycle, which no tree can meet and sign-off never asks, and spent its setup
# moves there (4,400 cells resized on the first clean build, seven data
# endpoints left at -34 ps after routing).
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# scan_mode is freed for the slew repair, as at the clock tree stage
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold

# Input ports
# An input's hold counts from the reference register's clock, on another
# branch than the register that it feeds. After detailed routing the
# extracted core branch came 42 ps earlier than on these global routes while
# the write bus branch kept its time, so sign-off read the write bus inputs
# 19 ps short of hold at the slow corner. A 30 ps hold margin everywhere took
# 6,000 buffers, so only the port paths under 50 ps get a buffer at their
# register, up to three rounds.
proc port_hold_ends {} {
    set ends {}
    foreach corner {slow fast} {
        with_output_to_variable text [list report_checks -path_delay min -scenes $corner \
            -from [all_inputs] -format end -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 50 -digits 1]
        foreach {line pin} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+\S+ \((?:VIOLATED|MET)\)} $text] {
            lappend ends $pin
        }
    }
    return [lsort -unique $ends]
}

set padded 0
for {set round 0} {$round < 3} {incr round} {
    set ends [port_hold_ends]
    if {![llength $ends]} {
        break
    }
    foreach end $ends {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $end] \
            -buffer_name port_hold_$padded -net_name port_hold_net_$padded
        incr padded
    }
    estimate_parasitics -global_routing
}
utl::info FLW 980 "route_repair.tcl: $padded hold buffers at registers behind input ports"

# New and moved cells legalized on their domain's rows, and only their nets
# routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
