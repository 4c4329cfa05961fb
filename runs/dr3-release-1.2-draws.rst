dr3-release-1.2-draws: sign-off's DRC on further draws of the release 1.2 layout
================================================================================

``make drc-draws`` on the build of run so13-release (release 1.2, commit
``fc292bc``), each draw ``signoff run signoff/mcg.toml --only drc --seed N``
with its own ``--out`` under build/signoff, niced, at four jobs and two or
three draws at a time. The full sign-off's own draw (no seed) counts in the
union, as in run dr2-release-draws. The seed 7 draw was started by hand
beside the seed 6 one, from the same command, to finish sooner. The union
comes from ``make drc-draws-report``::

    draw                           seed     verdict  drc     markers    stock   windows    new
    build/signoff/mcg              default  PASS     pass          0   170277   113/561    113
    build/signoff/drc-seed2        2        PARTIAL  pass          0   175354   113/561     75
    build/signoff/drc-seed3        3        PARTIAL  pass          0   176689   113/561     48
    build/signoff/drc-seed4        4        PARTIAL  pass          0   175659   113/561     40
    build/signoff/drc-seed5        5        PARTIAL  pass          0   174109   113/561     27
    build/signoff/drc-seed6        6        PARTIAL  pass          0   177102   113/561     25
    build/signoff/drc-seed7        7        PARTIAL  pass          0   176981   113/561     14
    windows read by the 7 draws together: 342 of 561 (61.0%), a grid of 33 x 17 on the 330.0 x 165.0 um die
    placed cells other than fill, taps and decaps in those windows: 86730 of 95528 (90.8%)
    drc-draws: PASS: 7 draws without a marker, 61.0% of the die's windows read

Every draw passed with no marker in any window read. The markers in the
rules that stock blocks break too (about 175,000 a draw, against 170,000 on
release 1.1) are counted by sign-off and not judged.

The draws took 38 to 53 minutes each, longer than release 1.1's 25 to 35,
since two or three ran together beside CI and a release 1.1 rebuild. The
union grows as slowly as before: each draw adds fewer new windows, and the
sparse windows over the SRAMs stay mostly unread.

==============================  ==============  ==============
Figure                          so12-release    so13-release
==============================  ==============  ==============
draws on the release layout     7               7
windows read                    352 of 561      342 of 561
placed cells in them            91.1%           90.8%
markers judged                  0               0
==============================  ==============  ==============

Not read: 219 of the 561 windows, most of them over the SRAMs, where the
layout holds the macros' pins and our grid's straps and vias but no cells,
and 8,798 placed cells.
