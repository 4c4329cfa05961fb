mt3-bypass-draws: the three bypass mutants caught in sign-off's own draws
=========================================================================

Run mt2-bypass-bench left three survivors in the lane collars' bypass: seed
2's 8 (write data bit 174 dropped from lane 2 odd's fold), seed 4's 18 (lane 3
even's bypass gate enable held at 1) and the default draw's 8 (bit 53 of lane
1 even's bypass register held at 0). The bypass model that caught them is
bound into the wrappers, which sign-off's bench does not allow, so in the
draws the framing run's bypass part checked only the fields of a record that
no macro read decides::

    note: survivor 18 (all): rtl/mcg_clock_gate.sv:9: u_core.u_verify.g_lane[3].u_lane.u_even.u_bypass_gate.enable stuck at 1 at pin ENA of u_core.u_verify.g_lane[3].u_lane.u_even.u_bypass_gate.u_cell

We found two things in the specification that make records in scan mode
predictable from the ports. First, the four lanes share one write data
register, which holds line ``(x >> 5) - 1`` in the history slot of ``x``, so a
lane's read returns the fold of a line the bench has sent, with the row on
registers 0 to 5. The specification now says so (Memory test and bypass).
The table reads still give offsets that nobody predicts, but the record
carries its offset, and from it the bench works out the length. Second, the
gate opens only for an access with ``scan_mode`` high, so a read made in the
last cycle before ``scan_mode`` rises returns the value held since the last
such access. A gate held open is visible there and nowhere else, since every
other read is used in the cycle right after its own load.

So the framing run's bypass part now has three pieces (commits ``d3ac0fb``
and ``e06b9b1``). The workload in scan mode is followed by the one_bit case,
zero lines with bit 6 of byte 21 or bit 5 of byte 6 set, whose folds sit in
registers 44 and 53, and every length in scan mode is predicted from the fold.
Then a memory test runs with ``scan_mode`` high, which leaves every lane
collar holding the fold of the checkerboard read of row 63, and the
held_bypass case goes in one beat at a time, with ``scan_mode`` high for the
one cycle in which the beat's last position is in its history slot. The model
gives those records (``held_line``, commit ``57e5539``), and held_bypass is
built so that position ``32D + 16`` turns from a literal into a 16-byte match
when lane 3's even collar loads on that read. The design is unchanged.

Lines of the framing run, ``make bench`` and sign-off alike::

    scan bypass lengths: 14492 records predicted, with folded bytes in lanes 0 to 3: 1027, 155, 49, 6
    scan bypass memory test with scan_mode high, every macro failed on its bypass values: pass
    held bypass: 511 positions read the held values, 1 of their records are matches
    scan bypass held_bypass one beat at a time with held values read, records as the model's: pass

The caught mutants, from each draw's ``mutants/runs/8.log`` and ``18.log``::

    seed 2, 8:   position 142 in scan mode: lane 2 length 7 at offset 93, the folded lines give 4, or 4 with the due line pending
    seed 4, 18:  block 10 position 144: expected 0905a0000008018f, got 0905a0804209018f
    default, 8:  position 290 in scan mode: lane 1 length 4 at offset 78, the folded lines give 2, or 2 with the due line pending

Before the draws we planted the three in a scratch copy of the RTL, each
switched on by a plusarg, and all failed ``+test=framing +seed=8
+then=bypass`` and ``+test=bypass`` without the checker. Each new check also
failed once on a bad bench in a scratch copy: a pulse one cycle early (``left
7 cycles after its history slot``), the memory test with ``scan_mode`` low
(``MBIST_STATUS 00120000 ... expected 00123fff``), a minimum of 10 folded
records (lane 3 has 6), and a held part that marked no position (``0
positions read held values, expected 511``).

=========================================  ===============  ===============
Figure                                     before           ``e06b9b1``
=========================================  ===============  ===============
sign-off design and bench                  14 and 16 items  14 and 16 items
sign-off's twelve runs, Verilator          13.7 s           15.0 s
framing run in sign-off's build            not read         3.4 s
``make bench``, Verilator and four-state   12 of 12 each    12 of 12 each
                                                            (10.7 s, 23.1 s)
coverage, lines and branches               952/952 361/361  952/952 361/361
gate-level runs, synthesized and final     24 of 24         24 of 24
lengths predicted in scan mode             none             14,492
records with held bypass values            none             511
seed 2, all and control                    26/30, 20/20     27/30, 20/20
seed 4, all and control                    28/30, 20/20     29/30, 20/20
default, all and control                   27/30, 20/20     28/30, 20/20
bypass survivors in sign-off's draws       3                0
=========================================  ===============  ===============

The before column is run mt2-bypass-bench's, on ``866d9ca``, except seed 4,
which we drew again on ``713c2cb`` with the same bench part (471 s, survivors
16 and 18). The draws on ``e06b9b1`` took 472 s, 438 s and 451 s at four jobs
and leave seed 2's 3, 5 and 13, seed 4's 16 and the default draw's 12 and 25,
all release 1.1's but seed 2's 5, which the test notes explain (Test,
Mutants). Each draw and check ran with its own ``--out``.

Gate-level runs
---------------

``signoff run signoff/mcg.toml --only gatesim -D layout=...`` on the
synthesized and final netlists of the release 1.2.1 build, whose RTL is this
commit's, passed every run from three random starts and from all ones::

    PASS  gatesim      24 of 24 items passed, 1867 s

That is against 884 s in run mt2-bypass-bench, on a machine with other
layout runs beside it.

Unchecked
---------

The lengths are checked only for the chosen lane of each record, and only
where the offset puts no read of a macro in a block's first line. From
positions ``32D + 1`` to ``32D + 15`` the bench allows either source for line
``D - 1``. The memory test with ``scan_mode`` high is checked on its status
alone. The bypass fold of the bank collars is still checked only by the bound
model in ``make bench``. CI (``.ci/run``) was not run.
