# Distance of each memory test collar from its macro's pins, from a DEF:
# DEF=... openroad -exit -no_init flow/collar_report.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_centre {iterm} {
    centre [$iterm getBBox]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Median and largest of a list, in um
proc summary {values} {
    global dbu
    if {[llength $values] == 0} {
        return [format "%6s %6s" - -]
    }
    set sorted [lsort -real $values]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    format "%6.1f %6.1f" [expr {$median / $dbu}] [expr {[lindex $sorted end] / $dbu}]
}

puts [format "%-48s %13s %13s %13s %8s" macro "inputs med/max" "reads med/max" "bypass med/max" "far >20um"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set wrapper [string map {\\ {}} [regsub {\.u_macro$} $name {}]]

    # Drivers of the macro's inputs: the collar's muxes, or buffers after them
    set inputs {}
    set reads {}
    set edge {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [pin_centre $iterm]
        lappend edge $pin
        if {[[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            set at [centre [[$other getInst] getBBox]]
            if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                lappend inputs [distance $pin $at]
            } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                lappend reads [distance $pin $at]
            }
        }
    }

    # Bypass registers against the nearest pin of the macro's edge
    set bypass {}
    foreach cell [$block getInsts] {
        if {[string first "$wrapper.bypass" [string map {\\ {}} [$cell getName]]] != 0} {
            continue
        }
        set at [centre [$cell getBBox]]
        set nearest {}
        foreach pin $edge {
            set d [distance $pin $at]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        lappend bypass $nearest
    }

    set far 0
    foreach d [concat $inputs $reads $bypass] {
        incr far [expr {$d > 20 * $dbu}]
    }
    puts [format "%-48s %13s %13s %13s %8d" [string map {u_core. {} \\ {}} $name] \
        [summary $inputs] [summary $reads] [summary $bypass] $far]
}
