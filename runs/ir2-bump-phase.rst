ir2 to ir5: the bump array's phase over the outline
===================================================

Run so10-release signed off with 2.19% of static drop on VDD against the
2.4% limit, at ``input643`` (1.38, 155.25 um), one of the write bus's input
buffers on the band's west edge. That corner moves with the buffers'
placement, and 0.21% of margin is thin while the floorplan is still being
changed for release 1.1. We wanted at least 0.4% of margin on every
net, so VDD, VDD_CMP and VSS each at most 2.0% at the peak workload.

Cause
-----

The 50 um array was six columns centred on the 330 um die, at x 40 to
290 um, so no site stood within 40 um of either edge. The band's three VDD
sites were at x 90, 190 and 290 um, and the band's VDD current enters at
its west end, where the input buffers of all 528 bus bits sit, 89 um from
the nearest VDD bump. Run so10-release's own drop map shows it: 2.19% at
x 0 to 20 um, 1.34% at x 20 to 40 um and about 1.0% beside B21. The strip's
extra M8 straps on VDD west of the west pad (run so9-release's fix) took
0.3% off that corner but left VDD_CMP its worst cells where those straps
end (1.73% at x 81 um).

Plan
----

A 50 um array with 16 um pads fits seven columns on 330 um (300 + 16 um),
at x 15 to 315 um with every pad 7 um from the edges. With the
checkerboard's phase chosen so that the north row's west site is a power
site, the north row has four power sites, at x 15, 115, 215 and 315 um. We
made all four VDD: they stand at the bus's west entry, over its two register
arrays at a third and two thirds of the width, and at its east exit. VDD_CMP
gets the seven power sites of the two lower rows, and VSS ten sites. The
other phase would give VDD three sites at x 65, 165 and 265 um, 64 um from
the west buffers, and VSS eleven. With the west pad 14 um from the buffers,
the strip's VDD straps on M8 west of the west pad are left out again: they
would have been a 5 um stub joined to no other VDD strap.

Three rows fit (100 + 16 um on 165 um), and their phase was the second
choice. Centred they stand at y 32.5, 82.5 and 132.5 um, 24.5 um from the
north and south edges. We ran the centred rows first, then tried moving the
array north, since the band, the strip and the dense logic under it held
the worst cells of all three nets, while the cells within 40 um of the south
edge, mostly between history macros, read at most 0.94% (VDD_CMP) and 1.03%
(VSS).

The runs
--------

Each run below is ``make gds FLOW_THREADS=4`` in a copy of run
so10-release's build, then sign-off's drop check alone (``signoff run
signoff/mcg.toml --only ir`` with an output folder of its own), and where
named its routing and DRC checks. On the copy of so10-release's build, before
any change, the drop check read 2.188%, 1.733% and 1.1377% again, as in that
run.

**ir2-columns** (commit ``f008174``). Seven columns, centred rows::

    PASS  ir           3 of 3 items passed, 1047 s
          drop/VDD 1.2094 % (at most 2.4), 8.47 mV at input486 (1.323, 155.79)
          drop/VDD_CMP 1.6191 % (at most 2.4), 11.3 mV at clkbuf_4_4__f__013353_ (322.488, 124.47)
          drop/VSS 1.4697 % (at most 2.4), 10.3 mV at input919 (1.431, 154.98)
    PASS  routing      5 of 5 items passed, 597 s
    PASS  drc          3 of 3 items passed, 1110 s

Its placement is the same as run so9-release's (79,469 instances, and the
worst VDD cell ``input486`` at the same spot), so on one placement VDD went
from 2.49% to 1.21%. The drop along the band is now 0.6 to 1.1% away from
the west edge, and the 1.21% at the buffers builds up within their own
10 um, in the rails and the straps below M7. VSS rose from 1.14% to 1.47%
at the same corner, since its nearest bumps are now 67 and 73 um away
instead of 45. VDD_CMP's worst moved to a clock buffer at the strip's bottom
edge at the east end, next to B26.

**ir3-rows-trial.** The rows 12.5 um north (y 45, 95 and 145 um). Only the
floorplan was built. Its supply wiring and supply pins were put into run
ir2-columns' routed DEF in place of that run's, and sign-off's drop check
ran on the result with the sources printed from the new floorplan. This is
an estimate on ir2-columns' placement, not a layout: VDD 1.01%, VDD_CMP
1.35%, VSS 1.37%, the same three cells as ir2-columns at the worst. All
three nets went down. The south edge's worst rose to 1.01% (VDD_CMP) and
1.22% (VSS), still under the north's.

**ir4-rows-north** (commit ``24c1b8c``, on branch ``bumps-rows-north``). The rows as far north as the outer columns
are from the west and east edges, so the north pads keep 7 um from the north
edge (y 50, 100 and 150 um). VDD 1.23%, VDD_CMP 1.33%, VSS 1.44%. VDD_CMP
improved as in the trial, but VDD's worst cell moved to ``output1270`` at
(259.98, 153.63), on the band's lowest row. The strip's M8 straps take their
phase from the VDD pads' lower edge, and with that edge at y 142 um the strap
at y 154.3 um reached 0.3 um below the band. The grid script called a strap
the band's only when it lay wholly over the band, so this one stayed
VDD_CMP, and the band had one VDD strap on M8 instead of two. A strap now
belongs to the band when its center lies over it, which changes nothing for
the centred rows. We stopped this run's routing check once the fault was
found.

**ir5-band-strap** (commit ``22bea1c``).
The rows of ir4 with the band's two VDD straps on M8. The same grid on
ir2-columns' placement, spliced as in the trial, read VDD 0.96%, VDD_CMP
1.29% and VSS 1.35%. The layout itself::

    PASS  ir           3 of 3 items passed, 1077 s
          drop/VDD 1.2931 % (at most 2.4), 9.05 mV at input447 (1.404, 155.25)
          drop/VDD_CMP 1.2964 % (at most 2.4), 9.07 mV at clkbuf_leaf_5__013353_ (211.086, 153.09)
          drop/VSS 1.5829 % (at most 2.4), 11.1 mV at input919 (1.323, 154.98)
    PASS  drc          3 of 3 items passed, 779 s
    PASS  routing      5 of 5 items passed, 782 s

and our own grid check::

    VDD: 21432 of 21432 cell pins and 0 of 0 macro pins reach a bump; 9156 shapes in 1 piece(s), 1 fed by bumps B20 B22 B24 B26
    VDD_CMP: 219227 of 219227 cell pins and 14 of 14 macro pins reach a bump; 99829 shapes in 1 piece(s), 1 fed by bumps B00 B02 B04 B06 B11 B13 B15
    VSS: 240659 of 240659 cell pins and 14 of 14 macro pins reach a bump; 109797 shapes in 1 piece(s), 1 fed by bumps B01 B03 B05 B10 B12 B14 B16 B21 B23 B25

Away from the west edge the band reads 0.05 to 1.00% on VDD, lower than in
ir2-columns all along. The west corner reads 1.29% on VDD and 1.58% on VSS,
higher than the spliced estimate, because this placement packs the input
buffers and some hold buffers differently within the first 10 um. That
corner swings by about 0.3% between placements with the same grid, and it
stays the worst place of VDD and VSS. VDD_CMP's worst is a clock leaf
buffer just below the band at x 211 um, under B24's VDD straps on M9. Every
net keeps at least 0.82% under the limit there, against 0.21% in
so10-release. We
did not widen the band's straps: the drop left at the corner lies under the
buffers, below M7, where wider upper straps would not reach it.

===========================  =============  =============  ===========  ===========  ==============
Figure                       so10-release   ir2-columns    ir3 (trial)  ir4          ir5-band-strap
===========================  =============  =============  ===========  ===========  ==============
columns, x um                6, 40 to 290   7, 15 to 315   7            7            7
rows, y um                   32.5 to 132.5  32.5 to 132.5  45 to 145    50 to 150    50 to 150
VDD / VDD_CMP / VSS sites    3 / 6 / 9      4 / 7 / 10     4 / 7 / 10   4 / 7 / 10   4 / 7 / 10
drop VDD                     2.19%          1.21%          1.01%        1.23%        1.29%
drop VDD_CMP                 1.73%          1.62%          1.35%        1.33%        1.30%
drop VSS                     1.14%          1.47%          1.37%        1.44%        1.58%
router markers (sign-off)    0              0              not run      not run      0
sign-off DRC                 pass           pass           not run      not run      pass
placed instances             78,731         79,469         same as ir2  79,843       78,864
global route overflow        2,397          2,211          same as ir2  2,783        2,853
setup / hold, flow's timing  +33 / +5 ps    +21 / +6 ps    same as ir2  +22 / +7 ps  +20 / +5 ps
===========================  =============  =============  ===========  ===========  ==============

The drop figures of ir3 and of the spliced ir5 grid rest on ir2-columns'
placement, and the others each on their own layout. Where the placements
differ, as between ir4 and ir5, the worst cells move too, so a tenth of a
percent between two layouts says little. The trend over the same placement
(ir2, ir3 and the spliced ir5 grid) is the firmer evidence for moving the
rows north.

Which plan the release takes
----------------------------

Release 1.1 keeps ir2-columns' plan, the seven centred columns with the rows
at y 32.5, 82.5 and 132.5 um (commit ``f008174``). Its whole run was started
while ir4 and ir5 were still being routed, and on the release layout it
already meets the aim on every net: run so12-release read VDD 1.24%,
VDD_CMP 1.43% and VSS 1.43%, so the least margin is 0.97%. The
rows moved north (commits ``24c1b8c`` and ``22bea1c``, kept on branch
``bumps-rows-north``) took VDD_CMP to 1.30% on their own layout but VSS up
to 1.58%, so its least margin, 0.82%, is no better. We left them out rather
than run the whole layout a second time.

What failed or went unchecked
-----------------------------

Only sign-off's drop, routing and DRC checks ran on these layouts, not a
whole sign-off. Timing is the flow's own report of record, and sign-off's
slack, clock, electrical, LVS and rebuilt-view checks were not run. The
rebuilt-view check will fail until ``make views`` writes views/mcg.lef and
views/mcg_bumps.csv for the new bumps. DRC ran on the 113 windows of 561
that the deck checks by default. The global route overflows by 2,853 tracks
in ir5-band-strap against 2,397 in so10-release, and we have not looked into
where, since the detailed route is clean and the open overflow item stands.
The spliced runs keep the routed signal wires of ir2-columns under the new
upper straps, which a real layout would have routed around, and the short
script that spliced the DEFs is not in the repository. Neither they
nor the drop check judge current density. The SRAM views are typical only,
so every drop and current here is an estimate.
