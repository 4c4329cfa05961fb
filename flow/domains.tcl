# Supply domains of mcg in the flat layout: which cells are always on, the
# band that holds them, and their supply pins.
#
# Registers, clamps, clock gates and macros keep their hierarchical names, so
# those under u_core are on VDD_CMP and the rest on VDD. Gates and buffers have
# no hierarchy in the netlist, and the flow adds more, so each takes the domain
# of what it drives: a cell that feeds a VDD register, clock gate, output port
# or the enable of a clamp, through other such cells, is on VDD. What feeds a
# clamp's data pin (A) is the core's own logic and stays on VDD_CMP, as in the
# cell counts by unit. Cells without signal pins (taps, fill) take the domain
# of the rows they stand in.

namespace eval domains {
    variable band_name band

    proc is_named {name} {
        return [string match {*.*} $name]
    }

    proc named_domain {name} {
        if {[string match {u_core.*} $name]} {
            return VDD_CMP
        }
        return VDD
    }

    proc has_signal_pins {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                return 1
            }
        }
        return 0
    }

    # Names of every always-on instance with signal pins
    proc always_on {} {
        set block [ord::get_db_block]
        set vdd [dict create]
        set queue {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[is_named $name] && [named_domain $name] eq "VDD"} {
                dict set vdd $name 1
                lappend queue $inst
            }
        }

        # Drivers of output ports
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    if {![is_named [$driver getName]] && ![dict exists $vdd [$driver getName]]} {
                        dict set vdd [$driver getName] 1
                        lappend queue $driver
                    }
                }
            }
        }

        # Backwards through unnamed cells
        while {[llength $queue]} {
            set inst [lindex $queue end]
            set queue [lrange $queue 0 end-1]
            set clamp [string match {u_clamp_*} [$inst getName]]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                if {$clamp && [[$iterm getMTerm] getName] eq "A"} {
                    continue
                }
                foreach source [[$iterm getNet] getITerms] {
                    if {![$source isOutputSignal]} {
                        continue
                    }
                    set driver [$source getInst]
                    set name [$driver getName]
                    if {![is_named $name] && ![dict exists $vdd $name]} {
                        dict set vdd $name 1
                        lappend queue $driver
                    }
                }
            }
        }
        return $vdd
    }

    proc band_box {} {
        set block [ord::get_db_block]
        set region [$block findRegion $domains::band_name]
        if {$region eq "NULL"} {
            utl::error FLW 920 "domains.tcl: the design has no region $domains::band_name"
        }
        return [lindex [$region getBoundaries] 0]
    }

    proc in_band {inst box} {
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        return [expr {$y > [$box yMin] && $y < [$box yMax]}]
    }

    # Band group: every always-on cell and nothing else. Placed cells on the
    # wrong side of the band edge are moved across it, and the detailed placer
    # takes them from there, since the flow's new buffers join no group.
    proc fence {} {
        set block [ord::get_db_block]
        set box [band_box]
        set group [$block findGroup $domains::band_name]
        set vdd [always_on]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set moved_in 0
        set moved_out 0
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![has_signal_pins $inst]} {
                continue
            }
            set is_vdd [dict exists $vdd [$inst getName]]
            if {$is_vdd} {
                $group addInst $inst
            }
            if {[$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set x [[$inst getBBox] xMin]
            if {$is_vdd && ![in_band $inst $box]} {
                $inst setLocation $x [$box yMin]
                incr moved_in
            } elseif {!$is_vdd && [in_band $inst $box]} {
                $inst setLocation $x [expr {[$box yMin] - $row_height}]
                incr moved_out
            }
        }
        utl::info FLW 921 "domains.tcl: [llength [$group getInsts]] cells in the band group, $moved_in moved into the band, $moved_out out of it"
    }

    # Supply pins by domain, then a count that every one is on its net
    proc connect {} {
        set block [ord::get_db_block]
        set box [band_box]
        set vdd [always_on]
        set nets [dict create]
        foreach name {VDD VDD_CMP VSS} {
            dict set nets $name [$block findNet $name]
        }
        set counts [dict create VDD 0 VDD_CMP 0 VSS 0]
        set wrong {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set power VDD_CMP
            } elseif {[has_signal_pins $inst]} {
                set power [expr {[dict exists $vdd [$inst getName]] ? "VDD" : "VDD_CMP"}]
            } else {
                set power [expr {[in_band $inst $box] ? "VDD" : "VDD_CMP"}]
            }
            foreach iterm [$inst getITerms] {
                switch [$iterm getSigType] {
                    POWER { set supply $power }
                    GROUND { set supply VSS }
                    default { continue }
                }
                set net [dict get $nets $supply]
                if {[$iterm getNet] ne $net} {
                    $iterm connect $net
                }
                if {[[$iterm getNet] getName] ne $supply} {
                    lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
                }
                dict incr counts $supply
            }
        }
        utl::info FLW 922 "domains.tcl: supply pins on VDD [dict get $counts VDD], VDD_CMP [dict get $counts VDD_CMP], VSS [dict get $counts VSS]"
        if {[llength $wrong]} {
            utl::error FLW 923 "domains.tcl: [llength $wrong] supply pins off their net: [lrange $wrong 0 9]"
        }
    }
}
