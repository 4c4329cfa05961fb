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

    # Table banks: two columns of three, pins facing the arbiter between them
    variable bank_width 16.72
    variable bank_height 42.0
    variable bank_west_x [expr {$core_x0 + 23.0}]
    variable arbiter_width 30.0
    variable bank_east_x [expr {$bank_west_x + $bank_width + $arbiter_width}]

    # Verify lanes: 2 x 2, each lane's even and odd history macros facing
    # each other across its aligner
    variable history_width 33.25
    variable history_height 46.8
    variable aligner_width 20.0
    variable lane_gap_x 10.0
    variable lane_gap_y 16.0
    variable lane_x0 [expr {$bank_east_x + $bank_width + 10.5}]
    variable lane_pitch_x [expr {2 * $history_width + $aligner_width + $lane_gap_x}]
    variable lane_pitch_y [expr {$history_height + $lane_gap_y}]
}
