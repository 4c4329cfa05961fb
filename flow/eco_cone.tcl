# Endpoints that a path through a touched net of the ECO reaches

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set queue {}
set file [open $::env(MCG_ECO_TOUCHED)]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend queue $net
    }
}
close $file
set touched [llength $queue]

# Forward through combinational cells to register and macro inputs and to
# output ports
set seen [dict create]
set endpoints [dict create]
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict set endpoints [$bterm getName] 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            dict set endpoints "[regsub -all {\\} [$inst getName] {}]/[[$iterm getMTerm] getName]" 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

set out [open $::env(MCG_ECO_CONE) w]
foreach name [lsort [dict keys $endpoints]] {
    puts $out $name
}
close $out
utl::info FLW 880 "eco_cone.tcl: $touched touched nets reach [dict size $endpoints] endpoints through [dict size $seen] nets"
