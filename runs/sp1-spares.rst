sp1-spares: spare groups in the flow, trials to the routed database
====================================================================

Trials of ``flow/spares.tcl`` on a copy of a release 1.2.1 build folder, at
eight layout threads, from the synthesized netlist of release 1.2.1, which
release 1.3 shares. Each trial ran the flow from the placement to the
global route or further, and we judged it by the placement report, the tree
stage's report and the route report against the same stages of release
1.2.1 rebuilt in the same session.

First trial
-----------

The first version made 44 groups (572 cells) after the first global
placement: four beside the ring node, two at the configuration receiver,
two at the block configurations, six at rank, two each at merge and the
output FIFO, three along the arbiter channel and 23 on a 36 um grid, kept
6 um from the macros and out of the soft blockage between the lane rows.
The spare flops were sinks of the clock tree like any other flop.

The detailed placement stopped at once::

    [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance u_ring.spare_ring_0_tie

The supply pass connects every cell's supply pins before a legalization,
and a dont_touch cell takes no new connection. The groups now get their
supply pins when they are made, before they are marked.

With that mended the tree stage read::

    register spread   every register within 39.4 ps of the mean
    slow  setup worst  -0.309 ns  tns -132.145 ns  626 failing
    slow  hold  worst  -0.326 ns  tns -200.628 ns  1157 failing

against 9.5 ps, -0.049 ns and +0.014 ns for release 1.2.1. The latest
registers were all in the branch of the second table lookup's clock gate,
39 ps after the mean. The spare flops had changed the tree builder's
clusters, and with them its balance of that gated branch.

The clock of the spare flops
----------------------------

The spare flops are now taken off the tree before it is built and hung on it
afterwards (``flow/cts_prepare.tcl``, ``flow/cts_repair.tcl``), so the
builder sees release 1.2.1's sinks. The first way of hanging them took the
tree net whose driver stood nearest the spare. That was wrong, since the
root gate's own net drives the lookup gates directly, and a spare took it::

    register spread   every register within 117.0 ps of the mean
    early 238.1345 u_core.spare_grid_6_ff1/CLK

A spare now takes the leaf of the nearest flop of its own branch, never a
clock gate. The next trial read a spread of 34.3 ps, with the lookup's gated
branch 30 ps late again. Its gate, an ``ICGx1``, drove a 4.2 fF wire to the
branch's first buffer in 42 ps, where the other lookups' gates took 22 ps.
Each gated branch's first buffer now stands beside its gate (23 of them),
which brought the spread to 31.8 ps on that trial. The release build of run
so15-release-1.3 read 27.9 ps at the tree stage.

Cover and count
---------------

The fixed grid left holes: 65.7 um between the lane rows and 65.4 um at the
south-east corner, beyond the 61 um that a spare x1 output reaches at SS
(specification, Spare cells). The groups now follow a 42 um grid with the
soft blockage allowed, and then fill the farthest point of the rows under
the band while it lies more than 48 um from a group. One trial of that rule
still read 60.2 um at the core's corner, since the fill looked only at the
points where a group may stand. It now measures the rows out to the core's
edges. The rank, configuration and ring node sites got one group more each,
for the window change's count of cells (specification, Cells of the window
change by site).

==================================  ===========  ===========  ============
Figure                              release      first        release 1.3
                                    1.2.1        trial        (so15)
==================================  ===========  ===========  ============
groups, cells                       none         44, 572      51, 663
farthest row point from a group     none         65.7 um      44.5 um
register spread at the tree stage   9.5 ps       39.4 ps      27.9 ps
slow setup at the tree stage        -0.049 ns    -0.309 ns    -0.036 ns
hold buffers at the tree stage      494          835          523
global route overflow               1,024        (not run)    638 tracks
==================================  ===========  ===========  ============

What failed or went unchecked
-----------------------------

The trials' later stages were not signed off. The register spread at the
tree stage stays above release 1.2.1's 9.5 ps. Sign-off's port skew on the
release build is the figure that counts, and run so15-release-1.3 gives it.
