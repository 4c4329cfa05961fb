at2-so10-complete: ATPG of the so10-release netlist to the last fault
=====================================================================

The ATPG figures of release 1.0 came from the netlist of run so7-final in a
300-second run that left 28,744 faults untried. For release 1.1 every fault
must be tried, so we ran ``make atpg`` on the routed netlist of run
so10-release (commit 26d0013) with the time limit out of the way, first with
the engine as it was and then with the SAT step moved into the engine.

Cause and fix
-------------

With the engine as it was (commit b0f1917, ``ATPG_TIME=7200``, four workers)
the run did finish, in 1,281 s, of which the SAT step took 1,188 s. The
workers' profiles show where it went. Building each cone in C++, copying its
clauses through ctypes and splitting them into lists in Python took 1,702 s
over the four workers, and loading those lists into the solver through
python-sat another 1,176 s, against 538 s of solving. The busiest worker
spent 882 of its 1,070 s handing clauses over. The workers were also
unbalanced, since each took a fixed quarter of the faults (the last one
finished after 430 s).

The engine now solves each cone itself with the CaDiCaL library (Debian's
``libcadical-dev``), a fresh solver for every call so that each answer
depends on the cone alone. The faults go to SAT in batches of 256 that the
threads share one fault at a time, and the tests of a batch are simulated in
blocks of 64 before the next batch is chosen, so the result does not depend
on the thread count. Every test must now detect its own fault on its own bit
of the block. The old check passed a fault that any of the block's 64
patterns found, and a planted bug that inverts every value read from the
solver's test went through the self-test that way. A fault
left untried at the time limit now fails the run, and ``ATPG_TIME`` went from
300 to 3,600 s as a bound.

At commit 1c579b0 the engine also gave each cone that had been cut to its
16 nearest observation points a second try, on only the points that a known
change can reach past the SRAMs' unknown data. On this netlist that
resolved 37 of 10,773 faults (one detected, 36 proven to need the SRAMs)
and took 550 s of a 905-s SAT step, most of the rest running out of
conflicts instead. Commit a47a5f2 takes it out again, and its figures are
the ones below.

Report
------

``build/atpg/run/report.txt`` at commit a47a5f2::

    faults             484908 collapsed, 667868 on pins
    fault coverage     84.26% (408592 of 484908)
    test coverage      91.73% (untestable 39483 left out)
    patterns           10979 (4018 random, 6961 from SAT)
    behind the SRAMs   25819 (5.32% of all faults)
    run time           406.2 s
    SAT step           328.7 s, 51936 faults tried, 43438 calls (165.7 s building, 814.1 s solving over all threads)

    atpg: PASS: fault coverage 84.26%, test coverage 91.73%, 10979 patterns, 484908 collapsed faults, 406 s
    atpg-crosscheck: PASS: 40 detected faults, good and faulty, match the simulator at 11577 points each (0 known values left unknown by the cell models)

No fault was left untried, no test missed its own fault, and no pattern
detected a fault that SAT had proven untestable.

=====================================  ================  ================
Figure                                 before (b0f1917)  after (a47a5f2)
=====================================  ================  ================
SAT step, wall                         1,188 s           329 s
building and handing over clauses      2,878 s           166 s
(summed over workers or threads)
solving (with loading, after)          538 s             814 s
whole ATPG, wall                       1,281 s           406 s
``make atpg``, wall                    22 min 49 s       7 min 47 s
faults not tried                       0                 0
fault coverage                         84.26%            84.26%
test coverage                          91.73%            91.73%
detected                               408,592           408,592
untestable, redundant                  1,165             1,151
undetected, needs the SRAMs            25,833            25,819
aborted                                10,986            11,014
patterns                               10,117            10,979
SAT calls                              44,626            43,438
=====================================  ================  ================

The SAT step is 3.6 times faster and the whole ATPG 3.2 times. The same
number of faults is detected, though not quite the same ones, since the two
solvers differ in what they find within 1,000 conflicts and the engines drop
faults in a different order. Comparing the two ``faults.txt``, 11 pin faults
moved between detected and aborted, in both directions, and 48 from
redundant or needing the SRAMs to aborted and 6 the other way. The batches
also leave more patterns than the old per-worker blocks did. Of the 11,014
aborted faults 10,773 had a cone cut to 16 observation points and 241 ran
out of 1,000 conflicts.

The engine of a47a5f2 ran the ATPG three times on this netlist, twice at
four threads and once at three, and the three ``faults.txt`` were the same
to the byte (every pin fault with its class and pattern). At three threads
the ATPG took 485 s.

Unchecked
---------

* The machine was shared with other jobs (load average 21 to 30 on 15
  cores), so the times can move by some tens of percent from run to run.
* The solver now takes most of the SAT step, 19 ms a call on average. Its
  options were not tuned. On a sample of 638 of this run's cones, turning
  off its lucky phases saved 14%, which we did not take.
* The known-answer netlist is too small for a cone to be cut, so the path
  that cuts a cone is checked only by each test's own confirmation in the
  full run.
* The cross-check with wrong expected values (``--corrupt``) was run on the
  known-answer netlist in ``make atpg-test``, not on this run's samples.
