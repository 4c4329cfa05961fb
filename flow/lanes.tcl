# Lane and table bank logic kept beside the macros whose pins it uses
#
# A lane's muxes take the history macros' read data from the channel's pins
# and the window's line words from the middle of the die. Left free, the
# placer put a third of the west lanes' muxes east of their odd macros, and
# the read data crossed those macros on M6, the one free horizontal layer
# over them, which overflowed the global route. The table banks' bucket
# registers likewise drifted west of the west bank column, away from their
# logic in the arbiter channel, and their wires took 1,762 of the 2,397
# overflowing tracks of run so10-release over that column.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells reached from the named cells under a prefix, macros included, up to
# the next register. Registers matching a stop pattern feed logic that other
# units share, so the walk does not go on from them.
proc cone {prefix stop} {
    set block [ord::get_db_block]
    set reached [dict create]
    set nets {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first $prefix $name] < 0} {
            continue
        }
        if {![[$inst getMaster] isBlock]} {
            dict set reached [$inst getName] $inst
        }
        if {$stop ne "" && [string match $stop $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $reached [$inst getName]]} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            dict set reached [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $reached
}

# One inclusive region for each group of cones. A cell that two groups
# reach stays free.
proc keep_in_regions {groups} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set owners [dict create]
    set cones [dict create]
    dict for {name spec} $groups {
        set cells [dict create]
        foreach {prefix stop} [dict get $spec cones] {
            set cells [dict merge $cells [cone $prefix $stop]]
        }
        dict set cones $name $cells
        dict for {cell inst} $cells {
            dict lappend owners $cell $name
        }
    }
    dict for {name spec} $groups {
        lassign [dict get $spec box] x0 y0 x1 y1
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
        set members 0
        dict for {cell inst} [dict get $cones $name] {
            if {[llength [lsort -unique [dict get $owners $cell]]] == 1} {
                $group addInst $inst
                incr members
            }
        }
        puts "lanes.tcl: $name keeps $members cells in ($x0 $y0) ($x1 $y1)"
    }
}

# Lanes: the channel between the lane's macros, over their height and a few
# microns into the gap beside them. The lane's last stage (p10) feeds the
# merge, which all lanes share.
set reach 4.0
set groups [dict create]
foreach lane {0 1 2 3} {
    set column [expr {$lane % 2}]
    set row [expr {1 - $lane / 2}]
    set x0 [expr {$floorplan::lane_x0 + $column * $floorplan::lane_pitch_x + $floorplan::history_width}]
    set x1 [expr {$x0 + $floorplan::aligner_width}]
    set y0 [expr {max($floorplan::core_y0, $floorplan::core_y0 + $row * $floorplan::lane_pitch_y - $reach)}]
    set y1 [expr {$floorplan::core_y0 + $row * $floorplan::lane_pitch_y + $floorplan::history_height + $reach}]
    dict set groups lane_$lane box [list $x0 $y0 $x1 $y1]
    dict set groups lane_$lane cones [list "u_verify.g_lane\[$lane\]." {*.p10_*}]
}

# Table banks: the arbiter channel between the two bank columns, where the
# banks' pins face, over the floor below the band. The clock tree's buffers
# for these registers join the group too (regions.tcl).
set x0 [expr {$floorplan::bank_west_x + $floorplan::bank_width}]
set x1 $floorplan::bank_east_x
dict set groups tables box [list $x0 $floorplan::core_y0 $x1 $floorplan::band_y0]
set cones {}
foreach bank {0 1 2 3 4 5} {
    lappend cones "u_tables.g_bank\[$bank\]." ""
}
dict set groups tables cones $cones

keep_in_regions $groups

# Soft blockage over the middle of the gap between the lane rows, between
# the lane columns' channels, so that the crossing wires find free tracks
set gap_x0 [expr {$floorplan::lane_x0 + $floorplan::history_width + $floorplan::aligner_width}]
set gap_x1 [expr {$floorplan::lane_x0 + $floorplan::lane_pitch_x + $floorplan::history_width}]
set gap_y0 [expr {$floorplan::core_y0 + $floorplan::history_height + 4.0}]
set gap_y1 [expr {$floorplan::core_y0 + $floorplan::lane_pitch_y - 4.0}]
set gap [odb::dbBlockage_create $block [expr {round($gap_x0 * $dbu)}] [expr {round($gap_y0 * $dbu)}] \
    [expr {round($gap_x1 * $dbu)}] [expr {round($gap_y1 * $dbu)}]]
$gap setSoft
