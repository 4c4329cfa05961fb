# Floorplan sizes that the layout hooks use, in microns

namespace eval floorplan {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    variable core_x0 [ord::dbu_to_microns [$core xMin]]
    variable core_y0 [ord::dbu_to_microns [$core yMin]]
    variable core_x1 [ord::dbu_to_microns [$core xMax]]
    variable core_y1 [ord::dbu_to_microns [$core yMax]]
    variable core_width [expr {$core_x1 - $core_x0}]

    set first_row [lindex [$block getRows] 0]
    variable row_height [ord::dbu_to_microns [[$first_row getSite] getHeight]]

    # Always-on band: the top rows of the core
    variable band_rows $::env(MCG_BAND_ROWS)
    variable band_y0 [expr {$core_y1 - $band_rows * $row_height}]
    variable band_y1 $core_y1

    # Macro sizes
    variable bank_width 16.72
    variable bank_height 42.0

    # Banks of a column stand four rows apart. Abutted, the router ran M4
    # wires to a lower bank's top pins within spacing of the upper bank.
    variable bank_gap [expr {4 * $row_height}]
    variable history_width 33.25
    variable history_height 46.8

    # Each row of macros, west to east: window and hash, a column of table
    # banks facing east, the arbiter, a column facing west, merge, then two
    # lanes, each an even history macro facing east, its aligner and an odd
    # one facing west, and last rank and the output FIFO. The channels share
    # the width that the macros leave in fixed parts, which give 28.2, 36.8,
    # 12.9, 32.3 (each aligner), 9.2 and 9.7 um on the 330 um die.
    #
    # An aligner channel takes its lane's 1,280 bits of line words and write
    # data from the gap between the rows, and 521 pins of each macro from
    # the sides. At 24.5 um it had about 1,100 vertical tracks on M3, M5 and
    # M7 after the global route's derating, and 32.3 um gives about 1,450.
    set spare [expr {$core_width - 2 * $bank_width - 4 * $history_width}]
    variable bank_west_x [expr {$core_x0 + 0.175 * $spare}]
    variable arbiter_width [expr {0.228 * $spare}]
    variable bank_east_x [expr {$bank_west_x + $bank_width + $arbiter_width}]
    variable lane_x0 [expr {$bank_east_x + $bank_width + 0.080 * $spare}]
    variable aligner_width [expr {0.20 * $spare}]
    variable lane_pitch_x [expr {2 * $history_width + $aligner_width + 0.057 * $spare}]

    # Lane rows: lanes 2 and 3 on the core's south edge, lanes 0 and 1 above
    # them with 0.62 of the floor's spare height between, 36.5 um on the
    # 330 um die. The line words and write data of all four lanes cross
    # from one lane column to the other in this gap.
    set floor_spare [expr {$band_y0 - $core_y0 - 2 * $history_height}]
    variable lane_pitch_y [expr {$history_height + 0.62 * $floor_spare}]
}
