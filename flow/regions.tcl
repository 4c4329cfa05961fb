# New cells join the region of the logic they drive

# The lane and table bank groups hold their cones from the floorplan on, but
# the clock tree's buffers and the repairs' buffers join no group, and the
# detailed placer keeps cells without a group out of a group's region. A
# leaf buffer of the bank registers then stood outside their region, and its
# wire crossed the bank column (run so8-closure). Before each legalization,
# a cell that the flow added joins a region group when every cell it drives
# is in that group, repeated until no more join, so whole branches follow.

namespace eval regions {
    proc inside {inst box} {
        set location [$inst getLocation]
        return [expr {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax]
                      && [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]}]
    }

    # The tree builder legalizes its buffers outside the regions, at the
    # nearest edge. One that joins a region goes to the middle of its loads,
    # kept inside the region, and the detailed placer takes it from there.
    proc move_to_loads {inst box} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lassign [[$load getInst] getLocation] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {min(max(round($sum_x / $count), [$box xMin]), [$box xMax] - $width)}]
        set y [expr {min(max(round($sum_y / $count), [$box yMin]), [$box yMax] - $height)}]
        $inst setLocation $x $y
    }

    # The tree builder keeps its buffers out of the regions as if they were
    # full, and then drives their registers from outside with leaves of up
    # to 50 loads. The lane and bank groups are lifted while it works, and
    # put back at the first legalization after it.
    variable lifted {}
    variable tree_cells_join 1

    proc lift {} {
        variable lifted
        set block [ord::get_db_block]
        set band [$block findGroup $domains::band_name]
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$group eq $band || $region eq "NULL"} {
                continue
            }
            set box [lindex [$region getBoundaries] 0]
            lappend lifted [list [$group getName] [$region getRegionType] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                [lmap inst [$group getInsts] {$inst getName}]]
            odb::dbGroup_destroy $group
            odb::dbRegion_destroy $region
        }
        utl::info FLW 926 "regions.tcl: [llength $lifted] region groups lifted for the clock tree"
    }

    proc restore {} {
        variable lifted
        set block [ord::get_db_block]
        foreach entry $lifted {
            lassign $entry name type box members
            set region [odb::dbRegion_create $block $name]
            $region setRegionType $type
            odb::dbBox_create $region {*}$box
            set group [odb::dbGroup_create $region $name]
            foreach name $members {
                $group addInst [$block findInst $name]
            }
        }
        if {[llength $lifted]} {
            utl::info FLW 927 "regions.tcl: [llength $lifted] region groups put back"
        }
        set lifted {}
    }

    proc follow {} {
        restore
        set block [ord::get_db_block]
        set band [$block findGroup $domains::band_name]
        set owner [dict create]
        foreach group [$block getGroups] {
            if {$group eq $band || [$group getRegion] eq "NULL"} {
                continue
            }
            foreach inst [$group getInsts] {
                dict set owner [$inst getName] $group
            }
        }
        if {[dict size $owner] == 0} {
            return
        }

        # Flow-added cells with no group yet. Synthesis cells (_N_) and
        # named cells keep the groups that the floorplan gave them.
        set free {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]
                || [regexp {^_\d+_$} $name] || [domains::is_named $name]} {
                continue
            }
            lappend free $inst
        }

        set joined 0
        set moved 0
        set changed 1
        while {$changed} {
            set changed 0
            set waiting {}
            foreach inst $free {
                set target ""
                set loads 0
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    if {[llength [[$iterm getNet] getBTerms]]} {
                        set target none
                    }
                    foreach load [[$iterm getNet] getITerms] {
                        if {![$load isInputSignal]} {
                            continue
                        }
                        incr loads
                        set name [[$load getInst] getName]
                        set group [expr {[dict exists $owner $name] ? [dict get $owner $name] : "none"}]
                        if {$target eq ""} {
                            set target $group
                        } elseif {$target ne $group} {
                            set target none
                        }
                    }
                }
                if {$loads == 0 || $target eq "none" || $target eq ""} {
                    lappend waiting $inst
                    continue
                }
                $target addInst $inst
                dict set owner [$inst getName] $target
                incr joined
                set changed 1
                set box [lindex [[$target getRegion] getBoundaries] 0]
                if {![inside $inst $box]} {
                    move_to_loads $inst $box
                    incr moved
                }
            }
            set free $waiting
        }

        # Tree cells that stand inside a region join it where they stand.
        # The tree builder places its buffers with the regions lifted, and a
        # buffer whose loads span two groups was otherwise pushed out of the
        # region by the next legalization, up to 34 um, which widened the
        # arrival spread of the VDD_CMP flops from 41 to 61 ps in run
        # so12-release.
        variable tree_cells_join
        set stayed 0
        if {$tree_cells_join} {
            foreach inst $free {
                if {![string match clkbuf_* [$inst getName]]} {
                    continue
                }
                foreach group [$block getGroups] {
                    set region [$group getRegion]
                    if {$group eq $band || $region eq "NULL"} {
                        continue
                    }
                    if {[inside $inst [lindex [$region getBoundaries] 0]]} {
                        $group addInst $inst
                        incr stayed
                        break
                    }
                }
            }
        }
        utl::info FLW 925 "regions.tcl: $joined new cells joined the region of the logic they drive, $moved moved into it, $stayed tree cells stayed in the region they stand in"
    }
}
