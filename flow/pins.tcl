# Pins of mcg by interface, in bit order along each edge

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# Ports of a pattern, lowest bit first
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {[llength $found] == 0} {
            utl::error FLW 901 "pins.tcl: no port matches $pattern"
        }
        set group {}
        foreach port $found {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# One pin every step microns along an edge, from start towards end. Layers
# take turns, so neighbours sit on different metals.
proc place_edge_pins {names edge layers start step} {
    set die [[ord::get_db_block] getDieArea]
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]
    set position $start
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
        incr index
    }
    return $position
}

# West and east: write bus at the top of both edges, bit 0 highest, so that
# each bit leaves at the height where it came in. Pairs of bits share one
# 0.096 um step, one on M4 and one on M6, which keeps the bus within 26 um
# of the top, most of it above the table banks.
set bus_top [expr {$core_top - 0.1}]
set bus_step -0.048
place_edge_pins [ports_of {wbus_in[*]}] west {M4 M6} $bus_top $bus_step
set bus_bottom [place_edge_pins [ports_of {wbus_out[*]}] east {M4 M6} $bus_top $bus_step]

# West: bytes in, below the write bus
set stream_top [expr {$bus_bottom - 4.0}]
place_edge_pins [ports_of {in_valid in_ready in_last in_data[*]}] west {M4} $stream_top -0.192

# East: records out, below the write bus
place_edge_pins [ports_of {rec_valid rec_ready rec_data[*]}] east {M4} $stream_top -0.192

# North: scan, power control, clocks and ring in one group around the
# middle, where the ring node and power control sit in the band.
set north_names [ports_of {
    scan_in[*] scan_en scan_mode cmp_iso_en cmp_rst_n clk_core
    ring_rst_n ring_in_valid ring_in_flit[*] clk_ring
    ring_out_valid ring_out_flit[*] scan_out[*]
}]
set north_step 0.384
set north_start [expr {($die_width - $north_step * [llength $north_names]) / 2.0}]
place_edge_pins $north_names north {M5} $north_start $north_step

# Every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 902 "pins.tcl: [llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
