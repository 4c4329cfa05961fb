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
    # the width that the macros leave in fixed parts, which give 23, 30,
    # 10.5, 20 (each aligner), 10 and 17.9 um on the 300 um die.
    set spare [expr {$core_width - 2 * $bank_width - 4 * $history_width}]
    variable bank_west_x [expr {$core_x0 + 0.175 * $spare}]
    variable arbiter_width [expr {0.228 * $spare}]
    variable bank_east_x [expr {$bank_west_x + $bank_width + $arbiter_width}]
    variable lane_x0 [expr {$bank_east_x + $bank_width + 0.080 * $spare}]
    variable aligner_width [expr {0.152 * $spare}]
    variable lane_pitch_x [expr {2 * $history_width + $aligner_width + 0.076 * $spare}]

    # Lane rows: lanes 2 and 3 on the core's south edge, lanes 0 and 1 above
    # them with 0.365 of the floor's spare height between, 16 um on the
    # 300 um die
    set floor_spare [expr {$band_y0 - $core_y0 - 2 * $history_height}]
    variable lane_pitch_y [expr {$history_height + 0.365 * $floor_spare}]
}
