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

# Pin order for the integration notes: each edge in order along it, west and
# east from the top down, north from west to east
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == [$die xMin]} {
        lappend pins [list west [expr {-$y}] [$bterm getName] $x $y]
    } elseif {[$box xMax] == [$die xMax]} {
        lappend pins [list east [expr {-$y}] [$bterm getName] $x $y]
    } else {
        lappend pins [list north $x [$bterm getName] $x $y]
    }
    dict set layers [$bterm getName] [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
}
set out [open $::env(REPORTS_DIR)/pin_order.csv w]
puts $out "edge,order,pin,layer,x_um,y_um"
foreach edge {west north east} {
    set order 0
    foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $entry side key name x y
        puts $out [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name [dict get $layers $name] $x $y]
        incr order
    }
}
close $out
