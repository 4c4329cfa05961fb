rt2-scan-en-repair: setup repair with scan_en held low
======================================================

The first build from a clean checkout (commit ``ad0dd04``, with the window,
FIFO, counter and configuration units still in their first form, about
52,000 cells) routed with seven endpoints failing setup at the slow corner.
The stage reports and the global route's repair log showed why the repairs
had not closed them.

Cause
-----

``constraints/mcg.sdc`` leaves ``scan_en`` free in the flow, so that the
shift paths get hold repair. Setup is then timed from the pin to all 11,000
scan enable pins within one clk_core cycle with a 500 ps budget, through a
tree of about 450 ps. No tree can meet that, and sign-off never asks it:
its functional modes hold ``scan_en`` at 0 and its shift mode times it at
10 ns. The stock global route repair spent itself there: it found 321
failing endpoints, the worst at -112.9 ps on a scan enable pin of the ring
node, resized 4,401 cells, and ended at -118.4 ps with 255 still failing,
and the seven real endpoints (a table bank's bucket registers, fed from a
table lookup's registers 65 ps later on the tree) were left at -34 ps.

Fix
---

Setup is now repaired with ``scan_en`` held at 0, after the tree and on the
global routes, and hold with it free. The global route's repair moved from
the stage script into ``flow/route_repair.tcl`` for that, with
``SKIP_INCREMENTAL_REPAIR`` set. The stage reports also time with
``scan_en`` at 0, as sign-off's functional mode does.

On the same placement, routed and extracted, slow corner:

=========================  ==============  ==============
Figure                     Stock repair    scan_en held
=========================  ==============  ==============
Setup worst (ns)           -0.034          -0.019
Setup TNS (ns), failing    -0.099, 7       -0.026, 2
Hold worst, fast (ns)      0.006           0.006
Overflow (tracks)          291             217
Hold buffers               1,746           1,444
SLVT cells                 11.5%           5.9%
Cells, taps included       52,602          51,864
=========================  ==============  ==============

Sign-off read the stock version at -0.011 ns (three endpoints, the same bank),
so its extraction is kinder than the flow's on these paths.

What failed
-----------

The router's own repair on extracted wires, run on the routed database with
a 5 ps setup margin, undid all three of its rounds, each of which lost more
total slack than it won (-61 and -71 ps against -18 ps before), so it is
not part of the flow.
