# Length and inversions of each scan chain (NETLIST or DEF, CHAINS_OUT)

set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "scan-shift: FAIL: $message"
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
    read_def $::env(DEF)
} else {
    read_verilog $::env(NETLIST)
    link_design mcg
}
set block [ord::get_db_block]

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

# Cells a scan path may pass: buffers, inverters and the scan clamps
proc pass_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    if {[string match {u_clamp_scan_out*} [$inst getName]] && [string match AND2* $master]} {
        return clamp
    }
    return ""
}

# SI pins and ports that a net reaches, each with the inversions on the way
proc reach {start} {
    set found {}
    set queue [list [list $start 0]]
    set seen [dict create]
    while {[llength $queue]} {
        lassign [lindex $queue end] net inversions
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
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
            if {$pin eq "SI" && [is_scan_flop $inst]} {
                lappend found [list flop $inst $inversions]
                continue
            }
            set kind [pass_kind $inst]
            if {$kind eq "" || ($kind eq "clamp" && $pin ne "A")} {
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

# Cell behind a scan output's buffers and inverters
proc port_source {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "no cell"
        }
        if {[pass_kind $driver] ni {buffer inverter}} {
            return "[$driver getName] ([[$driver getMaster] getName])"
        }
        set net [[$driver getFirstInput] getNet]
    }
    return "no cell"
}

# Trace
# From scan_in[k] through SI pins, buffers, inverters and the scan clamp to
# scan_out[k]. Every SDFH stage inverts, since it has QN only, and so does
# every inverter that repair put on the way.
set table {}
set flops 0
for {set k 0} {$k < 16} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$k\] is not connected"
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set visited [dict create]
    while {1} {
        set found [reach $net]
        set next [lsearch -all -inline -exact -index 0 $found flop]
        if {[llength $next] > 1} {
            fail "chain $k forks after $length flops"
        }
        if {[llength $next] == 0} {
            set ends [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $found port] "scan_out\[$k\]"]
            if {[llength $ends] != 1} {
                set last [expr {$length ? "at [$inst getName]" : "at scan_in\[$k\]"}]
                fail "chain $k stops after $length flops $last without reaching scan_out\[$k\],\
                      which comes from [port_source scan_out\[$k\]]"
            }
            incr inversions [lindex $ends 0 2]
            break
        }
        lassign [lindex $next 0] kind inst path_inversions
        if {[dict exists $visited [$inst getName]]} {
            fail "chain $k loops at [$inst getName]"
        }
        dict set visited [$inst getName] 1
        incr length
        incr inversions [expr {$path_inversions + 1}]
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $k ends at [$inst getName], whose QN is open"
        }
    }
    lappend table "$k $length $inversions"
    incr flops $length
}

# A scan flop left off every chain is a stitching fault too
set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [is_scan_flop $inst]
}
if {$scan_flops == 0} {
    fail "the netlist has no scan flop, so it is not stitched"
}
if {$scan_flops != $flops} {
    fail "the chains hold $flops of $scan_flops scan flops"
}

set out [open $::env(CHAINS_OUT) w]
puts $out [join $table \n]
close $out
if {[info exists ::env(VERILOG_OUT)]} {
    write_verilog $::env(VERILOG_OUT)
}
puts "scan-trace: $flops flops on 16 chains"
exit 0
