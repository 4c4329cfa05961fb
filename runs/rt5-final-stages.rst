rt5-final-stages: the flow's own figures for run so7-final
==========================================================

Run so7-final gives the sign-off figures of the layout at commit
``6f36b0a``. This record keeps what the flow's stage reports
(``cts_repair.txt`` and ``route.txt``) said about the same layout, since
some of it is not in the sign-off report: the hold buffers that the design
review asked to count (DR-14), the SRAM clocks, the scan enable tree and the
global route's overflow.

After the tree
--------------

::

    register mean     363.5 ps at the slow corner
    register spread   every register within 7.1 ps of the mean
    sram inputs       worst hold -18.7 ps at the fast corner before repair
    slow  setup worst   0.041 ns  tns    0.000 ns  0 failing
    fast  hold  worst   0.010 ns  tns    0.000 ns  0 failing
    hold buffers      608, 603 of them from the hold repair here
    scan_en           10930 enable pins, 752 nets 18 deep, at most 96 loads on one

The SRAMs came 27 to 56 ps before the registers' mean. Their inputs still
missed hold by up to 19 ps at the fast corner before repair, which the hold
repairs mended (33 buffers at SRAM inputs after routing, below).

After routing
-------------

::

    overflow          6424 tracks
    router drc        92
    slow  setup worst  -0.011 ns  tns   -0.012 ns  2 failing
    slow  hold  worst   0.009 ns  tns    0.000 ns  0 failing
    fast  hold  worst   0.004 ns  tns    0.000 ns  0 failing
    cells             84821, taps included
    slvt              5551 (6.5 %)
    utilization       51.8 %, cells, taps and macros over the core
    hold buffers      1533, 33 of them at SRAM inputs

with 379 more buffers at registers behind input ports, from the port hold
repair. The design has 1,912 hold buffers in all, 33 of them at SRAM
inputs, against the 12,800 that the design review feared.

The overflow is counted against the global router's capacity after its 25%
derating. Every one of the 6,271 edges over it still had free tracks, and
5.1% of the die lay over 100% of what the detailed router can fill, most of
it on M6 and M4 in the channels between each lane's two history macros,
where the aligners take 512 bits a cycle. The detailed router closed every
signal net. Its 92 markers are all spacing between the M8 straps of VDD_CMP
or VDD and those of VSS, which the grid leaves 0.96 um apart once the straps
are snapped to the track grid, under the spacing that the router asks for
straps that wide. Sign-off leaves spacing between supply wires to the DRC
deck, which passed.

The flow's own extraction reads setup at -11 ps on two write bus outputs,
where sign-off reads +47 ps at worst. We have not looked into the
difference.

What was not done
-----------------

The overflow was not brought to zero before detailed routing: the derated
capacity is the platform's, and the channels are the floorplan's. The M8
strap gap was left to the grid, since the DRC deck accepts it.
