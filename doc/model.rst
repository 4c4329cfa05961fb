Reference model
===============

The reference model (``model/mcg_model.py``) computes every record and
counter of ``mcg`` from the input stream alone. It is written from the
specification and the interface description, not from the RTL, and the
testbench compares the RTL against it record by record.

How it works
------------

The specification ties every change of table and history state to the slot
of a position, never to a cycle. So the model needs no clock. It walks the
positions of each block in order, and for each one it runs the same steps as
the pipeline:

#. the window rule gives ``c(x)`` and ``W_x`` and decides which tables are
   active;
#. the hashes give bank, row and tag per table;
#. the table slot runs its three steps in order (block start, per-bank
   arbitration with table 2 first and queue service for idle banks, then the
   joins of the inserts of ``x-3``), after which the lookups of ``x`` build
   their views and stage their own inserts;
#. the merge turns hits into at most four distinct offsets;
#. the history slot decides, per lane, which macros the lane reads, whether
   its due line is written and whether a write is forced;
#. the lanes measure their lengths over ``W_x`` bytes and rank picks the
   record from the candidates whose offsets lie within the block's window.

The table state is kept as the specification describes it: bank words with
their valid bits, four-entry queues per bank whose entries hold either a full
bucket or a list, and the staged inserts of the last three positions. A fill
read turns its entry into a full bucket at once. This gives the same views as
waiting for the data, because no other write can reach that row while the
entry is queued, and the idle rule still holds the bank for one slot.

Line sources matter only for the forced-write rule, since the bytes in a
macro and in the line registers are the same. The model therefore keeps, per
lane, only which lines have been written, and takes every compared byte from
the block itself.

The compare window is a parameter (16 to 32, default 32). The queue depth is
also a parameter of ``Model``, for experiments only.

Running it
----------

The self-test works small examples by hand (the window rule at the block end,
a list insert seen by the next position, the view order, a queue-full drop, a
fill read followed by an idle slot, a forced write, a framing error, the
window's bounds, the memory test's patterns, its tags and one fault of each
kind)::

    cd model
    python3 -m unittest test_model

The case generator writes the testbench inputs and expected outputs into
``tests/cases`` (formats in the README there) and prints a summary. It takes
about 25 s::

    python3 generate_cases.py                      # all cases, COMPARE_BYTES 32
    python3 generate_cases.py --compare-bytes 24   # another window
    python3 generate_cases.py --check              # committed files still match

Cases
-----

All cases start from a core reset and use the reset configuration (``0x209``:
engine enabled, ``min_match`` 4, ``offset_cost`` 4, ``window`` 0) unless the
table says otherwise. Every seed is fixed.

==============  ======  ===============================================================
Case            Blocks  Stream
==============  ======  ===============================================================
workload        4       the phrase "power for, " repeated across all four blocks
random          2       uniformly random bytes
conflict        2       text chosen byte by byte so that the tables of a position
                        share a bank
periods         4       period 1, 2, 3 and 8 (``s``, ``bc``, ``hsr``, ``hlmegwbc``)
long_offset     2       1 KB of random bytes repeated four times per block
config_change   3       mixed text; block 1 uses ``min_match`` 6, ``offset_cost`` 9 and
                        ``window`` 3, block 2 ``min_match`` 3, ``offset_cost`` 0 and
                        ``window`` 1
framing         3       mixed text; the second block ends with ``in_last`` on beat 200
two_letters     1       random choices between ``a`` and ``b``
window          4       one repeated byte with random phrases at and one past each
                        window bound; ``window`` 1, 2, 3, then 0
one_bit         2       a zero line with bit 6 of byte 21 set, then one with bit 5 of
                        byte 6; ``min_match`` 1 and ``offset_cost`` 0
held_bypass     1       lines whose bytes 16 to 31 repeat and whose bytes 8 to 15 set
                        their fold; ``min_match`` 1, ``offset_cost`` 0, held values
engine_off      4       mixed text; block 2 on ``0x286``, the engine off with
                        ``min_match`` 3 and ``offset_cost`` 5
==============  ======  ===============================================================

The workload phrase was picked with the model. Most phrases of ten bytes or
more leave some phase in which one bank serves too many rows, its queue
fills, and one table stops hitting there. With this phrase every active table
hits at every position past the first 64 of each block, whatever phase a
block starts at. The periods case picks, for each period, the first seeded
pattern in which two tables of some position share a bank, so that a lookup
is lost at every repeat.
The framing case keeps the 1593 positions of its short block whose last
window beat (beat 200) was received. In two_letters every 4-byte string comes
back within a few dozen bytes with another byte after it, so table 0 often
holds a candidate that no other table has, and its row meets the head write
of its bank in the same slot. The record then shows whether the insert of
that slot was kept, which no other case does. The bench plays it after the
random run.

The window case shows each bound of ``CONFIG``'s window field. Its filler is
one byte repeated, which floods only its own buckets, so 24-byte random
phrases keep their table entries across the block. Block 0 has window 1 and
repeats one phrase at offset 2,047 and another at 2,048, blocks 1 and 2 do
the same at 1,023 and 1,024 and at 511 and 512, and block 3 holds all six
offsets and one of 3,000 under window 0. Blocks 0 to 2 also have a far
candidate beside a near one around position 3,100: the phrase came 2,600, 1,600
or 1,000 bytes earlier, and its first four bytes 150 bytes earlier. The far
candidate hits table 2 and takes lane 0, the near one hits only table 0 and
takes lane 1, and although the far one scores higher, lane 1 wins because
lane 0 is beyond the window. Every repeat lies past position 2,200, where the
bench has already written the next block's configuration, so a write that
acted at once would change records. The bench plays the case after the
long_offset run.

The generator runs every case that has a window a second time with window 0
and fails when a match lies past its block's window, when a window changes
no record, or when the window case misses a bound or the lane 1 choice. In
config_change the windows change 814 records of block 1 and 120 of block 2,
so the reset and isolation runs, which take block 1's configuration, see the
window act.

The engine_off case has a block that runs with the engine off. A block starts
only with the engine enabled, but a value written with bit 0 clear may arrive
after its beat 0 and before its first position, and the block then runs on
it, so the model gives such a block its records as for any other value. The
bench makes the value arrive there (Test, Resets and configuration in the
bench). Under ``0x209`` 17 records of block 2 would differ, and the generator
fails if a block with the engine off gives the records of the reset value.

The last two cases serve the bench's scan bypass part (Test, Bypass in the
bench). With ``min_match`` 1 and ``offset_cost`` 0 the longest candidate wins,
so a length of one byte already reaches the record. In one_bit the lines fold
to a single register, so what a lane reads in scan mode is zero almost
everywhere, as the stream is. held_bypass is run with ``held_line``: ``Model``
then takes every line that a lane reads from its macros as that value at the
last position that each beat completes, as the bench's one-cycle rises of
``scan_mode`` make the RTL do. The value is the fold of the memory test's last
lane access, the checkerboard read of row 63. Position ``32D + 16`` of
held_bypass finds its 16 bytes at offsets 32, 64, 96 and 128 (in 119 of the
block's 122 lines from line 6 on, four candidates), and bytes 8 to
15 of each line are chosen so that its fold, which is on the lanes' write
data while the next line's positions are in their history slots, unfolds
into those 16 bytes for the row that the fourth lane reads at ``32D + 16``.
The held value gives none of them, so in the model 120 of those 122
positions are literals.

With ``COMPARE_BYTES`` 16 the model gives:

==============  =======  =======  ============  ============  ============
Case            Records  Matches  Lookup drops  Insert drops  Verify drops
==============  =======  =======  ============  ============  ============
workload        16384    16324    0             5895          0
random          8192     0        3886          4575          0
conflict        8192     0        12232         8658          0
periods         16384    16354    9876          551           0
long_offset     8192     5812     3876          4640          95
config_change   12288    5305     5586          6930          25
framing         9785     5380     4491          5594          26
two_letters     4096     3966     1655          1473          0
window          16384    15705    15748         16770         5
one_bit         8192     8174     1149          1512          0
held_bypass     4096     1408     2171          2428          0
==============  =======  =======  ============  ============  ============

The framing case also counts one framing error, and every case counts its
blocks as started.

Memory test
-----------

The model also predicts ``MBIST_STATUS`` after each run of the memory test.
Like the rest of the model it has no clock. ``MemoryTest`` holds the ring
node's tag (what ``MBIST_CONTROL`` reads), the tag that the core last acted
on, and the core's busy, done, refused and fail bits. Each host start steps
the ring's tag from 1 to 15 and round to 1 again, and a ring reset sets it to
0. When a configuration carrying the ring's tag reaches the core, the model
applies the specification's start decision:

==========================================  ==========================================
The core holds                              The model's result
==========================================  ==========================================
no tag since its reset, or tag 0 arrives    tag adopted, done, refused and fails clear
the same tag                                nothing
a new tag, engine disabled, no block        a run: busy, then done with the fail bits
a new tag, engine enabled or a block        refused, done and fails clear
any tag while a run is busy                 decided as above once the run has ended
==========================================  ==========================================

A core reset clears everything, and the core then holds no tag, so its
status reads tag 0. The ring node shows busy whenever the core is busy or the
core's tag differs from its own, and a pass is a status with the ring's tag,
done set, refused clear and no fail bit. The node also reads busy from a ring
reset until its first copy of the core's status comes back. The model has no
clock, so it gives the status only once that copy has come back, and leaves
out the few ``clk_ring`` cycles in which a read can still show the copy from
before a core reset.

The fail bits come from running March C- (w0, r0 w1, r1 w0 upward, r0 w1 and
r1 w0 downward, then r0) over both backgrounds on the words of one macro,
with the fault that the bench gives the macro models. Bit ``i`` of the word
at address ``a`` is the inverse bit XOR (background AND ``i[0]`` XOR
``a[0]``), so the checkerboard flips between neighbouring bits and words. A
run is 5,120 access cycles, 10 accesses at each of the banks' 256 addresses
for each background, and no run can end sooner.

===========  ===================================================================
Fault        What the faulty macro does
===========  ===================================================================
stuck cell   bit ``b`` of address ``a`` reads a fixed value
stuck bit    read data bit ``b`` reads a fixed value at every address, as a
             stuck-at on the macro side of the collar's read data mux would
address      every access to address ``a`` reaches address ``a2`` instead
coupling     a write that changes bit ``b`` of address ``a`` inverts bit
             ``b2`` of address ``a2``
===========  ===================================================================

The fail bits follow the macros: banks 0 to 5 are bits 0 to 5, and lane
``l``'s even and odd history macros are bits ``6 + 2l`` and ``7 + 2l``. For
example, a stuck read data bit in lane 2's odd macro sets bit 11 only. If it
is the tenth run since a ring reset, ``MBIST_STATUS`` reads ``0x00A2_0800``
(tag 10, done, fail bit 11).

``generate_cases.py`` writes these predictions into
``tests/cases/memory_test.runs.hex``, 24 runs in the order that the bench
starts them after bring-up. The model starts where the bench does, with both
resets released and the core's first configuration received, so the core
already holds the ring's tag 0 and the first start runs. The file holds a clean run, a start refused with
the engine enabled, a clean run after it, the stuck cell, address and
coupling faults in bank 2 and in lane 2's odd macro, a stuck read data bit in
every one of the 14 macros, and a last clean run. The model finds every one
of these faults, and flags it on its own macro alone.

What the figures show
---------------------

Random bytes give almost no candidates, since a 4-bit tag rejects most
entries and a true repeat of four bytes is rare. In the workload every active
table hits at every position past the first 64 of each block, and the queues
still drop about a third of the inserts, because the phrase's positions keep
landing on the same few rows and the lookups take their banks first.

Random text also fills the bank queues. Each position needs three writes, and
its lookups take 2.5 of the six bank slots on average, so about one insert in
five is dropped (4575 of 24524). Periodic text drops fewer, since inserts to a
queued row merge.

Readings of the specification
-----------------------------

A few rules leave room, and the model reads them as follows.

* A lane reads both source lines ``L0`` and ``L0+1`` from its macros when
  they have been written, even when the ``W_x`` compared bytes lie in ``L0``
  alone, since the specification says the source spans both lines. A line
  past 127 is never written, so it is never read from a macro.
* A head that had its fill read in the previous slot holds its bank idle for
  one slot, even when a full insert has replaced its contents in the meantime.
* The ``block`` field of the first block after a core reset is 0.
* Per-lane and per-table fields put lane or table 0 in their lowest bit, as
  ``table_hit`` does.
* Positions completed by the beat that carries an early ``in_last`` keep their
  records, so a block cut at beat ``b`` keeps every position with
  ``c(x) <= b``.
* The tail rule first shortens a window at position 3945 (31 bytes); before
  that, from position 3905 on, it only ties with the normal rule.
