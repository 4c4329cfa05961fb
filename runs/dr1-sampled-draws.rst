dr1-sampled-draws: other draws of mutants and DRC windows
=========================================================

Sign-off samples two of its checks. The mutant check draws 30 mutants over
the RTL and 20 more in control logic, and on ASAP7 the DRC deck runs on 113
of the die's 561 windows. Run so10-release saw one draw of each. We ran
``signoff run signoff/mcg.toml --only mutants`` with seeds 2 and 3 and
``--only drc`` with seeds 2 and 3, each niced on four cores with its own
``--out`` under build/signoff, on a copy of the so10-release build (release
1.0's layout, RTL and bench at ``b0f1917``). Neither the sign-off help nor
report.json names the seed of a run without ``--seed``, but seeds 2 and 3
drew other mutants and windows than so10-release did.

Mutants
-------

Both draws passed their bars, seed 2 only just::

    seed 2  all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
            control  95 % (at least 70), 19 of 20 caught
    seed 3  all      96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent, 1 set aside)
            control  95 % (at least 70), 19 of 20 caught

Seven survived. To see what seed 2's survivors change we reran sign-off's
own mutated bench (``mutants/runs/NUMBER.log.cmd``) on every test with seeds
1 to 20, and planted some of them by hand in a copy of the RTL with a probe.

Three are caught by a stronger bench (commit ``6e4930f``):

* Seed 2, mutant 4 loads the FIFO's head register in every cycle that the
  head is open (``'~ring_empty | push'`` stuck at 1 in ``mcg_output_fifo``),
  so ``rec_data`` takes whatever the rank stage holds while ``rec_valid`` is
  low. The bench looked at ``rec_data`` only with a record or while the
  clamps are closed. It now fails when ``rec_data`` moves while ``rec_valid``
  is low and the port is open. The head register loads only with a record,
  so the design holds it.
* Seed 2, mutant 19 holds snapshot bit 33 at 0, which is bit 1 of
  ``RECORDS``. The counters were read exactly only at block ends, where bit 1
  of ``RECORDS`` is 0 in every case, and in ``isolation`` at a count that the
  random ready pattern chose. Seeds 1, 2, 10, 16, 17 and 18 of
  ``isolation`` caught it, seed 11 did not. The run now stops the port at a
  count ending in binary 11 before it reads the counters, so bits 0 and 1 are
  read as 1 too.
* Seed 3, mutant 15 inverts bit 17 of ``LOOKUP_DROPS`` on its way into the
  upper half's adder. No counter ever passed 65,536, so the carry branch of
  ``mcg_counters`` was the one branch coverage missed. The ``conflict`` run
  now sends the case's two blocks again until ``LOOKUP_DROPS`` has passed
  65,536 (12 blocks, 73,392 drops) and checks every counter at the end,
  ``INSERT_DROPS`` included. Each block restarts the tables, so its records
  and drops repeat exactly.

Four stay, and the checks document lists them with their reasons (Mutants
the bench can't catch). Seed 2's mutant 3 changes ``beat_in_low`` only when
the beat counter sits on word 8 to 15 of X, which never happens, since the
two meet only while position 0 waits for its first beat. Seed 2's mutant 10
clears bit 17 of ``BLOCKS``, which takes 131,072 blocks to reach. Seed 3's
mutant 98 takes a configuration one ``clk_core`` cycle later, inside the
few cycles that the interface document allows for a ``CONFIG`` write.

Seed 2's mutant 97 is the one we could not settle. It lets an insert merge
into bank 1's head entry in the slot that writes that head, so the insert
is lost. Planted for each table and entry in a copy, it was caught by most
runs for tables 1 and 2 and by none for table 0. The twelve runs reach the
table 0 case 33 times without a changed record, and input gaps and seeds
leave that count the same, since it follows from the cases' bytes. A new
case from the reference model might show it, and we did not write one. It is
a control mutant, and the draw's control bar holds with 19 of 20.

With the new bench the three draws drew the same mutants as before::

    seed 2   PASS  mutants  93.333 % (at least 85), 28 of 30 caught; control 95 %, 19 of 20
             survivors 3, 10 and 97
    seed 3   PASS  mutants  100 % (at least 85), 30 of 30 caught; control 95 %, 19 of 20
             survivor 98
    default  PASS  mutants  93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20
             survivors 10 and 24, every verdict as in so10-release
    PASS  bench     16 of 16 items passed, 92 s
    PASS  coverage  3 of 3 items passed, 94 s
          lines 776 of 776, branches 282 of 282
    PASS  gatesim   24 of 24 items passed, 480 s

=================================  ================  ================
Figure                             before            after
=================================  ================  ================
seed 2, all                        26 of 30          28 of 30
seed 2, control                    19 of 20          19 of 20
seed 3, all                        29 of 30          30 of 30
seed 3, control                    19 of 20          19 of 20
no seed, all and control           28 of 30, 20/20   28 of 30, 20/20
branches covered                   281 of 282        282 of 282
``conflict`` run, records          8,192             49,152
twelve runs in Verilator           2.2 s             3.2 s
twelve runs in the simulator       9.5 to 13.0 s     13.8 s
mutant check, seed 2 / seed 3      347 s / 324 s     348 s / 282 s
=================================  ================  ================

The times before are those of run mu1-survivors, on a machine as busy as
this one. ``make bench`` passes in Verilator and in the simulator, and
sign-off's gate-level runs pass on the synthesized and the final netlist of
release 1.0 with the longer ``conflict`` run.

DRC windows
-----------

The draw with seed 2 passed with no marker judged::

    PASS  drc  3 of 3 items passed, 1456 s
          note: the deck ran on 113 of the die's 561 windows; --seed draws others
          note: 166103 markers lie in 14 rules that stock blocks break too, and are not judged

It took 24 minutes 19 seconds and 83 CPU minutes at ``-j 4``, with the
machine's load between 8 and 17: 2.5 minutes to hold the GDS to the database
and cut the windows, 19.5 to run the deck, a KLayout process of one thread
per window and about 44 CPU seconds each.

Its output folder shows how a draw works. drc/ holds, for each window read,
a clip of the GDS (``windowN.gds``), the deck's log and its markers
(``windowN.lyrdb``), and violations.txt collects the markers of all. The
windows form a grid of 33 columns of 10 um and 17 rows of 9.71 um, the
165 um height split evenly. A clip keeps whole every shape that touches its
window, so long wires run far out of it, but its vias stay within about
0.6 um of the window's edges, which places each clip on the grid. The draw
favours dense windows. The windows drawn hold 216 and 207 placed cells on
average (seed 2 and so10-release), against 140 over the whole die, the 129
windows with no logic cell (over the SRAMs) gave 4 and 5 where an even draw
would give 26, and the clips are numbered roughly from the densest down.
The two draws shared 31 windows, where two even draws would share 23.

``checks/drc_draws.py`` (``make drc-draws``) reports this for any set of
draws. On so10-release's draw and seed 2 it printed::

    draw                           seed     verdict  drc     markers    stock   windows    new
    build/signoff/mcg              default  PASS     pass          0   157965   113/561    113
    build/signoff/drc-seed2        2        PARTIAL  pass          0   166103   113/561     82
    windows read by the 2 draws together: 195 of 561 (34.8%), a grid of 33 x 17 on the 330.0 x 165.0 um die
    placed cells other than fill, taps and decaps in those windows: 40479 of 78745 (51.4%)
    drc-draws: PASS: 2 draws without a marker, 34.8% of the die's windows read

``make drc-draws DRC_SEEDS=3`` with the two folders above in
``DRC_DRAWS_WITH`` then ran a third draw in 21 minutes 47 seconds and 74 CPU
minutes, again with no marker judged, and reported all three::

    build/signoff/drc-seed3        3        PARTIAL  pass          0   163199   113/561     55
    windows read by the 3 draws together: 250 of 561 (44.6%), a grid of 33 x 17 on the 330.0 x 165.0 um die
    placed cells other than fill, taps and decaps in those windows: 50853 of 78745 (64.6%)
    drc-draws: PASS: 3 draws without a marker, 44.6% of the die's windows read

Its 163,199 stock markers fall in 15 rules, one more than the other two
draws found. The extra rule is GATE.ACTIVE.S.4, with one marker at (188.0,
145.7) um, in the window of column 18 and row 15, which neither of the other
draws read. It lies inside the AO211x2 cell ``_064259_``, 0.1 um from the
decap that abuts it. The rule is one that stock blocks break, so sign-off
does not judge it, and we did not look further.

We saw the script fail on a missing folder, on a copy of the seed 2 report
that claims 114 windows, and on one that claims 5 judged markers::

    drc-draws: FAIL: build/signoff/drc-seed9: no such folder
    drc-draws: FAIL: build/scratch/doctored-seed2: 113 window clips, numbered 0 to 112, where the report says 114
    drc-draws: FAIL: build/scratch/doctored-markers-seed2: drc/violations.txt has 166103 markers, the report 5 judged and 166103 stock

How many draws
--------------

To estimate further draws we took each window's chance of being drawn as
its count of placed cells plus 25, drew 113 windows at a time without
repeats, and repeated that 1,000 times. The offset of 25 gives 4.5 empty
windows a draw and 32 windows shared by two draws, as seen, and the two
draws' union comes out at 35% of the windows and 51% of the cells, also as
seen. Offsets of 20 and 40 bracket it. The model gave 45% and 65% for three
draws before the seed 3 draw ran, and the three read 44.6% and 64.6%.

======  ==============  ================  ====================
Draws   windows read    cells in them     time on four cores
======  ==============  ================  ====================
1       20%             30%               24 min
2       35%             51%               48 min
5       59%             81%               2 h
10      75%             95%               4 h
20      85%             99%               8 h
50      95%             100%              20 h
======  ==============  ================  ====================

Reading every window takes about 170 draws (115 to 210 over the offsets),
some 70 hours. A draw took 22 to 24 minutes here with the machine's load
between 8 and 30. The draws stop short of the die because the windows over
the SRAMs, which hold only the routing and the grid above the black boxes,
come up about once in 30 draws each. We propose 10 draws on the 1.1
layout, which read about 95% of the cells in about four hours, with the
share of windows left unread stated as it stands.

What was not checked
--------------------

The estimate rests on a weight fitted to two draws of the 1.0 layout, not on
sign-off's rule, which we did not read, and the 1.1 layout's density will
move it, so it should be fitted again to the first draws there. The short
simulation behind the table was run by hand and is not kept in the
repository. Its cell counts are those that ``checks/drc_draws.py --def``
counts. Report.json does not keep the seed, so the script takes it from the
folder's name, as ``make drc-draws`` writes it. A clip without vias would
stop the script, and none of the 339 read here lacked them. Two DRC draws
beyond so10-release's ran on the 1.0 layout.

The interface document does not yet say that ``rec_data`` holds while
``rec_valid`` is low, which the bench now requires. Mutant 97 of seed 2 is
open, as above.
