Known risks: the grid under the band, the crossbar and the aligners
===================================================================

The requirements name two risks for Marocain-MCG. The always-on write bus,
its repeaters and its clock branch cross a floor of switched macros, and
they must not cut the VDD_CMP grid into islands without a bump. The bank
crossbar is all-to-all behind a one-cycle arbiter, and each lane pulls 512
bits a cycle into its byte aligners, which loads both the routing and the
timing of the verify array. This document shows how the routed design deals
with each, from the layout, the sign-off analyses and the global route.

The figures are those of run so12-release (release 1.1, commit
``dc77e82``: the bump map of 21 sites with four VDD bumps over the band, and
the lane and table bank regions), unless a section says otherwise. Where a
comparison helps, the figures of run so10-release (release 1.0, commit
``26d0013``), or of run so7-final (commit ``6f36b0a``), stand beside them. The last section gives the
commands that draw them again from another build, so that each number can be
replaced by the next run's.

The VDD_CMP grid under the band
-------------------------------

The always-on cells sit in the band, the top 38 rows of the core (10.3 um),
and the write bus, its repeaters and its clock buffers are among them. Below
the band every row is VDD_CMP. The M1 and M2 rails and the M5 and M6 straps
of each supply stay within their own rows, so the band's rails never touch
the floor's. The cut that matters is higher up, in the north strip between
the VDD bumps' pads and the north edge (y 142 um up), where both supplies
need the upper layers:

* on M7, the VDD_CMP straps of the floor stop 0.5 um below the band, and
  over the band the same tracks carry VDD. Every other power strap is VDD
  from the strip's bottom edge up, over the whole width;
* on M8, the power straps whose center lies over the band are VDD, and in
  the strip below the band the power straps take turns between VDD and
  VDD_CMP over the whole width;
* on M9, the straps over each VDD pad and 4 um either side are VDD from the
  strip's bottom edge up and VDD_CMP below it, with 1.2 um between the two.
  All other power straps on M9 are VDD_CMP over the full height, band
  included.

All four power sites of the north row (x 15, 115, 215 and 315 um) are VDD,
and the VDD_CMP floor under the strip has no bump of its own there. It is
fed from below through its M7 and M8 straps, and through the full-height M9
straps, which reach down to the seven VDD_CMP bumps of the two lower rows.
In run so10-release the array had six columns, from x 40 to 290 um, and the
strip's other M8 power straps also carried VDD west of the west VDD pad at
x 90 um. With a VDD pad at x 15 um
those straps are gone. The picture shows the three layers of the strip one
above the other, with the cuts where red meets blue.

.. figure:: strap_cuts.png
   :width: 100%

   M9, M8 and M7 straps from the VDD pads' lower edge to the north edge by
   net, run so12-release, drawn by ``flow/strap_cuts.py``. The purple frame is the
   band, the squares are bump pads.

**Connectivity.** We check that no island is left with our own grid check
(``make check-grid``, see the checks document, Grid in one piece). It joins
every shape and via of the special nets into pieces and follows every supply
pin of every cell and macro to a bump pin of its own net.

=========  ===========================  ===========  ==========  ==============
Net        Cell pins reached            Macro pins   Pieces      Bumps feeding
=========  ===========================  ===========  ==========  ==============
VDD        22,420 of 22,420             none         1           4
VDD_CMP    211,922 of 211,922           14 of 14     1           7
VSS        234,342 of 234,342           14 of 14     1           10
=========  ===========================  ===========  ==========  ==============

Each net is one piece, so neither the band and the bus nor the VDD sites of
the north row leave a VDD_CMP island. The check fails as it should when the
VDD_CMP vias on M4 over one history macro are left out of the DEF, and names
that macro's ``VDD`` pin.

**Drop.** Sign-off's static analysis at the peak workload feeds each net on
the M9 straps under its pads. The maps below show the worst drop of the cells
in each 2 um tile, on one scale from 0 to 3% of 0.7 V, with the 2.4% limit
that the specification's 3% at 1.25 times peak gives at the measured peak.

=========  =======  =======  =======  ===========  ===============================================  ============
Net        Worst    mV       Mean     Current      Worst cell, at um                                so10-release
=========  =======  =======  =======  ===========  ===============================================  ============
VDD        1.24%    8.66     0.62%    15.04 mA     ``max_length22131`` (114.56, 163.35)             2.19%
VDD_CMP    1.43%    10.02    0.61%    134.07 mA    ``clkbuf_0__013355_`` (27.70, 83.43)             1.73%
VSS        1.43%    10.04    0.36%    149.71 mA    ``max_length21889`` (120.47, 162.54)             1.14%
=========  =======  =======  =======  ===========  ===============================================  ============

All three nets keep at least 0.97% under the limit in run so12-release.
The last column gives the worst drop of run so10-release.

.. figure:: drop_VDD.png
   :width: 100%

   VDD drop, run so12-release, drawn by ``flow/drop_map.py``. Only the
   band and the strip carry VDD.

VDD was the open item of run so7-final, at 2.64%, and in run so10-release
still read 2.19% at the write bus's input buffers on the band's west edge,
89 um west of the nearest VDD bump. The bump B20 now stands 14 um from those
buffers, and the band's first 20 um read 0.72%. Along the band the worst
drop per 20 um column is 0.54 to 1.10% everywhere but x 100 to 140 um,
beside B22, where strong buffers that the clock tree stage put on wires of
over 100 um (``max_length*``, each driving 100 to 143 um) stand in the
band's top row and read 1.20 to 1.24%. The west corner, which moves with the buffers' placement, is no longer
VDD's worst place.

.. figure:: drop_VDD_CMP.png
   :width: 100%

   VDD_CMP drop, run so12-release, drawn by ``flow/drop_map.py``.

The worst VDD_CMP cell is a clock buffer at x 28 um, beside the west bank
column, between B00 and B11 and 32 um from the nearer. The worst per 20 um
column is 1.08 to 1.43% everywhere. Run so10-release had its worst VDD_CMP
cells at 1.73% at x 81 um, beside the strip's VDD straps on M8 that are now
gone.

.. figure:: drop_VSS.png
   :width: 100%

   VSS drop, run so12-release, drawn by ``flow/drop_map.py``.

The worst VSS cells are the same buffers at x 100 to 140 um, at 1.43%. VSS rose from 1.14% in run so10-release, whose VSS bumps of the north
row stood at x 40, 140 and 240 um. The band's west corner reads 0.91%.

**Bump currents.** Each bump's current is the sum of the currents that
leave its feed straps, along the straps and down the vias to M8. The bumps
of each net add up to the analysis's total for that net.

======  =========  ================  ==========
Bump    Net        Site, um          Current
======  =========  ================  ==========
B20     VDD        (15.0, 132.5)     2.76 mA
B22     VDD        (115.0, 132.5)    5.55 mA
B24     VDD        (215.0, 132.5)    4.58 mA
B26     VDD        (315.0, 132.5)    2.15 mA
B00     VDD_CMP    (15.0, 32.5)      13.07 mA
B02     VDD_CMP    (115.0, 32.5)     20.05 mA
B04     VDD_CMP    (215.0, 32.5)     18.12 mA
B06     VDD_CMP    (315.0, 32.5)     13.10 mA
B11     VDD_CMP    (65.0, 82.5)      27.09 mA
B13     VDD_CMP    (165.0, 82.5)     21.50 mA
B15     VDD_CMP    (265.0, 82.5)     21.13 mA
B01     VSS        (65.0, 32.5)      17.83 mA
B03     VSS        (165.0, 32.5)     15.29 mA
B05     VSS        (265.0, 32.5)     15.31 mA
B10     VSS        (15.0, 82.5)      13.05 mA
B12     VSS        (115.0, 82.5)     18.37 mA
B14     VSS        (215.0, 82.5)     14.30 mA
B16     VSS        (315.0, 82.5)     11.18 mA
B21     VSS        (65.0, 132.5)     16.67 mA
B23     VSS        (165.0, 132.5)    13.90 mA
B25     VSS        (265.0, 132.5)    13.83 mA
======  =========  ================  ==========

The west VDD bump carries 18% of VDD's current, against 47% in run
so10-release, and the two near the write bus's register arrays (B22 and
B24) 67% between them. B11 carries the most of any bump, 27.1 mA. The bumps
of the outer columns carry 11.2 to 13.1 mA on VDD_CMP and VSS, less than the
inner ones, since half of what lies around them is outside the die.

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

   Global route overflow, run so12-release, drawn by
   ``flow/congestion_map.py``.

======  ===========  ==========  =========  ============  ============  ===========
Layer   Resource     Demand      Usage      Overflow      Overflow      Overflow
                                            so12-release  so10-release  so7-final
======  ===========  ==========  =========  ============  ============  ===========
M2      946,173      379,197     40.08%     162           196           915
M3      1,305,653    529,696     40.57%     5             6             26
M4      975,257      501,647     51.44%     137           203           1,180
M5      1,345,506    389,728     28.97%     1             2             15
M6      851,309      419,157     49.24%     160           1,989         4,279
M7      774,000      215,524     27.85%     0             1             9
Total   6,197,898    2,434,949   39.29%     465           2,397         6,424
======  ===========  ==========  =========  ============  ============  ===========

In run so7-final nearly all of the 6,424 tracks lay over the inner history
macros of each lane row and in the gap between the rows, where horizontal
wires over a macro have M6 alone. With the lane regions, the wider channels
and the gap's blockage, the lanes held 225 tracks in run so10-release, and
the overflow had moved west: 1,762 of its 2,397 tracks lay over the west
bank column, since with the banks' logic free the bucket registers sat west
of the column and their logic east of it (run fp2-lane-channels). With the
banks' logic held in the arbiter channel and the clock tree built inside the
regions (run fp3-bank-region-tree), run so12-release overflows by 465
tracks. Most lie in the band beside the two write-bus register arrays, where
all 528 bus bits enter an array through the band's 10.3 um of height (the
worst tile holds 45 tracks at x 235 um), and along the pin edges of the
macros. 110 tracks are on routing cells whose centre lies over a macro, all
at the edge where a lane's or bank's pins are reached (1,801 in run
so10-release). Nearly all of the overflow is horizontal (459 tracks). The
detailed router finished with no violation, and so did the ECO stage's
route of the nets it changed.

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
arbiter    357          0                +111.1 ps, ``g_table[1].u_lookup.join_row[0]`` to
                                         ``g_bank[1].u_bank.count[2]``
crossbar   4,179        122              +48.9 ps, ``g_table[2].u_lookup.join_full`` to
                                         ``g_bank[2].u_bank.bucket[3][38]``
aligner    751          11               +56.5 ps, ``u_window.line_words[15][54]`` to
                                         ``g_lane[0].u_lane.p9_coarse[54]``
=========  ===========  ===============  ===========================================================

The arbiter's worst path runs from a staged insert's row (``join_row``)
through the compare against the queue's rows to the queue's entry count, as
in run so10-release (+85.1 ps then). The crossbar's worst path now starts
from a lookup's ``join_full`` and ends in one of bank 2's bucket registers
(+51.6 ps in so10-release). The aligners' worst path comes from a window
line word, whose register drives all four lanes from the middle of the die,
and has 56.5 ps, where so10-release kept over 100 ps. Sign-off's worst path
in the func mode, +34.0 ps, is a port path (``in_data`` into the window),
which this list leaves out. Every path through
an SRAM rests on the typical SRAM views and is an estimate. Paths to and
from the ports are left out here, because their budgets need sign-off's own
setting of the port clocks, which this list doesn't load.

What was not checked
--------------------

Everything here ran on run so12-release, but for the earlier runs named
beside its figures and run so7-final's congestion map. The paths were listed at the slow corner in the func mode; the
other modes and the fast corner are left to sign-off. The grid check proves
connection, not width or current density, and sign-off's drop check does
not judge current density either.

Drawing the figures again
-------------------------

Every figure in this document is drawn from a build folder by ``make
analysis``, which writes the pictures, ``drop_summary.txt``,
``bump_currents.csv``, ``congestion_summary.txt``, ``strap_cuts.txt`` and
``critical_paths.txt`` into ``build/analysis``. ``make analysis-doc`` also
copies the pictures over those in ``doc/``. The run's name goes on every
picture. The grid check reads the same build and keeps its log in our own
``build/checks``::

    make analysis-doc ANALYSIS_BUILD=/path/to/build ANALYSIS_RUN=so12-release
    make check-grid BUILD=/path/to/build CHECKS_DIR=build/checks

The tables above are typed from those files. ``congestion_before.png`` is
run so7-final's congestion map, kept when the new one was copied over it,
and ``make analysis-doc`` doesn't write it.
