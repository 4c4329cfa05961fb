so5-outline-330: first sign-off on the frozen outline
=====================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
``ba68aae``, the first on the 330 x 165 um outline, with the table banks four
rows apart and the clamps kept through the repairs. The layout stages took
about ten minutes on eight threads and the sign-off 40 minutes.

::

    PASS  slack        51 of 51 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       24 of 24 items passed
    ERROR ir           2 of 3 items passed
          error drop/VDD: power.sources: ['M9', 302.596, 128.0] lies on no wire of VDD
    SIGNOFF FAIL mcg (not signed off): 27 passed; failed: ir

Every check but the drop passed, and so did all five of the project's own
checks (305 of 305 clamps, both four-state runs, scan shift through 16
chains, 23 cycles of latency). The drop did not run, because the feed points
in the configuration still lay under the bumps of the 340 x 170 um die. We
printed them again from this floorplan with flow/ir_sources.py.

==========================  ==========
Figure                      Value
==========================  ==========
setup slack, func SS        +5.9 ps
hold slack, func SS         +2.9 ps
clock skew                  60 ps
port skew                   29 ps
placed cells                77,404
utilization                 51.9%
SLVT share                  6.0%
power at the workload       102.5 mW
SRAMs of that               66.0 mW
router violations           0
==========================  ==========
