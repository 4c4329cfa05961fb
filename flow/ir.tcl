# Static IR drop of VDD, VDD_CMP and VSS, fed at the bumps of flow/bumps.csv
#
# Each bump feeds its net over its pad footprint on the M9 straps. The power
# is the estimated peak, not a simulation: every SRAM at its figure from the
# specification, and the rest of each domain spread over its cells by area.
# Before placement the taps stand in for the cells, since they lie in every
# row at most 25 um apart.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb 2_floorplan.sdc

# The grid keeps the platform's metal values, since the flow's own are
# fitted to signal wires for the estimates.
source $::env(PLATFORM_DIR)/setRC.tcl

set supply_volts 0.7
set prefix $::env(REPORTS_DIR)/$::env(IR_STAGE)_ir

# Estimated peak power in watts, from the specification's sizes and margins:
# 3 mW in each 256x64 SRAM and 6 mW in each 64x256, 30 mW of clock and logic
# on VDD_CMP and 5 mW on VDD.
set macro_power {fakeram_256x64 0.003 fakeram7_64x256 0.006}
set domain_power [dict create VDD_CMP [expr {0.066 + 0.030}] VDD 0.005]

# M8 and M9 have no resistance in the platform: 0.4 ohm a square, as M7
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10

set block [ord::get_db_block]

# Each domain's power goes to its cells by area. Cells not placed yet hand
# their share to the domain's taps, evenly.
set cells [dict create VDD {} VDD_CMP {}]
set taps [dict create VDD {} VDD_CMP {}]
set area [dict create VDD 0 VDD_CMP 0]
set unplaced_area [dict create VDD 0 VDD_CMP 0]
set macro_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set power [dict get $macro_power [$master getName]]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set macro_total [expr {$macro_total + $power}]
        continue
    }
    set domain [[[$inst findITerm VDD] getNet] getName]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* [$master getName]]} {
        dict lappend taps $domain [$inst getName]
    } elseif {[$inst getPlacementStatus] eq "NONE"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        dict set unplaced_area $domain [expr {[dict get $unplaced_area $domain] + $cell_area}]
        dict set area $domain [expr {[dict get $area $domain] + $cell_area}]
    } else {
        dict lappend cells $domain [list [$inst getName] $cell_area]
        dict set area $domain [expr {[dict get $area $domain] + $cell_area}]
    }
}
dict set domain_power VDD_CMP [expr {[dict get $domain_power VDD_CMP] - $macro_total}]
foreach domain {VDD VDD_CMP} {
    set watts_per_area [expr {[dict get $domain_power $domain] / [dict get $area $domain]}]
    foreach cell [dict get $cells $domain] {
        lassign $cell name cell_area
        set_pdnsim_inst_power -inst $name -power [expr {$cell_area * $watts_per_area}]
    }
    set tap_power [expr {[dict get $unplaced_area $domain] * $watts_per_area / [llength [dict get $taps $domain]]}]
    foreach name [dict get $taps $domain] {
        set_pdnsim_inst_power -inst $name -power $tap_power
    }
    utl::info FLW 950 "ir.tcl: $domain [format %.1f [expr {1e3 * [dict get $domain_power $domain]}]] mW, [llength [dict get $cells $domain]] placed cells and [llength [dict get $taps $domain]] taps for the rest"
}
utl::info FLW 951 "ir.tcl: SRAMs [format %.1f [expr {1e3 * $macro_total}]] mW"

# Sources: one per bump, the size of its pad
set file [open $::env(MCG_FLOW)/bumps.csv]
gets $file
set sources [dict create]
while {[gets $file line] >= 0} {
    lassign [split $line ,] name x y net pad
    dict lappend sources $net [list $x $y $pad]
}
close $file

set results {}
foreach net {VDD VDD_CMP VSS} {
    set volts [expr {$net eq "VSS" ? 0.0 : $supply_volts}]
    set vsrc ${prefix}_$net.vsrc
    set out [open $vsrc w]
    foreach source [dict get $sources $net] {
        lassign $source x y pad
        puts $out "$x, $y, $pad, $volts"
    }
    close $out
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file ${prefix}_$net.csv

    # Worst drop from the voltage file
    set worst 0.0
    set in [open ${prefix}_$net.csv]
    gets $in
    while {[gets $in row] >= 0} {
        set voltage [lindex [split $row ,] end]
        set drop [expr {$net eq "VSS" ? $voltage : $volts - $voltage}]
        set worst [expr {max($worst, $drop)}]
    }
    close $in
    lappend results $net $worst
}

set out [open $prefix.txt w]
foreach {net worst} $results {
    set line [format "%-8s worst drop %6.2f mV  %5.2f %% of %.2f V" $net [expr {1e3 * $worst}] [expr {100.0 * $worst / $supply_volts}] $supply_volts]
    puts $line
    puts $out $line
}
close $out
