Known risks: the grid under the band, the crossbar and the aligners
===================================================================

The requirements name two risks for Marocain-MCG. The always-on write bus,
its repeaters and its clock branch cross a floor of switched macros, and
they must not cut the VDD_CMP grid into islands without a bump. The bank
crossbar is all-to-all behind a one-cycle arbiter, and each lane pulls 512
bits a cycle into its byte aligners, which loads both the routing and the
timing of the verify array. This document shows how the routed design deals
with each, from the layout, the sign-off analyses and the global route.

The figures are those of run so14-release, unless a section says otherwise.
That is release 1.2.1, the layout built from commit ``f2d8851``, whose views
were committed as ``62733e5``. It keeps release 1.1's bump map of 21 sites
with four VDD bumps over the band, and its lane and table bank regions.
Release 1.2 added the memory test and the scan bypass of the 14 SRAMs in the
same outline, 95,522 placed instances against release 1.1's 80,984, and
release 1.2.1 adds a slew pass to the ECO stage on top. Where a comparison
helps, the figures of run so12-release (release 1.1, commit ``dc77e82``), or
of run so7-final (commit ``6f36b0a``), stand beside them. The last section
gives the commands that draw them again from another build, so that each
number can be replaced by the next run's.

The VDD_CMP grid under the band
-------------------------------

The always-on cells sit in the band, the top 38 rows of the core (10.3 um),
and the write bus, its repeaters and its clock buffers are among them. Below
the band every row is VDD_CMP. The M1 and M2 rails and the M5 and M6 straps
of each supply stay within their own rows, so the band's rails never touch
the floor's. The cut that matters is higher up, in the north strip between
the lower edge of the VDD bumps' pads and the north edge (y 124.5 um up),
where both supplies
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

   M9, M8 and M7 straps from just below the VDD pads to the north edge by
   net, run so14-release, drawn by ``flow/strap_cuts.py``. The purple frame
   is the band, the squares are bump pads.

**Connectivity.** We check that no island is left with our own grid check
(``make check-grid``, see the checks document, Grid in one piece). It joins
every shape and via of the special nets into pieces and follows every supply
pin of every cell and macro to a bump pin of its own net.

=========  ===========================  ===========  ==========  ==============
Net        Cell pins reached            Macro pins   Pieces      Bumps feeding
=========  ===========================  ===========  ==========  ==============
VDD        22,389 of 22,389             none         1           4
VDD_CMP    224,596 of 224,596           14 of 14     1           7
VSS        246,985 of 246,985           14 of 14     1           10
=========  ===========================  ===========  ==========  ==============

Each net is one piece in run so14-release, so neither the band and the bus
nor the VDD sites of the north row leave a VDD_CMP island. VDD_CMP reaches
12,674 more cell pins than in release 1.1, since release 1.2 put the memory
test and the bypass on the switched floor. The check fails as it should when the
VDD_CMP vias on M4 over one history macro are left out of the DEF, and names
that macro's ``VDD`` pin.

**Drop.** Sign-off's static analysis at the peak workload feeds each net on
the M9 straps under its pads. The maps below show the worst drop of the cells
in each 2 um tile, on one scale from 0 to 3% of 0.7 V, with the 2.4% limit
that the specification's 3% at 1.25 times peak gives at the measured peak.

=========  =======  =======  =======  ===========  ===============================================  ============
Net        Worst    mV       Mean     Current      Worst cell, at um                                so12-release
=========  =======  =======  =======  ===========  ===============================================  ============
VDD        1.27%    8.88     0.67%    16.02 mA     ``max_length23552`` (114.56, 163.35)             1.24%
VDD_CMP    1.62%    11.33    0.61%    135.15 mA    ``clkbuf_5_0_0__014598_`` (80.62, 129.87)        1.43%
VSS        1.46%    10.23    0.35%    151.77 mA    ``max_length23779`` (120.15, 163.08)             1.43%
=========  =======  =======  =======  ===========  ===============================================  ============

All three nets keep at least 0.78% under the limit in run so14-release.
The last column gives the worst drop of release 1.1 (run so12-release).
Each net draws a little more current than in release 1.1. VDD_CMP lost the
most margin, 0.19%, and its worst cell now stands in another place.

.. figure:: drop_VDD.png
   :width: 100%

   VDD drop, run so14-release, drawn by ``flow/drop_map.py``. Only the
   band and the strip carry VDD.

VDD was the open item of run so7-final, at 2.64%, and in run so10-release
still read 2.19% at the write bus's input buffers on the band's west edge,
89 um west of the nearest VDD bump. Since release 1.1 the bump B20 stands
14 um from those buffers, and the band's first 20 um read 0.73%. Along the
band the worst drop per 20 um column is 0.47 to 1.10% everywhere but x 100
to 140 um, beside B22. There the first write-bus register array and strong
buffers that the clock tree stage put on long wires (``max_length*``) stand
in the band's top row and read 1.25 to 1.27%, against 1.24% in release 1.1.

.. figure:: drop_VDD_CMP.png
   :width: 100%

   VDD_CMP drop, run so14-release, drawn by ``flow/drop_map.py``.

The worst VDD_CMP cell is a clock buffer of the core's tree at the top
corner of bank 5, where the arbiter channel meets the rows under the north
strip. The strip has no VDD_CMP bump, and the nearest one, B11, is 50 um
away. The worst per 20 um column is 1.08 to 1.62%, highest over the table
banks and the arbiter channel (x 40 to 100 um, 1.41 to 1.62%), and no cell
below y 120 um reads more than 1.41%. Release 1.1's worst VDD_CMP cell, at
1.43%, was a clock buffer at x 28 um beside the west bank column, and no
cell west of x 40 um now reads more than 1.32%.

.. figure:: drop_VSS.png
   :width: 100%

   VSS drop, run so14-release, drawn by ``flow/drop_map.py``.

The worst VSS cells are the same buffers at x 114 to 120 um in the band's
top row, at 1.46% (1.43% in release 1.1). The band's west corner reads
1.03%, and no cell under the band reads more than 0.96%.

**Bump currents.** Each bump's current is the sum of the currents that
leave its feed straps, along the straps and down the vias to M8. The bumps
of each net add up to the analysis's total for that net.

======  =========  ================  ==========
Bump    Net        Site, um          Current
======  =========  ================  ==========
B20     VDD        (15.0, 132.5)     3.08 mA
B22     VDD        (115.0, 132.5)    6.01 mA
B24     VDD        (215.0, 132.5)    4.86 mA
B26     VDD        (315.0, 132.5)    2.07 mA
B00     VDD_CMP    (15.0, 32.5)      13.07 mA
B02     VDD_CMP    (115.0, 32.5)     20.10 mA
B04     VDD_CMP    (215.0, 32.5)     18.13 mA
B06     VDD_CMP    (315.0, 32.5)     13.26 mA
B11     VDD_CMP    (65.0, 82.5)      27.90 mA
B13     VDD_CMP    (165.0, 82.5)     21.59 mA
B15     VDD_CMP    (265.0, 82.5)     21.10 mA
B01     VSS        (65.0, 32.5)      18.02 mA
B03     VSS        (165.0, 32.5)     15.34 mA
B05     VSS        (265.0, 32.5)     15.47 mA
B10     VSS        (15.0, 82.5)      13.29 mA
B12     VSS        (115.0, 82.5)     18.49 mA
B14     VSS        (215.0, 82.5)     14.21 mA
B16     VSS        (315.0, 82.5)     11.07 mA
B21     VSS        (65.0, 132.5)     17.53 mA
B23     VSS        (165.0, 132.5)    14.37 mA
B25     VSS        (265.0, 132.5)    13.99 mA
======  =========  ================  ==========

The west VDD bump carries 19% of VDD's current, and the two near the write
bus's register arrays (B22 and B24) 68% between them, much as in release 1.1
(18% and 67%). B11 carries the most of any bump, 27.9 mA against 27.1 mA in
release 1.1. The bumps of the outer columns carry 11.1 to 13.3 mA on
VDD_CMP and VSS, less than the inner ones, since half of what lies around
them is outside the die.

The SRAM views are typical only, so the power behind these maps, and every
drop and current here, is an estimate.

The bank crossbar and the aligners
----------------------------------

**What the floorplan does.** The floorplan script places every macro from
the data flow, and shares the width that the macros leave (161.4 um of the
327.8 um core) among the channels in fixed parts. Going east on the
switched floor:

=======================================  ============  ======================
Part                                     Share         Width on so14-release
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
columns, which are 128 um tall. The lanes
form a 2 x 2 array. Each lane's even and odd macros face each other across
that lane's aligner channel, so the 512 bits that a lane reads a cycle run
from two facing pin edges into one 32.3 um channel and never cross another
lane. Lanes 2 and 3 sit on the south edge, lanes 0 and 1 above them, with
0.62 of the floor's spare height between the rows (36.5 um). The band stays
above all of it, and its write bus runs on M6 tracks kept free of straps over
the banks. The channel east of the lanes was meant for rank and the output
FIFO. Since release 1.2 the placement puts the FIFO higher, in the rows
between the upper lanes and the band (its cells' mean at x 262, y 144 um in
run so14-release), and the status counters under the middle of the band.

Run so7-final had 24.5 um aligner channels and 21.4 um between the lane
rows, and its global route overflowed over the lanes (run
fp2-lane-channels). Since then each lane's logic, from its macros to its
last register, is held in a region over its own channel, and since release
1.1 the table banks' logic is held in the arbiter channel too. Our first
try at that cleared most of the overflow, but the clock tree's buffers for
the bank registers then stood outside the crowded region and sign-off
failed on their clock slew (run so8-closure). So the regions are lifted
while the tree is built (run fp3-bank-region-tree), and since release 1.2
a tree cell joins the region it stands in, rather than being pushed out of
it at the next legalization (run fl1-memory-test). A soft blockage over
the middle of the gap between the lane rows keeps the first placement out
of it, so that the line words and write data that cross from one lane
column to the other find free tracks there.

**Congestion.** The global route's overflow per 5 um tile, with the router's
final table per layer. We keep run so7-final's picture for comparison,
since the floorplan above was changed for it.

.. figure:: congestion_before.png
   :width: 100%

   Global route overflow, run so7-final, before the floorplan rework, drawn
   by ``flow/congestion_map.py``.

.. figure:: congestion.png
   :width: 100%

   Global route overflow, run so14-release, drawn by
   ``flow/congestion_map.py``.

======  ===========  ==========  =========  ============  ============  ===========
Layer   Resource     Demand      Usage      Overflow      Overflow      Overflow
                                            so14-release  so12-release  so7-final
======  ===========  ==========  =========  ============  ============  ===========
M2      932,740      401,002     42.99%     296           162           915
M3      1,305,653    550,092     42.13%     97            5             26
M4      975,257      536,293     54.99%     271           137           1,180
M5      1,345,506    394,939     29.35%     47            1             15
M6      851,309      440,081     51.69%     278           160           4,279
M7      774,000      219,402     28.35%     35            0             9
Total   6,184,465    2,541,809   41.10%     1,024         465           6,424
======  ===========  ==========  =========  ============  ============  ===========

The first three columns are those of run so14-release.

In run so7-final nearly all of the 6,424 tracks lay over the inner history
macros of each lane row and in the gap between the rows, where horizontal
wires over a macro have M6 alone. With the lane regions, the wider channels
and the gap's blockage, the lanes held 225 tracks in run so10-release, and
the overflow had moved west: 1,762 of its 2,397 tracks lay over the west
bank column, since with the banks' logic free the bucket registers sat west
of the column and their logic east of it (run fp2-lane-channels). With the
banks' logic held in the arbiter channel and the clock tree built inside the
regions (run fp3-bank-region-tree), release 1.1 overflowed by 465 tracks,
most of them in the band beside the two write-bus register arrays.

Release 1.2.1 overflows by 1,024 tracks on 801 gcell edges. Its global route
is the one of release 1.2, because the slew pass came later, in the ECO
stage. Release 1.2 placed about 14,500 more instances in the same outline,
and its placement moved some logic up, as noted above. Just
over half of the overflow, 538 tracks, lies in the band and in the rows
under it above y 120 um, 466 of them in the band itself, and two places
there hold most of it. At the west end of the first write-bus register
array (x 80 to 105 um), above bank 5, there are 272 tracks and the worst
5 um tile, 59 tracks at x 95 um in the band. Over the second array (x 195
to 245 um) there are 227. In both, all 528 bus bits enter an array through
the band's 10.3 um of height. Lower down, the west bank column's pin side
(x 40 to 75 um) holds 171 tracks, most of them along bank 1, and the aligner
channels of lanes 0 and 1 with the gap between the lane rows hold 313.

``flow/macro_overflow.py`` counts 140 tracks on routing cells whose centre
lies over a macro (110 in release 1.1), and 200 within 5 um of a macro's
pin side. Most of the overflow is horizontal (845 tracks, 179 vertical), on
M2, M4 and M6. The detailed router finished with no violation, and so did
both routes of the ECO stage, that of its timing repair and that of its
slew pass.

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
arbiter    357          2                +96.5 ps, ``u_hash.p1_info[22]`` to
                                         ``g_bank[4].u_bank.count[2]``
crossbar   4,179        338              +47.0 ps, ``u_hash.p1_info[22]`` to
                                         ``g_bank[4].u_bank.bucket[0][41]``
aligner    751          8                +56.6 ps, ``u_verify.p9_window[0]`` to
                                         ``g_lane[2].u_lane.p10_length[2]``
=========  ===========  ===============  ===========================================================

The arbiter's and the crossbar's worst paths both start at a bit of the
position that the hash stage passes on (``p1_info``). Through ``join_open``
it decides whether an insert may join a queue at all, so it reaches every
bank. The arbiter's worst path ends at bank 4's entry count with +96.5 ps.
Release 1.1's ran from a staged insert's row (``join_row``) to bank 1's
count with +111.1 ps, and paths of that kind now follow at +100.3 ps. The
crossbar's worst path ends in one of bank 4's bucket registers with a slack
of 47.0 ps, against 48.9 ps in release 1.1, but 338 of its endpoints now
lie within 100 ps, against 122. The aligners' worst path starts at the window
register ``p9_window``, which drives all four lanes from the middle of the
die, and its four buffers and inverters take 369 ps on the way to lane 2 in
the south row. It keeps +56.6 ps, much as release 1.1's worst, from a
window line word, kept +56.5 ps.

Sign-off's worst path in the func mode, +29.1 ps, is a port path
(``rec_ready`` into the output FIFO), which this list leaves out, and its
worst of every mode is the write bus's input budget in cmp_off, +8.7 ps.
Every path through an SRAM rests on the typical SRAM views and is an
estimate. Paths to and from the ports are left out here, because their
budgets need sign-off's own setting of the port clocks, which this list
doesn't load.

What was not checked
--------------------

Everything here ran on run so14-release, but for the earlier runs named
beside its figures and run so7-final's congestion map. The global route is
release 1.2's, which release 1.2.1 keeps, so its overflow was not measured
again after the slew pass. The paths were listed at the slow corner in the
func mode; the other modes and the fast corner are left to sign-off. The
grid check proves connection, not width or current density, and sign-off's
drop check does not judge current density either.

Drawing the figures again
-------------------------

Every figure in this document is drawn from a build folder by ``make
analysis``, which writes the pictures, ``drop_summary.txt``,
``bump_currents.csv``, ``congestion_summary.txt``, ``strap_cuts.txt`` and
``critical_paths.txt`` into ``build/analysis``. ``make analysis-doc`` also
copies the pictures over those in ``doc/``. The run's name goes on every
picture. The grid check reads the same build and keeps its log in our own
``build/checks``::

    make analysis-doc ANALYSIS_BUILD=/path/to/build ANALYSIS_RUN=so14-release
    make check-grid BUILD=/path/to/build CHECKS_DIR=build/checks

The tables above are typed from those files, and the counts over the
macros and at their pin sides come from ``flow/macro_overflow.py`` on the
global route's congestion report and the final DEF. ``congestion_before.png`` is
run so7-final's congestion map, kept when the new one was copied over it,
and ``make analysis-doc`` doesn't write it.
