Known risks: the grid under the band, the crossbar and the aligners
===================================================================

The requirements name two risks for Marocain-MCG. The always-on write bus,
its repeaters and its clock branch cross a floor of switched macros, and
they must not cut the VDD_CMP grid into islands without a bump. The bank
crossbar is all-to-all behind a one-cycle arbiter, and each lane pulls 512
bits a cycle into its byte aligners, which loads both the routing and the
timing of the verify array. This document shows how the routed design deals
with each, from the layout, the sign-off analyses and the global route.

Every figure and table here comes from run so7-final (commit ``6f36b0a``, the
330 x 165 um outline), unless it says otherwise. The last section gives the
commands that draw them again from another build, so that each number can be
replaced by the next run's.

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
  over the band the same tracks carry VDD. Between the two VDD bumps every
  other power strap is VDD from the strip's bottom edge up;
* on M8, the band's power straps are VDD, and in the strip below the band
  every other power strap is VDD between the VDD bumps and VDD_CMP west and
  east of them, with a 1 um gap where the net changes;
* on M9, the straps over each VDD pad and 4 um either side are VDD from the
  strip's bottom edge up and VDD_CMP below it. All other power straps on M9
  are VDD_CMP over the full height, band included.

So the VDD_CMP floor under the strip is fed from below through its M7 and M8
straps, and from above through the full-height M9 straps, which also carry
the north row's VDD_CMP bump (B23 at x 190 um). The picture shows the three
layers of the strip one above the other, with the cuts where red meets blue.

.. figure:: strap_cuts.png
   :width: 100%

   M9, M8 and M7 straps from y 118.5 um to the north edge by net, run
   so7-final. The purple frame is the band, the squares are bump pads.

**Connectivity.** We check that no island is left with our own grid check
(``make check-grid``, see the checks document, Grid in one piece). It joins
every shape and via of the special nets into pieces and follows every supply
pin of every cell and macro to a bump pin of its own net.

=========  ===========================  ===========  ==========  ==============
Net        Cell pins reached            Macro pins   Pieces      Bumps feeding
=========  ===========================  ===========  ==========  ==============
VDD        22,032 of 22,032             none         1           2
VDD_CMP    210,854 of 210,854           14 of 14     1           7
VSS        232,886 of 232,886           14 of 14     1           9
=========  ===========================  ===========  ==========  ==============

Each net is one piece, so the band and the bus leave no VDD_CMP island. The
check fails as it should when the VDD_CMP vias on M4 over one history macro
are left out of the DEF, and names that macro's ``VDD`` pin.

**Drop.** Sign-off's static analysis at the peak workload feeds each net on
the M9 straps under its pads. The maps below show the worst drop of the cells
in each 2 um tile, on one scale from 0 to 3% of 0.7 V, with the 2.4% limit
that the specification's 3% at 1.25 times peak gives at the measured peak.

=========  =======  =======  =======  ===========  ==========================================
Net        Worst    mV       Mean     Current      Worst cell, at um
=========  =======  =======  =======  ===========  ==========================================
VDD        2.64%    18.45    1.59%    13.74 mA     ``input436`` (7.05, 154.17)
VDD_CMP    1.14%    8.01     0.49%    132.56 mA    ``clkbuf_4_1__f__013353_`` (110.54, 153.09)
VSS        1.01%    7.04     0.34%    146.30 mA    ``rebuffer18454`` (109.32, 162.00)
=========  =======  =======  =======  ===========  ==========================================

.. figure:: drop_VDD_CMP.png
   :width: 100%

   VDD_CMP drop, run so7-final.

The worst VDD_CMP cell is a clock buffer of the switched branch just below
the band's bottom edge, at 1.14%. That is where the M7 straps of the floor
end and the strip's M8 straps alternate with VDD, so the cut does cost
VDD_CMP some drop, and the highest tiles of the map lie along that edge.
It is under half the limit, however. Half of the 2 um tiles read 0.45% or
less and 99% read 1.0% or less. The strip is fed by B23 and by the floor's
bumps through the full-height M9 straps.

.. figure:: drop_VDD.png
   :width: 100%

   VDD drop, run so7-final. Only the band and the strip carry VDD.

VDD is the open item. Its worst cells are the write bus's input buffers at
the band's west end, 83 um from B21, where VDD reaches only over the band's
two M8 straps. Along the band the worst drop per 20 um falls from 2.64% at
the west end to 1.28% over B21, rises to 2.42% at x 200 to 220 um, between
the two VDD bumps, and falls to 0.39% at B25. So the middle of the band is
also at the limit. Run ir1-band-straps measured the strip's alternate VDD
straps over the whole width, which takes the drop at the floorplan from
1.69% to 1.23%.

.. figure:: drop_VSS.png
   :width: 100%

   VSS drop, run so7-final.

**Bump currents.** Each bump's current is the sum of the currents that
leave its feed straps, along the straps and down the vias to M8. The bumps
of each net add up to the analysis's total for that net.

======  =========  ================  ==========
Bump    Net        Site, um          Current
======  =========  ================  ==========
B21     VDD        (90.0, 132.5)     8.44 mA
B25     VDD        (290.0, 132.5)    5.31 mA
B01     VDD_CMP    (90.0, 32.5)      19.48 mA
B03     VDD_CMP    (190.0, 32.5)     18.19 mA
B05     VDD_CMP    (290.0, 32.5)     18.38 mA
B10     VDD_CMP    (40.0, 82.5)      22.91 mA
B12     VDD_CMP    (140.0, 82.5)     21.23 mA
B14     VDD_CMP    (240.0, 82.5)     20.97 mA
B23     VDD_CMP    (190.0, 132.5)    11.40 mA
B00     VSS        (40.0, 32.5)      13.74 mA
B02     VSS        (140.0, 32.5)     18.15 mA
B04     VSS        (240.0, 32.5)     18.80 mA
B11     VSS        (90.0, 82.5)      17.26 mA
B13     VSS        (190.0, 82.5)     17.55 mA
B15     VSS        (290.0, 82.5)     18.65 mA
B20     VSS        (40.0, 132.5)     13.31 mA
B22     VSS        (140.0, 132.5)    15.01 mA
B24     VSS        (240.0, 132.5)    13.83 mA
======  =========  ================  ==========

The west VDD bump carries 61% of VDD's current, since the bus enters at the
west edge. The VDD_CMP bumps carry 18 to 23 mA but for B23, which shares
the strip with the band.

The SRAM views are typical only, so the power behind these maps, and every
drop and current here, is an estimate.

The bank crossbar and the aligners
----------------------------------

**What the floorplan does.** The floorplan script places every macro from
the data flow, and shares the width that the macros leave (161.4 um of the
327.8 um core) among the channels in fixed parts. Going east on the
switched floor:

=======================================  ============  ======================
Part                                     Share         Width on so7-final
=======================================  ============  ======================
window and hash, west of the banks       0.175         28.2 um
bank column, banks 0 to 2, facing east   macro         16.7 um
arbiter and crossbar channel             0.228         36.8 um
bank column, banks 3 to 5, facing west   macro         16.7 um
merge                                    0.080         12.9 um
lane even macro, facing east             macro         33.3 um
aligner channel, each lane               0.152         24.5 um
lane odd macro, facing west              macro         33.3 um
between lanes 0 and 1 (2 and 3)          0.076         12.3 um
rank and output FIFO, east of lanes      rest          22.1 um
=======================================  ============  ======================

The six table banks stand in two columns of three, four rows apart, with
their pins facing each other across the arbiter channel. So every bank's
address, enable and read data meet in one 36.8 um channel beside the
columns, which are 129 um tall. The lanes
form a 2 x 2 array. Each lane's even and odd macros face each other across
that lane's aligner channel, so the 512 bits that a lane reads a cycle run
from two facing pin edges into one 24.5 um channel and never cross another
lane. Lanes 2 and 3 sit on the south edge, lanes 0 and 1 above them, with
0.365 of the floor's spare height between the rows (21.4 um). The band stays
above all of it, and its write bus runs on M6 tracks kept free of straps over
the banks.

**Congestion.** The global route's overflow per 5 um tile, with the router's
final table per layer:

.. figure:: congestion.png
   :width: 100%

   Global route overflow, run so7-final. This is the picture before the
   floorplan rework.

======  ===========  ==========  =========  =========
Layer   Resource     Demand      Usage      Overflow
======  ===========  ==========  =========  =========
M2      948,368      331,915     35.00%     915
M3      1,304,687    487,272     37.35%     26
M4      976,543      468,284     47.95%     1,180
M5      1,345,499    362,124     26.91%     15
M6      851,309      450,355     52.90%     4,279
M7      774,000      210,013     27.13%     9
Total   6,200,406    2,309,963   37.26%     6,424
======  ===========  ==========  =========  =========

The banks and the arbiter channel are clear, and so are the aligner
channels themselves (94 and 146 tracks over lanes 0 and 2, and 1 and 3).
Of the 6,424 tracks, 6,086 lie over the two middle macros of each row of
lanes (the odd macros of lanes 0 and 2 and the even macros of lanes 1 and 3)
and over the 12.3 um between them, and 2,448 of those in the channel between
the two rows of lanes. Nearly all are horizontal (6,374), and two thirds on
M6. The worst tile holds 97 tracks, at x 245 um, y 55 um, beside the pin edge
of lane 1's even macro. Since it is horizontal and lies over the macros
rather than in the aligner channels, this is mostly traffic that crosses the
lanes east and west, not the lanes' own read data. The detailed router
finished with no violation on this run.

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
arbiter    357          9                +52.4 ps, ``g_table[2].u_lookup.join_row[3]`` to
                                         ``g_bank[5].u_bank.count[2]``
crossbar   4,179        479              +55.1 ps, ``u_hash.p1_valid`` to
                                         ``g_bank[3].u_bank.bucket[3][57]``
aligner    752          14               +78.0 ps, ``g_lane[0].u_lane.p9_fine_shift[1]`` to
                                         ``g_lane[0].u_lane.p10_length[4]``
=========  ===========  ===============  ===========================================================

The arbiter's worst path runs from a staged insert's row (``join_row``)
through the compare against the queue's rows and two full adders to the
queue's entry count, 18 gates deep. Sign-off lists the same path at +52.6 ps
as its second worst, so the two analyses agree. Most of the crossbar's near
paths end at the queues' bucket registers, and the aligner's worst is the
fine shift into the byte compare. All three groups meet the clock by at
least 52 ps, after the 30 ps of uncertainty and the 5% derate. Paths to and
from the ports are left out here, because their budgets need sign-off's own
setting of the port clocks, which this list doesn't load. Every path through
an SRAM rests on the typical SRAM views and is an estimate.

What was not checked
--------------------

The maps, the grid check and the paths ran on run so7-final only. The paths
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
picture::

    make analysis-doc ANALYSIS_BUILD=/path/to/build ANALYSIS_RUN=so7-final
    make check-grid

The tables above are typed from those files.
