so11-release: electrical fails on one scan input
================================================

A clean checkout of commit ``26f9fd9`` built to the hand-off views by
``make gds views`` at eight layout threads, its small views committed as
``f1347d2``, then ``make signoff SIGNOFF_FLAGS=--record`` in the same
folder. Against run so10-release it brings the table bank region with the
clock tree built inside the regions (run fp3-bank-region-tree), the flow's
parasitics calibrated to sign-off's extraction (run ft2-parasitics), the
seven-column bump map (run ir2-bump-phase), a buffer at every input pin far
from its loads, and unrouted wires over 100 um cut at the clock tree stage.

::

    PASS  slack        51 of 51 items passed
    PASS  ir           3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 1 pins over; worst load_slew37231/A 0.34 ns (at most 0.32)
          fail slew/cmp_off/SS: 1 pins over; worst load_slew37231/A 0.34 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst load_slew37231/A 0.34 ns (at most 0.32)

We stopped the run once electrical had failed, so its clock, constraint and
exception checks did not finish. The drop read 1.24% on VDD, 1.43% on
VDD_CMP and 1.43% on VSS.

The one pin is the input of a buffer that ``scan_in[14]`` drives over
235 um of wire, from its pin on the north edge to its chain's first flop in
lane 3's channel. The clock tree stage had put a buffer beside that pin, but
it drives a lane register, so it joined the lane's region and was moved
there with the rest of the lane's new cells, and a later repair took it out.
The slew repair cannot mend it either, since it keeps a port's own net whole.
So the ECO stage now puts a BUFx6f beside each input pin whose routed net
runs over 100 um, ahead of its slew repair, in a group without a region so
that nothing moves it (``flow/eco.tcl``). A first try put them after the
slew repair, which had already taken the long net's wires away, and missed
this port. In the run that follows, six ports got one, ``scan_in[14]``
among them.

==================================  ==============  ==============
Figure                              so10-release    this run
==================================  ==============  ==============
verdict                             PASS            FAIL (electrical)
drop VDD / VDD_CMP / VSS            2.19 / 1.73 /   1.24 / 1.43 /
                                    1.14%           1.43%
global route overflow               2,397 tracks    465 tracks
router markers                      0               0
SLVT share (flow count)             11.2%           11.7%
==================================  ==============  ==============
