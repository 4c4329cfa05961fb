# Power of each supply at the workload, and of VDD alone in the cmp_off mode

# The constraints without their driving cells, which name the slow library
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_clock.sdc

read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Workload activity
# Sign-off's activity file lists transitions a second and the share of time
# high for every pin of the bench's workload run. Only its settings are
# taken, and each becomes a density in our time unit.
namespace eval ::so {}
set channel [open $::env(MCG_ACTIVITY)]
while {[gets $channel line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $channel
set seconds [sta::unit_scale time]
set annotated 0
foreach name [array names ::so::activity] {
    lassign $::so::activity($name) density duty
    set density [expr {$density * $seconds}]
    set port [get_ports -quiet $name]
    if {$port ne ""} {
        set_power_activity -input_ports $port -density $density -duty $duty
        incr annotated
        continue
    }
    set pin [get_pins -quiet [regsub {\.([^.]+)$} $name {/\1}]]
    if {$pin ne ""} {
        set_power_activity -pins $pin -density $density -duty $duty
        incr annotated
    }
}
puts "power by supply: $annotated of [array size ::so::activity] activities set"

# Cells by supply pin
set cells [dict create VDD {} VDD_CMP {}]
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
            dict lappend cells [[$iterm getNet] getName] [sta::db_inst_to_sta $inst]
        }
    }
}

proc supply_power {insts} {
    set sums {0 0 0 0}
    foreach inst $insts {
        set sums [lmap sum $sums part [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $part}}]
    }
    return [lmap sum $sums {expr {$sum * 1e3}}]
}

set rows {}
foreach supply {VDD VDD_CMP} {
    lappend rows [join [concat func $supply [llength [dict get $cells $supply]] \
        [lmap value [supply_power [dict get $cells $supply]] {format %.3f $value}]] ,]
}

# cmp_off
# With VDD_CMP off the write bus and the ring node keep their traffic, and
# both clocks keep running up to the root gate, which is stopped. The
# clamps, snapshots and power registers hold still. So the workload's
# activity stays on the cells that the bus, the ring and the clock ports
# reach through buffers, inverters and clock gates other than the root gate,
# and on every clock pin there. Every other pin on VDD is set still.
proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        return pass
    }
    if {[string match ICG* $master]} {
        return [expr {[string match {u_power.u_root_gate*} [$inst getName]] ? "stopped" : "pass"}]
    }
    return end
}

set block [ord::get_db_block]
set active [dict create]
set clock_nets [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    if {[string match {wbus_in*} [$bterm getName]] || [string match {ring_in*} [$bterm getName]]} {
        lappend queue [list [$bterm getNet] data]
    }
    if {[$bterm getName] in {clk_core clk_ring}} {
        lappend queue [list [$bterm getNet] clock]
    }
}
foreach inst [$block getInsts] {
    if {[string match {u_wbus.*} [$inst getName]] || [string match {u_ring.*} [$inst getName]]} {
        dict set active [$inst getName] 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [list [$iterm getNet] data]
            }
        }
    }
}
while {[llength $queue]} {
    lassign [lindex $queue end] net kind
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]] || [dict exists $active "net [$net getName]"]} {
        continue
    }
    dict set active "net [$net getName]" 1
    if {$kind eq "clock"} {
        dict set clock_nets [$net getName] 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[kind_of $inst] ne "pass"} {
            continue
        }
        dict set active [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend queue [list [$output getNet] $kind]
            }
        }
    }
}

set stilled 0
foreach inst [$block getInsts] {
    if {[dict exists $active [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[dict exists $clock_nets [$net getName]] && [$iterm isInputSignal]} {
            continue
        }
        set_power_activity -pins [sta::db_to_sta_pin $iterm] -density 0 -duty 0
        incr stilled
    }
}
puts "power by supply: cmp_off keeps [dict size $active] cells and nets active, $stilled pins set still"
lappend rows [join [concat cmp_off VDD [llength [dict get $cells VDD]] \
    [lmap value [supply_power [dict get $cells VDD]] {format %.3f $value}]] ,]

set out [open $::env(MCG_POWER_REPORT) w]
puts $out "# Generated by flow/power_by_supply.tcl from 6_final.odb, 6_final.spef and [file tail $::env(MCG_ACTIVITY)] at corner $::env(CORNER); regenerate, don't edit"
puts $out "mode,supply,cells,internal_mw,switching_mw,leakage_mw,total_mw"
puts $out [join $rows \n]
close $out
puts "power by supply: $::env(MCG_POWER_REPORT)"
