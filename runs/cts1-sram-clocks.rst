cts1-sram-clocks: SRAM clocks hung on the register tree
=======================================================

The design review (DR-14) counts 2,556 SRAM inputs that need 50 ps of hold,
about five buffers each in the kit's runs, which would add 12,800 cells and
push utilization past 52%. The plan takes the SRAM clock pins off before
the clock tree and hangs them on the register tree afterwards, early enough
to cover that hold. We developed ``flow/cts_prepare.tcl`` and
``flow/cts_repair.tcl`` on copies of the placed database under
``build/layout_dev`` (first the 300 x 150 um outline, then the 340 x 170 um
one) with ``make do-cts`` of the flow, eight threads.

How the SRAMs are clocked
-------------------------

All 14 SRAMs hang on the root clock gate's output in the netlist, ungated.
Before the tree we disconnect their clock pins. After it each SRAM gets a
BUFx4 of its own beside its clock pin, driven from a net of the root gate's
branch, so that the SRAM is clocked about 60 ps before the mean of the
registers at the slow corner. Only nets reached from the root gate through
buffers, with even inversion, qualify, since those carry the SRAM's own
clock. That branch is short (it feeds the table and lane gates), so there
are few such nets and they lie far apart.

Three ways of picking the net were tried:

========================================================  ==================
Pick                                                      SRAM lead (ps)
========================================================  ==================
Nearest net whose arrival is 60 ps early, 18 ps assumed   8 to 18
for the buffer and its wire (300 x 150 um)
The same, then moved by the measured miss, three times    -5 to 76
(340 x 170 um; bank 2 took a net 130 um away)
Nets ranked by arrival plus 0.45 ps/um of wire, best      23 to 68
eight tried on every SRAM at once, nearest kept
========================================================  ==================

The wire estimate alone picks badly: its first choice missed the goal by 14
to 51 ps on the 14 SRAMs, while the best of its first eight missed by at most
12 ps on 12 of them in the trials. Once all 14 were connected to their best
nets the leads read 23 to 68 ps, so a trial's reading is not exact, but every
SRAM ends up early by a useful margin. Trying the eight best nets by measurement is
deterministic and cheap (eight parasitic estimates), and it is what the
script does. The buffers are then
kept with ``set_dont_touch``, because the repairs otherwise size them again
as their own and move the SRAM clocks.

Results
-------

With the kept pick, on the 340 x 170 um copy::

    sram inputs       worst hold 81.6 ps at the slow corner before repair
    sram inputs       worst hold 6.5 ps at the fast corner before repair
    hold buffers      194, 194 of them from the hold repair here

So every SRAM input met hold at both corners before any repair. After
routing the clean build of the full netlist (run ``rt2-scan-en-repair``),
14 of 1,444 hold buffers drive an SRAM input; the rest are on scan and
port paths.

The tree itself, with ``-max_skew 30`` and LVT buffers, reported a latency
of 334 to 346 ps and 12 ps of skew for clk_core, and 136 to 137 ps for
clk_ring. The timer, with the 5% derates, reads the clk_core registers 63 ps
apart.

What was not checked
--------------------

The lead is measured at the slow corner only. The fast corner's hold slack
at the SRAM inputs stands in for it there. The SRAM views are typical only,
so every figure at an SRAM pin is an estimate.
