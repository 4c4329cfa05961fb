Stuck-at ATPG
=============

The block is tested by full scan. Every register is an ``SDFH`` flop on one
of the 16 chains, so a test loads all 10,920 flops through ``scan_in``, runs
one capture cycle with ``scan_en`` low, and shifts the captured values out.
We wrote a small ATPG of our own in ``test/atpg`` to find out which stuck-at
faults such a test can find. It reads the routed netlist and the kit's
Liberty, builds a model of the capture cycle, simulates 64 patterns at a time
in C++, and gives every fault that random patterns miss to a SAT solver.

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
   faults and must detect the fault it was made for. A fault with no test is
   solved again with the SRAMs open to view: without a test there it is
   redundant, with one it is undetected because of the SRAMs.

Before step 5 a fault is also dropped when the SRAMs' unknown data stops it
on every path. For each cell input we work out whether a change there can
reach the output as a known change while the cell's inputs from always-unknown
nets stay unknown, and the fault is blocked when no chain of such inputs leads
from its site to an observation point.

Step 5 runs in four forked workers, each on a quarter of the faults, with
the budget of each SAT call at 1,000 conflicts and two million propagations.
A call that runs out ends as aborted. The workers' patterns are simulated
once more in the main process, which also checks that no pattern detects a
fault that a worker proved untestable. When the time limit is reached, the faults not yet tried stay
undetected.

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
aborted                             SAT ran out of its budget
not tried                           the time limit came first
==================================  ==============================================

Fault coverage is detected over all collapsed faults. Test coverage leaves
out the untestable classes, which no test of any kind can find. The faults
that need the SRAMs stay in both, since a memory test or a bypass could
reach them.

Results
-------

The figures come from ``make atpg`` at commit cfeaf21, on the routed netlist
of run so7-final (commit 6f36b0a), with the time limit at 300 s and four
threads.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
pin faults                      660,860
collapsed faults                483,149
fault coverage                  82.90% (400,508 detected)
test coverage                   90.18% (39,006 untestable left out)
patterns                        7,818 (4,013 random, 3,805 from SAT)
run time                        322 s (74 s random patterns, 242 s SAT), with 15 s
                                for the model and 50 s for the cross-check
==============================  ==================================================

==================================  =========  =======
Class                               Collapsed  Pins
==================================  =========  =======
detected by random patterns           298,166  429,364
detected by SAT patterns               33,195   42,172
detected by the chain test             69,147   96,865
untestable, redundant in its cell      38,269   38,269
untestable, redundant                     632      662
untestable, unobservable                   86       86
untestable, tied                           19       38
undetected, needs the SRAMs            12,243   14,088
aborted                                 2,648    3,519
not tried                              28,744   35,797
==================================  =========  =======

The time limit came before SAT had tried 28,744 faults, and they count as
undetected. Had every one of them a test, the fault coverage would be 88.8%,
so the figure for this netlist lies between 82.9% and 88.8%. Most of the SAT
step's time goes on handing each cone's clauses to the solver through Python
(about 170 s of each worker's 240 s), not on solving.

The faults left, grouped by the observation point that they would be seen
at:

================================  ========================  =========  ===================================
Where                             Class                     Collapsed  Cause
================================  ========================  =========  ===================================
``u_core.u_tables.g_bank[*]``,    redundant in its cell        35,668  one net on two pins of an
``g_table[*]``, ``u_verify``,                                          ``AO32x1``, ``OA332x1`` or
``u_window``, ``u_fifo``                                                ``AO332x1`` (17,569 cells)
``u_core.u_verify.g_lane[*]``     not tried                    11,217  time limit, byte aligners behind
                                                                       the history SRAMs
``u_core.u_tables.g_table[*]``    needs SRAM read data          6,327  tag compare of each lookup reads
                                                                       the table banks
``u_core.u_tables.g_bank[*]``     not tried                     6,996  time limit
``u_core.u_verify.g_lane[*]``     needs SRAM read data          3,595  aligners and compare of each lane
``u_core.u_tables.g_bank[*]``     needs SRAM read data          1,995  bank read data into the buckets
``u_core.u_tables.g_bank[*]``,    aborted                       2,613  cones of up to 20,000 cells
``g_table[*]``
``u_core.u_verify.g_lane[*]``     seen only at SRAM inputs        304  write data and addresses of the
                                                                       history SRAMs
``u_core.u_tables.g_bank[*]``     redundant                       549  logic redundancy that SAT proved
================================  ========================  =========  ===================================

The largest untestable group is not a test problem. Synthesis maps many
two-term AND-OR functions onto three-input cells with one net on two pins,
and one stuck-at fault of each such pair can never show. The largest
undetected group is the logic around the SRAMs. With their read data unknown
and their inputs unobserved, 12,243 faults can't be reached. A bypass of
each macro in test mode, or patterns that write an SRAM and then read it,
would reach them.

Running it
----------

``make atpg`` runs everything on ``build/flow/results/asap7/mcg/base/6_final.v``,
and ``make atpg ATPG_NETLIST=FILE`` on another netlist. It needs python-sat
(``pip install python-sat``) and ends with one PASS or FAIL line from the
ATPG and one from the cross-check. ``ATPG_TIME`` sets the time limit in
seconds (300 by default) and ``ATPG_THREADS`` the threads and workers (4).
The report is ``build/atpg/run/report.txt``, with every pin fault and its
class in ``faults.txt`` beside it.

``make atpg-test`` runs the ATPG on ``tests/cases/atpg/tiny.v``, a netlist of
17 cells with two scan flops, a clock gate, a tie cell, a cell with one net
on two pins, a consensus term and an input held unknown. Its 106 pin faults
each have a class worked out by hand in ``tiny.expected``, and the test runs
once as usual and once with every fault left to SAT. The target then builds
the engine with a planted bug (an ``AND``'s known-0 output taken as the AND
of its inputs' known-0s, ``tests/faults/atpg_and_unknown.patch``), which
must fail the test, and gives the cross-check wrong expected values, which
must fail too. Both failed as they should: the planted bug put 174 of 212
answers in the wrong class.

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
from SAT) matched Icarus at all 11,577 observation points, good and faulty,
and the kit's models left no value unknown that the engine calls known. The
same samples with one expected faulty value flipped each (``--corrupt``)
failed 40 of 40.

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
