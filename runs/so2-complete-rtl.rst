so2-complete-rtl: first sign-off of the complete RTL
===================================================

This run took the complete RTL (commit ``cfbe833``, with the 16-byte compare
window) from a clean checkout through the flow at 340 x 170 um and ran the
whole sign-off and the project's own checks on it. It decided two things:
the outline, and the faults that the next run had to fix.

Timing closed in every mode at every corner on the first pass, and so did
the function checks on the netlists::

    PASS  slack        51 of 51 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  routing      4 of 5 items passed
          fail rules/Metal_Spacing/M4: 4 ... g_bank[4] ... at 86.880 85.128 um
    ERROR power        power.workload is plusargs, or one of the bench's runs
    SIGNOFF FAIL mcg (not signed off): 24 passed; failed: routing, power, ir, record

The four routing markers sit where two table banks of a column abut: the
router ran M4 wires to the top pins of the lower bank within spacing of the
bank above. The banks now stand four rows apart. Power and drop did not run
because the configuration named the workload run without the seed that its
name now carries. The record check needs a first ``--record`` run.

The project's own checks failed on this layout. The clamp check found 35
inverters and repair buffers between the FIFO's flops and the record clamps
placed in the band's first row, so on VDD, and the scan shift found chain 3
cut at the same place. Both came from the repairs moving cells that feed the
clamps, and run rt3-clamps-kept fixed them.

=====================  ==========  ==========
Figure                 this run    limit
=====================  ==========  ==========
setup slack            +7.7 ps     0
hold slack             +3.8 ps     0
clock skew             64 ps
placed cells           78,066      100,000
utilization            49.1%       52%
=====================  ==========  ==========

At 49.1% the outline was too large, which run rt4-outline-330 settled.
