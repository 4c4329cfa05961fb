# Always-on band, write bus register arrays and scan flops, after the floorplan

source $::env(MCG_FLOW)/geometry.tcl
source $::env(MCG_FLOW)/domains.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops
# The swap changes flop widths, so it comes before the register arrays.
set scan_swap $::env(MCG_FLOW)/scan_swap.tcl
if {[file exists $scan_swap]} {
    source $scan_swap
} else {
    utl::warn FLW 930 "floorplan.tcl: no flow/scan_swap.tcl, so the design has no scan flops yet"
}

# Band region: the top rows of the core, exclusive to the always-on cells
set region [odb::dbRegion_create $block $domains::band_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
    [expr {round($floorplan::core_x0 * $dbu)}] [expr {round($floorplan::band_y0 * $dbu)}] \
    [expr {round($floorplan::core_x1 * $dbu)}] [expr {round($floorplan::band_y1 * $dbu)}]
odb::dbGroup_create $region $domains::band_name
domains::fence

# Write bus registers of one stage: stage 1 takes its data from the wbus_in
# pins, through buffers or inverters at most, and stage 2 from stage 1.
proc fed_by_bus_pin {iterm} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[string match {wbus_in*} [$bterm getName]]} {
                return 1
            }
        }
        set driver ""
        foreach source [$net getITerms] {
            if {[$source isOutputSignal]} {
                set driver [$source getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal]} {
                set iterm $candidate
            }
        }
    }
    return 0
}

set stages [dict create 1 {} 2 {}]
foreach inst [$block getInsts] {
    if {![string match {u_wbus.*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
        utl::error FLW 931 "floorplan.tcl: write bus register [$inst getName] has no D pin"
    }
    dict lappend stages [expr {[fed_by_bus_pin $data] ? 1 : 2}] $inst
}
foreach stage {1 2} {
    if {[llength [dict get $stages $stage]] != 528} {
        utl::error FLW 932 "floorplan.tcl: write bus stage $stage has [llength [dict get $stages $stage]] registers, 528 expected"
    }
}

# Register arrays of the write bus: 528 registers each, in every band row,
# with a register's width left free beside each column for the inverters and
# wires. Bit order runs from the top row down, like the pins.
proc place_register_array {insts center_x} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows {}
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] >= round($floorplan::band_y0 * $dbu)} {
            lappend rows $row
        }
    }
    set rows [lsort -command {apply {{a b} {
        expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
    }}} $rows]

    set width 0
    foreach inst $insts {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    set pitch [expr {2 * $width}]
    set columns [expr {int(ceil(double([llength $insts]) / [llength $rows]))}]
    set x0 [expr {round($center_x * $dbu) - $columns * $pitch / 2}]
    set x0 [expr {$x0 - ($x0 - round($floorplan::core_x0 * $dbu)) % $site_width}]

    set bits [lsort -command {apply {{a b} {
        regexp {\[(\d+)} [$a getName] - index_a
        regexp {\[(\d+)} [$b getName] - index_b
        expr {$index_a - $index_b}
    }}} $insts]
    set index 0
    foreach inst $bits {
        set row [lindex $rows [expr {$index / $columns}]]
        set x [expr {$x0 + ($index % $columns) * $pitch}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr index
    }
    utl::info FLW 933 "floorplan.tcl: [llength $insts] registers in $columns columns from x [ord::dbu_to_microns $x0]"
}

place_register_array [dict get $stages 1] [expr {$floorplan::core_x0 + $floorplan::core_width / 3.0}]
place_register_array [dict get $stages 2] [expr {$floorplan::core_x0 + 2.0 * $floorplan::core_width / 3.0}]
