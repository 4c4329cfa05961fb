# ECO on the routed design: the endpoints that the timing sessions read
# under their targets are mended, then only the touched nets routed again

set ::env(MCG_TIMING_MODE) func
set ::env(MCG_TIMING_DB) 5_3_fillcell.odb
set ::env(MCG_TIMING_SPEF) 5_route.spef
set ::env(MCG_TIMING_NAME) 5_eco_edit
source $::env(MCG_FLOW)/timing_load.tcl
source $::env(MCG_FLOW)/legalize.tcl

# Barred cells
# The session loads the design outside the flow's stage scripts, which bar
# these. Without the bar the slew repair chose HB1xp67 delay cells, one of
# which took 224 ps on a lane's write data path.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set out [open $::env(REPORTS_DIR)/eco.txt w]

proc report_line {out line} {
    puts $line
    puts $out $line
}

# Targets in ps, above sign-off's zero. The timing sessions read a little
# under sign-off (run ft1-final-timing), so the margin at sign-off is larger.
set hold_target $::env(MCG_ECO_HOLD_TARGET)
set setup_target $::env(MCG_ECO_SETUP_TARGET)

# Worst slack of each endpoint over the modes and corners of the sessions
proc worst_slacks {side} {
    set worst [dict create]
    foreach mode {func cmp_off shift} {
        foreach corner {slow fast} {
            set name $::env(REPORTS_DIR)/5_eco_timing_${mode}_${corner}_$side.txt
            if {![file exists $name]} {
                utl::error FLW 995 "eco.tcl: no timing report $name"
            }
            set file [open $name]
            set text [read $file]
            close $file
            foreach {line pin slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((?:VIOLATED|MET)\)} $text] {
                if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                    dict set worst $pin $slack
                }
            }
        }
    }
    return $worst
}
set setup [worst_slacks max]
set hold [worst_slacks min]
report_line $out "endpoints read     [dict size $setup] setup, [dict size $hold] hold"

proc under {slacks target} {
    set found [dict create]
    dict for {pin slack} $slacks {
        if {$slack < $target} {
            dict set found $pin $slack
        }
    }
    return $found
}
set setup_ends [under $setup $setup_target]
set hold_ends [under $hold $hold_target]
report_line $out "setup under $setup_target ps   [dict size $setup_ends]"
report_line $out "hold under $hold_target ps     [dict size $hold_ends]"
dict for {pin slack} $setup_ends {
    report_line $out "  setup $pin $slack"
}
dict for {pin slack} $hold_ends {
    report_line $out "  hold $pin $slack"
}

# Cells as routed stay where they are; only new and resized cells move
proc record_cells {} {
    set ::fixed {}
    set ::masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::masters [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend ::fixed $inst
        }
    }
}
remove_fillers
record_cells
global_route -start_incremental

# Input ports whose routed net runs over 100 um get a strong buffer beside
# the pin, ahead of the slew repair, which keeps a port's own net whole and
# removes its wires. In run so11-release a scan input's pin drove a buffer
# 235 um away, 340 ps of slew at SS against 320. The buffer joins a group
# without a region, so that it is not moved into the region of the logic
# it drives.
set port_group [odb::dbGroup_create $block port_buffers]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [$net getWire] eq "NULL" || [string match clk_* [$bterm getName]]} {
        continue
    }
    if {[ord::dbu_to_microns [[$net getWire] getLength]] <= 100.0} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R \
        -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
        -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name eco_port -net_name eco_port_net
    report_line $out "  port [$bterm getName] buffered at its pin"
    incr port_buffers
}
foreach inst [$block getInsts] {
    if {[string match eco_port* [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $port_group addInst $inst
    }
}
report_line $out "port buffers       $port_buffers"

# Slew and load: drivers of nets over the limits of the constraints, or
# within 10% of their slew and 5% of their load, sized or buffered. The slow
# corner's slews are the longest, and sign-off read one hold buffer's input
# 18 ps over at SS. scan_mode is freed for it, as at the clock tree stage.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 5
set_case_analysis 0 [get_ports scan_mode]

# Setup: cells on the late paths sized or swapped to a faster threshold, and
# buffers where a register drives a long wire. Scan flops are barred from
# sizing, and a window register whose output ran 142 um to a lane's buffer
# took 259 ps from its clock. No clock tree changes. The session times the
# functional mode at the slow corner. It runs even when the sessions found
# no end under the target, since the slew repair above can slow a path.
repair_timing -setup -setup_margin $setup_target -sequence {size vt_swap buffer} -skip_last_gasp

# Hold: buffers ahead of each register input under the target, one for
# every 8 ps missing, the least that a BUFx2 adds at the fast corner. An
# end whose setup can't spare 20 ps a buffer at the slow corner is left
# as it is and named.
set step 8.0
set padded 0
dict for {pin slack} $hold_ends {
    if {[get_pins -quiet $pin] eq ""} {
        report_line $out "  hold at port $pin left to the port budget"
        continue
    }
    set count [expr {int(ceil(($hold_target - $slack) / $step))}]
    set spare [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e9}]
    if {$spare - 20.0 * $count < $setup_target} {
        report_line $out "  hold at $pin left: setup slack $spare ps"
        continue
    }
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
            -buffer_name eco_hold_$padded -net_name eco_hold_net_$padded
        incr padded
    }
}
report_line $out "hold buffers       $padded"


# Nets of new and resized cells lose their wires, then the new cells are
# legalized with the rest held in place and the open nets routed
proc route_changes {out pass} {
    set block [ord::get_db_block]
    set touched [dict create]
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::masters $name]} {
            if {[dict get $::masters $name] eq [[$inst getMaster] getName]} {
                continue
            }
            incr resized
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    report_line $out "cells resized      $resized"

    # New cells stay where the repair put them
    # The legalization would move each new buffer into the region of the
    # logic it drives. In run fl1-memory-test that took 22 slew buffers up to
    # 130 um from their drivers and left 37 pins over the slew limit at SS. A
    # group without a region keeps them out of that step, as for the port
    # buffers.
    set group [odb::dbGroup_create $block eco_cells_$pass]
    foreach inst [$block getInsts] {
        if {![dict exists $::masters [$inst getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    report_line $out "new cells kept     [llength [$group getInsts]]"

    foreach inst $::fixed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $::fixed {
        $inst setPlacementStatus PLACED
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    report_line $out "nets routed again  [dict size $touched]"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$pass.rpt
    if {[dict size $touched]} {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_$pass.rpt \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    }
}
route_changes $out timing

# Slew on extracted wires
# The slew repair above judges each net that it changes by an estimate, and
# a resized driver's net can come out much heavier once it is routed again.
# In run so13-release a 169 um net went from 26 to 35 fF of wire that way,
# and its far load read 289.2 ps at sign-off, over the 288 ps aimed at. So
# the routed result is extracted as the final stage extracts it, and what
# is still within 10% of a slew limit is mended and routed again, once.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via \S+ -resistance \S+$} [read $file]]
close $file
if {[llength $vias] == 0} {
    utl::error FLW 994 "eco.tcl: no via resistance in the platform's setRC.tcl"
}
foreach line $vias {
    eval $line
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::spef $::env(OBJECTS_DIR)/5_eco_slew.spef
write_spef $::spef
read_parasitics
report_line $out "slew pass"
record_cells
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 5
set_case_analysis 0 [get_ports scan_mode]
route_changes $out slew

# Fill, and supplies by domain
filler_placement $::env(FILL_CELLS)
domains::connect
close $out

# The final stage reads the routed database under its usual name, with the
# route stage's constraints. The ECO starts from the fill stage's copy, so
# it runs again from the router's result whenever it changes.
write_db $::env(RESULTS_DIR)/5_route.odb
