at4-r12-placed: stuck-at ATPG with scan_mode high on a placed release 1.2 netlist
=================================================================================

``make atpg ATPG_NETLIST=build/dev/3_place.v ATPG_THREADS=4`` in a
development build of commit fdfedeb, the first with the memory test and the
bypass, and the engine of commit 19b0f0a. The netlist is the placed database
of ``make place`` at three threads, written out by the router. The flow of
that commit gives ``scan_mode`` no pin and stops in the floorplan, so we
added the port to the north group of ``flow/pins.tcl`` in the build's tree
only; nothing else was changed. The netlist has its scan chains and the
placement's repair, but no clock tree and no routing repair.

::

    atpg: PASS: fault coverage 89.97%, test coverage 97.72%, 7557 patterns, 563084 collapsed faults, 207 s
    atpg-crosscheck: PASS: 40 detected faults, good and faulty, match the simulator at 12821 points each (0 known values left unknown by the cell models)
    second pass        181 aborted faults tried again on their whole cones, 179 resolved

With ``scan_mode`` held at 1 the bypass sets the SRAMs' read data from the
chains, and the hash and bank cones that release 1.1 aborted now solve. The
first runs of the same netlist show what each engine change gave, all with
every fault tried:

==========================  ===============  ===============  ===============
Figure                      first engine,    held class kept  second pass,
                            scan_mode held   apart            packing,
                                                              compaction
==========================  ===============  ===============  ===============
test coverage               99.55%           97.70%           97.72%
test coverage, scan alone   98.59%           96.76%           96.78%
untestable, tied            3,869            19               19
untestable, redundant       6,834            1,045            1,151
blocked by a held input     (none)           9,639            9,639
behind the SRAMs            2,127            2,127            2,177
aborted                     181              181              2
patterns                    13,077           13,077           7,557
ATPG time, four threads     125 s            117 s            207 s
==========================  ===============  ===============  ===============

The first column counted faults that only ``scan_mode`` keeps from a test
as tied or redundant, which left them out of the test coverage. The engine
now solves those once more with the held input free, and they stay in the
denominator as undetected (Stuck-at ATPG, Fault classes). Of the 181 aborted
faults, the second pass found tests for 23, proved 106 redundant, showed 50
to need the SRAMs and left 2 on its 20,000 conflicts. The packing of tests took the
SAT patterns from 7,485 to 6,690 and the compaction all patterns from 12,282
to 7,557.

The memory test class rests on the bench's run ``registers``. We ran it in
Verilator at commit fdfedeb. It printed ``memory test: 24 runs as the model
gives them, 20 faults each flagged on its own macro``, the 14 stuck
read-data bits among them, but the run failed as a whole on the status of
its first run, which has no fault::

    BENCH ERROR cycle 17091: memory test run 0, fault 0 in macro 255: MBIST_STATUS 00120000 (tag 1, busy 0, done 1, refused 0, fails 0000), expected 00100000 (tag 1, busy 0, done 0, refused 0, fails 0000)

So the evidence for the class waits on that run passing. What was not run:
the routed netlist, which the release build will give, and transition
faults. The samples of the cross-check run again with
``scan_mode`` left unset in Icarus failed on 4 of 40.
