# Scan chains as wired, from DEF or ODB: openroad -exit -no_init flow/scan_chains.tcl

set platform $::env(FLOW_HOME)/platforms/asap7

# Design
if {[info exists ::env(ODB)]} {
    read_db $::env(ODB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $::env(DEF)
}
set block [ord::get_db_block]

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

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Clock port behind a register's CLK, through buffers and clock gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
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
    return none
}

proc supply_of {inst} {
    expr {[string match {u_core.*} [$inst getName]] ? "VDD_CMP" : "VDD"}
}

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
        if {[is_scan_flop $source]} {
            return [expr {[clock_of $source] ne [clock_of $inst]}]
        }
        if {![is_buffer $source]} {
            return 0
        }
        set net [[$source getFirstInput] getNet]
    }
    return 0
}

# Pins that a net reaches through buffers and inverters: {iterms bterms}
proc reach {net} {
    set iterms {}
    set bterms {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach bterm [$net getBTerms] {
            lappend bterms [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set next [[$inst getFirstOutput] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } else {
                lappend iterms $iterm
            }
        }
    }
    list $iterms $bterms
}

# Trace each chain from scan_in through SI pins, buffers and inverters. A
# fault below makes the script exit with 1.
set faults {}
set on_chain [dict create]
set lengths [dict create]
puts [format "%-5s %6s %-8s %-7s %-7s %s" chain length clock supply end "first and last flop"]
for {set k 0} {$k < 16} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set chain {}
    set end none
    while {$net ne "NULL"} {
        lassign [reach $net] iterms bterms
        set inputs {}
        foreach iterm $iterms {
            if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] > 1} {
            lappend faults "chain $k forks after [llength $chain] flops"
            break
        }
        if {[llength $inputs] == 0} {
            if {$k < 3 && "scan_out\[$k\]" in $bterms} {
                set end port
            }
            set clamp "u_clamp_scan_out.bit_gate\[[expr {$k - 3}]\].u_cell"
            foreach iterm $iterms {
                set inst [$iterm getInst]
                if {$k >= 3 && [string map {\\ {}} [$inst getName]] eq $clamp
                    && [[$iterm getMTerm] getName] eq "A"
                    && "scan_out\[$k\]" in [lindex [reach [[$inst getFirstOutput] getNet]] 1]} {
                    set end clamp
                }
            }
            break
        }
        set inst [[lindex $inputs 0] getInst]
        if {[dict exists $on_chain [$inst getName]]} {
            lappend faults "chain $k meets [$inst getName] a second time"
            break
        }
        dict set on_chain [$inst getName] $k
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }

    if {![llength $chain]} {
        lappend faults "chain $k holds no flop"
        puts [format "%-5d %6d" $k 0]
        continue
    }
    set clocks [lsort -unique [lmap inst $chain { clock_of $inst }]]
    set supplies [lsort -unique [lmap inst $chain { supply_of $inst }]]
    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts [format "%-5d %6d %-8s %-7s %-7s %s" $k [llength $chain] [join $clocks ,] [join $supplies ,] $end [$first getName]]
    puts [format "%-5s %6s %-8s %-7s %-7s %s" "" "" "" "" "" [$last getName]]

    # Checks
    set group [expr {$k < 2 ? "clk_core VDD" : ($k == 2 ? "clk_ring VDD" : "clk_core VDD_CMP")}]
    if {"$clocks $supplies" ne $group} {
        lappend faults "chain $k is on [join $clocks ,] [join $supplies ,], not $group"
    }
    if {$end eq "none"} {
        lappend faults "chain $k does not reach scan_out\[$k\]"
    }
    if {[is_first_stage $last]} {
        lappend faults "chain $k ends on a synchronizer's first stage, [$last getName]"
    }
    dict lappend lengths $group [llength $chain]
}

# Balance and coverage
dict for {group values} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    if {$spread > 1} {
        lappend faults "chains on $group differ by $spread flops"
    }
}
set missed 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
        incr missed
    }
}
if {$missed} {
    lappend faults "$missed scan flops are on no chain"
}
puts "[dict size $on_chain] flops on chains"

foreach fault $faults {
    puts "FAULT $fault"
}
if {[llength $faults]} {
    exit 1
}
