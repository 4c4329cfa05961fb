# Routing report: overflow, router violations, timing at both corners on
# extracted wires, cells, utilization and hold buffers

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(MCG_FLOW)/geometry.tcl
source $::env(MCG_FLOW)/slack.tcl

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/route.txt w]
proc report_line {out line} {
    puts $line
    puts $out $line
}

# Global route overflow, the last figure that the router printed
set overflow "not found"
set log [open $::env(LOG_DIR)/5_1_grt.log]
foreach line [split [read $log] \n] {
    if {[regexp {Overflow: (\d+) tracks} $line -> tracks]} {
        set overflow "$tracks tracks"
    } elseif {[regexp {GRT-0[0-9]+\].*[Nn]o overflow|Overflow: 0\b} $line]} {
        set overflow "0 tracks"
    }
}
close $log
report_line $out "overflow          $overflow"

# Router violations after the last iteration
set violations 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
    set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
}
report_line $out "router drc        $violations"

# Timing on extracted wires, with scan_en held low as in sign-off's
# functional mode. The flow leaves it free so that shift paths get hold
# repair, which times scan_en to every scan flop within a clk_core cycle.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner {slow fast} {
    foreach side {max min} {
        report_line $out [corner_line $corner $side]
    }
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/route_paths.txt
report_checks -path_delay max -scenes slow -digits 1 >> $::env(REPORTS_DIR)/route_paths.txt
report_checks -path_delay min -scenes fast -digits 1 >> $::env(REPORTS_DIR)/route_paths.txt

# Cells, utilization and hold buffers. Hold buffers keep the repair's name
# prefix; those that drive an SRAM input are counted apart (DR-14).
set cells 0
set cell_area 0.0
set macro_area 0.0
set hold 0
set hold_sram 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    incr hold_sram
                    break
                }
            }
        }
    }
}
set core_area [expr {$floorplan::core_width * ($floorplan::core_y1 - $floorplan::core_y0)}]
report_line $out "cells             $cells, taps included"
report_line $out [format "slvt              %d (%.1f %%)" $slvt [expr {100.0 * $slvt / $cells}]]
report_line $out [format "utilization       %.1f %%, cells, taps and macros over the core" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_line $out "hold buffers      $hold, $hold_sram of them at SRAM inputs"
close $out
