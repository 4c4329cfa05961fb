Known risks: the grid under the band, the crossbar and the aligners
===================================================================

The requirements name two risks for Marocain-MCG. The always-on write bus,
its repeaters and its clock branch cross a floor of switched macros, and
they must not cut the VDD_CMP grid into islands without a bump. The bank
crossbar is all-to-all behind a one-cycle arbiter, and each lane pulls 512
bits a cycle into its byte aligners, which loads both the routing and the
timing of the verify array. This document shows how the routed design deals
with each, from the layout, the sign-off analyses and the global route.

Every figure and table here comes from run so10-release (commit ``26d0013``,
the 330 x 165 um outline with the lane regions of run fp2-lane-channels, no
table bank region, three VDD bumps and VDD on the strip's M8 straps west of
the west VDD pad), unless it says otherwise. Where a comparison helps, the
figures of run so7-final (commit ``6f36b0a``) stand beside them. The last
section gives the commands that draw them again from another build, so that
each number can be replaced by the next run's.

The VDD_CMP grid under the band
-------------------------------

The always-on cells sit in the band, the top 38 rows of the core (10.3 um),
and the write bus, its repeaters and its clock buffers are among them. Below
the band every row is VDD_CMP. The M1 and M2 rails and the M5 and M6 straps
of each supply stay within their own rows, so the band's rails never touch
the floor's. The cut that matters is higher up, in the north strip between
the VDD bumps' pads and the north edge (y 124.5 um up), where both supplies
need the upper layers:

* on M7, the VDD_CMP straps of the floor stop 0.5 um below the band, and
  over the band the same tracks carry VDD. Every other power strap is VDD
  from the strip's bottom edge up, over the whole width;
* on M8, the band's power straps are VDD, and in the strip below the band
  the power straps take turns between VDD and VDD_CMP over the whole width;
* on M9, the straps over each VDD pad and 4 um either side are VDD from the
  strip's bottom edge up and VDD_CMP below it, with 1.2 um between the two.
  All other power straps on M9 are VDD_CMP over the full height, band
  included.

Since run so7-final the strip's VDD straps on M7 and M8 run the whole width
instead of stopping at the VDD bumps, and the north row's middle power site
(B23 at x 190 um) is VDD. So all three power sites of the north row are VDD,
and the VDD_CMP floor under the strip has no bump of its own there. It is
fed from below through its M7 and M8 straps, and through the full-height M9
straps, which reach down to the six VDD_CMP bumps of the two lower rows. The
picture shows the three layers of the strip one above the other, with the
cuts where red meets blue.

.. figure:: strap_cuts.png
   :width: 100%

   M9, M8 and M7 straps from y 118.5 um to the north edge by net, run
   so10-release, drawn by ``flow/strap_cuts.py``. The purple frame is the
   band, the squares are bump pads.

**Connectivity.** We check that no island is left with our own grid check
(``make check-grid``, see the checks document, Grid in one piece). It joins
every shape and via of the special nets into pieces and follows every supply
pin of every cell and macro to a bump pin of its own net.

=========  ===========================  ===========  ==========  ==============
Net        Cell pins reached            Macro pins   Pieces      Bumps feeding
=========  ===========================  ===========  ==========  ==============
VDD        21,568 of 21,568             none         1           3
VDD_CMP    216,090 of 216,090           14 of 14     1           6
VSS        237,658 of 237,658           14 of 14     1           9
=========  ===========================  ===========  ==========  ==============

Each net is one piece, so neither the band and the bus nor the loss of B23
leaves a VDD_CMP island. The check fails as it should when the VDD_CMP vias
on M4 over one history macro are left out of the DEF, and names that macro's
``VDD`` pin.

**Drop.** Sign-off's static analysis at the peak workload feeds each net on
the M9 straps under its pads. The maps below show the worst drop of the cells
in each 2 um tile, on one scale from 0 to 3% of 0.7 V, with the 2.4% limit
that the specification's 3% at 1.25 times peak gives at the measured peak.

=========  =======  =======  =======  ===========  ===========================================  =========
Net        Worst    mV       Mean     Current      Worst cell, at um                            so7-final
=========  =======  =======  =======  ===========  ===========================================  =========
VDD        2.19%    15.32    0.81%    14.19 mA     ``input643`` (1.38, 155.25)                  2.64%
VDD_CMP    1.73%    12.13    0.68%    133.87 mA    ``FILLER_466_1460`` (80.51, 127.17)          1.14%
VSS        1.14%    7.96     0.38%    148.38 mA    ``input643`` (1.38, 154.98)                  1.01%
=========  =======  =======  =======  ===========  ===========================================  =========

All three nets are within the limit in run so10-release. The last column
gives the worst drop of run so7-final.

.. figure:: drop_VDD.png
   :width: 100%

   VDD drop, run so10-release, drawn by ``flow/drop_map.py``. Only the band
   and the strip carry VDD.

VDD was the open item of run so7-final, at 2.64%. The strip's alternate VDD
straps over the whole width and the third VDD bump (B23) held the middle of
the band down, but in run so9-release the write bus's input buffers sat at
the very west edge of the band, 89 um west of B21, and read 2.49%. West of
B21's pad the strip's other power straps on M8 now carry VDD too, and the
same corner reads 2.19%, 0.21% under the limit. Along the band the worst
drop per 20 um is 2.19% at x 0 to 20 um, 1.34% at x 20 to 40 um, about 1.0%
beside B21, 1.34% between B21 and B23, 1.22% between B23 and B25, and 0.18%
at the east end. The west corner is still the worst place, and the input
buffers' placement moves it by tenths of a percent from one run to the next.

.. figure:: drop_VDD_CMP.png
   :width: 100%

   VDD_CMP drop, run so10-release, drawn by ``flow/drop_map.py``.

The worst VDD_CMP cells lie in the strip at x 80.5 um, just east of where its
M8 straps now end, at 1.73%. The strip has no VDD_CMP bump of its own, and
west of x 81 um it keeps VDD_CMP on M7 and on the straps below it. VDD_CMP
rose from 1.14% in run so7-final with the floorplan of run fp2-lane-channels,
and stays within the limit.

.. figure:: drop_VSS.png
   :width: 100%

   VSS drop, run so10-release, drawn by ``flow/drop_map.py``.

The worst VSS cell is VDD's worst, ``input643`` among the write bus's input
buffers at the band's west edge, at 1.14%.

**Bump currents.** Each bump's current is the sum of the currents that
leave its feed straps, along the straps and down the vias to M8. The bumps
of each net add up to the analysis's total for that net.

======  =========  ================  ==========
Bump    Net        Site, um          Current
======  =========  ================  ==========
B21     VDD        (90.0, 132.5)     6.74 mA
B23     VDD        (190.0, 132.5)    4.82 mA
B25     VDD        (290.0, 132.5)    2.64 mA
B01     VDD_CMP    (90.0, 32.5)      20.91 mA
B03     VDD_CMP    (190.0, 32.5)     18.28 mA
B05     VDD_CMP    (290.0, 32.5)     20.22 mA
B10     VDD_CMP    (40.0, 82.5)      24.65 mA
B12     VDD_CMP    (140.0, 82.5)     24.52 mA
B14     VDD_CMP    (240.0, 82.5)     25.29 mA
B00     VSS        (40.0, 32.5)      15.38 mA
B02     VSS        (140.0, 32.5)     17.01 mA
B04     VSS        (240.0, 32.5)     18.51 mA
B11     VSS        (90.0, 82.5)      17.25 mA
B13     VSS        (190.0, 82.5)     14.06 mA
B15     VSS        (290.0, 82.5)     18.64 mA
B20     VSS        (40.0, 132.5)     14.65 mA
B22     VSS        (140.0, 132.5)    16.15 mA
B24     VSS        (240.0, 132.5)    16.74 mA
======  =========  ================  ==========

The west VDD bump carries 47% of VDD's current in run so10-release, against
61% in run so7-final, since the bus enters at the west edge. B14 carries
the most of any bump, 25.3 mA, and the other VDD_CMP bumps 18.3 to 24.7 mA.

The SRAM views are typical only, so the power behind these maps, and every
drop and current here, is an estimate.

The bank crossbar and the aligners
----------------------------------

**What the floorplan does.** The floorplan script places every macro from
the data flow, and shares the width that the macros leave (161.4 um of the
327.8 um core) among the channels in fixed parts. Going east on the
switched floor:

=======================================  ============  ======================
Part                                     Share         Width on so10-release
=======================================  ============  ======================
window and hash, west of the banks       0.175         28.2 um
bank column, banks 0 to 2, facing east   macro         16.7 um
arbiter and crossbar channel             0.228         36.8 um
bank column, banks 3 to 5, facing west   macro         16.7 um
merge                                    0.080         12.9 um
lane even macro, facing east             macro         33.3 um
aligner channel, each lane               0.200         32.3 um
lane odd macro, facing west              macro         33.3 um
between lanes 0 and 1 (2 and 3)          0.057         9.2 um
rank and output FIFO, east of lanes      rest          9.7 um
=======================================  ============  ======================

The six table banks stand in two columns of three, four rows apart, with
their pins facing each other across the arbiter channel. So every bank's
address, enable and read data meet in one 36.8 um channel beside the
columns, which are 129 um tall. The lanes
form a 2 x 2 array. Each lane's even and odd macros face each other across
that lane's aligner channel, so the 512 bits that a lane reads a cycle run
from two facing pin edges into one 32.3 um channel and never cross another
lane. Lanes 2 and 3 sit on the south edge, lanes 0 and 1 above them, with
0.62 of the floor's spare height between the rows (36.5 um). The band stays
above all of it, and its write bus runs on M6 tracks kept free of straps over
the banks.

Run so7-final had 24.5 um aligner channels and 21.4 um between the lane
rows, and its global route overflowed over the lanes (run
fp2-lane-channels). Since then each lane's logic, from its macros to its
last register, is held in a region over its own channel. The table banks'
logic is free. We tried holding it in the arbiter channel too, which cleared
most of the overflow, but then the clock tree's buffers for the bank
registers stood outside the crowded region and sign-off failed on their clock
slew (run so8-closure). A soft blockage over the middle of the
gap between the lane rows keeps the first placement out of it, so that the
line words and write data that cross from one lane column to the other find
free tracks there.

**Congestion.** The global route's overflow per 5 um tile, with the router's
final table per layer. We keep run so7-final's picture for comparison,
since the floorplan above was changed for it.

.. figure:: congestion_before.png
   :width: 100%

   Global route overflow, run so7-final, before the floorplan rework, drawn
   by ``flow/congestion_map.py``.

.. figure:: congestion.png
   :width: 100%

   Global route overflow, run so10-release, drawn by
   ``flow/congestion_map.py``.

======  ===========  ==========  =========  ============  ===========
Layer   Resource     Demand      Usage      Overflow      Overflow
                                            so10-release  so7-final
======  ===========  ==========  =========  ============  ===========
M2      946,029      375,405     39.68%     196           915
M3      1,305,653    576,265     44.14%     6             26
M4      975,257      511,095     52.41%     203           1,180
M5      1,345,506    419,540     31.18%     2             15
M6      851,309      459,072     53.93%     1,989         4,279
M7      774,000      244,120     31.54%     1             9
Total   6,197,754    2,585,497   41.72%     2,397         6,424
======  ===========  ==========  =========  ============  ===========

In run so7-final nearly all of the 6,424 tracks lay over the inner history
macros of each lane row and in the gap between the rows, where horizontal
wires over a macro have M6 alone. With the lane regions, the wider channels
and the gap's blockage, the lanes now hold 225 tracks. The overflow has moved
west instead. Of the 2,397 tracks, 1,942 lie over the west bank column and
just west of it (x 20 to 50 um), 1,762 of them over the column itself. With
the banks' logic free, bucket registers sit west of the column and their
logic east of it, so their wires cross the banks on M6 (run
fp2-lane-channels). Another 227 tracks lie in the band beside the two
write-bus register arrays, 199 at x 200 to 240 um and 28 at x 90 to 110 um,
where all 528 bus bits enter an array through the band's 10.3 um of height.
The worst tile holds 74 tracks, at x 35 um, y 0 um, over bank 0. Nearly all
of the overflow is horizontal (2,388 tracks). The detailed router still
finished with no violation, and so did the ECO stage's route of the nets it
changed.

**Worst paths.** The paths are listed at the slow corner in the func mode,
on the routed database with sign-off's parasitics of the slow corner. The
design is flat, so we choose paths by the registers and macros they end
at: the arbiter's grant and the banks' queues (the lookups' P2 registers,
the queue registers and the macros' pins), the crossbar's read data (the
lookups' P3 and P4 registers, the queue buckets and the valid bits), and the
aligners (the lanes' P9 and P10 registers).

=========  ===========  ===============  ===========================================================
Group      Path ends    Within 100 ps    Worst path and slack
=========  ===========  ===============  ===========================================================
arbiter    357          5                +85.1 ps, ``g_table[2].u_lookup.join_row[6]`` to
                                         ``g_bank[0].u_bank.count[2]``
crossbar   4,179        293              +51.6 ps, ``g_table[2].u_lookup.join_row[6]`` to
                                         ``g_bank[0].u_bank.bucket[0][47]``
aligner    751          0                +103.0 ps, ``u_verify.p9_window[47]`` to
                                         ``g_lane[0].u_lane.p10_length[4]``
=========  ===========  ===============  ===========================================================

The arbiter's worst path runs from a staged insert's row (``join_row``)
through the compare against the queue's rows to the queue's entry count, as
in run so7-final. The crossbar's worst path starts from the same row and ends
in one of bank 0's bucket registers. Sign-off's worst path in the func mode,
+44.1 ps, is a port path (``rec_ready`` into the output FIFO), which this
list leaves out. The aligners keep more than 100 ps. Every path through an
SRAM rests on the typical SRAM views and is an estimate. Paths to and from
the ports are left out here, because their budgets need sign-off's own
setting of the port clocks, which this list doesn't load.

What was not checked
--------------------

The maps, the grid check and the paths ran on run so10-release only, and
the congestion map on run so7-final as well. The paths
were listed at the slow corner in the func mode; the other modes and the
fast corner are left to sign-off. The grid check proves connection, not
width or current density, which the drop analysis and sign-off's
electromigration limits cover.

Drawing the figures again
-------------------------

Every figure in this document is drawn from a build folder by ``make
analysis``, which writes the pictures, ``drop_summary.txt``,
``bump_currents.csv``, ``congestion_summary.txt``, ``strap_cuts.txt`` and
``critical_paths.txt`` into ``build/analysis``. ``make analysis-doc`` also
copies the pictures over those in ``doc/``. The run's name goes on every
picture. The grid check reads the same build and keeps its log in our own
``build/checks``::

    make analysis-doc ANALYSIS_BUILD=/path/to/build ANALYSIS_RUN=so10-release
    make check-grid BUILD=/path/to/build CHECKS_DIR=build/checks

The tables above are typed from those files. ``congestion_before.png`` is
run so7-final's congestion map, kept when the new one was copied over it,
and ``make analysis-doc`` doesn't write it.
