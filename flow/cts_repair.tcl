# After the clock tree: constraints with the built tree, SRAM clocks on the
# register tree, then setup and hold repair at both corners

source $::env(MCG_FLOW)/legalize.tcl
source $::env(MCG_FLOW)/slack.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints with the tree, so that the port budgets count from the mean
# clock arrival at the registers
set ::clock_tree_built 1
source $::env(MCG_SDC_FILE)
estimate_parasitics -placement

# Clock arrival at a pin at the slow corner, midway between early and late,
# in ps, as the constraints measure it at the registers
proc slow_arrival {pin_name} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 973 "cts_repair.tcl: no clk_core arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

# Nets of the tree below a clock pin that carry its own polarity, through
# buffers and inverters, as {net driver_pin x y}
proc tree_nets {inst_name pin_name} {
    set block [ord::get_db_block]
    set start [[$block findInst $inst_name] findITerm $pin_name]
    set queue [list [list $start 0]]
    set found {}
    while {[llength $queue]} {
        lassign [lindex $queue 0] driver inverted
        set queue [lrange $queue 1 end]
        set net [$driver getNet]
        if {$net eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {!$inverted} {
            lappend found [list $net "[$inst getName]/[[$driver getMTerm] getName]" \
                [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[$load getInst] getMaster]
            set kind [string range [$master getName] 0 2]
            if {$kind ni {BUF INV}} {
                continue
            }
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [list $output [expr {$inverted ^ ($kind eq "INV")}]]
                }
            }
        }
    }
    return $found
}

# SRAM clocks
# Each SRAM is clocked about sram_lead ps before the mean of the registers,
# which covers most of the 50 ps hold at its inputs. Setup there has the
# slack to give, since the address and write data leave registers early in
# P2. A buffer of its own drives each SRAM, so the tree's nets keep their
# loads. Only the root gate's own branch is ungated, and it
# has few nets, far apart, so an estimate of the wire picks poorly: we rank
# the nets by the estimate, try the best twelve on every SRAM at once, and
# keep the one that came nearest, a late miss counting three times an early
# one, since only a late SRAM clock costs hold buffers.
# Gated branches
# An x1 clock gate drives its branch's first buffer, which the tree builder
# puts among the branch's registers. Where that is 20 um away, the gate took
# 42 ps for the 22 ps of its neighbours, and the branch of one table lookup
# came 30 ps late (run sp1-spares). The first buffer now stands beside its
# gate, so the strong buffer drives the wire.
set moved_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} {
        continue
    }
    [lindex $loads 0] setLocation {*}[$inst getLocation]
    incr moved_buffers
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 964 "cts_repair.tcl: $moved_buffers first buffers of gated branches put beside their clock gates"

set sram_lead 60.0
set sram_buffer BUFx8_ASAP7_75t_L
set register_mean [mean_clock_arrival clk_core slow]
set buffer_master [[ord::get_db] findMaster $sram_buffer]

set candidates {}
foreach source [lsort -unique [dict values $::mcg_sram_clock_sources]] {
    foreach candidate [tree_nets {*}$source] {
        lassign $candidate net driver x y
        lappend candidates [list $net [slow_arrival $driver] $x $y]
    }
}

# Tree nets by how near their arrival, with the buffer and the wire to the
# SRAM, comes to a goal. A BUFx4 with 25 fF takes about 20 ps at the slow
# corner, and its wire about 0.45 ps a micron.
proc ranked_nets {candidates goal x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net arrival net_x net_y
        set length [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
        lappend ranked [list [expr {abs($arrival + 20.0 + 0.45 * $length - $goal)}] $net]
    }
    return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# The buffer stands beside the driver of its tree net, so that the tree
# sees a short stub and one input, and the buffer drives the long wire to
# the SRAM. Beside the SRAM it loaded the tree net with that wire, which made
# the branches below it (the history write gate's among them) late.
proc hang_buffer {buffer net} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            $buffer setLocation {*}[[$iterm getInst] getLocation]
        }
    }
}

set index 0
set sram_buffers {}
set goal [expr {$register_mean - $sram_lead}]
foreach {sram_name source} $::mcg_sram_clock_sources {
    set sram [$block findInst $sram_name]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set clock_net [odb::dbNet_create $block sram_clock_$index]
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $sram_name $buffer [lrange [ranked_nets $candidates $goal $pin_x $pin_y] 0 11]]
    incr index
}

set best [dict create]
for {set trial 0} {$trial < 12} {incr trial} {
    foreach entry $sram_buffers {
        lassign $entry sram_name buffer nets
        hang_buffer $buffer [lindex $nets $trial]
    }
    detailed_placement
    estimate_parasitics -placement
    foreach entry $sram_buffers {
        lassign $entry sram_name buffer nets
        set late [expr {[slow_arrival $sram_name/clk] - $goal}]
        set miss [expr {$late > 0 ? 3.0 * $late : -$late}]
        if {![dict exists $best $sram_name] || $miss < [lindex [dict get $best $sram_name] 0]} {
            dict set best $sram_name [list $miss [lindex $nets $trial]]
        }
    }
}
foreach entry $sram_buffers {
    lassign $entry sram_name buffer nets
    hang_buffer $buffer [lindex [dict get $best $sram_name] 1]
}
detailed_placement
estimate_parasitics -placement

# The repairs would size these buffers again as their own, which moves the
# SRAM clocks, so they are kept as they stand.
foreach entry $sram_buffers {
    lassign $entry sram_name buffer
    set_dont_touch [get_cells [$buffer getName]]
    utl::info FLW 975 "cts_repair.tcl: $sram_name clocked [format %.1f [expr {$register_mean - [slow_arrival $sram_name/clk]}]] ps before the registers from [[[$buffer findITerm A] getNet] getName]"
}

# Spare flops on the leaf of the nearest register of their own domain's
# tree: the root gate's ungated branch below the band, clk_ring in it. The
# nearest leaf driver was a poor guide, since the root net itself drives
# clock gates and sits far above the leaves (spread 117 ps, run sp1-spares),
# so only flops count, never a clock gate.
proc leaf_sinks {root_net} {
    set found {}
    set queue [list [list $root_net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            set kind [string range [[$inst getMaster] getName] 0 2]
            if {$kind in {BUF INV}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
                    }
                }
            } elseif {!$inverted && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                lappend found [list $net {*}[$inst getLocation]]
            }
        }
    }
    return $found
}

set spare_sinks [dict create]
foreach {spare_name root_name} $::mcg_spare_clocks {
    if {![dict exists $spare_sinks $root_name]} {
        dict set spare_sinks $root_name [leaf_sinks [$block findNet $root_name]]
    }
    set spare [$block findInst $spare_name]
    lassign [$spare getLocation] spare_x spare_y
    set nearest ""
    foreach sink [dict get $spare_sinks $root_name] {
        lassign $sink net x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 962 "cts_repair.tcl: no register on $root_name's tree for $spare_name"
    }
    [$spare findITerm CLK] connect $nearest
}
estimate_parasitics -placement
utl::info FLW 963 "cts_repair.tcl: [dict size $::mcg_spare_clocks] spare flops hung on the leaf of their nearest register"

# Hold at the SRAM inputs before repair, to judge the lead
set sram_hold {}
foreach corner {slow fast} {
    set worst 1e9
    foreach entry $sram_buffers {
        lassign $entry sram_name
        with_output_to_variable text [list report_checks -path_delay min -scenes $corner \
            -to [get_pins -of_objects [get_cells $sram_name] -filter "direction == input"] \
            -format end -group_path_count 1 -digits 1]
        foreach {line slack} [regexp -all -inline -line {\s(\S+) \((?:VIOLATED|MET)\)} $text] {
            set worst [expr {min($worst, $slack)}]
        }
    }
    lappend sram_hold $corner $worst
}

# Repair
# Slew and load first, for the new SRAM clock buffers and the scan enable,
# then setup, then hold, counted apart. Setup is repaired with scan_en held
# low as in sign-off's functional modes, since no 1 ns path from the pin to
# 11,000 scan flops can be met, and the shift mode times scan_en in a 10 ns
# cycle after its 4.0 ns budget. Hold is repaired with it free, so that the
# shift paths and scan_en's own paths get their hold buffers.
#
# scan_mode is held low by the constraints, and the repair leaves the nets
# of a held pin alone. Its net reaches 2,432 read data muxes and the 14
# bypass gates, and sign-off read its tree at up to 399 ps of slew at SS
# against 320, so it is freed while slew and load are repaired.
unset_case_analysis [get_ports scan_mode]
repair_design_helper

# Input ports far from their loads get a buffer beside the pin, so that the
# long wire hangs on a cell that the repair below can cut. On a trial a scan
# input's pin drove a buffer 228 um away, 329 ps of slew at SS against 320,
# and no repair cuts a port's own net.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [string match clk_* [$bterm getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set farthest 0
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$farthest > 50 * $dbu} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R \
            -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            -buffer_name port_buffer -net_name port_buffer_net
        incr port_buffers
    }
}
utl::info FLW 976 "cts_repair.tcl: $port_buffers input ports far from their loads got a buffer at the pin"

# Wires over 100 um get buffers while they are still unrouted. Left whole, a
# window register drove a lane's buffer 142 um away and took 259 ps from its
# clock, and no repair after routing could mend the slew there.
repair_design -max_wire_length 100
set_case_analysis 0 [get_ports scan_mode]
set before_hold [llength [$block getInsts]]
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
set after_setup [llength [$block getInsts]]
repair_timing_helper -hold
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
set out [open $::env(REPORTS_DIR)/cts_repair.txt w]
proc report_line {out line} {
    puts $line
    puts $out $line
}

report_line $out [format "register mean     %.1f ps at the slow corner" $register_mean]

# Spread of the registers about the mean, as the port-skew check measures it
set farthest 0.0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^(fakeram|ICG)} [get_property [get_cells $cell] ref_name]]} {
        continue
    }
    set farthest [expr {max($farthest, abs([slow_arrival [get_full_name $pin]] - $register_mean))}]
}
report_line $out [format "register spread   every register within %.1f ps of the mean" $farthest]
foreach {sram_name source} $::mcg_sram_clock_sources {
    set arrival [slow_arrival $sram_name/clk]
    report_line $out [format "sram clock        %-50s %.1f ps, %.1f before the mean" $sram_name $arrival [expr {$register_mean - $arrival}]]
}
foreach {corner worst} $sram_hold {
    report_line $out [format "sram inputs       worst hold %.1f ps at the %s corner before repair" $worst $corner]
}
# Slack with scan_en held low, as in sign-off's functional mode, and the
# hold taken off again before the constraints are written for later stages
set_case_analysis 0 [get_ports scan_en]
foreach corner {slow fast} {
    foreach side {max min} {
        report_line $out [corner_line $corner $side]
    }
}
unset_case_analysis [get_ports scan_en]
report_line $out "setup repair      [expr {$after_setup - $before_hold}] cells added"
set hold_total 0
foreach inst [$block getInsts] {
    incr hold_total [regexp {^hold\d+$} [$inst getName]]
}
report_line $out "hold buffers      $hold_total, $hold_buffers of them from the hold repair here"
report_line $out "cells             [llength [$block getInsts]], taps and macros included"

# Scan enable tree, through buffers and inverters: nets, depth, the largest
# fanout on one net, and the scan enable pins it reaches
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set tree_nets 0
set depth 0
set largest 0
set enables 0
while {[llength $queue]} {
    lassign [lindex $queue 0] net level
    set queue [lrange $queue 1 end]
    incr tree_nets
    set depth [expr {max($depth, $level)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [list [$output getNet] [expr {$level + 1}]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enables
        }
    }
    set largest [expr {max($largest, $loads)}]
}
report_line $out "scan_en           $enables enable pins, $tree_nets nets $depth deep, at most $largest loads on one"
close $out
