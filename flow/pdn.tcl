# Power grid of mcg: VDD_CMP on the switched floor, VDD in the band and the
# north strip over its bumps, VSS everywhere

source $::env(MCG_FLOW)/geometry.tcl
source $::env(MCG_FLOW)/domains.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Supply nets and pins
foreach {name type} {VDD POWER VDD_CMP POWER VSS GROUND} {
    if {[$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_CMP -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -region $domains::band_name -power
global_connect

# The rules above leave some band cells on VDD_CMP, so every supply pin is
# connected by domain and counted.
domains::connect

# Domains. The band's grid region reaches half a row below the band, so
# that the VSS rail on the band edge belongs to it and gets its vias.
set band_box [domains::band_box]
set grid_region [odb::dbRegion_create $block band_grid]
odb::dbBox_create $grid_region [$band_box xMin] \
    [expr {[$band_box yMin] - round($floorplan::row_height * $dbu / 2)}] \
    [$band_box xMax] [$band_box yMax]
set_voltage_domain -power VDD_CMP -ground VSS
set_voltage_domain -name BAND -region band_grid -power VDD -ground VSS

# Floor: rails, then M5 and M6 straps over cells and macros alike
define_pdn_grid -name floor -voltage_domains Core
add_pdn_stripe -grid floor -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid floor -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid floor -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid floor -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid floor -layers {M1 M2}
add_pdn_connect -grid floor -layers {M2 M5}
add_pdn_connect -grid floor -layers {M5 M6}

# Band: the same layers on VDD. Its M5 straps are offset by half a pitch, so
# none meets a floor strap end to end at the band edge.
define_pdn_grid -name band -voltage_domains BAND
add_pdn_stripe -grid band -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid band -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid band -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid band -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid band -layers {M1 M2}
add_pdn_connect -grid band -layers {M2 M5}
add_pdn_connect -grid band -layers {M5 M6}

# Macros: their M4 supply pins join the M5 straps above them
define_pdn_grid -name macros -macro -default -voltage_domains Core -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# Where the write bus crosses the table banks on M6, below the band, no M6
# strap is drawn, from 6 um below its lowest pin to the banks' top (design
# review DR-16). A blockage keeps the straps out while the grid is built.
set bus_bottom $floorplan::band_y0
foreach bterm [$block getBTerms] {
    if {[string match {wbus_*} [$bterm getName]]} {
        set bus_bottom [expr {min($bus_bottom, [ord::dbu_to_microns [[[lindex [$bterm getBPins] 0] getBBox] yMin]] - 6.0)}]
    }
}
set bank_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set bank_top [expr {max($bank_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
    }
}
set bus_window ""
if {$bus_bottom < $bank_top} {
    set bus_window [odb::dbObstruction_create $block [$tech findLayer M6] \
        [expr {round(($floorplan::bank_west_x - 1.0) * $dbu)}] [expr {round($bus_bottom * $dbu)}] \
        [expr {round(($floorplan::bank_east_x + $floorplan::bank_width + 1.0) * $dbu)}] \
        [expr {round($bank_top * $dbu)}]]
}
pdngen -dont_add_pins
if {$bus_window ne ""} {
    odb::dbObstruction_destroy $bus_window
}
pdngen -reset

# Bumps
set bumps {}
set file [open $::env(MCG_FLOW)/bumps.csv]
gets $file
while {[gets $file line] >= 0} {
    lappend bumps [split $line ,]
}
close $file
set die [$block getDieArea]
foreach bump $bumps {
    lassign $bump name x y net pad
    if {$x - $pad / 2.0 < 0 || $y - $pad / 2.0 < 0
        || $x + $pad / 2.0 > [ord::dbu_to_microns [$die xMax]] || $y + $pad / 2.0 > [ord::dbu_to_microns [$die yMax]]} {
        utl::error FLW 941 "pdn.tcl: bump $name lies off the die; write flow/bumps.csv again for this outline"
    }
}

# North strip: from the bottom of the VDD pads to the top. The band above
# it takes VDD and VSS on M7 and M8. Below the band, the strip's power
# straps on M7 and M8 take turns between VDD_CMP and VDD over the whole
# width, so that VDD's current can run along the strip to the band's ends
# while the switched logic under the strip keeps its own supply.
# M9 is VDD over each VDD pad and 4 um either side, VDD_CMP elsewhere.
set strip_y0 1e9
set vdd_zones {}
foreach bump $bumps {
    lassign $bump name x y net pad
    if {$net eq "VDD"} {
        set strip_y0 [expr {min($strip_y0, $y - $pad / 2.0)}]
        lappend vdd_zones [list [expr {$x - $pad / 2.0 - 4.0}] [expr {$x + $pad / 2.0 + 4.0}]]
    }
}
proc in_zone {x zones} {
    foreach zone $zones {
        lassign $zone low high
        if {$x > $low && $x < $high} {
            return 1
        }
    }
    return 0
}

# One strap on a layer's routing track nearest the given center, in microns
proc draw_strap {net_name layer_name center width from to} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set center [expr {$origin + $step * round(($center * $dbu - $origin) / $step)}]
    set half [expr {round($width * $dbu / 2.0)}]
    set from [expr {round($from * $dbu)}]
    set to [expr {round($to * $dbu)}]

    set net [$block findNet $net_name]
    set wire [lindex [$net getSWires] 0]
    if {$wire eq ""} {
        set wire [odb::dbSWire_create $net ROUTED]
    }
    if {$vertical} {
        odb::dbSBox_create $wire $layer [expr {$center - $half}] $from [expr {$center + $half}] $to STRIPE
    } else {
        odb::dbSBox_create $wire $layer $from [expr {$center - $half}] $to [expr {$center + $half}] STRIPE
    }
}

set x0 $floorplan::core_x0
set x1 $floorplan::core_x1
set y0 $floorplan::core_y0
set y1 $floorplan::core_y1
set band_y0 $floorplan::band_y0

# Upper straps: VSS and a power net take turns every 3 um, so each has half
# of M7, M8 and M9. M7 straps are 0.544 um, its widest, which leaves 80% of
# M7 to signals.
set strap_pitch 3.0

# M8 and M9 straps are 1.92 um wide. At 2 um, their centers snapped to the
# 0.08 um tracks of a 3 um pitch left 0.96 um between some of them, under
# the 1 um that the technology LEF asks between wires over 1 um wide.
set wide 1.92

# M7: VDD_CMP over the floor, VDD over the band, and in the strip below
# the band every other power strap VDD over the whole width. The write bus's
# input buffers at the band's west end drew VDD 83 um along the strip when
# these straps stopped at the VDD bumps.
set index 0
for {set x [expr {$x0 + $strap_pitch / 2}]} {$x < $x1 - 0.3} {set x [expr {$x + $strap_pitch}]} {
    if {$index % 2} {
        draw_strap VSS M7 $x 0.544 $y0 $y1
    } elseif {$index % 4} {
        draw_strap VDD_CMP M7 $x 0.544 $y0 [expr {$strip_y0 - 0.5}]
        draw_strap VDD M7 $x 0.544 $strip_y0 $y1
    } else {
        draw_strap VDD_CMP M7 $x 0.544 $y0 [expr {$band_y0 - 0.5}]
        draw_strap VDD M7 $x 0.544 $band_y0 $y1
    }
    incr index
}

# M8: VDD_CMP and VSS below the strip, VDD and VSS over the band, and in
# the strip below the band every other power strap VDD over the whole width
set index 0
for {set y [expr {$y0 + $strap_pitch / 2}]} {$y + 1.0 <= $strip_y0 - 1.7} {set y [expr {$y + $strap_pitch}]} {
    draw_strap [expr {$index % 2 ? "VSS" : "VDD_CMP"}] M8 $y $wide $x0 $x1
    incr index
}
set index 0
for {set y [expr {$strip_y0 + 0.3}]} {$y + 1.0 < $y1} {set y [expr {$y + $strap_pitch}]} {
    if {$index % 2} {
        draw_strap VSS M8 $y $wide $x0 $x1
    } elseif {$y - 1.0 >= $band_y0 || $index % 4} {
        draw_strap VDD M8 $y $wide $x0 $x1
    } else {
        draw_strap VDD_CMP M8 $y $wide $x0 $x1
    }
    incr index
}

# M9: VDD_CMP, but for VDD in the strip near the VDD bumps, with 1.2 um
# between the two where they change
set index 0
for {set x [expr {$x0 + $strap_pitch / 2}]} {$x + 1.0 < $x1} {set x [expr {$x + $strap_pitch}]} {
    if {$index % 2} {
        draw_strap VSS M9 $x $wide $y0 $y1
    } elseif {[in_zone $x $vdd_zones]} {
        draw_strap VDD_CMP M9 $x $wide $y0 [expr {$strip_y0 - 1.2}]
        draw_strap VDD M9 $x $wide $strip_y0 $y1
    } else {
        draw_strap VDD_CMP M9 $x $wide $y0 $y1
    }
    incr index
}

# Vias between the upper straps and down to M6. The cut pitches keep the
# kit's spacing of V6, V7 and V8 cuts, which the default arrays break.
set_voltage_domain -power VDD_CMP -ground VSS -secondary_power VDD
define_pdn_grid -existing -name upper
add_pdn_connect -grid upper -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid upper -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch 0.114
pdngen -dont_add_pins

# Supply pins where the bumps land: the net's M9 straps under each pad
set m9 [$tech findLayer M9]
foreach bump $bumps {
    lassign $bump name x y net_name pad
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
    set pad_x0 [expr {round(($x - $pad / 2.0) * $dbu)}]
    set pad_y0 [expr {round(($y - $pad / 2.0) * $dbu)}]
    set pad_x1 [expr {round(($x + $pad / 2.0) * $dbu)}]
    set pad_y1 [expr {round(($y + $pad / 2.0) * $dbu)}]
    set pieces 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $m9} {
                continue
            }
            set bx0 [expr {max([$box xMin], $pad_x0)}]
            set by0 [expr {max([$box yMin], $pad_y0)}]
            set bx1 [expr {min([$box xMax], $pad_x1)}]
            set by1 [expr {min([$box yMax], $pad_y1)}]
            if {$bx0 < $bx1 && $by0 < $by1} {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $m9 $bx0 $by0 $bx1 $by1
                $pin setPlacementStatus FIRM
                incr pieces
            }
        }
    }
    if {$pieces == 0} {
        utl::error FLW 940 "pdn.tcl: bump $name finds no $net_name strap on M9 under its pad"
    }
}
