fp1-trial-grid: static drop on the trial floorplan
===================================================

The design review (DR-13) asked for the static drop on the first
floorplan's grid before anything else is built on it, because paper
estimates put VDD_CMP near 90 mW on seven bumps. We ran it on the trial
floorplan of 300 x 150 um with ``make floorplan`` and ``make ir``.

The units that hold the SRAMs were not all written yet, so the netlist is a
development one: the RTL of the day with stand-ins of our own for the window
and the four verify lanes (two history macros each, under the instance names
the floorplan script looks for). It is not in the repository. The grid and
the drop depend on the macros, the rows and the bumps, not on the logic, so
the figures hold for the real netlist as long as the outline stays.

What was analysed
-----------------

Each net is fed over its bumps' 16 um pads on its M9 straps, from
``flow/bumps.csv``. The power is the estimated peak, not a simulation: 3 mW
in each 256x64 and 6 mW in each 64x256 SRAM, the rest of VDD_CMP's 90 mW
(24 mW) and VDD's 6 mW spread by area. The cells were not placed yet, so
the taps of each domain carry the logic's share, apart from the write bus
registers, whose arrays are fixed in the band. M8 and M9 get 0.4 ohm a
square, as M7 and as sign-off reads them.

The first grid followed the plan's outline and failed on VDD::

    VDD      worst drop  39.61 mV   5.66 % of 0.70 V
    VDD_CMP  worst drop  15.18 mV   2.17 % of 0.70 V
    VSS      worst drop  11.41 mV   1.63 % of 0.70 V

The worst VDD cells were at the band's east end, 123 um from the nearer VDD
bump. The band's current ran along a single 1.6 um M8 strap over it, about
25 ohm per 100 um, so the drop was lateral and the same at every row of the
band there. We changed one thing at a time and reran the analysis:

======================================================  =======  ========  =======
Grid                                                    VDD %    VDD_CMP %  VSS %
======================================================  =======  ========  =======
First: VDD bumps at x 75 and 175 um, VDD's M7 to M9     5.66     2.17      1.63
west of 200 um, M8 and M9 1.6 um every 2.7 um
VDD on the outer north sites (x 75 and 275 um)          4.09     2.06      1.63
and 2 um M8 straps over the band                        2.40     2.08      1.63
Same, with VDD back on x 75 and 175 um                  3.29     2.18      1.63
VDD's M8 and M9 over the whole north strip              1.46     2.34      1.63
and M7 every 2.7 um                                     1.22     2.10      1.52
M7, M8 and M9 every 3.0 um, M8 and M9 2 um (kept)       1.23     1.99      1.45
======================================================  =======  ========  =======

The kept grid: VDD's two bumps sit on the outer power sites of the north
row, so the band is fed from both ends. The north strip, from the VDD pads'
lower edge (y 117 um) to the top, carries VDD and VSS on M8, and VDD and VSS
on M9 except under the north row's VDD_CMP pad, whose straps run down into
the floor. VDD's M7 straps lie over the band only. Below the strip VDD_CMP
and VSS take turns on M7, M8 and M9 every 3 um, with 2 um straps on M8 and M9
and 0.544 um straps on M7, which leaves 82% of M7 to signals. Giving VDD the
strip's M8 cost VDD_CMP 0.26 points near the top of the table banks, which
the denser M7 won back.

Result
------

::

    VDD      worst drop   8.59 mV   1.23 % of 0.70 V
    VDD_CMP  worst drop  13.94 mV   1.99 % of 0.70 V
    VSS      worst drop  10.18 mV   1.45 % of 0.70 V

All three are under the 2.4% that the specification allows at the measured
peak. The worst VDD_CMP cells lie above the west table banks (x 50 to
100 um, y 100 to 125 um), the part of the floor furthest from a VDD_CMP
bump.

Not checked
-----------

The powers are estimates, and the SRAM figures rest on the specification,
not on their typical-only views. The logic's current enters at the taps, up
to 25 um apart, rather than at the cells. Sign-off's own drop analysis was
not run, and it feeds the nets over their block pins, which the grid script
now draws over the same pad footprints. Current density is not judged.
pdngen left 6 of the M6 to M7 VSS vias in the band out (PDN-0110); the band's
VSS is joined through the others.
