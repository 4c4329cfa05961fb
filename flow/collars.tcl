# Memory test collars beside their macros' pins, ahead of the first
# detailed placement
#
# Each collar's muxes drive the macro's address, enable, write enable and
# write data pins. Left to the global placer, a bank's write data muxes sat
# up to 67 um from their pins (bank 2's at the height of bank 1), drawn
# towards the write data that all six banks share, and each mux's output
# then ran the length of a bank in the arbiter channel. We put every cell
# that drives a macro input next to its pin, in the channel that the pins
# face, and let the detailed placer find the sites. The cells keep their
# region groups, whose regions reach the macros' pin edges.

namespace eval collars {
    proc place {} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set gap [expr {round(0.5 * $dbu)}]
        set moved 0

        foreach macro [$block getInsts] {
            if {![[$macro getMaster] isBlock]} {
                continue
            }
            set box [$macro getBBox]
            foreach iterm [$macro getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                    || [[$iterm getMTerm] getName] eq "clk"} {
                    continue
                }
                set pin [$iterm getBBox]
                set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set faces_east [expr {[$pin xMax] - [$box xMax] > [$box xMin] - [$pin xMin]}]
                foreach source [$net getITerms] {
                    set driver [$source getInst]
                    if {![$source isOutputSignal] || [[$driver getMaster] isBlock]
                        || [$driver isFixed]} {
                        continue
                    }
                    set width [[$driver getMaster] getWidth]
                    set x [expr {$faces_east ? [$box xMax] + $gap : [$box xMin] - $gap - $width}]
                    $driver setLocation $x $pin_y
                    incr moved
                }
            }
        }
        utl::info FLW 928 "collars.tcl: $moved cells that drive macro inputs put beside their pins"
    }
}

collars::place
