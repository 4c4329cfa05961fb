# Metal-only ECO route: the edited nets routed around every other net held as it is

# Libraries and the routed DEF
# Special wiring made on a design loaded from an .odb has crashed the router,
# so the session starts from the DEF.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(MCG_ECO_ROUTE_DEF)
set block [ord::get_db_block]
set out_dir $::env(MCG_ECO_ROUTE_DIR)
set start [clock seconds]
source $::env(FASTROUTE_TCL)

# With MCG_ECO_ROUTE_HOLD at 0 no net is held, and the touched nets are
# routed as the flow's ECO stage routes them, within an incremental global
# route. That serves only to compare the two.
set hold [expr {![info exists ::env(MCG_ECO_ROUTE_HOLD)] || $::env(MCG_ECO_ROUTE_HOLD)}]
if {!$hold} {
    global_route -start_incremental -allow_congestion
}

# Pins of each net and place of each cell before the edits
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN [$bterm getName]"
    }
    return [lsort $pins]
}
proc cell_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc port_nets {block} {
    set nets [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        dict set nets [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before [cell_places $block]
set ports_before [port_nets $block]

# Connection edits
source $::env(MCG_ECO_ROUTE_EDITS)

# No cell added, removed, moved or resized, and every port on its own net
if {[cell_places $block] ne $places_before} {
    utl::error FLW 990 "eco_route.tcl: the edits change cells, which a metal-only ECO must not"
}
if {[port_nets $block] ne $ports_before} {
    utl::error FLW 989 "eco_route.tcl: the edits move a port to another net"
}

# Touched nets: every net whose pins changed, and new or removed nets
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set removed {}
dict for {name pins} $pins_before {
    if {[$block findNet $name] eq "NULL"} {
        lappend removed $name
    }
}
if {[dict size $touched] + [llength $removed] == 0} {
    utl::error FLW 988 "eco_route.tcl: the edits touch no net"
}
dict for {name net} $touched {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        utl::error FLW 987 "eco_route.tcl: the edits touch the supply net $name"
    }
}
puts "eco_route: [dict size $touched] nets touched, [llength $removed] removed"

# Hold every other net
# Its wire becomes special wiring, shape for shape, so that both routers take
# it as fixed metal. The detailed router moves regular wires to make way for
# the nets it routes, whatever their wire type or dont_touch.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
if {$hold} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    # The via's origin is its placed box less its own box's corner
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via \
                        [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr held_shapes
            }
            odb::dbWire_destroy $wire
        }
        $net setSpecial
        incr held
    }
}
puts "eco_route: $held nets held with $held_shapes shapes, [expr {[clock seconds] - $start}] s"

# Touched nets lose their old wires
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Global and detailed route of the touched nets, on the flow's layers
if {$hold} {
    global_route -congestion_report_file $out_dir/congestion.rpt -verbose
} else {
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
}
set routed [clock seconds]
detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "eco_route: detailed route [expr {[clock seconds] - $routed}] s"

# Cells compared again
# A router's antenna repair may add a diode or a repeater. The platform's
# LEFs have no antenna rules, so none is expected, but a metal-only ECO
# must not take one.
if {[cell_places $block] ne $places_before} {
    utl::error FLW 986 "eco_route.tcl: the router added or moved cells"
}

# Touched nets and their wiring
# The scratch DEF holds every held net as special wiring, so its NETS section
# is the touched nets' wiring alone, written as the flow writes it.
set file [open $out_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
foreach name [lsort $removed] {
    puts $file "$name removed"
}
close $file
write_def $out_dir/scratch.def
puts "eco_route: [expr {[clock seconds] - $start}] s in all"
