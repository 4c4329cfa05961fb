pl4 to pl6: static drop with the cells placed
============================================

On the 340 x 170 um outline the floorplan's drop, with the taps standing in
for the cells, was well inside the limit. We then ran the same analysis on
the placed design (``make ir IR_STAGE=3_place``), with the specification's
estimated peak (30 mW of logic and 66 mW of SRAMs on VDD_CMP, 5 mW on VDD)
and each domain's logic power spread over its placed cells by area. The scan
swap and stitch had landed by then, so these placements carry the scan flops
and all 16 chains.

What failed
-----------

The grid of run fp1 gave VDD all of M8 and M9 over the north strip, from the
VDD pads' lower edge (y 127 um on this die) to the top. Placed, VDD_CMP
dropped 3.06%::

    VDD      worst drop   6.77 mV   0.97 % of 0.70 V
    VDD_CMP  worst drop  21.43 mV   3.06 % of 0.70 V
    VSS      worst drop  12.27 mV   1.75 % of 0.70 V

The worst cells were registers of the table lookups at (68, 157) um, in the
dense logic above the west table banks and just below the band. With the
taps as loads this area had looked harmless, because the placer packs the
window, hash and table logic there. Under the strip that logic had VDD_CMP
only on M7 and below, fed from 30 um further south.

Fixes
-----

We gave the strip back to VDD_CMP step by step, and then let the logic
spread:

=========================================================  =====  =======  =====
Change (placed, estimated peak, drop in %)                 VDD    VDD_CMP  VSS
=========================================================  =====  =======  =====
VDD has M8 and M9 across the strip (fp1's grid)            0.97   3.06     1.75
Strip's M7 and M8 power straps alternate the two nets,     1.42   2.70     1.59
M9 VDD within 25 um of a VDD bump
M9 VDD within 12 um                                        1.48   2.68     1.59
Alternating only between the VDD bumps, M9 VDD over the    1.53   2.59     1.60
VDD pads and 4 um beside them
Placement density 0.55 to 0.40                             1.51   2.08     1.25
=========================================================  =====  =======  =====

The grid changes moved VDD_CMP by half a point, since the drop builds up
over the 60 um from the nearest VDD_CMP bump (45, 85) um to that corner and
not only under the strip. Spreading the cells at density 0.40 cut the local
current density, and it also gave better timing on this netlist:

=====================  ============  ============
Figure                 density 0.55  density 0.40
=====================  ============  ============
Setup WNS              -0.174 ns     -0.082 ns
Setup TNS              -9.014 ns     -4.497 ns
Utilization (placed)   49.6%         49.7%
Gcell edges over cap.  not recorded  4,418
=====================  ============  ============

The worst paths now end at the window's byte registers
(``u_core.u_window.window_bytes[45]``, -82 ps), with the scan multiplexer in
front of every register.

Sign-off's early run on pl5's DEF passes every check it runs there (lock,
taps, exceptions, constrained, sdc: 56,838 timed endpoints). The floorplan
check passes all eight targets on pl5: the outline, 49.7%
utilization before the clock tree, keep-outs, pin sides, macro facing, the
band (5,998 always-on cells), routing layers, and the 16 chains of 643 to 776
flops (303 for the ring node's chain). With one scan input cut out of the
DEF it fails on chain 12.

The cause, found after
----------------------

The grid script kept M6 free of straps from 6 um below the lowest write
bus pin up to the band, over the table bank columns, as the design review
asked where the bus crosses the banks (DR-16). On the 300 x 150 um die the
bus pins reached down over the banks' tops. On 340 x 170 um the banks end
at y 127 um and the bus pins start at 143 um, so the window lay over no
bank, only over the dense logic above them, and took its M6 VDD_CMP straps
away. That was the corner where VDD_CMP dropped most. The window now spans
only the height where the bus and the banks overlap, none on this die
(run pl6, same placement settings as pl5):

=====================  ======  ======
Figure                 pl5     pl6
=====================  ======  ======
Drop VDD               1.51%   1.51%
Drop VDD_CMP           2.08%   1.08%
Drop VSS               1.25%   0.91%
Setup WNS              -0.082  -0.075 ns
Setup TNS              -4.497  -4.289 ns
Gcell edges over cap.  4,418   6,988
=====================  ======  ======

The grid changes of the first table stay, since they did no harm, and the
density of 0.40 stays for its timing.

Not checked
-----------

Power by area is an estimate; the real peak needs the workload's activity,
which sign-off measures. The M7 change shifted the placement as a whole
(the same netlist went from -0.046 ns WNS in pl3 to -0.174 ns in pl4), and
placements repeat exactly only for the same inputs, so one run of each
setting says little about timing. pdngen leaves 66 M6 to M7 vias out where
a strap ends on the edge of an M6 strap (PDN-0110); those joints carry
nothing. The netlist is the same uncommitted one as in pl2.
