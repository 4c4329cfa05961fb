fp2-lane-channels: the global route's overflow at its cause
==========================================================

The global route of run so7-final ended 6,424 tracks over the derated
capacity on 5,318 gcell edges, two thirds of it on M6. The detailed router
still finished clean, but a route that starts from overflow is one that a
small change can break. We drew the overflow per 5 um tile from the router's
congestion report (``flow/congestion_map.py``) and followed the nets in the
worst tiles back to their cells.

Cause
-----

The overflow was not in the aligner channels, as we had expected, but over
the two inner history macros of each lane row (lane 0 or 2 odd, lane 1 or 3
even), in the 12 um gap between them and in the 21.5 um gap between the lane
rows. Horizontal wires over a 64x256 macro have M6 alone, since the macro
blocks M1 to M4 and M5 and M7 run north to south. Two kinds of net crossed
there:

* **Read data.** Of the 767 loads of lane 2's read data, 250 stood beyond its
  odd macro, 30 to 75 um east of the pins. A lane's muxes choose between
  its macros' 512 read bits and the 1,024 bits of the window's line words
  (forwarding of lines not yet written), and the line words come from the
  middle of the die. The placer pulled the muxes halfway, and the read data
  crossed the macros on M6.
* **Line words and write data.** All four lanes take the same 1,024 line
  word bits and 256 write data bits. From the middle they reach both lane
  columns through the gap between the rows, about 1,400 wires each way, where
  the gap had about 1,000 horizontal tracks after derating.

Once the lanes were mended, the next tiles over capacity were the west table
bank column. The banks' bucket registers had drifted west of the column,
away from their logic in the arbiter channel, and their wires crossed the
banks on M6 as well.

Fix
---

All in the floorplan stage, with the RTL untouched:

* each lane's logic, from its macros and registers to its p10 registers, is
  held in an inclusive region over its channel and 4 um into the gap
  (``flow/lanes.tcl``). A cell that two regions reach stays free;
* the aligner channels are 32.3 um wide instead of 24.5 um, taken from the
  gap between the two lanes of a row and the east margin (``flow/geometry.tcl``).
  A channel takes its lane's 1,280 bits from the gap and 521 pins from each
  macro, and 32.3 um gives about 1,450 derated vertical tracks on M3, M5 and
  M7, against 1,100 before;
* the gap between the lane rows is 36.5 um instead of 21.5 um, and a soft
  blockage over its middle keeps the first placement out, so that the
  crossing wires find free tracks there.

Trials
------

Each trial ran the flow to the global route on the same netlist at four to
six threads (the global route's figures repeat at any thread count: the
trial of the committed floorplan at six threads and run so8-closure at eight
both read 562). Overflow in tracks over the derated capacity:

=======  ===================================================  ========  =====  =====  =====
Trial    Floorplan                                            Overflow  M2     M4     M6
=======  ===================================================  ========  =====  =====  =====
so7      as frozen (run so7-final)                            6,424     915    1,180  4,279
A        grid of this run, floorplan as frozen                3,220     517    680    1,837
B1       gap between rows 32 um                               3,001     455    718    1,805
B2       B1 and a soft blockage over the gap                  2,150     243    196    1,305
D        channels 32.3 um, gap 36.5 um                        2,006     423    860    710
C        D and the lane regions                               1,689     292    492    904
E        C with a 29.5 um gap                                 2,130     320    535    1,266
F        C and the soft blockage over the gap                 2,211     247    131    1,824
G1       F with a 29.5 um gap                                 6,074     458    479    5,124
G2       F with the arbiter channel 3.2 um wider              3,599     234    234    3,126
H1       F and the table bank region                          562       89     53     410
H2       H1 with G2's widths                                  817       211    164    431
I1       H1 with the banks 4.3 um apart                       418       103    65     229
I2       H1 with a band of 50 rows                            472       110    52     293
I3       I1 and I2 together                                   488       111    62     288
K        F and a region for the bank registers alone          256,643   n/a    n/a    n/a
L        F, the same floorplan as it stands (committed)       2,211     247    131    1,824
M        H1 with the bank region 8 um past each column        2,740     n/a    n/a    n/a
=======  ===================================================  ========  =====  =====  =====

The lane regions cleared the lanes (C), and the soft blockage cleared the gap
(F), but both pushed cell area west, where the bank column overflowed in F
and G. The table bank region (H1) cleared that, and run so8-closure took it
through sign-off, where the clock tree failed: the region held 29,500 cells
at 71% of its area, the tree's buffers for the bank registers stood outside
it, and those registers saw 75 ps of clock slew at TT against 60. Holding the
bank registers alone (K) left their logic outside and did not route, and a
region 8 um wider (M) still left 324 clock pins over 60 ps by the flow's own
measure. Without a bank region (L) no clock pin is over (47 ps at worst), so
that is the floorplan of record. Its overflow lies over the west bank
column, where bucket registers sit west of the column and their logic east of
it, and in the band beside the two write-bus register arrays, where all 528
bus bits enter an array through the band's 10 um of height.

The congestion map before (run so7-final) is ``doc/congestion_before.png``.
The map of the run of record, made by ``flow/congestion_map.py`` from its
global route, replaces ``doc/congestion.png``.

What is open
------------

The committed floorplan (L) still overflows by 2,211 tracks, a third of
so7-final's. A bank region that leaves the clock tree room, for example by a
wider arbiter channel, is the next step we would try. Spreading the banks of
a column 4.3 um apart (I1) and a taller band (I2) each took a fifth off H1,
but not together (I3), which puts them within the spread that any change of
placement brings. No trial was taken past the global
route but H1, whose detailed route finished with no router violation in run
so8-closure.
