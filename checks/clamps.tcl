# Every net out of VDD_CMP passes a clamp first (NETLIST or DEF set)

set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "check-clamps: FAIL: $message"
    exit 1
}

# Design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(DEF)]} {
    set design_file $::env(DEF)
    if {![file exists $design_file]} {
        fail "no layout at $design_file"
    }
    read_def $design_file
} elseif {[info exists ::env(NETLIST)]} {
    set design_file $::env(NETLIST)
    if {![file exists $design_file]} {
        fail "no netlist at $design_file"
    }
    read_verilog $design_file
    link_design mcg
} else {
    fail "neither NETLIST nor DEF is set"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "$design_file holds no cells"
}

proc is_clamp {inst} {
    return [expr {[string match {u_clamp_*.u_cell} [$inst getName]]
                  && [string match {AND2x*} [[$inst getMaster] getName]]}]
}

proc supply_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            return [[$iterm getNet] getName]
        }
    }
    return ""
}

# Domains from supply pins
# A netlist has none, so there we go by names: registers, macros, clock gates
# and clamps keep their hierarchy, u_core's are on VDD_CMP and the rest on
# VDD. A gate without a hierarchical name is on VDD when it feeds a VDD cell
# or an output port through other such gates, but not through a clamp's data
# pin, since the logic ahead of a clamp belongs to the core.
array set domain {}
set from_supply 0
foreach inst [$block getInsts] {
    set supply [supply_net $inst]
    if {$supply in {VDD VDD_CMP}} {
        set domain([$inst getName]) $supply
        incr from_supply
    }
}

# Otherwise from names
if {$from_supply == 0} {
    set method "domains from names"
    set queue {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first . $name] < 0} {
            continue
        }
        if {[string match {u_core.*} $name]} {
            set domain($name) VDD_CMP
        } else {
            set domain($name) VDD
            lappend queue $inst
        }
    }

    # Drivers of output ports
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && ![info exists domain([$driver getName])]} {
                set domain([$driver getName]) VDD
                lappend queue $driver
            }
        }
    }

    # Backwards through gates without a name
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set clamp [is_clamp $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {$clamp && [[$iterm getMTerm] getName] eq "A"} {
                continue
            }
            foreach source [[$iterm getNet] getITerms] {
                set driver [$source getInst]
                if {[$source isOutputSignal] && ![info exists domain([$driver getName])]} {
                    set domain([$driver getName]) VDD
                    lappend queue $driver
                }
            }
        }
    }

    foreach inst [$block getInsts] {
        if {![info exists domain([$inst getName])]} {
            set domain([$inst getName]) VDD_CMP
        }
    }
} else {
    set method "domains from supply pins ($from_supply cells)"
    foreach inst [$block getInsts] {
        if {![info exists domain([$inst getName])] && [llength [$inst getITerms]] > 2} {
            fail "[$inst getName] has signal pins but no supply on VDD or VDD_CMP"
        }
    }
}

# Crossings
set crossings 0
set clamped {}
set clamps_used 0
set faults {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    set from_core 0
    foreach driver $drivers {
        if {[info exists domain([$driver getName])] && $domain([$driver getName]) eq "VDD_CMP"} {
            set from_core 1
            set core_driver [$driver getName]
        }
    }
    if {!$from_core} {
        continue
    }

    set crosses 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[info exists domain([$load getName])] && $domain([$load getName]) eq "VDD_CMP"} {
            continue
        }
        set crosses 1
        set pin [[$iterm getMTerm] getName]
        if {[is_clamp $load] && $pin eq "A"} {
            incr clamps_used
            lappend clamped [list [$load getName] $core_driver]
        } else {
            lappend faults "[$net getName] from $core_driver to [$load getName]/$pin"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set crosses 1
            lappend faults "[$net getName] from $core_driver to port [$bterm getName]"
        }
    }
    incr crossings $crosses
}

# Domain list for the four-state simulation of the netlist
if {[info exists ::env(DOMAINS_OUT)]} {
    set list [open $::env(DOMAINS_OUT) w]
    foreach inst [$block getInsts] {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs [[$iterm getMTerm] getName]
            }
        }
        if {[info exists domain([$inst getName])]} {
            puts $list "$domain([$inst getName]) [[$inst getMaster] getName] [$inst getName] $outputs"
        }
    }
    close $list
}

# Crossing list for the UPF check: every clamp cell, then each crossing by
# its clamp and core driver, and any unclamped one
if {[info exists ::env(CROSSINGS_OUT)]} {
    set list [open $::env(CROSSINGS_OUT) w]
    foreach inst [$block getInsts] {
        if {[is_clamp $inst]} {
            puts $list "clamp [string map {\\ {}} [$inst getName]]"
        }
    }
    foreach crossing $clamped {
        puts $list "crossing [string map {\\ {}} [join $crossing]]"
    }
    foreach fault $faults {
        puts $list "unclamped [string map {\\ {}} $fault]"
    }
    close $list
}

# Summary
set clamps 0
foreach inst [$block getInsts] {
    incr clamps [is_clamp $inst]
}
set counts "$crossings crossings out of VDD_CMP, $clamps_used of $clamps clamps on them, $method, $design_file"
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts "  unclamped: $fault"
    }
    fail "[llength $faults] unclamped loads outside VDD_CMP; $counts"
}
if {$crossings == 0 || $clamps == 0} {
    fail "no crossing or no clamp found, so the netlist is not the design; $counts"
}
puts "check-clamps: PASS: $counts"
exit 0
