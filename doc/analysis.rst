Known risks: the grid under the band, the crossbar and the aligners
===================================================================

The requirements name two risks for Marocain-MCG. The always-on write bus,
its repeaters and its clock branch cross a floor of switched macros, and
they must not cut the VDD_CMP grid into islands without a bump. The bank
crossbar is all-to-all behind a one-cycle arbiter, and each lane pulls 512
bits a cycle into its byte aligners, which loads both the routing and the
timing of the verify array. This document shows how the routed design deals
with each, from the layout, the sign-off analyses and the global route.

Every figure and table here comes from run so8-closure (commit ``a326fe4``,
the 330 x 165 um outline with the floorplan of run fp2-lane-channels and
three VDD bumps), unless it says otherwise. Where a comparison helps, the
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
   so8-closure, drawn by ``flow/strap_cuts.py``. The purple frame is the
   band, the squares are bump pads.

**Connectivity.** We check that no island is left with our own grid check
(``make check-grid``, see the checks document, Grid in one piece). It joins
every shape and via of the special nets into pieces and follows every supply
pin of every cell and macro to a bump pin of its own net.

=========  ===========================  ===========  ==========  ==============
Net        Cell pins reached            Macro pins   Pieces      Bumps feeding
=========  ===========================  ===========  ==========  ==============
VDD        21,455 of 21,455             none         1           3
VDD_CMP    206,996 of 206,996           14 of 14     1           6
VSS        228,451 of 228,451           14 of 14     1           9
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
VDD        1.80%    12.62    0.80%    14.01 mA     ``input559`` (34.10, 154.71)                 2.64%
VDD_CMP    1.73%    12.08    0.64%    133.66 mA    ``rebuffer22070`` (27.65, 99.09)             1.14%
VSS        1.67%    11.72    0.38%    147.98 mA    ``rebuffer6502`` (28.03, 86.40)              1.01%
=========  =======  =======  =======  ===========  ===========================================  =========

All three nets are within the limit, and sign-off's drop check passes on
each. The last column gives the worst drop of run so7-final.

.. figure:: drop_VDD.png
   :width: 100%

   VDD drop, run so8-closure, drawn by ``flow/drop_map.py``. Only the band
   and the strip carry VDD.

VDD was the open item of run so7-final, at 2.64%. With the strip's
alternate VDD straps over the whole width and B23 on VDD it reads 1.80%.
The worst cells are still the write bus's input buffers at the band's west
end (``input559`` buffers ``wbus_in[242]``), 56 um west of B21. Along the
band the worst drop per 20 um is 1.80% at x 20 to 40 um, falls to 0.89%
beside B21, rises to 1.33% between B21 and B23 and to 1.30% between B23 and
B25, and falls to 0.29% at the east end. Run so7-final had 2.42% between its
two VDD bumps, where B23 now stands.

.. figure:: drop_VDD_CMP.png
   :width: 100%

   VDD_CMP drop, run so8-closure, drawn by ``flow/drop_map.py``.

The worst VDD_CMP cells lie along the west side of the west bank column
(x 28 um, at y 48 and 99 um), where the window and hash logic meets the
column, at 1.73%. The strip has lost its VDD_CMP bump, and its worst cell
reads 1.66%, under B21 at x 86 um. Half of the 2 um tiles read 0.61% or less
and 99% read 1.38% or less. VDD_CMP rose from 1.14% in run so7-final with
the floorplan of run fp2-lane-channels. Moving B23 to VDD left it unchanged
(specification, Power grid and bumps).

.. figure:: drop_VSS.png
   :width: 100%

   VSS drop, run so8-closure, drawn by ``flow/drop_map.py``.

The worst VSS cell lies beside VDD_CMP's, west of the bank column at y 86 um,
at 1.67%.

**Bump currents.** Each bump's current is the sum of the currents that
leave its feed straps, along the straps and down the vias to M8. The bumps
of each net add up to the analysis's total for that net.

======  =========  ================  ==========
Bump    Net        Site, um          Current
======  =========  ================  ==========
B21     VDD        (90.0, 132.5)     6.15 mA
B23     VDD        (190.0, 132.5)    4.89 mA
B25     VDD        (290.0, 132.5)    2.97 mA
B01     VDD_CMP    (90.0, 32.5)      20.89 mA
B03     VDD_CMP    (190.0, 32.5)     17.91 mA
B05     VDD_CMP    (290.0, 32.5)     18.86 mA
B10     VDD_CMP    (40.0, 82.5)      28.69 mA
B12     VDD_CMP    (140.0, 82.5)     23.09 mA
B14     VDD_CMP    (240.0, 82.5)     24.22 mA
B00     VSS        (40.0, 32.5)      17.52 mA
B02     VSS        (140.0, 32.5)     16.25 mA
B04     VSS        (240.0, 32.5)     17.98 mA
B11     VSS        (90.0, 82.5)      17.41 mA
B13     VSS        (190.0, 82.5)     13.74 mA
B15     VSS        (290.0, 82.5)     17.50 mA
B20     VSS        (40.0, 132.5)     16.06 mA
B22     VSS        (140.0, 132.5)    15.16 mA
B24     VSS        (240.0, 132.5)    16.36 mA
======  =========  ================  ==========

The west VDD bump still carries the most of VDD's current, 44% against 61%
in run so7-final, since the bus enters at the west edge. B10, the VDD_CMP
bump nearest the west bank column, carries 28.7 mA, the most of any bump.
The other VDD_CMP bumps carry 18 to 24 mA.

The SRAM views are typical only, so the power behind these maps, and every
drop and current here, is an estimate.

The bank crossbar and the aligners
----------------------------------

**What the floorplan does.** The floorplan script places every macro from
the data flow, and shares the width that the macros leave (161.4 um of the
327.8 um core) among the channels in fixed parts. Going east on the
switched floor:

=======================================  ============  ======================
Part                                     Share         Width on so8-closure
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
last register, is held in a region over its own channel, and the six table
banks' logic in the arbiter channel. A soft blockage over the middle of the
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

   Global route overflow, run so8-closure, drawn by
   ``flow/congestion_map.py``.

======  ===========  ==========  =========  ===========  ===========
Layer   Resource     Demand      Usage      Overflow     Overflow
                                            so8-closure  so7-final
======  ===========  ==========  =========  ===========  ===========
M2      946,010      357,672     37.81%     89           915
M3      1,305,653    516,851     39.59%     5            26
M4      975,257      503,305     51.61%     53           1,180
M5      1,345,506    383,942     28.54%     2            15
M6      851,309      463,493     54.44%     410          4,279
M7      774,000      226,847     29.31%     3            9
Total   6,197,735    2,452,110   39.56%     562          6,424
======  ===========  ==========  =========  ===========  ===========

In run so7-final nearly all of the 6,424 tracks lay over the inner history
macros of each lane row and in the gap between the rows, where horizontal
wires over a macro have M6 alone. With the lane regions, the wider channels
and the gap's blockage, the lanes now hold 59 tracks, along the pin edges of
the inner macros. Of the 562 tracks left, 387 lie over the west bank column
and along its pin edge (x 29 to 50 um), and 116 in the band beside the two
write-bus register arrays (x 90 to 110 um and 200 to 240 um), where all 528
bus bits enter an array through the band's 10.3 um of height. The worst tile
holds 30 tracks, at x 235 um, y 160 um, in the band. Nearly all of the
overflow is horizontal (552 tracks). The detailed router finished with no
violation, and so did the ECO stage's route of the nets it changed.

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
arbiter    357          10               +60.6 ps, ``g_table[1].u_lookup.join_row[2]`` to
                                         ``g_bank[5].u_bank.count[2]``
crossbar   4,179        500              +29.4 ps, ``g_bank[4].u_bank.read_row[4]`` to
                                         ``g_table[1].u_lookup.p3_base[44]``
aligner    751          11               +73.4 ps, ``u_verify.p9_window[18]`` to
                                         ``g_lane[2].u_lane.p10_length[1]``
=========  ===========  ===============  ===========================================================

The arbiter's worst path runs from a staged insert's row (``join_row``)
through the compare against the queue's rows and two full adders to the
queue's entry count, as in run so7-final, now with three hold buffers and five
repeaters on its way. The crossbar's worst path lost the most, from +55.1 ps
in run so7-final. It runs from a queue row that bank 4 reads back, through a
driver of 28 loads, into a lookup's P3 base register. Its launch clock arrives
at 431.6 ps and its capture clock at 351.0 ps, so 81 ps of the cycle go to the
clock tree, which reaches the table banks' registers late in this layout. The
same lateness fails sign-off's clock check on bank 5's registers (integration
notes, Clocks). Sign-off lists the same path at +34.6 ps as its second worst
in the func mode, so the two analyses agree within 5 ps.

The aligner's worst now carries the window's bytes (``p9_window``) to lane 2's
compare through a chain of five repeaters. All three groups meet the clock by
at least 29 ps, after the 30 ps of uncertainty and the 5% derate. Paths to and
from the ports are left out here, because their budgets need sign-off's own
setting of the port clocks, which this list doesn't load. Every path through
an SRAM rests on the typical SRAM views and is an estimate.

What was not checked
--------------------

The maps, the grid check and the paths ran on run so8-closure only, and the
congestion map on run so7-final as well. The paths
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

    make analysis-doc ANALYSIS_BUILD=/path/to/build ANALYSIS_RUN=so8-closure
    make check-grid BUILD=/path/to/build CHECKS_DIR=build/checks

The tables above are typed from those files. ``congestion_before.png`` is
run so7-final's congestion map, kept when the new one was copied over it,
and ``make analysis-doc`` doesn't write it.
