# Scan chain file of the hand-off, from the loaded layout

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(MCG_ODB)
}
set block [ord::get_db_block]

proc fail {message} {
    puts "scan chain file: $message"
    exit 1
}

proc clean {name} {
    string map {\\ {}} $name
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    if {[string match SDF* $master]} {
        return flop
    }
    if {[string match ICG* $master]} {
        return gate
    }
    if {[string match {u_clamp_scan_out.*} [clean [$inst getName]]] && [string match AND2* $master]} {
        return clamp
    }
    return other
}

# Clock port behind a flop, back through the tree's buffers and gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        switch [kind_of $cell] {
            gate {
                set net [[$cell findITerm CLK] getNet]
            }
            buffer -
            inverter {
                set net [[$cell getFirstInput] getNet]
            }
            default {
                break
            }
        }
    }
    return none
}

proc supply_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return none
}

# Scan pins and ports a net reaches through buffers, inverters and the scan
# clamps, each with the inversions on the way
proc reach {start} {
    set found {}
    set queue [list [list $start 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue end] net inversions
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set kind [kind_of $inst]
            if {$kind eq "flop"} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
                continue
            }
            if {$kind ni {buffer inverter clamp} || ($kind eq "clamp" && $pin ne "A")} {
                continue
            }
            set next [[$inst getFirstOutput] getNet]
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {$inversions + ($kind eq "inverter")}]]
            }
        }
    }
    return $found
}

# Chains
# Each SDFH flop inverts, since it has QN only, so a chain inverts overall
# when its flops and inverters add up to an odd count.
set rows {}
set lengths {}
for {set k 0} {$k < 16} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$k\] is not connected"
    }
    set net [$port getNet]
    set flops {}
    set inversions 0
    set visited [dict create]
    while {1} {
        set found [reach $net]
        set next [lsearch -all -inline -exact -index 0 $found flop]
        if {[llength $next] > 1} {
            fail "chain $k forks after [llength $flops] flops"
        }
        if {[llength $next] == 0} {
            set ends [lsearch -all -inline -exact -index 0 $found port]
            set ends [lsearch -all -inline -exact -index 1 $ends "scan_out\[$k\]"]
            if {[llength $ends] != 1} {
                fail "chain $k stops after [llength $flops] flops without reaching scan_out\[$k\]"
            }
            incr inversions [lindex $ends 0 2]
            break
        }
        lassign [lindex $next 0] -> inst path_inversions
        if {[dict exists $visited [$inst getName]]} {
            fail "chain $k loops at [clean [$inst getName]]"
        }
        dict set visited [$inst getName] 1
        lappend flops $inst
        incr inversions [expr {$path_inversions + 1}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $k ends at [clean [$inst getName]], whose QN is open"
        }
    }
    if {![llength $flops]} {
        fail "chain $k holds no flop"
    }

    set clocks [lsort -unique [lmap inst $flops { clock_of $inst }]]
    set supplies [lsort -unique [lmap inst $flops { supply_of $inst }]]
    if {[llength $clocks] != 1 || [llength $supplies] != 1 || $clocks eq "none" || $supplies eq "none"} {
        fail "chain $k is on clocks '$clocks' and supplies '$supplies', not on one of each"
    }
    lappend rows [join [list $k "scan_in\[$k\]" "scan_out\[$k\]" $clocks $supplies [llength $flops] \
        [expr {$inversions % 2 ? "yes" : "no"}] [clean [[lindex $flops 0] getName]] [clean [[lindex $flops end] getName]]] ,]
    lappend lengths [llength $flops]
}

# File
set design [expr {[info exists ::env(MCG_ODB)] ? $::env(MCG_ODB) : "the loaded database"}]
file mkdir $::env(MCG_VIEWS_DIR)
set path $::env(MCG_VIEWS_DIR)/mcg_scan_chains.csv
set out [open $path w]
puts $out "# Generated by flow/scan_chain_file.tcl from [file tail $design]; regenerate, don't edit"
puts $out "chain,scan_in,scan_out,clock,domain,length,inverting,first_flop,last_flop"
puts $out [join $rows \n]
close $out

set total [tcl::mathop::+ {*}$lengths]
puts "scan chain file: $path, 16 chains, $total flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
