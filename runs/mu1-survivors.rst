mu1-survivors: the two mutants that the bench can't catch
=========================================================

Sign-off's mutant check in run so7-final caught 28 of its 30 drawn mutants
and all 20 in control logic. Two survived::

    survivor 10 (all): rtl/mcg_clamp.sv:11: u_clamp_config_ack.open stuck at 1
      at pin B of u_clamp_counters.bit_gate[210].u_cell
    survivor 24 (all): rtl/mcg_table_lookup.sv:316:
      u_core.u_tables.g_table[1].u_lookup.join_row[7] stuck at 1 in
      'case ({p2_valid, p3_valid})' (Yosys's $mux, pin A, bit 7 of 8)

We looked for a better run for each and found that neither can change what
the ports show.

Cause
-----

Mutant 10 leaves bit 210 of the counters crossing (bit 18 of ``BLOCKS``)
open while the clamps are closed. The only load of the clamped counters is
``u_snapshot``, which takes them when ``load && load_open``, and
``load_open`` is the same ``clamp_open`` that drives every clamp's pin B. So
a closed clamp's output is never sampled, and in two states nothing but that
one wire changes. The snapshot's load enable was added for DR-9 of the design
review and makes the clamp redundant in logic, though not electrically. With
VDD_CMP off the open bit does carry an unknown to the snapshot registers'
input, which is what fourstate-cmp-off looks for.

Mutant 24 sits in the join register's hold arm. In a cycle where table 1's
clock runs without a slot (``p1_valid`` low) it sets ``join_row[7]``. Table 1
owns rows 128 to 191, since ``mcg_hash`` forms its row as
``{2'b10, hash[1][5:0]}``, so every row that reaches ``join_row`` already
has bit 7 set. ``join_row`` is used only with ``join_active``, which loads in
the same slot, so the bit is never 0 where a bank reads it. Sign-off's proof
of equivalence, which starts from zeros, left both mutants undecided.

To be sure that the bench reaches the hold arm at all, we planted two
neighbours in copies of the RTL. The same stuck-at on ``join_row[3]`` of
table 1 failed ``gaps`` and ``isolation``, and so did a wrong row bit in
either the ``2'b00`` arm or the default arm of the case. A count in a copy
gave 2,039 cycles of ``gaps`` with table 1's clock running outside a slot.

Fix
---

No run can catch either mutant, and the design and the draw stay as they
are. Mutant 10 became the deliberate test bug ``clamp_counter_open.patch``
of fourstate-cmp-off, which fails on it with only bit 210 of
``u_snapshot.counters`` unknown (run checks-faults-so7).

While looking for a run for mutant 10 we found that the clamp on the
configuration-needed level, held open, passed every run of the bench. The
``isolation`` run now reads ``STATUS`` and all seven counters three times
while VDD_CMP is off, the last two after a ``CONFIG`` write that must wait in
``STATUS`` bit 1, and the first block after power-up runs on that write. The
interface document (Register ring) now says what ``STATUS`` and the counters
show then. On a copy with that clamp held open the run failed in Verilator
and in the simulator::

    BENCH ERROR ring: STATUS with the core powered down: address 02 read
      00000001, expected 00000000 (t=17597.788 ns)
    BENCH ERROR ring: STATUS after a CONFIG write with the core powered down:
      address 02 read 00000003, expected 00000002 (t=17768.498 ns)

and with the snapshots' clear cut off it failed on all six counters that were
not 0, where the old run read ``RECORDS`` alone.

Results
-------

Each survivor planted by hand in a copy of the RTL, with the new bench, passed
all twelve runs in Verilator and in the simulator. ``signoff run
signoff/mcg.toml --only bench,mutants,coverage`` at commit ``5f9c32e`` drew
the same 50 mutants with the same verdicts::

    PASS  bench        16 of 16 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 95 s
    PASS  mutants      2 of 2 items passed, 317 s
          note: survivor 10 (all): rtl/mcg_clamp.sv:11: ...
          note: survivor 24 (all): rtl/mcg_table_lookup.sv:316: ...
    SIGNOFF PARTIAL mcg (not signed off): 3 passed

==================================  ===============  ===============
Figure                              before           after
==================================  ===============  ===============
mutants caught, all                 28 of 30         28 of 30
mutants caught, control             20 of 20         20 of 20
lines covered                       776 of 776       776 of 776
branches covered                    281 of 282       281 of 282
``isolation`` ring accesses         45               81
``isolation`` simulated time        26 us            27 us
twelve runs in Verilator            2.05 s           2.17 s
twelve runs in the simulator        9.8 s            9.5 to 13.0 s
sign-off's bench check              131.5 s          89 s
==================================  ===============  ===============

The sign-off figures before are those of run so7-final, and the run times
before are those of the old bench at commit ``fc728bf``. The machine ran
layout jobs at the same time, so the wall times vary by a third from one run
to the next. Old and new bench alternated three times in the simulator gave
9.5 to 12.7 s and 12.4 to 12.5 s. Most of sign-off's bench check is the
Verilator build, which the change does not touch, and the three checks took
5 minutes 23 seconds in all, where their own times in so7-final's whole run
add up to 25 minutes. A pass before the last merge gave the same verdicts in
4 minutes 48 seconds.

What was not checked
--------------------

Mutant 24 was not proved equivalent by a tool. The argument rests on the
hash stage's constant row bits, and on the planted copies above. The snapshot
registers' need for the counters clamp, which is electrical, is covered only
by the four-state run and the clamp check on the layout.

Other draws
-----------

The draws with seeds 2 and 3 had survivors of their own (run
dr1-sampled-draws). After the bench changes of that run, four stay, listed
with their reasons in the checks document (Mutants the bench can't catch):
mutants 3, 10 and 97 of seed 2 and mutant 98 of seed 3. The draw without a
seed still catches 28 of 30 and 20 of 20 on the new bench, with 10 and 24 the
survivors.
