at3-so12-complete: stuck-at ATPG of the release 1.1 netlist
===========================================================

``nice make atpg ATPG_NETLIST=build/flow/results/asap7/mcg/base/6_final.v
ATPG_THREADS=4`` in the build of run so12-release (layout built at commit
44f4c4e), with the engine of run at2-so10-complete (SAT in the engine,
CaDiCaL). The views were being built on the same machine at the time.

::

    atpg: PASS: fault coverage 83.91%, test coverage 91.33%, 11011 patterns, 484774 collapsed faults, 325 s
    atpg-crosscheck: PASS: 40 detected faults, good and faulty, match the simulator at 11577 points each (0 known values left unknown by the cell models)

No fault was left untried. The classes and their causes are in the Stuck-at
ATPG document (Results). We had run the same on run so11-release's netlist,
whose layout failed sign-off, while two DRC draws shared the machine: 83.91%
and 91.34% in 706 s. The ECO that followed added six buffers at input pins,
which moved one detected fault and two aborted ones.

==============================  ===================  ===================
Figure                          at2 (so10-release)   at3 (so12-release)
==============================  ===================  ===================
collapsed faults                484,908              484,774
fault coverage                  84.26%               83.91%
test coverage                   91.73%               91.33%
patterns                        10,979               11,011
behind the SRAMs                25,819 (5.3%)        27,602 (5.7%)
aborted                         11,014               10,988
not tried                       0                    0
ATPG time, four threads         406 s                325 s
==============================  ===================  ===================

Against the release 1.0 netlist the figures moved by less than half a
point, as the layouts differ in their buffers and the lookups' logic, not in
their function. What stays open: the 10,988 aborted faults, which count as
undetected, and the faults behind the SRAMs, which only a memory test or a
bypass could reach. The patterns are not compacted, and transition faults
were not run.
