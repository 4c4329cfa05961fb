# Spare cell groups, placed after the first global placement

# Each group is a dozen cells beside one tie cell. The cells are named into
# the hierarchy of the domain they serve, since the domain, scan chain and
# region scripts take a cell's supply from its name: u_core.spare_* below the
# band and u_ring.spare_* in it. Gates and ties are dont_touch, flops are
# left free for the tree builder, and the whole group stays FIRM through the
# second global placement so that the placer builds around it.
namespace eval spares {
    # ASAP7 has no MUX2, so AO22x1 stands in for it, with a spare inverter
    # for the select.
    variable mix {
        ff0 SDFHx1 ff1 SDFHx1 nand NAND2x1 nor NOR2x1 inv0 INVx1 inv1 INVx1
        buf0 BUFx2 buf1 BUFx2 xor XOR2x1 aoi AOI22x1 oai OAI22x1 ao AO22x1
    }
    variable tie_cell TIELOx1
    variable suffix _ASAP7_75t_R

    # Grid pitch under the band, and how close a grid group may come to one
    # placed at a unit
    variable grid_pitch 42.0
    variable grid_clearance 15.0

    # Keep-out around macros for a group's centre
    variable macro_margin 6.0

    # No point of the rows under the band may lie farther from a group than
    # this. A spare x1 output reaches 61 um at SS within 10% of the slew
    # limit (specification, Spare cells), and we keep a fifth of it back for
    # the detour of a real route.
    variable reach 48.0

    variable block
    variable dbu
    variable groups {}

    proc um {value} {
        variable dbu
        expr {round($value * $dbu)}
    }

    # Centre of a unit's registers, as the first placement put them
    proc centre {patterns} {
        variable block
        variable dbu
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isSequential]} {
                continue
            }
            set name [$inst getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lassign [$inst getLocation] x y
                    lappend xs [expr {$x / double($dbu)}]
                    lappend ys [expr {$y / double($dbu)}]
                    break
                }
            }
        }
        if {[llength $xs] == 0} {
            utl::error FLW 840 "spares.tcl: no register matches $patterns"
        }
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set middle [expr {[llength $xs] / 2}]
        list [lindex $xs $middle] [lindex $ys $middle]
    }

    proc region_box {name} {
        variable block
        variable dbu
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            utl::error FLW 841 "spares.tcl: the design has no region $name"
        }
        set box [lindex [$region getBoundaries] 0]
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
    }

    # Macros a group's centre keeps clear of. The soft blockage between the
    # lane rows is no keep-out: a group there costs the line words few
    # tracks, and without one the middle of the gap lay 66 um from a group.
    proc keepouts {} {
        variable block
        variable dbu
        variable macro_margin
        set boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend boxes [list [expr {[$box xMin] / double($dbu) - $macro_margin}] \
                                    [expr {[$box yMin] / double($dbu) - $macro_margin}] \
                                    [expr {[$box xMax] / double($dbu) + $macro_margin}] \
                                    [expr {[$box yMax] / double($dbu) + $macro_margin}]]
            }
        }
        return $boxes
    }

    # Nearest point outside every keep-out, inside the given limits
    proc clear_point {x y limits} {
        lassign $limits x_low y_low x_high y_high
        set x [expr {min(max($x, $x_low), $x_high)}]
        set y [expr {min(max($y, $y_low), $y_high)}]
        for {set pass 0} {$pass < 4} {incr pass} {
            set moved 0
            foreach box [keepouts] {
                lassign $box x0 y0 x1 y1
                if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                    continue
                }
                set choices {}
                foreach {nx ny} [list $x0 $y $x1 $y $x $y0 $x $y1] {
                    if {$nx >= $x_low && $nx <= $x_high && $ny >= $y_low && $ny <= $y_high} {
                        lappend choices [list [expr {abs($nx - $x) + abs($ny - $y)}] $nx $ny]
                    }
                }
                if {[llength $choices] == 0} {
                    return {}
                }
                lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
                set moved 1
            }
            if {!$moved} {
                return [list $x $y]
            }
        }
        return {}
    }

    proc net {name} {
        variable block
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
        }
        return $net
    }

    # Row under a point; rows are cut at the macros
    proc row_at {x y} {
        variable block
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $row
            }
        }
        utl::error FLW 845 "spares.tcl: no row at [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]"
    }

    # One group: a row of flops, small gates and the tie, and a row of the
    # rest above it, both snapped to the rows and sites
    proc make_group {domain site index x y} {
        variable block
        variable mix
        variable tie_cell
        variable suffix
        variable groups
        set db [ord::get_db]
        set prefix [expr {$domain eq "VDD" ? "u_ring" : "u_core"}]
        set stem "${prefix}.spare_${site}_${index}"

        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        set core [$block getCoreArea]
        set x0 [expr {[$core xMin] + (([um $x] - [$core xMin]) / $site_width) * $site_width}]

        set tie [odb::dbInst_create $block [$db findMaster ${tie_cell}${suffix}] "${stem}_tie"]
        # The tie net must not share the tie cell's name, which a Verilog
        # netlist can't hold
        set tie_net [net "${stem}_low"]
        [$tie getFirstOutput] connect $tie_net
        $tie setDoNotTouch 1
        set cells [list $tie]

        foreach {kind cell} $mix {
            set inst [odb::dbInst_create $block [$db findMaster ${cell}${suffix}] "${stem}_${kind}"]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK {
                        set clock [expr {$domain eq "VDD" ? [$block findNet clk_ring]
                                         : [[[$block findInst u_power.u_root_gate.u_cell] findITerm GCLK] getNet]}]
                        $iterm connect $clock
                    }
                    SE { $iterm connect [$block findNet scan_en] }
                    SI { }
                    default { $iterm connect $tie_net }
                }
            }
            if {[[$inst getMaster] isSequential]} {
                set output [net "${stem}_${kind}_q"]
                [$inst findITerm QN] connect $output
                [$inst findITerm SI] connect $output
            } else {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
        }

        $tie_net setDoNotTouch 1

        # Supply pins now, since a dont_touch cell takes no later connection
        set power [$block findNet $domain]
        set ground [$block findNet VSS]
        foreach inst $cells {
            set keep [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                switch [$iterm getSigType] {
                    POWER { $iterm connect $power }
                    GROUND { $iterm connect $ground }
                }
            }
            $inst setDoNotTouch $keep
        }

        # Two rows, flops first
        set rows [list [lrange $cells 0 6] [lrange $cells 7 end]]
        foreach row_cells $rows offset {0 1} {
            set row [row_at $x0 [expr {[um $y] + $offset * $row_height}]]
            set width 0
            foreach inst $row_cells {
                incr width [[$inst getMaster] getWidth]
            }
            set cursor [expr {min($x0, [[$row getBBox] xMax] - $width)}]
            foreach inst $row_cells {
                $inst setOrient [$row getOrient]
                $inst setLocation $cursor [lindex [$row getOrigin] 1]
                $inst setPlacementStatus FIRM
                set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
            }
        }

        # Band group for the ring node's spares, a region's group for the
        # rest where the group stands in one
        set joined ""
        if {$domain eq "VDD"} {
            set joined band
        } else {
            foreach group [$block getGroups] {
                set region [$group getRegion]
                if {$region eq "NULL" || [$group getName] eq "band"} {
                    continue
                }
                set box [lindex [$region getBoundaries] 0]
                if {[um $x] >= [$box xMin] && [um $x] < [$box xMax] && [um $y] >= [$box yMin] && [um $y] < [$box yMax]} {
                    set joined [$group getName]
                    break
                }
            }
        }
        if {$joined ne ""} {
            set group [$block findGroup $joined]
            foreach inst $cells {
                $group addInst $inst
            }
        }
        lappend groups [list $stem $domain $site [format %.1f $x] [format %.1f $y] [expr {$joined eq "" ? "-" : $joined}] [llength $cells]]
    }

    # Groups at a unit, spread along x about its centre
    proc at_unit {domain site count patterns limits {step 9.0}} {
        lassign [centre $patterns] x y
        for {set k 0} {$k < $count} {incr k} {
            set dx [expr {($k - ($count - 1) / 2.0) * $step}]
            set point [clear_point [expr {$x + $dx}] $y $limits]
            if {[llength $point] == 0} {
                utl::error FLW 842 "spares.tcl: no room for group $k of $site near $x $y"
            }
            make_group $domain $site $k {*}$point
        }
    }

    proc place {} {
        variable block [ord::get_db_block]
        variable dbu [$block getDbUnitsPerMicron]
        variable groups {}
        variable grid_pitch
        variable grid_clearance

        set core [$block getCoreArea]
        lassign [region_box band] band_x0 band_y0 band_x1 band_y1
        set x_low [expr {[$core xMin] / double($dbu) + 2.0}]
        set x_high [expr {[$core xMax] / double($dbu) - 6.0}]
        set below [list $x_low [expr {[$core yMin] / double($dbu) + 2.0}] $x_high [expr {$band_y0 - 2.0}]]
        set band [list $x_low [expr {$band_y0 + 1.0}] $x_high [expr {$band_y1 - 2.0}]]

        # Configuration path: ring node, receiver, block configurations, rank
        at_unit VDD ring 5 {u_ring.settings* u_ring.u_config_sender.*} $band
        at_unit VDD_CMP receiver 3 {u_core.u_config.*} $below
        at_unit VDD_CMP config 3 {u_core.u_window.block_config*} $below
        at_unit VDD_CMP rank 7 {u_core.u_rank.*} $below

        # Merge, output FIFO and the arbiter channel
        at_unit VDD_CMP merge 2 {u_core.u_merge.*} $below
        at_unit VDD_CMP fifo 2 {u_core.u_fifo.*} $below
        lassign [region_box tables] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        foreach k {0 1 2} {
            set y [expr {$y0 + ($k + 0.5) * ($y1 - $y0) / 3}]
            make_group VDD_CMP arbiter $k {*}[clear_point $x $y $below]
        }

        # Regular grid under the band, clear of the groups above
        set index 0
        lassign $below gx0 gy0 gx1 gy1
        for {set y [expr {$gy0 + $grid_pitch / 2}]} {$y < $gy1} {set y [expr {$y + $grid_pitch}]} {
            for {set x [expr {$gx0 + $grid_pitch / 2}]} {$x < $gx1} {set x [expr {$x + $grid_pitch}]} {
                set point [clear_point $x $y $below]
                if {[llength $point] == 0} {
                    continue
                }
                lassign $point px py
                set near 0
                foreach entry $groups {
                    lassign $entry stem domain site ex ey
                    if {abs($ex - $px) + abs($ey - $py) < $grid_clearance} {
                        set near 1
                        break
                    }
                }
                if {!$near} {
                    make_group VDD_CMP grid $index $px $py
                    incr index
                }
            }
        }

        # Groups where the grid left a point beyond reach, farthest first
        variable reach
        set index [llength [lsearch -all -index 2 $groups grid]]
        set rows_below [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                             [expr {[$core xMax] / double($dbu)}] $band_y0]
        while {1} {
            lassign [farthest_point $rows_below] distance x y
            if {$distance <= $reach} {
                break
            }
            # Narrow channels between macros take a group too
            variable macro_margin
            set margin $macro_margin
            set macro_margin 2.5
            set point [clear_point $x $y $below]
            set macro_margin $margin
            if {[llength $point] == 0} {
                utl::error FLW 846 "spares.tcl: no room for a group near $x $y, [format %.1f $distance] um from the nearest"
            }
            make_group VDD_CMP grid $index {*}$point
            incr index
        }
        utl::info FLW 847 [format "spares.tcl: every point under the band within %.1f um of a group" [lindex [farthest_point $rows_below] 0]]

        set cells 0
        set counts [dict create]
        foreach entry $groups {
            lassign $entry stem domain site x y joined count
            incr cells $count
            dict incr counts $site
        }
        utl::info FLW 843 "spares.tcl: [llength $groups] groups, $cells cells: [dict map {site count} $counts {set count}]"
    }

    # Point of the rows under the band farthest from any group, on a 2 um
    # lattice out to the core's edges, macros left out
    proc farthest_point {limits} {
        variable block
        variable dbu
        variable groups
        lassign $limits x0 y0 x1 y1
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
            }
        }
        set worst [list -1.0 0 0]
        for {set y $y0} {$y <= $y1} {set y [expr {$y + 2.0}]} {
            for {set x $x0} {$x <= $x1} {set x [expr {$x + 2.0}]} {
                set inside 0
                foreach box $macros {
                    lassign $box mx0 my0 mx1 my1
                    if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
                        set inside 1
                        break
                    }
                }
                if {$inside} {
                    continue
                }
                set nearest 1e9
                foreach entry $groups {
                    lassign $entry stem domain site gx gy
                    if {$domain ne "VDD_CMP"} {
                        continue
                    }
                    set nearest [expr {min($nearest, abs($gx - $x) + abs($gy - $y))}]
                }
                if {$nearest > [lindex $worst 0]} {
                    set worst [list $nearest $x $y]
                }
            }
        }
        return $worst
    }

    # Groups free for legalization from the detailed placement on
    proc release {} {
        set block [ord::get_db_block]
        set count 0
        foreach inst [$block getInsts] {
            if {[string match {u_*.spare_*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                incr count
            }
        }
        if {$count} {
            utl::info FLW 844 "spares.tcl: $count spare cells released for legalization"
        }
    }

    # Spares by domain, site, region group and placement
    proc report {file} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set out [open $file w]
        puts $out "# spare cells of mcg: instance, cell, domain, region group, x, y (um), scan input net"
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match {u_*.spare_*} $name]} {
                continue
            }
            set domain [expr {[string match u_core.* $name] ? "VDD_CMP" : "VDD"}]
            set group [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]
            lassign [$inst getLocation] x y
            set scan_in -
            if {[$inst findITerm SI] ne "NULL" && [[$inst findITerm SI] getNet] ne "NULL"} {
                set scan_in [[[$inst findITerm SI] getNet] getName]
            }
            puts $out [join [list $name [[$inst getMaster] getName] $domain $group \
                [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $scan_in] "\t"]
        }
        close $out
    }
}
