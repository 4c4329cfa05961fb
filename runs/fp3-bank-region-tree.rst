fp3-bank-region-tree: the table bank region with a clock tree built inside it
=============================================================================

Trials to the routed database at eight layout threads, from commit b0f1917
(release 1.0) on. They bring back the table bank region of run
fp2-lane-channels, which cured the congestion over the west bank column but
failed sign-off's clock slew in run so8-closure, and look for the clock tree
fix that lets it stay.

Cause
-----

In run so10-release, 1,762 of the 2,397 overflowing tracks of the global
route lay over the west bank column. The banks' bucket registers sat west of
the column and their logic east of it, in the arbiter channel, so thousands
of wires crossed the macros on M6, the one free horizontal layer there. The
same run's worst clock slew at TT (53.2 ps at sign-off, 51.4 ps on the
flow's own extraction) was on a leaf of 24 bucket registers west of the
column whose buffer stood east of it, and two more leaves over 50 ps were
long wires from the top of the tree to the lane and table clock gates.

With the bank cones held in the channel (run so8-closure), the tree's
leaves for those registers stood outside the region and the sign-off read
75 ps. Reading the databases of these trials showed why. The detailed placer
keeps every cell without a group out of a group's region (we counted no
foreign cell in any lane or bank region), and the tree builder legalizes
its own buffers the same way. It then finds no room in the region and, as
its log says, aims at its leaf slew only "where the rows have room": it
drove the bank registers from outside with leaves of 48 to 53 loads.

Fix
---

``flow/regions.tcl`` takes the lane and bank groups off (their regions and
members noted) just before the tree is built, in ``flow/cts_prepare.tcl``,
and puts them back at the first legalization after it. From then on, before
every detailed placement, each cell that the flow added joins a region's
group when every cell it drives is in that group, repeated so that whole
branches follow, and one that stands outside is first moved to the middle
of its loads. The tree builder's own flags are unchanged.

Trials
------

=====  =================================================  =========  ============  =============  ===============
Trial  Change                                             Overflow   Tree at CTS   Worst reg.     Setup at route
                                                          (tracks)   (estimate)    slew, TT       (flow, SS)
=====  =================================================  =========  ============  =============  ===============
so10   release 1.0, no bank region                        2,397      skew 35 ps,   51.4 ps        +3 ps
                                                                     slew 82 ps
V1     bank region, new cells join it, tree flags         473        skew 66 ps,   55.7 ps        not read
       ``-max_sink_slew 55`` and                                     slew 99 ps,
       ``-distance_between_buffers 60``                              latency +90
V1b    bank region, new cells join it, stock flags        427        skew 73 ps,   91 ps at CTS   -56 ps
                                                                     slew 149 ps   (estimate)
V1d    regions lifted for the tree, joined cells moved    480        skew 12 ps,   35.6 ps        -14 ps
       to their loads                                                slew 45 ps
V1e    V1d with unrouted wires over 80 um buffered        630        as V1d        36.5 ps        +14 ps
=====  =================================================  =========  ============  =============  ===============

The slew figures at TT are from our own reading of the routed parasitics
with the TT libraries, over the 10,920 register clock pins that sign-off's
check counts (it read 53.2 ps where we read 51.4 ps on so10-release). V1
slackened the leaves instead of tightening them: the tree's own aim was
37.5 ps, and ``-max_sink_slew 55`` aims at four fifths of 55, so leaves grew
to 39 loads. Its 60 um limit on tree wires did mend the long wires to the
clock gates, at 90 ps more insertion delay, so it was dropped. V1c, the
move to the loads without lifting the regions, was stopped at the tree
stage, since the tree builder had already built leaves of 50 loads.

V1d is the one kept. Its tree at the clock tree stage::

    [INFO CTS-0901]  Latency 344.2 - 355.9 ps, skew 11.6 ps, largest slew at a register 45.3 ps, wire 19152 um
    [INFO FLW-0927] regions.tcl: 5 region groups put back
    [INFO FLW-0925] regions.tcl: 104 new cells joined the region of the logic they drive, 0 moved into it

Sign-off's timing checks on V1d's final database (``signoff run ... --only
slack,clocks,electrical``) passed all 51 slack items but failed
electrical: ten pins over the 320 ps slew limit at SS, the worst 434 ps, all
on one window register's output that ran 142 um unbuffered to a lane's
buffer (it also made the worst setup path, a register clock-to-output of
259 ps). Scan flops are barred from sizing, and the repairs after routing
don't cut a routed net for its length, so the long wire is cut while it is
still a placement estimate: ``repair_design -max_wire_length`` after the
clock tree (V1e, 80 um; 100 um in the whole run that follows, since 80 um
added 5,062 buffers).

In the whole run
----------------

Run so12-release, with these changes, the calibrated parasitics and the new
bump map, read at sign-off:

==================================  ==============  ==============
Figure                              so10-release    so12-release
==================================  ==============  ==============
global route overflow               2,397 tracks    465 tracks
of it on cells over a macro         1,801 tracks    110 tracks
clock slew at TT, worst register    53.2 ps         31.8 ps
clock slew at TT, cmp_off mode      25.2 ps         24.4 ps
port skew, clk_core at SS           17.8 ps         33.2 ps
port skew, clk_ring at SS           5.3 ps          3.4 ps
mean arrival, clk_core at SS        376 ps          377 ps
mean arrival, clk_ring at SS        138 ps          161 ps
==================================  ==============  ==============

Both clocks keep at least 28 ps of slew under the 60 ps limit. The
overflow over macros, counted on routing cells whose centre lies over one,
is all at the edges where the lanes' and banks' pins are reached, and the
aim of none there is missed. The port skew of ``clk_core`` nearly doubled,
still 17 ps under its limit: its worst register, a window line word, is
clocked 33 ps early.

What stays open
---------------

On V1d the lane 0 clock gate's input, fed by a 113 um leaf from the top of
the tree, read 48 ps at TT. Sign-off's slew check does not count clock gate
pins, and the gate's output tree meets its aim, so we left it; on
so12-release's layout the worst clock gate input reads 35.3 ps. The overflow
that remains lies in the band by the write-bus arrays and along a few macro
edges, not over the bank column.
