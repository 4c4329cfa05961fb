ir1-band-straps: VDD straps along the whole band
================================================

Run so7-final left the drop on VDD at 2.64% against 2.4%. Its worst cell is
a write-bus input buffer at the band's west end, about 83 um from the VDD
bump at x 90 um. In the north strip below the band, every other power strap
on M7 and M8 carries VDD, but only between the two VDD bumps (x 90 to
290 um). West and east of them the band's current runs on the two VDD M8
straps over the band alone.

We tried those strip straps over the whole width. In flow/pdn.tcl that is
two changes: the M7 strip straps take VDD wherever every fourth strap falls,
not only between the bumps, and the M8 strip straps run VDD from the core's
west edge to its east edge::

    -    } elseif {$index % 4 && $x > $vdd_west && $x < $vdd_east} {
    +    } elseif {$index % 4} {
    ...
    -        draw_strap VDD_CMP M8 $y 2.0 $x0 [expr {$vdd_west - 1.0}]
    -        draw_strap VDD M8 $y 2.0 $vdd_west $vdd_east
    -        draw_strap VDD_CMP M8 $y 2.0 [expr {$vdd_east + 1.0}] $x1
    +        draw_strap VDD M8 $y 2.0 $x0 $x1

Both grids were measured on the 330 x 165 um floorplan with the router's
analysis at the estimated peak (``make floorplan ir``, power spread by cell
area, so these are estimates that read lower than sign-off)::

    baseline   VDD  11.80 mV 1.69%   VDD_CMP 10.01 mV 1.43%   VSS 7.96 mV 1.14%
    straps     VDD   8.61 mV 1.23%   VDD_CMP 10.99 mV 1.57%   VSS 7.96 mV 1.14%

=============  ==========  ==========  ===================
Net            baseline    straps      sign-off, so7-final
=============  ==========  ==========  ===================
VDD            1.69%       1.23%       2.64%
VDD_CMP        1.43%       1.57%       1.14%
VSS            1.14%       1.14%       1.01%
=============  ==========  ==========  ===================

The straps take 27% off VDD's drop at the floorplan, and VDD_CMP gives up a
little where the strip west and east of the bumps now carries VDD. If
sign-off scales alike, VDD would read about 1.9% and VDD_CMP about 1.3%. The
change is not in the flow yet: it needs a whole run, routing and DRC
included, before it replaces the grid of record.
