Stuck-at ATPG
=============

The block is tested by full scan. Every register is an ``SDFH`` flop on one
of the 16 chains, so a test loads every flop through ``scan_in``, runs one
capture cycle with ``scan_en`` low, and shifts the captured values out.
``scan_mode`` stays high through the whole test, so each SRAM wrapper's read
data comes from its bypass register and not from the macro (Specification,
Memory test and bypass). We wrote a small ATPG of our own in ``test/atpg`` to
find out which stuck-at faults such a test can find. It reads the routed
netlist and the kit's Liberty, builds a model of the capture cycle, simulates
64 patterns at a time in C++, and gives every fault that random patterns miss
to a SAT solver, which the same C++ engine calls.

Test model
----------

The capture cycle is modelled as combinational logic between controls and
observation points:

======================= ==========================================================
Part of the design      In the model
======================= ==========================================================
flop state              control, loaded by the chains
input ports             controls, except the two clocks, ``scan_en`` and
                        ``scan_mode``
``scan_en``             0 in the capture cycle, 1 in a shift cycle
``scan_mode``           held at 1 in shift and capture (``ATPG_HOLD``)
``clk_core``,           one pulse each in the capture cycle; either stuck value on
``clk_ring``            a clock net stops the pulse
clock gates (``ICGx1``) pass the pulse when ``ENA`` or ``SE`` is high. ``SE`` is on
                        ``scan_en``, so every gate is open in shift and follows its
                        enable in capture, where a closed gate makes its flops hold
flop capture            observed: ``SE ? SI : D`` on a pulse, else the old state
output ports            observed in capture; only ``scan_out`` in shift
SRAM read data          unknown (X) in every pattern. With ``scan_mode`` high the
                        read-data muxes pass the bypass registers instead
SRAM inputs             not observed. The bypass registers capture what the
                        logic in front of each macro sends it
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

1. Faults that need no patterns. The macro side of the read-data muxes goes
   to the memory test (see below). Then a site that is constant whatever the
   inputs is tied, or blocked by a held input where only ``scan_mode`` makes
   it constant. A site that reaches no observation point even with the SRAM
   inputs observed is unobservable, and a fault that its own cell hides for
   every value of its inputs is redundant in its cell.
2. The chain test. A shift cycle from random states, simulated like a
   capture, finds every fault on the shift path (``SI``, ``QN``, ``SE`` stuck
   at 0, clock tree and clock gate pins). The scan-shift check applies this
   test to the routed design, see Checks beyond sign-off, Scan shift.
3. Random capture patterns, 64 a block, until four blocks in a row each find
   fewer than 16 faults.
4. Random patterns once more with the SRAMs open to view (read data random,
   inputs observed, ``scan_mode`` still held). These patterns can't be
   applied, but a fault they find is not redundant.
5. SAT on each fault left, on its fanout cone and the logic behind every
   observation point that it reaches. Every net has two literals, known 1 and
   known 0, so the SRAMs' unknown data blocks a test exactly as it does in
   the simulator. A fault with no test is solved again with the SRAMs open
   to view. With a test there it is undetected because of the SRAMs.
   Without one it is solved a third time with ``scan_mode`` free as well,
   and it is blocked by the held input if that finds a test, else redundant.
6. A second SAT pass on the faults that the first one aborted, with a larger
   budget and on their whole cones.
7. Static compaction. The capture patterns are simulated again, newest
   first, and a pattern stays only where it is the first in that order to
   detect some fault.

Before step 5 a fault is also dropped when the SRAMs' unknown data stops it
on every path. For each cell input we work out whether a change there can
reach the output as a known change while the cell's inputs from always-unknown
nets stay unknown, and the fault is blocked when no chain of such inputs leads
from its site to an observation point.

The engine builds each fault's clauses and hands them straight to the CaDiCaL
library, a fresh solver for every call. The first pass gives each call 1,000
conflicts. A cone is first tried with its four nearest observation points
within 1,500 cells of logic, which finds most tests, and then with up to 16
points within 20,000 cells. A call that runs out of conflicts, or a cut cone
with no solution, leaves the fault aborted for now. The second pass gives the
aborted faults 20,000 conflicts a call (``--retry-budget``) and never cuts a
cone, so its answers are proofs. In run at4-r12-placed it took about a
minute (54 s) for 181 faults.

The faults go to SAT in batches of 256, in their order in the model. The
threads (``ATPG_THREADS``) take the faults of a batch one at a time. The
tests of the batch are then packed into blocks of 64 patterns and simulated
before the next batch is chosen. Each test goes into the first pattern of its
block whose bits so far agree with it, so one pattern can carry several
tests, and the bits that no test sets stay random. Which faults a batch holds
depends only on the batches before it, so a run gives the same classes and
patterns at any thread count. A fault that a pattern detects after SAT found
it redundant, unobservable, blocked or behind the SRAMs, a test that misses
its own fault, and a detected fault that the compaction loses all fail the
run. So does a fault that the time limit leaves untried.

Memory test faults
------------------

The memory test reads every macro through the read-data mux, as the
function does, and compares after it. So a stuck-at fault on the macro side
of a mux is found by the memory test, while scan, with ``scan_mode`` high,
can never see it. We mark these faults from the netlist's structure: every
net that only macro outputs drive, through buffers, inverters and branches,
and the mux input pins on those nets. A collapsed fault that holds any such
pin fault is one fault to both tests, so all of it goes to the memory test.
The class comes before tied and blocked, and after unobservable and redundant
in its cell, since the memory test can't find those either.

The evidence is the bench and the design review. The bench's run
``registers`` runs the memory test with faults in the macro models, among
them a stuck read-data bit in each of the 14 macros, and expects each on its
own macro's fail bit (Reference model, Memory test). The design review's finding MT-4
(Release 1.2) asks for this class, counted as detected and never as
untestable.

Fault classes
-------------

===================================  ==============================================
Class                                Meaning
===================================  ==============================================
detected by random patterns          step 3
detected by SAT patterns             step 5 or 6, by the fault's own test or another's
detected by the chain test           step 2
detected by memory test              step 1, the macro side of a read-data mux
untestable, tied                     step 1
untestable, unobservable             step 1
untestable, redundant in its cell    step 1
untestable, redundant                step 5, no test even with the SRAMs open and
                                     ``scan_mode`` free
undetected, blocked by a held input  a test exists only with ``scan_mode`` free
undetected, needs the SRAMs          a test exists only with the SRAMs open
aborted, conflict limit              SAT ran out of conflicts in the second pass,
                                     or in the first where the time limit
                                     stopped the second
aborted, cone cut                    no test in a cut cone of the first pass, where
                                     the time limit stopped the second
not tried                            the time limit came first (fails the run)
===================================  ==============================================

The coverages count the memory test's faults as detected. With N collapsed
faults, D detected by scan (random, SAT and chain test), M detected by the
memory test and U untestable (the four untestable classes):

* fault coverage = (D + M) / N
* test coverage = (D + M) / (N - U)
* test coverage by scan alone = D / (N - U)

The faults blocked by ``scan_mode``, those behind the SRAMs and the aborted
ones stay in both denominators and count as undetected. A test could find
each of them in some other mode, so none is left out as untestable.

Results
-------

The figures below come from ``make atpg`` with four threads on the routed
netlist of the release 1.2.1 build (run at6-so14-release, commit f2d8851,
the netlist that run so14-release signed off). Every fault was tried. On
release 1.2's netlist (run at5-so13-release, commit 465e66c) the same run
gave the same coverages and class counts within 4 faults, with 7,233
patterns in 182 s. The development run at4-r12-placed, on a placed netlist
of commit fdfedeb, gave 97.72% test coverage and 2,177 faults behind the
SRAMs.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
pin faults                      787,954
collapsed faults                567,352
fault coverage                  90.13% (511,337 detected, 4,864 of them by the
                                memory test)
test coverage                   97.74% (44,168 untestable left out)
test coverage by scan alone     96.81%
behind the SRAMs                2,218 (0.39% of all faults)
aborted                         2 (0.00%)
patterns                        7,350 (1,833 random, 5,517 from SAT), 11,934
                                before compaction
not tried                       0
run time                        166 s in the ATPG at four threads (109 s of it
                                SAT), beside the views of the same build
==============================  ==================================================

=====================================  =========  =======
Class                                  Collapsed  Pins
=====================================  =========  =======
detected by random patterns              382,599  546,715
detected by SAT patterns                  46,908   65,421
detected by the chain test                76,966  110,154
detected by memory test                    4,864    5,088
untestable, redundant in its cell         41,729   41,731
untestable, redundant                      1,208    1,260
untestable, unobservable                   1,212    1,212
untestable, tied                              19       38
undetected, blocked by a held input        9,627   13,998
undetected, needs the SRAMs                2,218    2,335
aborted, conflict limit                        2        2
=====================================  =========  =======

The faults not detected by scan, by cause. The split is the development
run's (at4-r12-placed), whose totals lie within 5% of the release netlist's
in every class above:

=============================  =========  ============================================
Class                          Collapsed  Cause
=============================  =========  ============================================
redundant in its cell             42,261  one net on two pins of an ``AO32x1``,
                                          ``OA332x1`` or ``AO332x1`` (below), all
                                          over the core
blocked by a held input            5,789  the collars' compare logic into
                                          ``test_fail``. With the bypass in place it
                                          compares copies of the same bypass
                                          registers against the two expected bits,
                                          so most single-bit differences can't be
                                          made
blocked by a held input            3,712  the read-data muxes, bypass clock gates and
                                          other ``scan_mode`` pins, stuck at the held
                                          value
detected by memory test            4,874  the macro side of the 2,432 read-data muxes
needs the SRAMs                    2,177  the read-data muxes' select side stuck at
                                          the value that lets the macro's unknown
                                          data through (2,099 with the buffer tree
                                          of ``scan_mode``), 44 seen only at the
                                          macros' inputs and 34 at the lanes'
                                          bypass registers
unobservable                       1,222  the unused carry outputs (``CON``) of full
                                          adders
redundant                          1,151  logic redundancy that SAT proved, most in
                                          the table banks and ``u_snapshot``
blocked by a held input              140  the buffer tree of ``scan_mode``
=============================  =========  ============================================

The bypass did what it was for. Release 1.1's netlist left 27,602 faults
(5.7%) behind the SRAMs and 10,988 aborted, most of the aborted in each
lookup's hash logic. With the read data set from the chains, those faults
find their tests in the first pass, and what stays behind the SRAMs is the
select side of the muxes themselves. The fold of the lane
collars still shows in the compare logic, which only matters to the memory
test's own check. Outside the collars and the muxes' selects no fault is
left blocked by ``scan_mode`` or behind the SRAMs, the lanes' aligners and
byte compares included.

Cells with one net on two pins
------------------------------

The largest untestable group is not a test problem. Synthesis writes every
stage before its technology mapping as generic gates, and none of those
stages has a gate with one net on two inputs. The mapper then covers a
two-input AND term with an ``AO32x1`` whose ``A2`` and ``A3`` take one net,
because in the kit an ``AO32x1`` (0.117 um2) is smaller than an ``AO22x1``
(0.131 um2). In the same way an ``OA332x1`` with two pairs joined stands in
for an ``OA222x2`` (0.160 against 0.175 um2), and an ``AO332x1`` for an
``AO222x2``. In such a pair one input stuck at the non-controlling value
(``A3`` stuck at 1 where ``A2`` carries the same net) changes nothing. The
synthesized netlist of the release 1.2 RTL has 19,519 cells with a net on two
pins, 17,916 of them of these three kinds.

We tried barring the three cells from synthesis (run sy1-repeated-pins). The
mapper then used the ``x2`` sizes of the same cells with the same joined
pins, and barring the three families moved the joined pins onto
``OA331x1``, ``AO33x2`` and ``AO221x1``. Both cost area and timing, so
synthesis keeps the cells, and the faults stay classed redundant in their
cell:

==========================  ===========  ==============  =========  ============
Synthesis                   Area (um2)   Worst slack     TNS        Cells with a
                                         (ps)            (ns)       net on two pins
==========================  ===========  ==============  =========  ============
as released                 26,239       -249.8          -124.6     19,519
``x1`` of the three barred  26,528       -362.5          -379.4     4,255
all sizes barred            26,541       -291.6          -413.0     2,615
==========================  ===========  ==============  =========  ============

The slacks are synthesis's own estimates with ideal clocks, before any
repair, so only their difference counts.

Running it
----------

``make atpg`` runs everything on ``build/flow/results/asap7/mcg/base/6_final.v``,
and ``make atpg ATPG_NETLIST=FILE`` on another netlist. The engine links
the CaDiCaL library (Debian's ``libcadical-dev``). The run ends with one
PASS or FAIL line from the ATPG and one from the cross-check. ``ATPG_THREADS``
sets the threads (4 by default), ``ATPG_TIME`` the time limit of the ATPG in
seconds (3,600) and ``ATPG_HOLD`` the held inputs (``scan_mode=1``). The
limit is a bound, not a setting. A run that reaches it fails with the count
of faults not tried. Building the model adds about half a minute and the
cross-check a minute and a half, outside the limit. The whole target took
5 minutes 8 seconds in run at4-r12-placed. The report is
``build/atpg/run/report.txt``, with every pin fault and its class in
``faults.txt`` beside it and the SAT step's progress in ``sat.log``.

``make atpg-test`` runs the ATPG on ``tests/cases/atpg/tiny.v``, a netlist of
23 cells with two scan flops, a clock gate, a tie cell, a cell with one net
on two pins, a consensus term, an input held unknown, and an SRAM behind two
read-data muxes whose select, ``mode``, is held at 1. Its 146 pin faults
each have a class worked out by hand in ``tiny.expected``. The test runs
four times: once as usual, once with every fault left to SAT, once so with
four threads on batches of 8, and once with no conflicts allowed in the first
pass, so that the second pass decides. The target then builds the engine with
each of three planted bugs, which must fail the test. One takes an ``AND``'s
known-0 output as the AND of its inputs' known-0s in the simulation
(``tests/faults/atpg_and_unknown.patch``). One reads every control's value
in the solver's test inverted (``tests/faults/atpg_sat_model.patch``). The
third stops the macro side at the macro's own output pins
(``tests/faults/atpg_memory_side.patch``). Last, the cross-check gets wrong
expected values, which must fail too. All of them failed as they should:
the planted bugs put 428, 190 and 16 of 584 answers in the wrong class.

Cross-check
-----------

The ATPG writes out a sample of detected pin faults, half from random
patterns and half from SAT, each with its pattern and the good and faulty
values that the engine expects at every observation point. The cross-check
copies the netlist, routes each sampled pin through an assignment that can
hold it at its stuck value, and runs every pattern twice in Icarus, without
and with the fault, with the held inputs at their values. Icarus uses the
kit's Verilog models for the gates, so it shares nothing with our Liberty
reader, flop models of our own whose state the testbench sets directly, and
the project's macro models. Cells without pins (taps) are left out, as the
model reader leaves them. Every value that the engine calls known must come
out the same, and where the engine sees the fault the value must be known.

In run at4-r12-placed, all 40 sampled faults (20 from random patterns and 20
from SAT, on the compacted patterns) matched Icarus at all 12,821
observation points, good and faulty, and the kit's models left no value
unknown that the engine calls known. The same samples with ``scan_mode``
left unset in Icarus failed on 4 of 40, as they should.

What is not covered
-------------------

* Only stuck-at faults. Transition faults, and the launch-on-shift or
  launch-on-capture patterns they need, are not modelled.
* The SRAMs themselves, and the macro side of their read-data muxes, are
  left to the memory test. The ATPG takes the bench's word for those 4,874
  faults and simulates none of them. At commit fdfedeb the bench's run
  ``registers`` flagged every macro fault on its own macro but failed on the
  status of its first run (run at4-r12-placed).
* The collars' compare logic is mostly blocked by ``scan_mode``. A fault
  there that masks a mismatch would let a bad macro pass the memory test.
  Neither test covers that.
* Both clocks pulse in the one capture cycle. The two domains meet only at
  synchronizers, so this gives no stuck-at test that a tester can't apply, but
  no tester timing was worked out.
* The chain test is modelled as one shift cycle from random states. The
  scan-shift check shows that the chains shift, not that every such fault is
  seen at ``scan_out`` in that run.
* The compaction is static and keeps the order of the patterns. The
  packing of SAT tests takes every control of a test's cone as set, so it
  packs few tests of neighbouring cones into one pattern.
* The figures above are from a placed netlist, not the routed one that the
  release builds.
