dr2-release-draws: sign-off's DRC on further draws of the release 1.1 layout
============================================================================

``make drc-draws`` on the build of run so12-release (release 1.1, commit
``dc77e82``), each draw ``signoff run signoff/mcg.toml --only drc --seed N``
with its own ``--out`` under build/signoff, niced on three cores, two at a
time beside the release run. The release run's own draw (no seed) counts in
the union. The mutant draws of run dr1-sampled-draws ran on the same RTL and
bench as release 1.1 (the bench changes they brought are in it), so they
were not run again.

::

    draw                           seed     verdict  drc     markers    stock   windows    new
    build/signoff/mcg              default  PASS     pass          0   169814   113/561    113
    build/signoff/drc-seed2        2        PARTIAL  pass          0   172080   113/561     75
    build/signoff/drc-seed3        3        PARTIAL  pass          0   170776   113/561     45
    build/signoff/drc-seed4        4        PARTIAL  pass          0   170291   113/561     45
    build/signoff/drc-seed5        5        PARTIAL  pass          0   169872   113/561     30
    build/signoff/drc-seed6        6        PARTIAL  pass          0   171004   113/561     26
    build/signoff/drc-seed7        7        PARTIAL  pass          0   171977   113/561     18
    windows read by the 7 draws together: 352 of 561 (62.7%), a grid of 33 x 17 on the 330.0 x 165.0 um die
    placed cells other than fill, taps and decaps in those windows: 73810 of 80998 (91.1%)
    drc-draws: PASS: 7 draws without a marker, 62.7% of the die's windows read

Every draw passed, with no marker in any window read. The deck's markers in
the rules that stock blocks break too (about 170,000 a draw) are counted by
sign-off and not judged.

Why it stops there
------------------

Each draw reads 113 windows of 10 by 9.7 um, a fifth of the die, and favours
dense ones (run dr1-sampled-draws). The windows over the 14 SRAMs, which
hold few cells, come up about once in 30 draws, so each further draw adds
fewer new windows: 113, 75, 45, 45, 30, 26 and 18. Reading every
window would take some 170 draws, about 70 hours at the 25 to 35 minutes a
draw took here. We stopped at seven draws, which read 62.7%
of the windows and 91.1% of the placed cells other than fill, taps and
decaps, so the windows left unread are the sparse ones. Among them are most
of the windows over the SRAMs, where the layout has the macros' pins and our
grid's straps and vias but no cells.

==============================  ==============  ==============
Figure                          so10-release    so12-release
==============================  ==============  ==============
draws on the release layout     1               7
windows read                    113 of 561      352 of 561
placed cells in them            not counted     91.1%
markers judged                  0               0
==============================  ==============  ==============
