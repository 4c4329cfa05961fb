dr4-release-1.2.1-draws: sign-off's DRC on further draws of the release 1.2.1 layout
====================================================================================

``make drc-draws`` on the build of run so14-release-bars, the release 1.2.1
layout rebuilt from an empty folder at commit ``e020739``. Each draw is
``signoff run signoff/mcg.toml --only drc --seed N`` with its own ``--out``
under build/signoff, niced, at four jobs. Seeds 2 and 3 ran together beside
the view stage, 4 and 5 one after the other beside the release bars, and 6
and 7 together on an otherwise idle machine. The release bars' own draw (no
seed) counts in the union, which comes from ``make drc-draws-report``::

    draw                           seed     verdict  drc     markers    stock   windows    new
    build/signoff/release          default  PASS     pass          0   170290   113/561    113
    build/signoff/drc-seed2        2        PARTIAL  pass          0   175371   113/561     75
    build/signoff/drc-seed3        3        PARTIAL  pass          0   176694   113/561     48
    build/signoff/drc-seed4        4        PARTIAL  pass          0   175656   113/561     40
    build/signoff/drc-seed5        5        PARTIAL  pass          0   174109   113/561     27
    build/signoff/drc-seed6        6        PARTIAL  pass          0   177094   113/561     25
    build/signoff/drc-seed7        7        PARTIAL  pass          0   176996   113/561     14
    windows read by the 7 draws together: 342 of 561 (61.0%), a grid of 33 x 17 on the 330.0 x 165.0 um die
    placed cells other than fill, taps and decaps in those windows: 86738 of 95536 (90.8%)
    drc-draws: PASS: 7 draws without a marker, 61.0% of the die's windows read

Every draw passed with no marker in any window read. A seed draws the same
windows as on release 1.2 (run dr3-release-1.2-draws), so the union is the
same 342 windows, now over the layout with the ECO's slew pass. The markers
in the rules that stock blocks break too (170,000 to 177,000 a draw) are
counted by sign-off and not judged, and differ from release 1.2's by at
most 17 a draw. Each draw took 18 minutes, and 30 beside the release bars.

==========================  ==============  ==================
Figure                      so13-release    so14-release-bars
==========================  ==============  ==================
draws on the layout         7               7
windows read                342 of 561      342 of 561
placed cells in them        90.8%           90.8%
markers judged              0               0
==========================  ==============  ==================

Not read: 219 of the 561 windows, most of them over the SRAMs, and 8,798
placed cells. Further seeds add fewer new windows each, so we stopped at
seven as for release 1.2.
