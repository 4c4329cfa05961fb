# Cells by unit, from NETLIST, DEF or ODB: openroad -exit -no_init flow/cell_counts.tcl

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
    if {[info exists ::env(DEF)]} {
        read_def $::env(DEF)
    } else {
        read_verilog $::env(NETLIST)
        link_design mcg
    }
}
set block [ord::get_db_block]

# Unit of an instance: the first level, and the second inside u_core.
# Flattened names join levels with dots; generate scopes are not units.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2} {
        return (top)
    }
    set unit [lindex $parts 0]
    if {$unit eq "u_core" && [llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        append unit . [lindex $parts 1]
    }
    return $unit
}

# Gates without a unit in their name go to the unit of the first register,
# macro or clock gate that they feed, found backwards from those. Clamps own
# only their AND gates, so logic before them stays with the core unit.
array set owner {}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[string first . [$inst getName]] < 0 || [string match u_clamp_* [$inst getName]]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    set queue [list $inst]
    while {[llength $queue]} {
        set current [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            set source [driver_of $net]
            if {$source eq "" || [string first . [$source getName]] >= 0} {
                continue
            }
            if {[info exists owner([$source getName])]} {
                continue
            }
            set owner([$source getName]) $unit
            lappend queue $source
        }
    }
}

# Gates that feed only ports and clamps go to the unit that drives them
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first . $name] >= 0 || [info exists owner($name)]} {
        continue
    }
    set current $inst
    set seen {}
    while {$current ne "" && [string first . [$current getName]] < 0 && [$current getName] ni $seen} {
        lappend seen [$current getName]
        set next ""
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [set net [$iterm getNet]] ne "NULL"} {
                set next [driver_of $net]
                if {$next ne ""} {
                    break
                }
            }
        }
        set current $next
    }
    if {$current ne "" && [string first . [$current getName]] >= 0} {
        set owner($name) [unit_of [$current getName]]
    }
}

# Count
array set cells {}
array set flops {}
array set srams {}
array set area {}
set total 0
set physical 0
set slvt 0
set total_flops 0
set total_srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        incr physical
        continue
    }
    set unit [unit_of [$inst getName]]
    if {[info exists owner([$inst getName])]} {
        set unit $owner([$inst getName])
    }
    foreach table {cells flops srams area} {
        if {![info exists ${table}($unit)]} {
            set ${table}($unit) 0
        }
    }
    incr cells($unit)
    incr total
    set area($unit) [expr {$area($unit) + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        incr srams($unit)
        incr total_srams
    } elseif {[regexp {^(DFF|SDF)} $name]} {
        incr flops($unit)
        incr total_flops
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}

# Report
set units [lsort [array names cells]]
puts [format "%-22s %8s %8s %6s %10s" unit cells flops srams area_um2]
foreach unit $units {
    puts [format "%-22s %8d %8d %6d %10.1f" $unit $cells($unit) $flops($unit) $srams($unit) $area($unit)]
}
set total_area 0
foreach unit $units {
    set total_area [expr {$total_area + $area($unit)}]
}
puts [format "%-22s %8d %8d %6d %10.1f" total $total $total_flops $total_srams $total_area]
if {$total > 0} {
    puts [format "SLVT cells %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
}
if {$physical > 0} {
    puts "taps, fill and end caps left out: $physical"
}

# SLVT share against the specification's limit
if {$total == 0 || 100.0 * $slvt / $total > 32.0} {
    puts "FAULT SLVT share over 32% of cells, or no cells"
    exit 1
}
