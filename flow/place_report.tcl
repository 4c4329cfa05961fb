# Placement report: timing at the slow corner, utilization, the band, a
# global-route estimate of congestion, and the DEF for pictures and checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(MCG_FLOW)/geometry.tcl
source $::env(MCG_FLOW)/domains.tcl

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/place.txt w]
proc report_line {out line} {
    puts $line
    puts $out $line
}

# Timing by the SDC's derates and uncertainty, placement parasitics. The
# slack commands give seconds.
estimate_parasitics -placement
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
report_line $out [format "setup wns       %.3f ns" [expr {min(0.0, $setup) * 1e9}]]
report_line $out [format "setup tns       %.3f ns" [expr {$tns * 1e9}]]
report_line $out [format "hold wns        %.3f ns, before the clock tree" [expr {min(0.0, $hold) * 1e9}]]
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/place_paths.txt
report_checks -path_delay max -sort_by_slack -group_path_count 1 -digits 1 >> $::env(REPORTS_DIR)/place_paths.txt

# Cells and utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$floorplan::core_width * ($floorplan::core_y1 - $floorplan::core_y0)}]
report_line $out "cells           $cells, taps included"
report_line $out [format "cell area       %.0f um2" $cell_area]
report_line $out [format "utilization     %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Band: every always-on cell inside it, no other cell in it
set box [domains::band_box]
set vdd [domains::always_on]
set outside 0
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![domains::has_signal_pins $inst]} {
        continue
    }
    set inside [domains::in_band $inst $box]
    if {[dict exists $vdd [$inst getName]]} {
        incr outside [expr {!$inside}]
    } else {
        incr intruders $inside
    }
}
report_line $out "band            [dict size $vdd] always-on cells, $outside outside the band, $intruders others inside it"

# Spares by domain and region group, each on its own domain's rows
source $::env(MCG_FLOW)/spares.tcl
spares::report $::env(REPORTS_DIR)/spares.tsv
set spare_counts [dict create]
set spare_wrong 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_*.spare_*} $name]} {
        continue
    }
    set domain [expr {[string match u_core.* $name] ? "VDD_CMP" : "VDD"}]
    set group [expr {[$inst getGroup] eq "NULL" ? "none" : [[$inst getGroup] getName]}]
    dict incr spare_counts "$domain/$group"
    if {[domains::in_band $inst $box] != ($domain eq "VDD")} {
        incr spare_wrong
    }
}
report_line $out "spares          [join [lmap {key count} [lsort -stride 2 -index 0 $spare_counts] {list $key $count}] {, }], $spare_wrong off their domain's rows"
domains::connect

# Congestion: a global route of the placed design, not kept
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
report_line $out "global route    see the overflow table above; markers in place_congestion.rpt"
close $out

write_def $::env(RESULTS_DIR)/3_place.def
