# Floorplan report: grid connectivity, supply pins, utilization, and a DEF

source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
source $::env(MCG_FLOW)/geometry.tcl
source $::env(MCG_FLOW)/domains.tcl

set block [ord::get_db_block]

# Every supply net joined up and every cell on its domain's supply
foreach net {VDD VDD_CMP VSS} {
    check_power_grid -net $net -floorplanning
}
domains::connect

# Cells and macros over the core, the synthesized area against the 52% aim
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$floorplan::core_width * ($floorplan::core_y1 - $floorplan::core_y0)}]
set band_area [expr {$floorplan::core_width * ($floorplan::band_y1 - $floorplan::band_y0)}]
set out [open $::env(REPORTS_DIR)/floorplan.txt w]
foreach line [list \
    [format "core            %.2f x %.2f um, %.0f um2" $floorplan::core_width [expr {$floorplan::core_y1 - $floorplan::core_y0}] $core_area] \
    [format "band            %d rows from y %.2f um, %.0f um2" $floorplan::band_rows $floorplan::band_y0 $band_area] \
    [format "macros          %.0f um2" $macro_area] \
    [format "cells           %.0f um2, taps included" $cell_area] \
    [format "utilization     %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]] {
    puts $line
    puts $out $line
}
close $out

write_def $::env(RESULTS_DIR)/2_floorplan.def
