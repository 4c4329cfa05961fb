mt1-bench-draws: the memory test bench, its three failures and four mutant draws
================================================================================

At commit ``fdfedeb`` the bench passed nine runs and failed three, all in the
memory test part. We traced each against the specification (Memory test and
bypass) and the interface notes (Memory test).

``registers`` failed on its first fault run::

    memory test run 0, fault 0 in macro 255: MBIST_STATUS 00120000 (tag 1, done 1), expected 00100000 (done 0)

The reference model started its case from a core reset with no tag held, so
it took the first start as the first tag since the reset and adopted it. The
bench starts the case after bring-up, when the core has already adopted the
ring's tag 0. The model was wrong. The generator now applies the bring-up
configuration first, and only the first line of ``memory_test.runs.hex``
changed (commit ``158ee9b``).

``core_reset`` read the old pass right after a core reset::

    core reset after a run: MBIST_STATUS 00120000 (tag 1, busy 0, done 1), expected 00100000 (done 0)

The snapshot clears with the core's reset, but the ring's copy takes it at
its next refresh, and the bench read before that. The copy lags a core reset
as the counters do, and no new start was written, so the bench was wrong. It
now waits 16 ``clk_ring`` cycles first (commit ``59aaac3``).

``ring_reset`` saw a run end too soon::

    ring reset during a run: no run shown 1592 cycles after its start

After a ring reset the ring's copy of the status reads 0 until its first
refresh. That is tag 0 with busy clear, which the node showed as the core
having adopted tag 0 while the core was still running the earlier start.
The RTL was wrong against the rule that the node reads busy until the
returned tag equals its own, since nothing had been returned. The status
refresher now keeps a ``loaded`` flop, cleared by the ring reset and set by
its first copy, and the node reads busy while it is clear (commit
``ef8d0c1``). Only ``MBIST_STATUS`` changes, one flop and one gate in the
ring node, and no record, counter or ``CONFIG`` read.

=====================================  ===============  ===============
Figure                                 ``fdfedeb``      ``6132c54``
=====================================  ===============  ===============
Verilator runs passed                  9 of 12          12 of 12
four-state runs passed                 not run          12 of 12
Verilator run time, all runs           6.5 s            11.2 s
fourstate-cmp-off, fourstate-reset     not run          pass, pass
=====================================  ===============  ===============

The four-state checks ran on the RTL and on the synthesized netlist of
commit ``ef8d0c1``. Sign-off's bench check passed at commit ``8f5ddf6``
(16 of 16 items, 92 s, build/signoff of this run's own ``--out``).

We planted four faults in a scratch copy of the RTL, each switched on by a
plusarg there, to see the memory test checks fail. A ring node that ignores
the returned tag failed both MT-1 lines of registers. A window that takes
beat 0 during a run failed config_change and ring_reset (``beat taken 4089
cycles before a memory test run can have ended``). A controller that starts
a run on the tag of a core reset failed the MT-3 core reset lines, one of
them in a poll 500 cycles after the reset. A ring node that returns its own
tag made the early pass check fire (``tag 2 shows done 24 cycles after its
start``). The power window check failed with ``+ring_period_ns=12``, where
64 ``clk_ring`` cycles leave no room for 2,000 ns.

Release 1.1's part
------------------

The case files that the release 1.1 part of each run checks against are
unchanged since ``dc77e82``, and the bench's code for that part differs only
in one unmapped address of ``registers`` (``0x0A`` is now ``MBIST_CONTROL``,
so ``0x0C`` stands in). We built ``dc77e82``'s bench in a scratch worktree
and compared the counts that each run prints at the end of its release 1.1
part with that bench's totals. Every run matched:

==============  ======  =======
Run             Beats   Records
==============  ======  =======
workload        2048    16384
random          1024    8192
conflict        6144    49152
periods         2048    16384
long_offset     1024    8192
gaps            2048    16384
config_change   1536    12288
framing         1225    9785
core_reset      2048    12938
ring_reset      2048    16384
isolation       1536    12288
registers       1024    8192
==============  ======  =======

Mutants
-------

With the case two_letters after the random run, seed 2's mutant 97 (an
insert lost in bank 1's head-write slot, table 0) is caught by
``test=random,seed=2,then=two_letters``. The draws, each
``signoff run signoff/mcg.toml --only mutants -j 4`` with its own ``--out``::

    seed 2   PASS  all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                   control 95 % (at least 70), 19 of 20 caught
                   survivors 3, 5, 8, 13, 109 (commit 7f8fe3f)
    seed 2   PASS  all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
                   control 100 % (at least 70), 20 of 20 caught
                   survivors 3, 5, 8, 13 (commit 6132c54)
    seed 3   PASS  all 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
                   control 95 % (at least 70), 19 of 20 caught
                   survivor 102
    seed 4   PASS  all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
                   control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
                   survivors 16, 18
    default  PASS  all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
                   control 100 % (at least 70), 20 of 20 caught
                   survivors 8, 12, 25

Seed 2's survivor 109 lets the tag follow ``MBIST_CONTROL`` while the ring
side's request is up. It showed only in the case of a start written while
the core is in reset, where the bench accepted either outcome. A start
written 20 ``clk_ring`` cycles into a reset of 40 must run as written, since
the held send began before the start, and the bench now requires that
(commit ``6132c54``). Seed 2 drawn again on that commit shows 109 caught by
``test=core_reset,seed=9``. Seeds 3 and 4 and the default draw ran on that
commit too. The reasons for the others are in the test notes
(Memory test, Mutants).

Unchecked
---------

The bench's bound on a beat taken during a run is the start write plus 5,120
cycles, the earliest a run can end, so the crossing and drain cycles after
it are not checked for beats. A start written in a short core reset is
adopted in every run we made, so that run's other outcome is reached only
by the long reset case. Coverage and the gate-level runs were not run here.
