ts1-reset-and-enable-tests: a core reset after an isolation, and the engine off after beat 0
============================================================================================

Two faults of releases 1.3 and 1.3.1 had no test in the bench, and commit
``3c56b60`` mends both in the RTL. This run adds a bench part for each, shows
each part failing on the RTL before its mend and passing after it, and runs
the whole bench in both simulators.

The first is in the always-on flop ``mid_block``, which tells the window unit
after a core reset whether the west port was in mid-block, so that it drops
the rest of that block. The flop was cleared whenever the isolation register
was set. An isolation alone in mid-block therefore lost it, and a core reset
after the isolation found it clear, so the core took the rest of the block
as a new one. The flop now clears only while the isolation and the reset
registers are both set, which every power sequence passes and neither alone
does. The test sits at the end of the core_reset run. After beat 147 of
workload block 0 the input pauses and ``cmp_iso_en`` is high for cycles 0 to
19, ``cmp_rst_n`` is low from cycle 21 to cycle 24, and from cycle 30 beats
148 to 511 (``in_last`` on 511) and workload block 1 follow. The bench
expects the rest dropped and checks every record after the reset against the
model's records of block 1, and every counter.

The second is the assertion ``block_enabled``. It sat in rank and required
the engine enable of each position's block configuration at P10. A block
takes its configuration when its first position is admitted, and beat 0 is
taken some ten cycles earlier at full rate, so a ``CONFIG`` write with bit 0
clear that arrives in between is legal and gives a block that runs with the
engine off. The assertion now stands in the window unit and checks the
newest configuration where beat 0 is taken. The test is the engine_off case
at the end of the config_change run (Test, Resets and configuration in the
bench). The ring node sends its configuration in one handshake after
another, six ``clk_ring`` cycles each, so a single write lands anywhere in a
span of 24 cycles, wider than the ten-cycle window. The bench reads the
handshake off ``in_ready`` with no block open, starts block 1 in the cycle
that puts a send four cycles after beat 0 of block 2, and writes ``0x286``
half a handshake before that send. The reference model refused a block on a
value with the engine off, and now runs it like any other (commit
``9c77925``).

Before the mends
----------------

We ran the bench of commit ``acdaf7f`` in two scratch copies of the tree,
each with one mend taken back. In one, ``mid_block`` clears under ``if
(iso_register)`` again. In the other, the old assertion stands in
``mcg_rank.sv`` and the new one is gone from the window unit. Neither copy
was committed.

With the old clear rule, core_reset failed in both simulators and every other
run passed. The first record after the reset is byte 1,184 of the
interrupted block, an ``o`` where block 1 begins with ``r``::

    core reset after an isolation in mid-block, 18184 records in all
    BENCH ERROR cycle 60415: block 6 position 0: expected 0007200001000007, got 0006f00001000007
    BENCH ERROR cycle 60415: position 0: literal 0000006f, byte sent 72
    BENCH ERROR too many errors, run stopped

The bench stops at 200 errors, before its counter check. With that limit
raised in a third scratch copy, the four-state simulator gave 2,897 records
of the interrupted block's rest before block 1's 4,096, and these counters::

    after a core reset that follows an isolation in mid-block: counter 0 read 6993, expected 4096
    after a core reset that follows an isolation in mid-block: counter 5 read 1, expected 0
    after a core reset that follows an isolation in mid-block: counter 6 read 2, expected 1

With the old assertion, config_change failed in both simulators and every
other run passed. Verilator stopped when block 2's first position reached
P10, ten cycles after it was admitted and 20 after beat 0 of block 2::

    engine_off: a send every 6 clk_ring cycles, CONFIG 0286 taken by the node 10.7 ns before the send due 3.9 cycles after beat 0 of block 2
    [60676000] %Error: mcg_rank.sv:177: Assertion failed in mcg_tb.dut.u_core.u_rank.block_enabled: 'assert' failed.
    %Error: rtl/mcg_rank.sv:177: Verilog $stop

The four-state simulator reported the same assertion at each of block 2's
4,096 positions, ran on to ``BENCH PASS`` and exited with status 1, which
``make bench-sim`` counts as a failure.

After the mends
---------------

Commit ``acdaf7f`` passed all twelve runs in both simulators. The two new
lines::

    engine_off: a send every 6 clk_ring cycles, CONFIG 0286 taken by the node 10.7 ns before the send due 3.9 cycles after beat 0 of block 2
    engine off CONFIG with the engine off after beat 0 of a block: the block runs on it, the next waits, records and counters as the model's: pass
    R2-2 core reset after an isolation in mid-block: the rest dropped up to in_last, the next block's records, BLOCKS and FRAMING as the model's: pass

A probe in a scratch copy of the window unit printed where beat 0 was taken,
where the first position was admitted and when the configuration changed.
In the config_change run the value arrived 4 cycles after beat 0 of block 2
and its first position 10 cycles after it. Over seeds 1 to 40 the value
arrived 3 or 4 cycles after beat 0, and with ``clk_ring`` at 2.5, 3.3, 5.0,
6.1 and 8.0 ns 4 or 5 cycles after, always inside the window and with every
run passing.

================================  ==================  ==================  ================  ================
Figure                            ``3c56b60``         ``acdaf7f``         old clear rule    old assertion
================================  ==================  ==================  ================  ================
bench in Verilator                12 of 12, 7.0 s     12 of 12, 8.7 s     11 of 12          11 of 12
bench, four-state simulator       12 of 12, 13.2 s    12 of 12, 17.0 s    11 of 12          11 of 12
failing run                       none                none                core_reset        config_change
config_change run                 3,072 beats, 52 us  5,120 beats, 69 us  passes            stops at 61 us
core_reset run                    2,560 beats, 59 us  3,584 beats, 65 us  fails at 60 us    passes
================================  ==================  ==================  ================  ================

The columns of the old rules are the scratch copies at ``acdaf7f``, whose
bench already held the two new parts. The machine was loaded by other jobs,
so the times are rough. A second ``make bench`` at ``a832414`` passed 12 of
12 in both simulators in 11.1 s and 20.7 s. The Verilator build takes about
three and a half minutes at four jobs.

Unchecked
---------

The bench can see when a send lands only while no block is open, so it finds
the window from the handshake's lattice and the block span, and only the
probe above showed the value inside it. Both figures are measured in the
run, so a change of either is followed. A change that breaks the bench's
assumptions, that the sends fall on a lattice and that a block started from
idle always spans the same, fails the run on the lattice check, on beat 0 of
block 2 or on block 2's records, without naming the cause. Sign-off's runs
use the default clocks, and other ``clk_ring`` periods were tried only with
the probe. Neither new part ran in sign-off's bench, gate-level runs, mutant
draws or CI here. The design review notes still describe ``mid_block`` as
cleared by isolation.
