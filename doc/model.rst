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
   record.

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
fill read followed by an idle slot, a forced write, a framing error)::

    cd model
    python3 -m unittest test_model

The case generator writes the testbench inputs and expected outputs into
``tests/cases`` (formats in the README there) and prints a summary. It takes
about 10 s::

    python3 generate_cases.py                      # all cases, COMPARE_BYTES 32
    python3 generate_cases.py --compare-bytes 24   # another window
    python3 generate_cases.py --check              # committed files still match

Cases
-----

All cases start from a core reset and use the reset configuration (``0x209``:
engine enabled, ``min_match`` 4, ``offset_cost`` 4) unless the table says
otherwise. Every seed is fixed.

==============  ======  ===============================================================
Case            Blocks  Stream
==============  ======  ===============================================================
workload        4       the phrase "power for, " repeated across all four blocks
random          2       uniformly random bytes
conflict        2       text chosen byte by byte so that the tables of a position
                        share a bank
periods         4       period 1, 2, 3 and 8 (``s``, ``bc``, ``hsr``, ``hlmegwbc``)
long_offset     2       1 KB of random bytes repeated four times per block
config_change   3       mixed text; block 1 uses ``min_match`` 6 and ``offset_cost`` 9,
                        block 2 ``min_match`` 3 and ``offset_cost`` 0
framing         3       mixed text; the second block ends with ``in_last`` on beat 200
==============  ======  ===============================================================

The workload phrase was picked with the model. Most phrases of ten bytes or
more leave some phase in which one bank serves too many rows, its queue
fills, and one table stops hitting there. With this phrase every active table
hits at every position past the first 64 of each block, whatever phase a
block starts at. The periods case picks, for each period, the first seeded
pattern in which two tables of some position share a bank, so that a lookup
is lost at every repeat.
The framing case keeps the 1593 positions of its short block whose last
window beat (beat 200) was received.

With ``COMPARE_BYTES`` 16 the model gives:

==============  =======  =======  ============  ============  ============
Case            Records  Matches  Lookup drops  Insert drops  Verify drops
==============  =======  =======  ============  ============  ============
workload        16384    16324    0             5895          0
random          8192     0        3886          4575          0
conflict        8192     0        12232         8658          0
periods         16384    16354    9876          551           0
long_offset     8192     5812     3876          4640          95
config_change   12288    6119     5586          6930          25
framing         9785     5380     4491          5594          26
==============  =======  =======  ============  ============  ============

The framing case also counts one framing error, and every case counts its
blocks as started.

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
