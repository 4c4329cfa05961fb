pl2 and pl3: the outline from the trial placement of the full netlist
=====================================================================

Once every unit held its RTL in the working tree (the window, counters,
output FIFO and configuration receiver not yet committed), we synthesized it
with the project's synthesis script at the default ``COMPARE_BYTES`` of 32
and placed it on the trial outline of 300 x 150 um (run pl2). No scan flops
were in it yet, since the scan scripts had not landed.

The netlist has 65,524 cells, 11,668 of them registers, and 25,682 um2 with
the SRAMs, against 22,830 um2 that 52% of the trial core allows after the
clock tree. Placement filled the core to 61.7% before the tree::

    setup wns       -0.171 ns
    setup tns       -3.634 ns
    cells           83689, taps included
    cell area       10416 um2
    utilization     61.7 %
    [INFO GRT-9010] 13028 gcell edges exceed the adjusted capacity by 13843 tracks; all have free tracks.

The worst paths ended at the lanes' match length registers
(``u_core.u_verify.g_lane[2].u_lane.p10_length[*]``).

Sizing the outline
------------------

After the tree the design grows by the scan flops (11,668 registers at
0.073 um2 each, 850 um2), the SRAM hold buffers that the design review
counts (DR-14, 745 um2), the clock tree and timing repair (about 560 um2),
so we expect about 12,600 um2 of cells and 29,200 um2 with the SRAMs. At 52%
that wants a core of 56,200 um2, which a die of 340 x 170 um gives (core
337.8 x 167.4 um, 620 rows). The channels between the macros take fixed
parts of the spare width and height, so they all grow with the die, and the
bump array (still 18 sites) is centred on it.

=====================  ============  ============
Figure                 300 x 150 um  340 x 170 um
=====================  ============  ============
Setup WNS              -0.171 ns     -0.046 ns
Setup TNS              -3.634 ns     -0.587 ns
Utilization (placed)   61.7%         47.8%
Gcell edges over cap.  13,028        1,667
Drop VDD (estimate)    1.23%         1.20%
Drop VDD_CMP           1.99%         1.48%
Drop VSS               1.45%         1.07%
=====================  ============  ============

The drops of the left column are those of run fp1, on the development
netlist's trial floorplan; the grid and the estimated powers are the same.
On the larger die the worst path is the window's byte register
(``u_core.u_window.window_bytes[57]``, -46 ps), then a lane's length
register (-22 ps). The global route of the placed design reports no gcell
edge short of free tracks, and no hot spot.

Instance count
--------------

Of the 83,097 placed instances of pl3, 65,019 come from synthesis, 9,539 are
buffers that placement added (8,309 of them by timing repair during global
placement, the rest at the ports and for slew) and 7,952 are taps, against
the 50,000 that the plan expected. The specification sets ``COMPARE_BYTES``
from these counts, and a smaller window will shrink the outline again.

Not checked
-----------

The netlist came from RTL that was not all committed, so these runs cannot
be repeated from a commit; the next run on committed RTL replaces them.
Hold was not repaired (there is no clock tree yet), and no scan was in the
design, so the floorplan check fails on the chains. The estimated growth
after the tree is ours, from the figures above, and wants checking against
the first clock tree run.
