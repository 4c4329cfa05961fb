at3-so11-complete: stuck-at ATPG of the release 1.1 netlist
===========================================================

``nice make atpg ATPG_NETLIST=build/flow/results/asap7/mcg/base/6_final.v
ATPG_THREADS=4`` in the build of run so11-release, with the engine of run
at2-so10-complete (SAT in the engine, CaDiCaL). The machine was running the
views and two DRC draws at the same time, so the times are long.

::

    atpg: PASS: fault coverage 83.91%, test coverage 91.34%, 11008 patterns, 484774 collapsed faults, 706 s
    atpg-crosscheck: PASS: 40 detected faults, good and faulty, match the simulator at 11577 points each (0 known values left unknown by the cell models)

No fault was left untried. The classes and their causes are in the Stuck-at
ATPG document (Results). Against the release 1.0 netlist the figures moved
by less than half a point, as the layouts differ in their buffers and the
lookups' logic, not in their function.

==============================  ===================  ===================
Figure                          at2 (so10-release)   at3 (so11-release)
==============================  ===================  ===================
collapsed faults                484,908              484,774
fault coverage                  84.26%              83.91%
test coverage                   91.73%              91.34%
patterns                        10,979               11,008
behind the SRAMs                25,819 (5.3%)        27,603 (5.7%)
aborted                         11,014               10,986
not tried                       0                    0
ATPG time, four threads         406 s                706 s (shared machine)
==============================  ===================  ===================

What stays open: the 10,986 aborted faults, which count as undetected, and
the faults behind the SRAMs, which only a memory test or a bypass could
reach. The patterns are not compacted, and transition faults were not run.
