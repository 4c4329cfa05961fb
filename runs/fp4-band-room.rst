fp4-band-room: more rows between the upper macros and the band
==============================================================

One trial to the routed database at eight layout threads, from commit
``f2d8851``, on the synthesized netlist of the release 1.2 build. It is the
fourth attempt at release 1.2's global route overflow, and the one that run
fl1-memory-test named as the next step.

Cause
-----

Release 1.2's global route overflows by 1,024 tracks on 801 gcell edges,
against 465 in release 1.1. The map of run so13-release puts the largest
patches in the band and the rows under it, above bank 5 and the merge
channel (x 88 to 104 um) and above lane 1 even (x 200 to 235 um). Both
reach down to the macros' top edges. The rows between the upper macros and
the band are 22.3 um tall over the lanes and 24.2 um over the banks, and
since release 1.2 they also hold the output FIFO and the status counters
that the collars' cells pushed up.

Change
------

``flow/geometry.tcl`` gives the gap between the lane rows 0.52 of the
floor's spare height instead of 0.62. The upper lane row moves 5.9 um down,
the gap between the rows shrinks from 36.4 to 30.5 um, and the rows over the
upper lanes grow from 22.3 to 28.2 um. The banks stay where they are.

Result
------

==================================  ==============  ==============
Figure at the route stage           so13-release    fp4 trial
==================================  ==============  ==============
global route overflow               1,024 tracks    820 tracks
router markers                      0               0
setup, flow at SS                   +8 ps           -47 ps,
                                                    243 ends
hold, flow                          +9 ps           +8 ps
hold buffers                        1,994           5,149
placed cells with taps              103,661         107,364
utilization (flow count)            55.7%           56.3%
global route wire length            1.71 m          1.75 m
==================================  ==============  ==============

The overflow fell by a fifth, but the layout lost timing. The worst ends
are the write bus outputs, each with up to seven hold buffers in its path
after the route stage's hold repair::

    u_wbus.stage2[297]$_DFF_P_ -> wbus_out[297]     -47.3 ps at SS
        hold42640, hold42641 (BUFx4), hold41647 to hold41651 (BUFx2)

The clock tree of the new floorplan reaches the band's registers at another
time, and the output budgets' hold side took the padding that the setup
side then lacked. Closing it would need the tree and the port budgets
reworked for the new floorplan, and the gap between the lane rows, which
carries all four lanes' line words, had less room than before. We left the
trial out. The overflow stays open with its release figure.

Unchecked
---------

The trial was not taken to the ECO or to sign-off, and only one ratio was
tried.
