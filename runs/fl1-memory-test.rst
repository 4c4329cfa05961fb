fl1-memory-test: the layout flow for the memory test and bypass of release 1.2
================================================================================

Four builds at commit ``fdfedeb`` and after, the release 1.2 RTL with the
memory test controller, a collar and a bypass in each SRAM wrapper, and
the new input ``scan_mode``, in a clean build folder at eight layout threads
unless a line says otherwise. Synthesis gave 72,104 cells, 12,164 of them
registers, against 60,617 and 10,920 for release 1.1. We compared them with
a rebuild of release 1.1 (commit ``dc77e82``) at two threads up to the
global route, whose route overflow (465 tracks, 110 of them over macros)
equals run so12-release's.

``fl1-base``
    The new RTL on release 1.1's flow, with only the ``scan_mode`` pin
    added (commit ``025d6fc``). Routed to the final database, then
    ``signoff run --only slack,electrical,clocks``.

``fl1-trial``
    ``fl1-base`` with the collar placement, the tree cells kept in their
    regions and a 10% slew margin, at six threads. Its ECO showed the
    barred-cell fault below.

``fl1-memory-test``
    The flow of commit ``2410950``: ``fl1-trial`` with ``scan_mode`` freed
    for the slew repair and the ECO mended, from an empty build folder to
    the final database, then the same sign-off groups.

``fl1-feeder``
    ``fl1-memory-test`` with a feeder margin in the slew repairs and repair
    buffers that only step inside a region's edge from the tree stage on,
    from an empty build folder.

The pin
-------

``scan_mode`` had no pin, so the floorplan stopped at its check for
unplaced ports. ``flow/pins.tcl`` now puts it in the north group right after
``scan_en``, which the pin order lists as::

    north,16,scan_en,M5,145.596,164.958
    north,17,scan_mode,M5,145.980,164.958
    north,18,cmp_iso_en,M5,146.364,164.958

Collars beside their macros
---------------------------

The lane collars came out of the global placement beside their macros, held
there by the lane regions, but each bank collar's write data muxes were
pulled towards the write data that all six banks share: bank 2's sat at the
height of bank 1, up to 67 um from their pins. ``flow/collars.tcl`` now
moves every cell that drives a macro input next to its pin, in the channel
the pins face, before the first detailed placement. The cells keep their
region groups, whose regions reach the macros' pin sides.
``flow/collar_report.tcl`` gives the distances (median and largest, in um)::

    before                                    inputs      reads       bypass
    u_tables.g_bank[2].u_bank.u_sram.u_macro  44.0 64.0   3.0  8.0   2.0 3.0
    u_tables.g_bank[5].u_bank.u_sram.u_macro  48.0 67.0   2.0 14.0   3.0 7.0
    after
    u_tables.g_bank[2].u_bank.u_sram.u_macro   2.0  3.0   3.0  7.0   2.0 3.0
    u_tables.g_bank[5].u_bank.u_sram.u_macro   1.0  3.0   2.0 14.0   3.0 8.0

Every macro's input drivers are now within 5 um of their pins. The read
data loads (median 2 to 12 um) and the bypass registers (median 2 to 6 um)
are where they were. Hold buffers at SRAM inputs fell from 33 to 3.

Slew
----

Sign-off's electrical check failed on ``fl1-base``: 23 pins over the 320 ps
limit at SS in every mode, the worst ``rebuffer1538/A`` at 399 ps. They are
on the buffer tree of ``scan_mode``, which the constraints hold low in the
layout flow (finding MT-5), and the slew repair keeps every load of a port
under case analysis on the port's own net. The tree stage, the global
route's repair and the ECO now free ``scan_mode`` while they repair slew
and load, and hold it again for setup.

To aim 10% under the limit (288 ps), ``fl1-trial`` and ``fl1-memory-test``
gave the stages' slew repair a 10% margin. On ``fl1-memory-test`` the
``scan_mode`` tree passed, but sign-off read 37 pins over at SS, the worst
``load_slew31442/A`` at 471 ps, and the routed database before the ECO
already had inputs of repair buffers at up to 583 ps::

    load_slew28872/A                      320.00  582.81 -262.81 (VIOLATED)

That buffer hangs on a ``BUFx2`` that drives a ``u_verify.p9_window`` bit
over about 200 um to the lanes. Two things leave such wires. The repair
enlarges cells at the far ends and does not look back at the net that feeds
them, and every repair buffer that joins a region is moved to the middle of
its loads (``flow/regions.tcl``), so one that a repair had put partway
along a long wire leaves that wire whole in front of it. All 233 buffers
that joined a region at the global route were moved.

``fl1-feeder`` tried both: 15% in hand on the feeding nets
(``-feeder_margin 15``, which counts only above the 10% of the nets
repaired), and from the tree stage on, repair buffers that only step inside
a region's edge. Its routed database before the ECO had 15 pins over
320 ps at SS, the worst ``load_slew29017/A`` at 378 ps, against 31 pins and
583 ps on ``fl1-memory-test``. But the buffers then crowded the region
edges, where the macro pins are, and the global route's overflow rose from
637 to 955 tracks (1,048 with the same step at the placement too). Neither
change is in the flow, and the slew aim is not met.

``fl1-trial`` also ended 17 ps short of setup in func at SS, on a lane's
write data path through an ``HB1xp67`` delay cell that took 224 ps. The ECO
session loads the design outside the flow's stage scripts and had never
barred the flow's cells, so its slew repair could choose them. It now bars
them, and its setup repair runs after the slew repair every time. The same
database then kept +21 ps.

The clock tree after its first legalization
-------------------------------------------

Release 1.1 lifts the lane and bank regions while the tree is built
(run fp3-bank-region-tree) and puts them back at the first legalization
after it. ``flow/tree_trace.tcl`` builds the tree on a copy of the placed
database and times the ``clk_core`` flops at the slow corner, without
derates, as built and after that legalization::

    tree cells pushed out    as built          legalized
    (release 1.1)            317.2 to 333.7    311.7 to 370.8 ps (59.1)
                             43 tree cells moved by more than 2 um, up to 67 um
    kept in their region     317.2 to 333.7    317.2 to 333.8 ps (16.5)

The legalization pushed out of a region every tree buffer whose loads span
two groups, up to 67 um, and that is where release 1.1's wider spread came
in: the VDD_CMP flops from 41 ps (run so10-release, no lifted regions) to
61 ps (run so12-release). Release 1.0's tree had 35 ps of skew at the tree
stage and release 1.1's 12 ps, so the widening happened after the tree, not
in it. ``flow/regions.tcl`` now lets a tree cell that stands inside a region
join that region's group where it stands. The clock report of the final
database (``make clock-report``)::

    clk_core,VDD_CMP flops,10524,431.4,446.9,474.1,42.7     slow
    clk_core,VDD_CMP flops,10524,230.9,241.2,253.4,22.5     fast
    clk_core,VDD flops,1308,385.0,388.9,392.4,7.4           slow

The VDD_CMP flops spread 42.7 ps at the slow corner again, against 61 ps in
release 1.1. Their mean now comes 58 ps after the VDD flops', where in
release 1.1 the two were within 15 ps. The cause is at the top of the
VDD_CMP branch: the tree builder put one of the two buffers behind the root
clock gate (``clkbuf_1_1_0__014597_``) at (152.0, 81.8), 72 um below the
gate, where ``fl1-base`` had it beside the gate. The gate is the RTL's
``ICGx1``, which no repair sizes, and on the extracted layout its 11.2 fF
net reads 176 ps of slew and the gate and that buffer take 151 ps at SS,
about 50 ps more than the tree's estimate gave them::

     2   11.2  175.6   89.9  102.2 ^ u_power.u_root_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
     1    1.0   18.8   60.9  163.1 ^ clkbuf_1_1_0__014597_/Y (BUFx8_ASAP7_75t_L)

MT-5: scan_mode held or free
----------------------------

``flow/scan_mode_compare.tcl`` timed the placed database of ``fl1-trial``
at the slow corner with ``scan_en`` low and ran the flow's setup repair on a
copy, once with ``scan_mode`` held low as the constraints hold it and once
free::

    scan_mode held, placed, before repair
    slow  setup worst  -0.125 ns  tns   -6.750 ns  245 failing
    scan_mode held, after setup repair
    slow  setup worst   0.056 ns  tns    0.000 ns  0 failing
    scan_mode free, placed, before repair
    slow  setup worst  -1.979 ns  tns -2113.290 ns  2110 failing
    scan_mode free, after setup repair
    slow  setup worst  -0.389 ns  tns -404.637 ns  1987 failing

=============================  ================  ================
After the setup repair         held              free
=============================  ================  ================
worst setup slack              +56 ps            -389 ps
failing endpoints              0                 1,987
of them from ``scan_mode``     0                 1,972
instances added                0                 152 fewer
resizings (threshold swaps)    49,201 (23,057)   102,155 (59,261)
area                           +0.7%             +1.3%
=============================  ================  ================

Free, the pin's 500 ps budget reaches the collars' read data muxes, their
compare trees and the function behind them, and no repair meets it. Held,
the routed layout of ``fl1-memory-test`` keeps +60 ps at the global route
and +46 ps after the ECO (below). Its repairs added these instances:

==========================  ======================================
Stage                       Instances added by repair
==========================  ======================================
tree stage, slew and load   484 buffers, 78 input port buffers,
                            1,544 buffers on wires over 100 um
tree stage, setup           208 fewer (rebuilt logic)
tree stage, hold            492 buffers
global route, slew          317 buffers
global route, hold          868 buffers, 512 at input ports
ECO                         35 slew buffers, 7 port buffers,
                            2 hold buffers
==========================  ======================================

Global route overflow
---------------------

The overflow is the one aim of this run that is missed: 637 tracks on the
global route of ``fl1-memory-test``, against 465 in release 1.1 and 881 on
``fl1-base``. The changes of ``fl1-trial`` took off 161 tracks (720 left)
and those of this run 83 more. ``flow/macro_overflow.py`` on the
global route's report, the same report that gives release 1.1's figures::

    release 1.1 rebuild   overflow in the report  465 tracks on 385 gcell edges
                          over macros             110 tracks
                          at pin edges            102 tracks, within 5.0 um of the pin side
    fl1-memory-test       overflow in the report  637 tracks on 537 gcell edges
                          over macros             65 tracks
                          at pin edges            91 tracks, within 5.0 um of the pin side

The macro pin edges are no worse than in release 1.1. Against the release
1.1 rebuild, tile by tile, the extra overflow lies in four places, all of it
horizontal on M2, M4 and M6: the band and the rows under it above the table
banks' channel (x 40 to 100 um, about 90 tracks more), the band at the west
end of the second write bus array (x 200 to 220 um, about 70), bank 1's and
bank 2's pin side (about 35) and the lane 1 and lane 3 channels (about 35).
The lane channels are 40 to 44% filled, against 22 to 24%, and the arbiter
channel 75%, against 70%. The output FIFO, which used rows from 115 um up,
now sits between 133 um and the band, and the status counters drifted from
a mean of x = 171 um to 141 um, with their clamps, the snapshot and the
status refresher after them. A trial that held the counters in a 40 um box
under the middle of the band left the placement's overflow at 748 tracks
against 754 and was dropped. A floorplan change that gives the rows between
the upper macros and the band more room is the next thing to try; none was
tried here.

Figures
-------

==================================  ==============  ==============  ================
Figure                              so12-release    fl1-base        fl1-memory-test
==================================  ==============  ==============  ================
synthesized cells                   60,617          72,104          72,104
placed instances (no fill or taps)  80,984          not counted     93,727
cell and macro area                 27,802 um2      not counted     30,026 um2
utilization (flow count)            52.6%           55.7%           55.4%
SLVT share (flow count)             11.7%           9.5%            9.4%
global route overflow               465 tracks      881 tracks      637 tracks
of it over macros                   110 tracks      not counted     65 tracks
router markers                      0               0               0
setup slack, flow's final (SS)      +34.0 ps        +23 ps          +46 ps
hold slack, flow's final            +11.6 ps        +10 ps          +9 ps
hold buffers after routing          not counted     2,084           1,360
of them at SRAM inputs              33              33              3
sign-off slack                      51 of 51        51 of 51        51 of 51
setup slack at sign-off, worst      +34.0 ps        +29.8 ps        +61.7 ps
hold slack at sign-off, worst       +11.6 ps        +10.9 ps        +10.8 ps
worst pin slew at SS (sign-off)     310 ps          399 ps          471 ps
pins over 320 ps at SS              0               23              37
VDD_CMP flops' spread, slow         61 ps           not counted     42.7 ps
clk_core port skew at SS            33.2 ps         not finished    not finished
==================================  ==============  ==============  ================

The release 1.1 column is run so12-release's sign-off and flow figures. The
worst slacks at sign-off on the new layouts are the least of sign-off's
endpoint slacks over its nine sessions (cmp_off at SS for setup and FF for
hold on this run), since the groups that were stopped kept the run from
writing its report. The
utilization and SLVT share are the route report's, which count the taps;
over the placed instances alone the SLVT share is 10.2%. Sign-off's clocks
group had not finished on either build when this record was written, so the
port skew and the clock slew at TT are not known.

Sign-off's timing groups on ``fl1-memory-test``::

    FAIL  electrical   13 of 19 items passed, 1086 s
            fail slew/func/SS: 37 pins over; worst load_slew31442/A 0.4712 ns (at most 0.32), load_slew31417/A 0.4708 ns (at most 0.32)
            fail slew/func/TT: 7 pins over; worst load_slew31423/A 0.3606 ns (at most 0.32), load_slew31414/A 0.3591 ns (at most 0.32)
    PASS  slack        51 of 51 items passed, 1087 s
            note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only

and on ``fl1-base``::

    FAIL  electrical   16 of 19 items passed, 2560 s
            fail slew/func/SS: 23 pins over; worst rebuffer1538/A 0.3988 ns (at most 0.32), rebuffer1493/A 0.3984 ns (at most 0.32)
    PASS  slack        51 of 51 items passed, 2562 s

SRAM paths
----------

``flow/sram_paths.py`` reads sign-off's endpoint slacks of each session.
Reads start at a macro's read data and end at the first register (the
collar's fail bit, the function's registers), and writes end at a macro
input. A dash means that no endpoint's worst path is of that kind in that
session. The SRAM views are typical only, so these are estimates.

=====  ======  ==================  ==================  ===================  ===================  =================  =================  ==================  ==================
Mode   Corner  Setup, read, banks  Setup, read, lanes  Setup, write, banks  Setup, write, lanes  Hold, read, banks  Hold, read, lanes  Hold, write, banks  Hold, write, lanes
=====  ======  ==================  ==================  ===================  ===================  =================  =================  ==================  ==================
func   SS      +219 (+194)         +186 (+158)         +131 (+41)           +80 (+61)            +222 (+198)        +174 (+198)        +120 (+115)         +107 (+90)
func   TT      +329 (+372)         +375 (+351)         +366 (+308)          +357 (+299)          -                  -                  +64 (+60)           +59 (+52)
func   FF      +443 (+470)         +478 (+458)         +488 (+458)          +487 (+439)          -                  -                  +30 (+29)           +26 (+23)
shift  SS      -                   -                   +9131 (+9041)        +9080 (+9061)        -                  -                  +120 (+115)         +107 (+90)
shift  TT      -                   -                   +9366 (+9308)        +9357 (+9299)        -                  -                  +64 (+60)           +59 (+52)
shift  FF      -                   -                   +9488 (+9458)        +9487 (+9439)        -                  -                  +30 (+29)           +26 (+23)
=====  ======  ==================  ==================  ===================  ===================  =================  =================  ==================  ==================

The figures are ps on ``fl1-memory-test``, with ``fl1-base`` in brackets.
In cmp_off the core is off and no SRAM path is timed. The collars' muxes
beside the pins gave the bank write paths 90 ps more at SS, and the read
paths, which end mostly at the collars' fail bits, 24 to 28 ps more.

Release 1.1's sign-off reports were not kept with run so12-release, so its
SRAM path slacks are not known, and ``fl1-base`` stands in as the before.

Scan
----

The bypass registers are ``DFFHQNx1`` after synthesis like the other core
flops, so ``flow/scan_swap.tcl`` swaps them, and the stitching, which sorts
by clock port through buffers and clock gates and by supply, puts them on
the VDD_CMP chains. The chains are 654 and 654 flops (VDD, ``clk_core``),
332 (ring) and 809 or 810 on chains 3 to 15, against 643, 644, 303 and 717
or 718 in release 1.1, so a pattern now shifts 810 cycles. The scan shift
check passed on the routed netlist::

    scan-shift: PASS: 6_final.v, 12164 flops on 16 chains of 332 to 810, 256 bits through each

What failed or went unchecked
-----------------------------

- Sign-off's electrical check fails on ``fl1-memory-test``: 37 pins over
  the 320 ps slew limit at SS (worst 471 ps) and 7 at TT, on the inputs of
  repair buffers at the end of long wires (above). The aim of 288 ps is far
  off. ``fl1-base`` failed it too, with 23 pins on the ``scan_mode`` tree.
- The global route overflow, 637 tracks against 465 (above).
- Sign-off's clocks group had not finished on either build after 45
  minutes and was stopped, so the port skew of ``clk_core`` (33.2 ps in
  release 1.1) and the clock slew at TT were not read on the new layout.
  The flow's own clock report gives the spreads above.
- The floorplan check that CI runs fails its utilization target, 54.3% of
  the core against 44 to 52%, since the collars add about 11,000 instances
  inside the frozen outline, as the plan's section on the memory test
  expects (about 55%). The target is left as it is.
- Only sign-off's slack, electrical, clocks and placement groups ran. DRC,
  LVS, drop, power, the equivalence and the bench on the final netlist did
  not, and no GDS or views were made.
- The committed views were not rebuilt, so sign-off's rebuilt check will
  fail until they are made from this layout and committed.
- The VDD_CMP flops' mean arrival, 58 ps after the VDD flops', is traced to
  the buffer behind the root gate but not mended.
- The tree stage's own report reads one collar's bypass registers (lane 0
  odd) up to 105 ps from the register mean on the placement's estimate,
  behind a bypass gate that the tree builder hung on a leaf. The routed
  clock report does not show it (VDD_CMP flops within 42.7 ps), and it was
  not followed further.
- ``fl1-trial`` ran at six threads, and its placement is the one of the MT-5
  comparison and the tree trace. ``fl1-memory-test``'s placement, at eight
  threads, has the same overflow (754 tracks) and worst slack (-279 ps).
