# Sixteen scan chains by clock, supply and location, after the first placement

# Hook scripts are sourced inside a procedure, so the work runs in procedures
# of a namespace of its own.
namespace eval scan_stitch {
    variable block
    variable strip_um 10.0
    variable clocks {}

    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return ""
    }

    proc is_buffer {inst} {
        regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
    }

    # Clock port behind a register's CLK, through buffers and clock gates
    proc clock_of {inst} {
        variable clocks
        set net [[$inst findITerm CLK] getNet]
        set path {}
        while {$net ne "NULL" && [llength $path] < 64} {
            if {[dict exists $clocks $net]} {
                set port [dict get $clocks $net]
                break
            }
            lappend path $net
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                set port [[lindex $bterms 0] getName]
                break
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                break
            }
            set gate [$driver getInst]
            if {[string match ICG* [[$gate getMaster] getName]]} {
                set net [[$gate findITerm CLK] getNet]
            } elseif {[is_buffer $gate]} {
                set net [[$gate getFirstInput] getNet]
            } else {
                break
            }
        }
        if {![info exists port]} {
            utl::error FLW 980 "scan_stitch.tcl: the clock of [$inst getName] comes from no port"
        }
        foreach seen $path {
            dict set clocks $seen $port
        }
        return $port
    }

    proc supply_of {inst} {
        expr {[string match {u_core.*} [$inst getName]] ? "VDD_CMP" : "VDD"}
    }

    # First stage of a synchronizer: a flop whose D comes, through buffers
    # at most, from a flop of another clock
    proc is_first_stage {inst} {
        if {[string match {*sync*stage1*} [$inst getName]]} {
            return 1
        }
        set net [[$inst findITerm D] getNet]
        while {$net ne "NULL"} {
            set driver [driver_of $net]
            if {$driver eq ""} {
                return 0
            }
            set source [$driver getInst]
            if {[string match SDF* [[$source getMaster] getName]]} {
                return [expr {[clock_of $source] ne [clock_of $inst]}]
            }
            if {![is_buffer $source]} {
                return 0
            }
            set net [[$source getFirstInput] getNet]
        }
        return 0
    }

    # Up one vertical strip and down the next
    proc by_strips {insts} {
        variable block
        variable strip_um
        set strip [expr {round($strip_um * [$block getDbUnitsPerMicron])}]
        set keys {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set column [expr {$x / $strip}]
            set height [expr {$column % 2 ? -$y : $y}]
            lappend keys [list $column $height [$inst getName] $inst]
        }
        set keys [lsort -integer -index 1 [lsort -index 2 $keys]]
        lmap key [lsort -integer -index 0 $keys] { lindex $key 3 }
    }

    # Cut an ordered list into pieces whose lengths differ by one at most
    proc cut {insts count} {
        set pieces {}
        set total [llength $insts]
        set start 0
        for {set piece 0} {$piece < $count} {incr piece} {
            set end [expr {($piece + 1) * $total / $count}]
            lappend pieces [lrange $insts $start [expr {$end - 1}]]
            set start $end
        }
        return $pieces
    }

    proc distance {inst point} {
        lassign [$inst getLocation] x y
        lassign $point px py
        expr {abs($x - $px) + abs($y - $py)}
    }

    # Centre of a placed pin; an unplaced one counts as the origin
    proc pin_point {name} {
        variable block
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            utl::error FLW 988 "scan_stitch.tcl: the design has no port $name"
        }
        if {[catch {$bterm getBBox} box] || $box eq "NULL"} {
            return {0 0}
        }
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Remove a tie cell that nothing reads any more
    proc drop_unread_tie {tie} {
        set net [[$tie getFirstOutput] getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $tie
            return
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
        }
        if {[llength [$net getBTerms]]} {
            return
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }

    # Put the chain's last QN in place of the constant that reaches a pin:
    # the port itself, or the input of the buffers or clamp before it
    proc replace_constant {label sink port tail} {
        set net [expr {$sink eq "" ? [$port getNet] : [$sink getNet]}]
        while {1} {
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
            set source [expr {$driver eq "" ? "" : [$driver getInst]}]
            if {$source ne "" && [is_buffer $source]} {
                set sink [$source getFirstInput]
                set net [$sink getNet]
                continue
            }
            if {$source ne "" && ![string match TIE* [[$source getMaster] getName]]} {
                utl::error FLW 981 "scan_stitch.tcl: $label is driven by [$source getName], not a constant; is the design stitched already?"
            }
            break
        }
        if {$sink eq ""} {
            $port disconnect
            $port connect $tail
        } else {
            $sink disconnect
            $sink connect $tail
        }
        if {$source ne ""} {
            drop_unread_tie $source
        }
    }

    proc run {} {
        variable block [ord::get_db_block]
        variable strip_um

        # Groups by clock and supply: chains 0 and 1 take the always-on clk_core
        # flops, chain 2 the ring node and chains 3 to 15 the VDD_CMP flops.
        set groups [dict create always_on {} ring {} core {}]
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            if {![$inst isPlaced]} {
                utl::error FLW 982 "scan_stitch.tcl: [$inst getName] is not placed yet"
            }
            set key "[clock_of $inst] [supply_of $inst]"
            switch $key {
                "clk_core VDD" { dict lappend groups always_on $inst }
                "clk_ring VDD" { dict lappend groups ring $inst }
                "clk_core VDD_CMP" { dict lappend groups core $inst }
                default {
                    utl::error FLW 983 "scan_stitch.tcl: [$inst getName] is on $key, which no chain takes"
                }
            }
        }

        # Chains in order along vertical strips, each group cut evenly
        set chains {}
        foreach {group first count} {always_on 0 2 ring 2 1 core 3 13} {
            set insts [dict get $groups $group]
            if {[llength $insts] < $count} {
                utl::error FLW 984 "scan_stitch.tcl: $group has [llength $insts] flops for $count chains"
            }

            # Pieces go to chains from west to east by their scan_in pins
            set indices {}
            for {set k $first} {$k < $first + $count} {incr k} {
                lappend indices [list [lindex [pin_point "scan_in\[$k\]"] 0] $k]
            }
            set indices [lmap pair [lsort -integer -index 0 $indices] { lindex $pair 1 }]

            foreach piece [cut [by_strips $insts] $count] k $indices {
                dict set chains $k $piece
            }
        }

        # Stitch. SDFH has QN only, so every stage inverts, which the pattern
        # generator allows for. The last QN takes the place of the RTL's
        # constant at scan_out, or at the clamp before it on chains 3 to 15.
        for {set k 0} {$k < 16} {incr k} {
            set chain [dict get $chains $k]

            # Start at the end nearer to scan_in
            set entry [pin_point "scan_in\[$k\]"]
            if {[distance [lindex $chain end] $entry] < [distance [lindex $chain 0] $entry]} {
                set chain [lreverse $chain]
            }

            # A chain must not end on a synchronizer's first stage, so the
            # last flop that is none moves to the end
            set last [expr {[llength $chain] - 1}]
            while {$last >= 0 && [is_first_stage [lindex $chain $last]]} {
                incr last -1
            }
            if {$last < 0} {
                utl::error FLW 985 "scan_stitch.tcl: chain $k holds only first stages of synchronizers"
            }
            set tail [lindex $chain $last]
            set chain [linsert [lreplace $chain $last $last] end $tail]

            set port [$block findBTerm "scan_in\[$k\]"]
            set net [$port getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$k\]"]
                $port connect $net
            }
            foreach inst $chain {
                set input [$inst findITerm SI]
                $input disconnect
                $input connect $net
                set net [[$inst findITerm QN] getNet]
            }

            if {$k < 3} {
                replace_constant "scan_out\[$k\]" "" [$block findBTerm "scan_out\[$k\]"] $net
            } else {
                set bit [expr {$k - 3}]
                set clamp [$block findInst "u_clamp_scan_out.bit_gate\\\[$bit\\\].u_cell"]
                if {$clamp eq "NULL"} {
                    set clamp [$block findInst "u_clamp_scan_out.bit_gate\[$bit\].u_cell"]
                }
                if {$clamp eq "NULL"} {
                    utl::error FLW 986 "scan_stitch.tcl: no clamp cell for scan_out\[$k\]"
                }
                replace_constant "clamp bit $bit" [$clamp findITerm A] "" $net
            }

            set first [lindex $chain 0]
            utl::info FLW 987 [format "scan_stitch.tcl: chain %2d: %5d flops, %s %s, %s to %s" \
                $k [llength $chain] [clock_of $first] [supply_of $first] [$first getName] [[lindex $chain end] getName]]
        }
    }
}

scan_stitch::run
