so7-final: the figures of record
================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
``6f36b0a``, on the 330 x 165 um outline. Against run so6-hold-ports the only
change is hold repair on the input port paths to 50 ps on the global routes,
which took the eight write-bus inputs from -19 ps to met. The layout stages
took about eight minutes on eight threads and the sign-off 38 minutes. The
README's figures come from this run, and runs/signoff.csv holds its record.

::

    PASS  slack        51 of 51 items passed
    PASS  clocks       24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  ir           2 of 3 items passed
          fail drop/VDD: 2.6351 % (at most 2.4), 18.4 mV at input436 (7.047, 154.17)
          pass drop/VDD_CMP: 1.144 % (at most 2.4)
          pass drop/VSS: 1.0064 % (at most 2.4)
    SIGNOFF FAIL mcg (not signed off): 27 passed; failed: ir

That clean checkout had no pending list yet, so the verdict read FAIL. The
same commit run in the project's folder, with the drop on VDD listed in
signoff/pending, ends in ``SIGNOFF OPEN`` with the same figures. The
project's own checks all passed: 305 of 305 crossings clamped, both
four-state runs, the scan shift through all 16 chains, and 23 cycles of
latency at one position a cycle.

==========================  ==============  ==============
Figure                      so6-hold-ports  this run
==========================  ==============  ==============
setup slack, worst          not reached     +47.2 ps
hold slack, worst           -19.3 ps        +1.4 ps
drop, VDD                   2.69%           2.64%
utilization                 51.9%           51.8%
placed cells                                76,995
power at the workload                       102.4 mW
==========================  ==============  ==============

The drop on VDD is the one open item. Its worst cell is again an input
buffer of the write bus at the band's west end, about 83 um from the VDD bump
at x 90 um. We have not yet tried a grid change for it. The SRAM views are
typical only, so power, drop and the SRAM paths are estimates, and the DRC
deck ran on 116 of the die's 578 windows.
