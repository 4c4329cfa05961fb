# Stand-in edit for trying the ECO route on a layout without spare cells:
# three constant flops take their D pin from a tie cell of the same kind far
# away, which leaves the function as it is.

set block [ord::get_db_block]

proc move_pin {block inst pin net} {
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net]
}

# Counters to lane 1's tie cell under the band, 142 um
move_pin $block {u_core.u_counters.increment\[0\]\[1\]$_DFF_P_} D _075939_

# Lane 2 to lane 3's tie cell, 78 um
move_pin $block {u_core.u_verify.g_lane\[2\].u_lane.p10_length\[5\]$_DFF_P_} D net20385

# Hash stage to lane 0's tie cell, 134 um
move_pin $block {u_core.u_hash.p1_lookup\[43\]$_DFF_P_} D net20386
