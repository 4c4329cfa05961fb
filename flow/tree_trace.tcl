# Clock tree arrivals as built and after its first legalization, on a copy
# of the placed database that is not written back. MCG_TREE_JOIN=1 lets
# tree cells join the region they stand in, as regions.tcl now does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(MCG_FLOW)/cts_prepare.tcl

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/tree_trace_$::env(MCG_TREE_JOIN).txt w]
proc report_line {out line} {
    puts $line
    puts $out $line
}

# Spread of clk_core at the slow corner over the flops, all and VDD_CMP
proc spread {} {
    set all {}
    set switched {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $master] || [string match ICG* $master]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend all $arrival
        if {[string match {u_core.*} [get_full_name $pin]]} {
            lappend switched $arrival
        }
    }
    set line ""
    foreach values [list $all $switched] {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        append line [format "  %.1f to %.1f ps (%.1f)" $low $high [expr {$high - $low}]]
    }
    return $line
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

repair_clock_inverters
clock_tree_synthesis {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
report_line $out "as built          flops[spread]"

# Tree cells and where the tree builder left them
set tree {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend tree [list $inst {*}[$inst getLocation]]
    }
}

set regions::tree_cells_join $::env(MCG_TREE_JOIN)
detailed_placement
estimate_parasitics -placement
report_line $out "legalized         flops[spread]"

set moved 0
set far 0
set largest 0
foreach entry $tree {
    lassign $entry inst x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    incr moved [expr {$distance > 0}]
    incr far [expr {$distance > 2 * [$block getDbUnitsPerMicron]}]
    set largest [expr {max($largest, $distance)}]
}
report_line $out [format "tree cells        %d, %d moved, %d by more than 2 um, at most %.1f um" \
    [llength $tree] $moved $far [ord::dbu_to_microns $largest]]
close $out
