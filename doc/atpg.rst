Stuck-at ATPG
=============

The block is tested by full scan. Every register is an ``SDFH`` flop on one
of the 16 chains, so a test loads all 10,920 flops through ``scan_in``, runs
one capture cycle with ``scan_en`` low, and shifts the captured values out.
We wrote a small ATPG of our own in ``test/atpg`` to find out which stuck-at
faults such a test can find. It reads the routed netlist and the kit's
Liberty, builds a model of the capture cycle, simulates 64 patterns at a time
in C++, and gives every fault that random patterns miss to a SAT solver,
which the same C++ engine calls.

Test model
----------

The capture cycle is modelled as combinational logic between controls and
observation points:

======================= ==========================================================
Part of the design      In the model
======================= ==========================================================
flop state              control, loaded by the chains
input ports             controls, except the two clocks and ``scan_en``
``scan_en``             0 in the capture cycle, 1 in a shift cycle
``clk_core``,           one pulse each in the capture cycle; either stuck value on
``clk_ring``            a clock net stops the pulse
clock gates (``ICGx1``) pass the pulse when ``ENA`` or ``SE`` is high. ``SE`` is on
                        ``scan_en``, so every gate is open in shift and follows its
                        enable in capture, where a closed gate makes its flops hold
flop capture            observed: ``SE ? SI : D`` on a pulse, else the old state
output ports            observed in capture; only ``scan_out`` in shift
SRAM read data          unknown (X) in every pattern
SRAM inputs             not observed, since the design has no bypass around them
clamps, isolation       ordinary gates. VDD_CMP stays on, so ``u_power``'s
                        isolation and reset registers are scan flops like the
                        others and ``cmp_iso_en`` is a free input
======================= ==========================================================

Faults sit on every signal pin of every standard cell, stuck at 0 and at 1.
SRAM pins carry none. A pin on a net with several loads has a branch of its
own, so a fault on one input pin leaves the net's other loads alone. Faults
are collapsed when an input value fixes a cell's output (an ``AND2`` input
stuck at 0 is its output stuck at 0) and on single-load nets, where the
driver's output pin and the load's input pin are one site.

A fault is detected when good and faulty values at an observation point are
both known and differ. An unknown value from an SRAM never counts.

Steps
-----

1. Faults that need no patterns: a site that is constant whatever the
   inputs (tied), a site that reaches no observation point even with the SRAM
   inputs observed (unobservable), and a fault that its own cell hides for
   every value of its inputs (redundant in its cell). The last mostly comes
   from synthesis driving two pins of an ``AO32x1`` or ``OA332x1`` with one
   net, where one of the pair stuck at the non-controlling value changes
   nothing. 17,569 cells of the so7-final netlist have such a pair.
2. The chain test. A shift cycle from random states, simulated like a
   capture, finds every fault on the shift path (``SI``, ``QN``, ``SE`` stuck
   at 0, clock tree and clock gate pins). The scan-shift check applies this
   test to the routed design, see Checks beyond sign-off, Scan shift.
3. Random capture patterns, 64 a block, until four blocks in a row each find
   fewer than 16 faults.
4. Random patterns once more with the SRAMs open to view (read data random,
   inputs observed). These patterns can't be applied, but a fault they find
   is not redundant.
5. SAT on each fault left, on its fanout cone and the logic behind every
   observation point that it reaches. Every net has two literals, known 1 and
   known 0, so the SRAMs' unknown data blocks a test exactly as it does in
   the simulator. A test that SAT finds is filled with random bits and
   simulated with the other tests of its block of 64, which drops further
   faults and must detect the fault it was made for on its own bit. A fault
   with no test is solved again with the SRAMs open to view: without a test
   there it is redundant, with one it is undetected because of the SRAMs.

Before step 5 a fault is also dropped when the SRAMs' unknown data stops it
on every path. For each cell input we work out whether a change there can
reach the output as a known change while the cell's inputs from always-unknown
nets stay unknown, and the fault is blocked when no chain of such inputs leads
from its site to an observation point.

The engine builds each fault's clauses and hands them straight to the CaDiCaL
library, a fresh solver for every call, with a budget of 1,000 conflicts. A
call that runs out ends as aborted. A cone is first tried with its four
nearest observation points within 1,500 cells of logic, which finds most
tests, and then with up to 16 points within 20,000 cells. When even that
cone had to be cut and has no solution, nothing is proven, and the fault is
aborted as well.

The faults go to SAT in batches of 256, in their order in the model. The
threads (``ATPG_THREADS``) take the faults of a batch one at a time, and the
tests of the batch are then simulated in blocks of 64 before the next batch
is chosen. Which faults a batch holds depends only on the batches before it,
so a run gives the same classes and patterns at any thread count. A fault
that a pattern detects after SAT found it redundant, unobservable or blocked,
and a test that misses its own fault, fail the run. So does a fault that the
time limit leaves untried.

Fault classes
-------------

==================================  ==============================================
Class                               Meaning
==================================  ==============================================
detected by random patterns         step 3
detected by SAT patterns            step 5, by the fault's own test or another's
detected by the chain test          step 2
untestable, tied                    step 1
untestable, unobservable            step 1
untestable, redundant in its cell   step 1
untestable, redundant               step 5, no test even with the SRAMs open
undetected, needs the SRAMs         a test exists only with the SRAMs open
aborted, conflict limit             SAT ran out of its 1,000 conflicts
aborted, cone cut                   no test in the cone cut to 16 points
not tried                           the time limit came first (fails the run)
==================================  ==============================================

Fault coverage is detected over all collapsed faults. Test coverage leaves
out the untestable classes, which no test of any kind can find. The faults
that need the SRAMs and the aborted ones stay in both, since a memory test,
a bypass or a longer search could reach them.

Results
-------

The figures come from ``make atpg`` on the routed netlist of run
so12-release (release 1.1, layout built at commit 44f4c4e), with four
threads (run at3-so12-complete). Every fault was tried. Run
at2-so10-complete gave the figures of release 1.0's netlist, within half a
point of these.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
pin faults                      676,968
collapsed faults                484,774
fault coverage                  83.91% (406,760 detected)
test coverage                   91.33% (39,424 untestable left out)
patterns                        11,011 (4,023 random, 6,988 from SAT)
not tried                       0
run time                        325 s in the ATPG (254 s of it SAT), on a machine
                                shared with the views
==============================  ==================================================

==================================  =========  =======
Class                               Collapsed  Pins
==================================  =========  =======
detected by random patterns           298,256  436,022
detected by SAT patterns               39,905   50,754
detected by the chain test             68,599   99,783
untestable, redundant in its cell      38,103   38,103
untestable, redundant                   1,220    1,296
untestable, unobservable                   82       82
untestable, tied                           19       38
undetected, needs the SRAMs            27,602   35,379
aborted, cone cut                      10,762   15,162
aborted, conflict limit                   226      349
==================================  =========  =======

The faults not detected, grouped by the observation point that they would
be seen at:

================================  ========================  =========  ===================================
Where                             Class                     Collapsed  Cause
================================  ========================  =========  ===================================
``u_core.u_tables.g_bank[*]``,    redundant in its cell        38,103  one net on two pins of an
``g_table[*]``, ``u_verify``,                                          ``AO32x1``, ``OA332x1`` or
``u_window``, ``u_fifo`` and                                           ``AO332x1``
others
``u_core.u_verify.g_lane[*]``     needs SRAM read data         12,972  aligners and compare of each lane
``u_core.u_tables.g_table[*]``    needs SRAM read data          7,137  tag compare of each lookup reads
                                                                       the table banks
``u_core.u_tables.g_table[*]``    aborted, cone cut             7,112  hash logic into ``p3_base`` of
                                                                       each lookup, cut cones
``u_core.u_verify.g_lane[*]``,    seen only at SRAM inputs      4,711  write data and addresses of the
``u_core.u_tables.g_bank[*]``                                          SRAMs
``u_core.u_tables.g_bank[*]``     aborted, cone cut             3,649  logic into the bucket registers,
                                                                       cut cones
``u_core.u_tables.g_bank[*]``     needs SRAM read data          2,782  bank read data into the buckets
``u_core.u_tables.g_bank[*]``,    redundant                     1,220  logic redundancy that SAT proved
``u_snapshot`` and others
``u_core.u_tables.g_bank[*]``,    aborted, conflict limit         226  1,000 conflicts ran out
``u_core.u_verify.g_lane[*]``,
and others
================================  ========================  =========  ===================================

The largest untestable group is not a test problem. Synthesis maps many
two-term AND-OR functions onto three-input cells with one net on two pins,
and one stuck-at fault of each such pair can never show.

The faults behind the SRAMs are a known limit of the design's test. With
the read data unknown and the inputs unobserved in the capture cycle,
27,602 collapsed faults (5.7% of all faults, 6.2% of the testable ones) can't
be reached by scan. The block has no memory test and no bypass of the
macros in test mode. Either would reach them, since every one of these
faults has a test once the SRAMs are open to view.

The 10,988 aborted faults count as undetected. Had every one of them a
test, the fault coverage would be 86.2% and the test coverage 93.8%. Most of
them sit in each lookup's hash logic, whose cones are larger than 20,000
cells with more than 16 observation points. A second try of the cut cones
on only the points that a known change can reach resolved 37 of 10,773 on
release 1.0's netlist and took 550 s, so the engine does not make it (run
at2-so10-complete).

Running it
----------

``make atpg`` runs everything on ``build/flow/results/asap7/mcg/base/6_final.v``,
and ``make atpg ATPG_NETLIST=FILE`` on another netlist. The engine links
the CaDiCaL library (Debian's ``libcadical-dev``). The run ends with one
PASS or FAIL line from the ATPG and one from the cross-check. ``ATPG_THREADS``
sets the threads (4 by default) and ``ATPG_TIME`` the time limit of the
ATPG in seconds (3,600). The limit is a bound, not a setting. On the
so10-release netlist the ATPG took 406 s at four threads and the whole
target 7 minutes 47 seconds, and on the so12-release netlist 325 s, on a
machine shared with other jobs. A run that
reaches the limit fails with the count of faults not tried. Building the
model and the cross-check add about a minute outside the limit. The report
is ``build/atpg/run/report.txt``, with every pin fault and its class in
``faults.txt`` beside it and the SAT step's progress in ``sat.log``.

``make atpg-test`` runs the ATPG on ``tests/cases/atpg/tiny.v``, a netlist of
17 cells with two scan flops, a clock gate, a tie cell, a cell with one net
on two pins, a consensus term and an input held unknown. Its 106 pin faults
each have a class worked out by hand in ``tiny.expected``. The test runs
three times, once as usual, once with every fault left to SAT, and once so
with four threads on batches of 8. The target then builds the engine with
each of two planted bugs, which must fail the test. One takes an ``AND``'s
known-0 output as the AND of its inputs' known-0s in the simulation
(``tests/faults/atpg_and_unknown.patch``). The other reads every control's
value in the solver's test inverted (``tests/faults/atpg_sat_model.patch``).
Last, the cross-check gets wrong expected values, which must fail too. All
three failed as they should: the planted bugs put 261 and 84 of 318 answers
in the wrong class.

Cross-check
-----------

The ATPG writes out a sample of detected pin faults, half from random
patterns and half from SAT, each with its pattern and the good and faulty
values that the engine expects at every observation point. The cross-check
copies the netlist, routes each sampled pin through an assignment that can hold it
at its stuck value, and runs every pattern twice in Icarus, without and with
the fault. Icarus uses the kit's Verilog models for the gates, so it shares
nothing with our Liberty reader, and flop models of our own whose state the
testbench sets directly. Every value that the engine calls known must come
out the same, and where the engine sees the fault the value must be known.

In the run above, all 40 sampled faults (20 from random patterns and 20
from SAT) matched Icarus at all 11,577 observation points, good and
faulty, and the kit's models left no value unknown that the engine calls
known.

What is not covered
-------------------

* Only stuck-at faults. Transition faults, and the launch-on-shift or
  launch-on-capture patterns they need, are not modelled.
* The SRAMs themselves, and the logic that only they could control or
  observe, need a memory test, which the design does not have.
* Both clocks pulse in the one capture cycle. The two domains meet only at
  synchronizers, so this gives no stuck-at test that a tester can't apply, but
  no tester timing was worked out.
* The chain test is modelled as one shift cycle from random states. The
  scan-shift check shows that the chains shift, not that every such fault is
  seen at ``scan_out`` in that run.
* The patterns are not compacted beyond keeping those that detect a new
  fault, so the pattern count is an upper bound.
* A cone cut to its 16 nearest observation points proves nothing when it
  has no test, and 10,773 faults end there. The known-answer netlist is too
  small to cut a cone, so that path is checked only by the run's own
  confirmation of every test.
