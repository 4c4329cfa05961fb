Marocain-MCG specification
==========================

Marocain-MCG is the match candidate generator of one compression engine in
the SSD controller. It takes the byte stream of 4 KB blocks, looks up earlier
positions of the same block that may repeat the bytes at each position,
measures how far each repeat goes, and sends one 64-bit record per position to
the sequence encoder. It runs one position per cycle on ``clk_core`` at
1.0 GHz, which is 1.0 GB/s, whatever the conflict rate in its hash tables. The
block also carries the controller's 528-bit write bus across its slot and
holds the engine's node of the register ring.

The level is ``mcg`` (top module ``mcg``), flat, in ASAP7. Ports, registers
and the record format are in the interface description (doc/interface.rst);
this document says how the block works, and gives every rule that the
reference model and the RTL must agree on bit for bit.

Parameters
----------

============================  ======  ============================================
Name                          Value   Meaning
============================  ======  ============================================
``COMPARE_BYTES`` (W)         16      compare window, 16 to 32 allowed
``QUEUE_DEPTH``               4       insert queue entries per bank
``FIFO_DEPTH``                16      output FIFO records
``FORCE_SLOTS``               16      slots a line write may wait
``BUFFER_BYTES``              56      bytes held ahead of the next position
============================  ======  ============================================

Positions and slots
-------------------

A block is 4096 bytes, sent as 512 beats of eight bytes. Byte ``k`` of a beat
is ``in_data[8k+7:8k]``, so beat ``b`` holds bytes ``8b`` to ``8b+7``. Position
``x`` (0 to 4095) is the byte offset in the block. A position enters the
pipeline at P0 once its window is held and the output FIFO has a credit, and
then moves one stage a cycle to P12 without ever stalling.

Every change of table state (grants, bank writes, queue entries, drops, valid
bits) happens in the *table slot* of a position, which is the cycle in which
that position is at P2. Every change of history state (line writes, forced
writes) happens in the *history slot* of a position, the cycle in which it is
at P8. A cycle with no position at P2 changes no table state, and a cycle with
no position at P8 changes no history state. All rules below are stated in
positions, so the records depend on the byte stream alone. Gaps in
``in_valid``, low ``rec_ready`` and the phase of ``clk_ring`` change only when
records leave, never what they hold.

Window and input
----------------

Position ``x`` has a window of ``W_x`` bytes, ``x`` to ``x+W_x-1``. The beat
that completes it is ``c(x)``::

    n(x) = (x + W - 1) >> 3                 normal rule
    t(x) = 511 - floor((4095 - x) / 10)      tail rule
    c(x) = min(n(x), t(x))
    W_x  = min(W, 8*c(x) + 8 - x)

In mid-block ``c(x) = n(x)`` and the window is W bytes, so each beat completes
eight windows. Near the end of a block the tail rule takes over and shortens
the windows so that no beat completes more than ten. For W = 32 the first
shortened window is that of position 3945 (31 bytes), for W = 16 that of
position 4025 (15 bytes), and position 4095 always has a one-byte window. A shortened
window of ``W_x`` bytes is about a fifth of the distance to the block end, so
a long match near the end is cut and the encoder chains the records that
follow.

The window unit keeps the incoming bytes in four 32-byte *line registers*,
line ``L`` of the block (bytes ``32L`` to ``32L+31``) in register ``L mod 4``.
Let ``X`` be the next position to admit and ``N`` the number of beats taken in
its block (counting on into the next block, since blocks follow each other
without a gap in the line numbering). Then:

* ``in_ready`` is high when the unit holds a configuration received since its
  reset, no block is being dropped after a framing error, the bytes taken stay
  within ``X + 56`` after this beat (``8N + 8 <= X + 56``), and either the beat
  is one of a block's first ``c(0)`` beats (which complete no window) or it is
  needed by the next position but one, ``N <= c(X+1)``.
* Position ``X`` is admitted in a cycle when beat ``c(X)`` was taken in an
  earlier cycle and a FIFO credit is free.

So a beat arrives at most one cycle before it is needed, and the last of the
ten positions that a tail beat completes is admitted ten cycles after the beat.

A block starts only while the newest configuration has the engine enabled. A
beat with ``in_last`` before beat 511 ends the block early. The positions whose
windows are complete have already been admitted and keep their records; the
rest of the block gives no records, and the framing error counter counts one.
``in_ready`` then stays low until 14 cycles after the later of the beat with
``in_last`` and the last position admitted, when the pipeline is empty, and
the next beat is beat 0 of a new block. ``in_last`` missing on beat 511 is not
an error that we can see, so the next beat simply starts the next block.

Hashing (P1)
------------

There are three tables, t = 0, 1 and 2, hashing the first 4, 5 and 8 bytes of
the window (length ``len_t``). A table is *active* for position ``x`` when
``W_x >= len_t``. An inactive table neither looks up nor inserts.

With ``b_i`` the byte at ``x+i``, each byte gives a 24-bit word made of
itself and two rotated, masked copies, rotated left by an amount that depends
on the table and the byte index, and the hash is their exclusive or::

    word_i  = {b_i, rotl8(b_i, 3) ^ 8'hA5, rotl8(b_i, 5) ^ 8'h3C}
    h_t     = XOR over i < len_t of rotl24(word_i, (7*i + 11*t) mod 24)
    bank_t  = (h_t[23:16] * 6) >> 8                     0 to 5
    row_t   = h_t[6:0]          for t = 0               0 to 127
            = 128 + h_t[5:0]    for t = 1               128 to 191
            = 192 + h_t[5:0]    for t = 2               192 to 255
    tag_t   = h_t[11:8]

The hash is exclusive-or only, so P1 is a short tree of XOR gates and the
bank index needs one small multiplier. The three copies in a word must differ
by more than a constant: with three plain copies every hash bit would equal
the one eight places below it plus a constant, so a table would reach only
256 buckets and every tag would follow from the row. With the rotated copies
the map from the window's bytes to the 24 hash bits has full rank for all
three tables.

Tables (P2 to P4)
-----------------

Each of the six banks is one 256x64 macro. A word is a *bucket* of four
16-bit entries, entry ``k`` in bits ``16k+15:16k``, newest in entry 0. An entry
is ``{tag[3:0], position[11:0]}``. The empty entry is ``16'hFFFF``; position
4095 is never inserted (no table is active there), so it can't be mistaken for
a real one. Each bank word also has a valid bit in registers.

A bucket is read through *views*, lists of entries newest first. ``first4(v)``
is the first four entries of a view, padded with empty entries.

**Table slot of position x.** The steps happen in this order:

1. If ``x`` is a block's first position, every valid bit is cleared, every
   queue is emptied and every staged insert is discarded.
2. Per bank, the lookups of ``x`` that map to it compete. Table 2 wins over
   table 1, which wins over table 0. The winner reads its row; each loser is a
   *dropped lookup*. A bank with no lookup gives its slot to the head of its
   queue: a head that holds a full bucket is written and leaves the queue, a
   head that holds only new entries reads its row instead (a *fill read*). A
   head filled in the slot before this one can't be written yet, since its
   data is still arriving, and the bank is then idle.
3. The staged inserts of position ``x-3`` join their queues, table 2 first,
   if ``x-3`` is in the same block as ``x``. An insert to a row that already
   has an entry in the queue merges into it. Otherwise it takes a free entry,
   or is a *dropped insert* when the queue is full after this slot's write.

Rows never share an entry, and a queue holds at most one entry for a row.
An entry holds either a full bucket, or a list of one to four new entries
(newest first) whose bucket has not been read. After its fill read a list
entry becomes full with ``first4(list ++ word)``, where the word counts as
empty if its valid bit was clear. A write sets the word's valid bit.

**Inserts.** At P4, position ``x`` makes one insert per active table, entry
``e = {tag_t, x}``. If its lookup won, the insert carries the full bucket
``first4([e] ++ bucket(x,t))``. If its lookup was dropped, it carries the list
``[e]``. Merging an insert into entry ``q``:

* a full insert replaces ``q`` with its bucket (which already holds all that
  ``q`` held, see below);
* a list insert puts ``e`` in front of ``q``'s list, or in front of ``q``'s
  bucket keeping four, and ``q`` keeps its kind.

**Lookups.** The bucket that position ``x`` sees in table ``t`` is
``first4(view)`` of the newest of these sources for its bank and row, taken in
this order, where a list source adds its entries and goes on to the next
source and a full source ends the view:

1. the insert of ``x-1`` (same block only),
2. the insert of ``x-2`` (same block only),
3. the queue entry for the row as it stands after the slot of ``x``,
4. the macro word as read in the slot of ``x``, if its valid bit is set.

Inserts of ``x-1`` and ``x-2`` are seen whether or not they will be dropped
later, and older inserts only if they joined a queue. A full insert from
``x-1`` is newer than everything the queue or macro holds, so the view stops
there. The hits of table ``t`` are the bucket entries whose tag equals
``tag_t``, in bucket order; the empty entry never hits. A dropped lookup sees
no bucket, so its table has no hit at that position.

Merge (P5, P6)
--------------

The hits become offsets ``o = x - position``. They are taken in a fixed order:
table 2, then 1, then 0, each in bucket order. An offset equal to an earlier
one is dropped, and the first four that remain go to lanes 0 to 3.

Verify (P7 to P10)
------------------

Each lane holds its own copy of the block's history in two 64x256 macros,
even lines in one and odd lines in the other, line ``L`` in row ``L >> 1`` of
macro ``L & 1``. A candidate at offset ``o`` compares the source bytes
starting at ``s = x - o`` with the window of ``x``, over ``W_x`` bytes. The
source spans lines ``L0 = s >> 5`` and ``L0 + 1``.

**Line writes.** Lines 0 to 126 of a block are written into every lane. Line
``L`` becomes *due* at position ``32L + 32``. Each lane writes its due line in
the first history slot, from that position on, in which the lane does not read
the macro that holds the line. If the lane reads that macro in every slot up to
position ``32L + 47`` (16 slots), the write is forced in that slot, and that
lane's candidate of position ``32L + 47`` is given length 0 and counted as a
*verify drop*. Line 127 is never written, since only its own block reads it
and the line registers hold it until then.

**Sources.** In the history slot of ``x`` a lane with a candidate takes both
lines ``L0`` and ``L0 + 1``, each from its macro when the lane has already
written it and from the line registers otherwise. It does so even when no
compared byte lies in ``L0 + 1`` (a short window), so a lane reads a macro
exactly when it holds one of the two lines.
A line that is written in this very slot is not read by that lane, so the
choice never depends on timing. Bytes at or past ``x`` (a candidate with
``o < W_x``) lie in the line registers, so overlapping matches need no special
case. The window of ``x`` itself is also aligned from the line registers.

The line registers hold each line long enough. Line ``L`` is needed until
position ``32L + 47`` has left P9, and its register is refilled by line
``L + 4``, whose first beat can arrive only once ``X >= 32L + 80`` by the
buffer rule. No position older than ``X - 13`` is in the pipeline.

**Length.** The match length is the number of leading bytes ``i < W_x`` for
which the source byte equals the window byte. A lane with no candidate, or
with a forced write, reports length 0.

Rank and record (P11, P12)
--------------------------

A lane's candidate is eligible when its length is at least ``min_match`` and
at least 1.
Its score is ``8 * length - offset_cost * bits(o)``, where ``bits(o)`` is the
bit length of the offset (1 to 12). The best score wins, the lower lane on a
tie. With no eligible candidate the record is a literal. The record goes into
the output FIFO at the end of P12 and leaves on ``rec_data``.

``min_match`` and ``offset_cost`` come from the configuration that was active
when the position's block started.

Latency and throughput
----------------------

A position is admitted at P0 at the latest ten cycles after the beat that
completes its window, runs P0 to P12 in 13 cycles, and is presented on
``rec_data`` one cycle after P12. So when no record waits in the FIFO at that
beat and ``rec_ready`` stays high, the record is taken at most 23 cycles after
the beat, against the limit of 24. Records that a stall of ``rec_ready`` left
in the FIFO delay the ones behind them by up to two cycles, for as long as
positions arrive at full rate. We count a beat at its transfer cycle and a
record at its transfer cycle.

The FIFO gives credits for its 16 places. Thirteen positions can be in flight,
so a FIFO of 16 covers the pipeline and the one-cycle return of a credit, and
a full rate of one record a cycle continues as long as ``rec_ready`` stays
high. Between blocks the first beats of the next block arrive while the last
ten positions of the old block are admitted, so a run of back-to-back blocks
loses no cycle.

Configuration and status
------------------------

The configuration (engine enable, ``min_match``, ``offset_cost``, ``window``) lives in the
ring node on ``clk_ring``. It crosses to the core by a four-phase request and
acknowledge handshake, with the data held still while the request is high. The
ring side sends the whole configuration over and over, starting each handshake
as soon as the last one has ended. The core sets a *configuration needed* level
in reset and clears it when a configuration arrives, so a core reset of any
length, a ring reset or a write to ``CONFIG`` is followed by a send within a
few cycles of both clocks.

Sending continuously also covers isolation. If isolation stops the core clock
in the middle of a handshake, the clamped acknowledge reads low on the ring
side although the core still holds it high, and a send started then would
never be taken. The next handshake after isolation carries the configuration
again. The ring side can't tell a clamped acknowledge from a real one, which
is why we don't send on events alone.

A received
configuration is held as *pending* and becomes *active* when the next block's
first position is admitted.

The core counts positions, records, dropped lookups, dropped inserts, verify
drops, framing errors and blocks, 32 bits each. The counters pass the clamps
into snapshot registers on the always-on supply, clocked by ``clk_core``,
which load only while the clamps are open and clear while the core is in
reset. The ring node keeps its own copy, refreshed by a second four-phase
handshake that it runs continuously. A ring read is answered from that copy
and never waits on the core.

Memory test and bypass
----------------------

Release 1.2 adds a memory test for the 14 SRAMs and a bypass that lets scan
reach the logic around them. Neither changes what the matcher does with a
block. The controller, ``mcg_mbist``, sits in the core on VDD_CMP and
``clk_core``, and each SRAM wrapper (``mcg_sram_256x64``, ``mcg_sram_64x256``)
holds a small collar beside its macro. The wrappers stay the only modules
that hold a macro.

**March C-.** A run writes and reads every word of every macro in the order
of March C-, one access per cycle and all 14 macros at once::

    up w0;  up r0 w1;  up r1 w0;  down r0 w1;  down r1 w0;  up r0

That is ten accesses per address. The controller steps one address counter
over the banks' 256 words, and the lanes' macros take part while the address
is below 64, so each element visits the lanes' words in the same order. The
whole sequence runs twice, with a solid background and then a checkerboard.
Bit ``i`` of the word at address ``a`` is written and expected as
``inverse ^ (background & (i[0] ^ a[0]))``, where ``inverse`` is the element's
data value (0 for ``w0`` and ``r0``) and ``background`` is 1 for the
checkerboard.

=======================  ==========================================
Count                    Cycles
=======================  ==========================================
accesses per bank        2 x 10 x 256 = 5,120
accesses per lane macro  2 x 10 x 64 = 1,280, inside the 5,120
run, start to done       5,120 plus a few cycles of lead-in and drain,
                         about 5.2 us at 1.0 GHz
=======================  ==========================================

**Collar.** The controller broadcasts one command a cycle: active, an access
for the banks, an access for the lanes, write or read, the address and the
two pattern bits. Each collar registers the command once, so the broadcast
has a full cycle to cross the die, and muxes the command's enable, write
enable, address and pattern data in front of its macro while ``active`` is
set. Write data and expected data are made in the collar from the two pattern
bits, so no 64- or 256-bit test bus crosses the die. The expected word has
only two distinct bit values (even and odd bits), so the collar pipelines
two bits beside the read. In the cycle after a read it compares the read data
that the function sees, after the bypass mux, and sets a sticky fail bit on a
mismatch. The fail bits clear at a run's start and in a core reset.

The macros' clock pins hang on the root gate's ungated branch, so a run needs
no clock gate opened. Isolation stops the core clock and so pauses a run
where it is; it goes on when isolation is released. A core reset ends it.

**Start, tag and result.** A start is a command and not configuration. Each
write of 1 to ``MBIST_CONTROL`` steps a 4-bit run tag in the ring node
through 1 to 15 and back to 1. A ring reset sets it to 0, a value that no
start gives. The tag travels to the core with the configuration, in the same
handshake that sends the configuration again and again (Configuration and
status). The core holds the tag it last acted on and decides, once it holds a
configuration received since its own reset and no run is busy:

===========================================  ==================================
Tag received                                 The core
===========================================  ==================================
first one since the core's reset             adopts it without a run
equal to the held tag                        does nothing
0 (a ring reset)                             adopts it without a run
any other value (a host start)               starts a run if the configuration
                                             it holds has the engine disabled
                                             and no block is in flight, and
                                             refuses the start otherwise
===========================================  ==================================

Adopting a tag clears done, refused and the fail bits. A tag that changes
during a run waits until the run has ended and is decided then. The core
returns the held tag with busy, done, refused and the 14 fail bits through a
clamp into the status snapshot, beside the counters, and the ring node answers
``MBIST_STATUS`` from its copy. The ring node reads busy until the returned
tag equals its own, so a read never takes an earlier run's result for the new
one. From a ring reset until its first copy of the core's status has come back
it reads busy as well, since the copy's reset value of 0 would otherwise pass
for the core's answer to tag 0 while a run goes on. A pass is: tag equal, done
1, refused 0, no fail bit.

A block in flight is an open block at the west port or any position still
between P0 and P12, since those are what reach the macros. While a run is
busy the window takes no beat 0, whatever its configuration, so neither a
ring reset (which brings back ``CONFIG`` with the engine on) nor a ``CONFIG``
write can start a block on macros that the collars hold. A configuration that
arrives during a run is held and acts on the next block after it.

After a run the macros hold test patterns. No record can show them: a table
bank's word valid bits clear at each block's first position, and a lane
reads a history line only after writing it in the same block.

**Bypass.** ``scan_mode`` is high through scan shift and capture and low
otherwise. While it is high each collar's read data comes from a bypass
register instead of the macro. The register captures the macro's write data,
folded with its address and write enable, on every access that the macro
sees, so it has the macro's one-cycle read latency. A bank collar has 64
bypass registers, bit ``j`` the write data bit ``j``, with address bit ``j``
folded in for ``j < 8`` and the write enable at bit 8. A lane collar folds
its 256 bits onto 64 registers within byte groups: register ``8g + b`` takes
the XOR of bit ``(b + k/8) mod 8`` of bytes ``k = g, g+8, g+16, g+24``, with
address bit ``j`` folded into register ``j`` for ``j < 6`` and the write
enable into register 6. Bit ``b`` of byte ``k`` of the read data reads
register ``8(k mod 8) + (b + k/8) mod 8``, the same rotation as on the way
in. Bytes eight apart are then rotations of each other rather than
copies, so the aligners' shift selects and the byte compares can be set from
the chains. The bypass registers are scan flops on VDD_CMP chains, clocked
through a gate that only ``scan_mode`` or ``scan_en`` opens.

The four lanes share one write data register. It takes line ``L`` at the end
of the history slot of position ``32L + 31``, when the line is complete, so in
the history slot of ``x`` every history macro has line ``(x >> 5) - 1`` of the
block on its write data, whether the lane writes that line, reads another or
does nothing. With ``scan_mode`` high a lane's read there returns the unfold of
that line's fold, with the row read on registers 0 to 5 and 0 on register 6.
In a block's first line the register still holds a line of the block before.
The gate stays shut for an access made with ``scan_mode`` low, so a read made
in the last cycle before ``scan_mode`` rises returns in its history slot
what the bypass register took at its last access with ``scan_mode`` high.

The macro side of each read-data mux is what the memory test reads, so a
stuck-at fault there is found by the memory test and not by ATPG (Stuck-at
ATPG has its own class for it).

**Added sizes.** The collars add 2,432 write-data muxes (6 x 64 + 8 x 256),
2,432 read-data muxes, 896 bypass registers (14 x 64), about 3,000 compare
cells (one XOR a bit and the OR trees), about 1,600 fold gates in the lanes,
and about 200 command registers. With the controller that is about 11,000
placed instances more, about 92,000 in all against the ceiling of 100,000,
and about 55% utilization within the same outline, most of it beside the
macro pins. The status adds 21 clamps to the 305.

Clocks, resets and isolation
----------------------------

================  =======  ==============  =====================================
Clock             Period   Supply          Notes
================  =======  ==============  =====================================
``clk_core``      1.0 ns   VDD, VDD_CMP    root gate on VDD for the VDD_CMP
                                           branch, gates per table and lane
``clk_ring``      4.0 ns   VDD             asynchronous to ``clk_core``
scan shift        10 ns    both            same clock ports
================  =======  ==============  =====================================

All flops reset synchronously, since no ASAP7 scan flop has an asynchronous
reset. ``cmp_iso_en`` and ``cmp_rst_n`` are each captured in one VDD flop on
``clk_core``, and nothing else reads the pins. The isolation register
disables the root clock gate and closes the clamps in the same cycle, so the
clamps are open in exactly the cycles at whose end the core is clocked. The
reset register resets the VDD_CMP logic and also closes the clamps. In shift
mode ``scan_en`` holds the scan output clamps open, so that shifted values in
the two registers can't cut the VDD_CMP chains off.

A VDD flop, ``mid_block`` in ``u_power``, remembers whether the west port is
in the middle of a block. A beat taken without ``in_last`` sets it and a beat
with ``in_last`` clears it. A core reset alone or an isolation alone leaves
it as it is. It clears only in a cycle in which the isolation and reset
registers are both set, a state that every power-down and power-up passes
and that gives it a known value after VDD comes up. The window unit copies
it into its discard flag in every cycle of a core reset, so the value in the
reset's last cycle counts. While the flag is set the unit drops beats up to
and including the next ``in_last``. So a reset in mid-block resumes at the
next block, with or without an isolation before it, and a power-up after a
clean stop keeps its first block.

Power-down: stop at a block end, assert ``cmp_rst_n``, then ``cmp_iso_en``,
then switch VDD_CMP off. Power-up: switch on with both asserted, release
``cmp_iso_en``, hold reset for at least four cycles, then release it.

``ring_rst_n`` resets the ring node on ``clk_ring``. While it is low the node
passes no flit. The write bus has no reset.

Sizes and margins
-----------------

**Tables.** A bank has 256 rows, so the three tables have 768 (4-byte), 384
(5-byte) and 384 (8-byte) buckets of four entries over the six banks, room
for 6,144 positions in a 4,096-position block. Each position makes three
lookups and three inserts, so a bank sees one access per slot on average.
Lookups come first and the queues smooth the inserts; in the conflict-heavy
case the queues fill and inserts are dropped, which costs match quality but
never throughput.

**Queues.** Four entries per bank hold a burst of inserts to one bank while
its lookups keep winning. An entry is a row, a full flag and 64 bits of
bucket or list, so the six queues take about 1,800 flops.

**Line registers.** Four 32-byte registers are enough. A line is needed until
position ``32L+47`` has left P9, and the register is refilled only when
``X >= 32L + 80``, when every position in the pipeline is past ``32L+67``.
The buffer limit of 56 bytes ahead of ``X`` sets that margin, and still leaves
room for a new block's first three beats while the old block's last ten
positions are admitted.

**Latency.** The worst position is the tenth one completed by a tail beat. It
is admitted ten cycles after the beat, reaches P12 twelve cycles later, and
its record is taken in the next cycle, 23 cycles after the beat. That leaves
one cycle against the limit of 24, so a position can't take a fourteenth
stage without giving up a tail slot.

**FIFO.** Thirteen positions are in flight at most, one record is on the
port, and a credit comes back one cycle after its record leaves. Sixteen
places keep one position a cycle flowing with ``rec_ready`` high.

**Macros.** The six 256x64 macros are 16.72 x 42.0 um (702 um²) and the
eight 64x256 macros 33.25 x 46.8 um (1,556 um²), 16,662 um² together.

**Compare window.** The first full synthesis with a 32-byte window gave
65,524 cells, and its trial placement 86,139 instances with taps, scan and
repair buffers, against the 50,000 planned. The verify lanes, whose aligners
and compares scale with the window, were about 20,000 of those cells and the
tables about 29,000, most of the latter the word valid bits and the queues
that the table rules need. The window is the one size that the requirements
leave open (16 to 32 bytes), so we set ``COMPARE_BYTES`` to 16, the value that
brings the design nearest the plan. A match is then measured over at most 16
bytes, and the encoder chains records for longer ones. The runs table gives
the counts before and after.

**Power.** At the peak workload the macros take 3 mW each (256x64) and 6 mW
each (64x256), 66 mW together. For about 50,000 cells with 10,000 flops we
estimate 30 mW of clock and logic on VDD_CMP and 5 mW on VDD, most of it the
write bus at half toggle. So VDD_CMP carries about 95 mW, or 14 mW on each of
its seven bumps, which is why the grid is designed and its drop measured on
the first floorplan.

**Macro power.** The SRAM Liberty views carry power of their own, the same
for both macros: 1.345 pJ for each edge at the clock pin, 0.013 pJ for each
transition at an input, and 128.9 uW of leakage. The SRAMs hang on the root
gate's ungated branch, so their clocks run in nearly every cycle of the
workload, which gives 2.68 to 2.70 mW each. The inputs and the read data
add 2 to 56 uW. The sign-off power check of the workload put each 256x64 at
2.833 to 2.871 mW (2.852 mW on average) and each 64x256 at 2.810 to 2.812 mW
(2.811 mW), by Liberty alone. ``power.macro_mw`` adds the rest of the figures
above, 3.0 - 2.852 = 0.15 mW to each 256x64 and 6.0 - 2.811 = 3.19 mW to each
64x256, so that every macro comes within 0.02 mW of its figure. The views
are typical only, so these numbers, and the drop that rests on them, are
estimates.

**Bumps.** The 50 um array over the 330 x 165 um outline has 21 sites with
every 16 um pad on the die, seven columns at x 15 to 315 um and three rows
at y 32.5 to 132.5 um. Every other site is VSS, ten in all. VDD takes the four
power sites of the north row, over the always-on band, and VDD_CMP the other
seven.

Floorplan
---------

The die is 330 x 165 um, twice as wide as it is tall, with the core 1.08 um
inside it. The first trial at 300 x 150 um filled 61.7% of the core before the
clock tree, so we widened it to 340 x 170 um from the trial placement's
counts. The first routed design of the complete RTL filled 49.1% of that core
(run so2-complete-rtl), and 330 x 165 um brings the routed design to the 52.0% that the
requirements set (run rt4-outline-330). That is the outline we propose to freeze.

The always-on cells sit in a band of 38 rows (10.3 um) along the north edge:
power control, the ring node, the status snapshots, every clamp and the two
write-bus stages. The band is a fenced region, so no switched cell enters it
and no always-on cell leaves it, and the switched floor below it stays one
piece. Write-bus stage 1 is an array of flops at about a third of the width
and stage 2 at two thirds, so each of the three segments of the bus is about
110 um. The ring node and power control sit under the north pins, the
``in_ready`` clamp to the west and the record clamps to the east.

Data flows west to east below the band. The six table banks stand in two
columns of three (x 29 um and 83 um), pins facing each other across the
arbiter and crossbar between them. The eight history macros form a 2 x 2
array of lanes, each lane's even and odd macros facing each other across the
lane's aligner. Rank and the output FIFO sit at the east edge under the
record clamps. Macro pins are all on one edge (M4), so orientation sets the
side they face.

Each aligner channel is 32.3 um wide and the gap between the two lane rows
36.5 um. A lane's muxes take 512 bits from its macros' pins and the 1,024
bits of the window's line words, which reach all four lanes from the middle
of the die. Left free, the placer put a third of the west lanes' muxes east
of their odd macros, where their read data crossed the macros on M6, the only
free horizontal layer over them. So each lane's logic, from its macros to its
last register, is kept in a region over its channel. A soft blockage in the
middle of the gap keeps the first placement out of it, so that the line words
find tracks there. The table banks' logic, from the bank macros and
registers up to the next registers, is likewise kept in the arbiter channel
between the two bank columns. Left free, the bucket registers sat west of
the west column and their logic east of it, and 1,762 of the 2,397
overflowing tracks of run so10-release crossed that column. With the bank
region the global route overflows by 465 tracks (run so12-release).

The detailed placer keeps cells without a group out of a group's region,
so the clock tree and the repairs need two things from the flow
(``flow/regions.tcl``). The groups are lifted while the tree is built, so
that its leaves stand among their registers, and each cell the flow adds
joins the region of the logic it drives. Without that, the tree drove the
bank registers from outside with leaves of 50 loads (run
fp3-bank-region-tree).

========  ==============================================================
Edge      Pins
========  ==============================================================
west      ``wbus_in`` on M4 and M6 over about 25 um, then ``in_*``
east      ``wbus_out`` at the heights of ``wbus_in``, then ``rec_*``
north     ``scan_*``, ``cmp_*``, ``clk_*`` and ``ring_*`` on M5
========  ==============================================================

The pin order is in views/mcg_pin_order.csv, which the hand-off views write from the layout.

Power grid and bumps
--------------------

Each supply has M1 and M2 rails in its own rows (VDD in the band, VDD_CMP
below it) and M5 and M6 straps, over the macros too. Above that, VDD_CMP and
VSS alternate every 3 um on M7 (0.544 um wide), M8 and M9 (1.92 um, which
keeps wide straps the technology's 1 um apart once they snap to the 0.08 um
tracks). VDD gets M7 and M8 over the band, every other power strap of M7 and
M8 in the north strip over the whole width, and M9 over its four pads, so its
upper straps stay in the north strip. VSS is one net in metal across both
domains.

The bumps are a 50 um array of 21 sites in three rows of seven, at x 15 to
315 um and y 32.5, 82.5 and 132.5 um (flow/bumps.csv, written by
flow/bumps.py). The outer columns' pads keep 7 um from the west and east
edges. Every other site is VSS, and the north row's west site is a power
site. VDD takes the four power sites of the north row, at x 15, 115, 215 and
315 um over the band, and VDD_CMP the seven power sites of the two rows
below. Along the band the VDD bumps then sit where the write bus draws its
current: at its west entry, near its two register arrays at a third and two
thirds of the width, and at its east exit.

Release 1.0 had six columns centred at x 40 to 290 um, which left no site
within 40 um of either edge and three VDD sites at x 90, 190 and 290 um. The
write bus's input buffers at the west edge, 89 um from the west VDD bump,
read 2.49% of drop on VDD (run so9-release), and 2.19% once the strip's
other M8 straps carried VDD west of that bump's pad (run so10-release). With
seven columns the west VDD bump is 14 um from those buffers, and the strip's
M8 straps alternate between VDD and VDD_CMP over the whole width again. The
release 1.1 layout reads 1.24% on VDD, 1.43% on VDD_CMP and 1.43% on VSS
(run so12-release), and the west input buffers now read 0.72% on VDD.
Moving the rows
17.5 um north took VDD_CMP lower on its own layout (1.30%) but VSS higher
(1.58%), for no better least margin, so the rows stay centred (run
ir2-bump-phase). The drop analysis feeds each net on its M9
straps under its bumps' 16 um pads, within the 2.4% that the
specification's limit sets at the measured peak.

RTL freeze
----------

The RTL is frozen at the commit that the README names for its figures. The
first whole sign-off of the complete RTL closed setup and hold in every mode
at every corner, passed the bench, coverage, mutants and the gate-level runs,
and left only layout and configuration faults, which the later runs fixed
without touching the RTL. From here on an RTL change needs a reason from a
report, a review or a failing test, and the outline of 330 x 165 um (52.0%
utilization on the routed design) is proposed as the frozen outline.

Spare cells
-----------

Release 1.3 is release 1.2.1 with spare cells in its base layers. The RTL,
outline, floorplan and pins stay as they are, and the spares give a later
change a place to be made in metal alone. The layout flow creates them after
the first global placement and before the scan chains are stitched
(``flow/spares.tcl``), so they are part of the placement from then on.

**Groups.** A group is 13 cells in two short rows:

==========  =====  ==============  ==========================================
Cell        Count  Name            Used for
==========  =====  ==============  ==========================================
SDFHx1      2      ``ff0 ff1``     a register, one bit each
NAND2x1     1      ``nand``        gating, decodes
NOR2x1      1      ``nor``         gating, decodes
INVx1       2      ``inv0 inv1``   a select's complement, ``q`` from ``QN``,
                                   repeaters in pairs
BUFx2       2      ``buf0 buf1``   repeaters on long nets
XOR2x1      1      ``xor``         a comparator bit
AOI22x1     1      ``aoi``         an enable choice or a two-term match
OAI22x1     1      ``oai``         the same with the other polarity
AO22x1      1      ``ao``          a 2-to-1 choice
TIELOx1     1      ``tie``         ties every input of the group
==========  =====  ==============  ==========================================

The mix is sized so that a register with an enable and a synchronous reset,
a 2-to-1 choice or a small comparator fits in one or two groups. ASAP7 has
no MUX2 cell, so a choice is AO22x1 with a spare inverter on its select. The
scan flops give only ``QN``, which is why each group has two inverters. A
register with an enable, for example, is a flop behind an AO22x1 choice
between the new value and the flop's own value, with ``inv0`` on the enable
and ``inv1`` turning ``QN`` back into ``q``. A group takes 1.78 um², two
rows of about 3.8 um.

Every input of a group is tied to its TIELOx1, the flops' ``D`` included, and
the outputs are left open. A spare flop's ``SE`` is on ``scan_en`` and its
``SI`` and ``QN`` are in a scan chain (below).

**Sites.** The groups follow the logic. Most of them stand along the
configuration path from the ring node to rank, where the window change of
release 1.3.1 needs cells, and more stand at merge, the output FIFO and the
arbiter channel. The rest form a regular grid for a change that we can't
foresee.

==========  ======  =======  ================================================
Site        Groups  Supply   Where
==========  ======  =======  ================================================
ring        5       VDD      in the band, beside the ring node's
                             configuration registers (``u_ring.settings``
                             and ``u_ring.u_config_sender``)
receiver    3       VDD_CMP  at the configuration receiver (``u_core.u_config``)
config      3       VDD_CMP  at the block configurations
                             (``u_core.u_window.block_config``)
rank        7       VDD_CMP  at rank
merge       2       VDD_CMP  at merge
fifo        2       VDD_CMP  at the output FIFO
arbiter     3       VDD_CMP  along the arbiter channel, in the table banks'
                             region
grid        26      VDD_CMP  on a 42 um grid under the band, and where the
                             grid left a hole (count of run so15-release-1.3)
==========  ======  =======  ================================================

A unit's groups stand at the median of its registers in the first
placement, 9 um apart along x. The arbiter's three are spread evenly up the
middle of the tables region. A grid point starts half a pitch in from the
south-west corner of the floor under the band and is moved to the nearest
place at least 6 um from every macro. It is dropped when no such place is
found, and skipped when it comes within 15 um (x plus y) of a group already
placed. The soft blockage between the lane rows is no keep-out for a group,
since 13 cells there cost the line words few tracks.

The grid alone leaves holes where macros push its points aside, so the flow
then measures every point of the rows under the band, on a 2 um lattice out
to the core's edges, and puts a group at the farthest one while any lies
more than 48 um from a group. That keeps a fifth of the 61 um reach (Reach
and spacing, below) for a route's detour. These groups may stand 2.5 um from
a macro, so that a narrow channel, such as the 9.2 um between the lower
lanes, can take one. So the number of grid groups follows the first
placement. Release 1.3 has 26 of them, for 51 groups and 663 cells in all
(run so15-release-1.3).

In the band the groups sit beside the ring node only, away from the two
write-bus arrays, which hold most of the band's global route overflow. A
change in the write bus would need new base layers.

**Naming.** The flow's domain, scan chain and region scripts take a cell's
supply from its name, so each spare is named into the hierarchy of the
domain it serves. Below the band a cell is
``u_core.spare_<site>_<index>_<cell>`` and in the band
``u_ring.spare_ring_<index>_<cell>``, with the cell names of the table
above, for example ``u_core.spare_rank_3_aoi``. A group's tie net is
``<group>_low`` and a flop's output net ``<group>_ff0_q`` before it is used.
Each group also joins the placement group of the region that it stands in
(the band for the ring node's, a lane or the tables region where a grid point
falls in one), so it stays on its own domain's rows and inside its region
through every later legalization.

**Clocks and scan.** Spare flops are clocked from the nearest tree of their
own domain, so a flop that a change uses needs no change to the tree. The
``u_core`` flops hang on the VDD_CMP branch of ``clk_core`` below the root
clock gate (``u_power.u_root_gate``), ahead of the table and lane gates. The
ring node's hang on ``clk_ring``. The tree builder doesn't see them: their
clock pins are taken off before the tree is built, and afterwards each flop
hangs on the leaf that clocks the nearest flop of its own domain's branch.
With the spares among its sinks, the builder balanced one table lookup's
gated branch 39 ps late, and hung on the nearest leaf driver instead of the
nearest flop's leaf, a spare took a net of the tree's upper levels and came
117 ps early (run sp1-spares). The flops are stitched by location into the
chains of their own domain and clock, like every other flop, so release
1.3's 102 spare flops join the ring node's chain (10) and the 13 VDD_CMP
chains (92). A used flop keeps its place in its chain, since
only its ``D`` moves from the tie to the new logic. The ATPG classes the
spares' faults as tied, never as detected.

**Keeping them.** Gates, ties and tie nets are dont_touch, so that repair
neither sizes nor removes cells that drive nothing. Flops are left free,
because a dont_touch flop stops the tree builder. They drive the next scan
input of their chain, so nothing removes them either. Each group is FIRM
through the second global placement, so that the placer builds around it,
and is released before the detailed placement, which legalizes it with the
rest. Sign-off needs no entry for spare cells.

**Sizes.** Release 1.2.1 placed 95,522 instances, so the 663 spares bring
release 1.3 to about 96,200 against the ceiling of 100,000. Their 91 um² is
about 0.3% more than the cells and macros already hold, 0.17 points of
utilization over the 53,286 um² core.

Reach and spacing
~~~~~~~~~~~~~~~~~

A spare that a change uses drives its net with an x1 output, which is weak.
We keep every net that a spare x1 output drives within the slew aim of
288 ps at SS, 10% under the 320 ps limit, and place the groups so that no
such net needs to be longer than that.

We found the longest net for each spare output in OpenROAD's timer
(``make spare-reach``, ``flow/spare_reach.tcl``). Each cell drives one
XOR2x1 input, the largest x1 input of a group (1.42 fF), over a wire of
1 um RC sections with the flow's own signal wire values (33.5 ohm and
0.215 fF per um, from ``flow/layer_rc.tcl``), using the kit's SS libraries
(0.63 V, 100 C). The wire grows 1 um at a time until the slew at either end
of the net is over the aim. The driver's own input is given 288 ps, because
in a change the net in front of a spare is often another spare's and may be
at the aim itself.

===========  ============  ==============  ==================
Driver       Longest net   Slew there      Slew 1 um further
===========  ============  ==============  ==================
OAI22x1      61 um         286.6 ps        289.9 ps
NAND2x1      62 um         286.3 ps        289.7 ps
AOI22x1      62 um         286.5 ps        289.9 ps
INVx1        63 um         286.4 ps        289.9 ps
NOR2x1       63 um         288.0 ps        291.4 ps
XOR2x1       65 um         284.7 ps        288.2 ps
SDFHx1       74 um         285.0 ps        288.6 ps
AO22x1       75 um         286.6 ps        290.3 ps
BUFx2        125 um        285.7 ps        288.6 ps
===========  ============  ==============  ==================

The weakest x1 output, OAI22x1, sets the limit. **A net driven by a spare
x1 output is at most 61 um long**, counted as x plus y between its pins, and
one driven by a spare BUFx2 at most 125 um. A longer route goes through a
spare buffer, or a pair of spare inverters, at a group on its way. The
flop's row is its ``QN`` after a clock edge (AO22x1 ends in an inverter of
its own, so its input slew hardly matters).

The signal values are the flow's placement estimate, fitted per micron of
the placement's own length, so they include the router's detours and pair
with x plus y distances. They are also the most pessimistic of the flow's
values. With the layer values alone OAI22x1 reaches 88 um on M2, 77 um on M3
and 76 um on M4, and with 50 ps at its input it reaches 74 um. Via
resistance is left out, about 18 ohm a via against 2 kohm of wire at 61 um.

On an open floor a 42 um grid leaves no point farther than 42 um (half a
pitch in x plus half in y) from a group, and the groups that fill the holes
hold every point within 48 um. ``make check-spares``, one of the project's
checks, measures in the placed build how far every point of the rows (every
0.5 um along each row) lies from the nearest group of its own supply, and
fails when a point below the band is beyond the reach. The same check with
the grid groups taken out fails (``make spare-cover-fault``).

=========================  ===============  ========  =====================
Area                       Farthest point   Distance  Nearest group
=========================  ===============  ========  =====================
below the band             (1.1, 1.2)       44.5 um   ``u_core.spare_grid_0``
band                       (328.6, 163.5)   168.5 um  ``u_ring.spare_ring_4``
=========================  ===============  ========  =====================

These are the figures of run so15-release-1.3. The first trial, with a 36 um
grid, the soft blockage kept clear and no filling, left two holes, 65.7 um
between the lane rows and 65.4 um at the south-east corner (run sp1-spares).
The band's far ends lie 168.5 um from the ring node's groups, as planned,
since the band holds groups beside the ring node only.

Metal-only change
-----------------

Release 1.3.1 adds the ``window`` field of ``CONFIG``, bits 12:11, which
limits how far back a match may point. It is made in metal only, on release
1.3's routed database, and every base layer stays as release 1.3 has it.

**Sources.** Release 1.3's RTL, constraints and layout scripts are not
changed, so make rebuilds its routed database from release 1.3's commit. The
RTL, model and bench change for the field lives as a patch in eco/, and make
applies it to a copy of those files in the build folder. The patched copy is
synthesized only for the equivalence check, and no cell of that netlist
enters the layout. From release 1.4 on, rtl/, model/ and tb/ hold the field
and the layout is placed and routed afresh, so the patches, the ECO scripts
and their make targets run at commit 9857e17, whose rtl/ is release 1.3's
(README, Earlier releases).

**The ECO stage.** A script on release 1.3's routed database connects spare
cells by routing only. No cell is added, removed, moved or resized, so the
base layers, pins, pin order, outline and clock tree are release 1.3's. The
stage has four steps.

1. It connects the spares' pins to the new nets and taps existing nets where
   the change reads them. Each used input leaves its group's tie net.
2. It makes every net that the change does not touch special wiring, in a
   scratch session read from release 1.3's DEF.
3. It routes the changed nets in that session.
4. It splices their wiring into a copy of release 1.3's DEF. That copy is
   the patched DEF, which the later stages and sign-off read.

The router moves neighbours and clock trunks even on a routed database,
whatever the wire type or dont_touch, and the band has the thinnest margins
of the design (setup +8.7 ps on the write-bus input in cmp_off, hold
+9.3 ps), with no buffer or resize left to win back a detour. Held as special
wiring, the untouched nets can't move, so the rerouted nets are exactly the
touched ones. The ECO run compares that list, and the slack of every
untouched path in every mode and corner, with release 1.3's.

**Routes.** The configuration path is shorter in the layout than in the
plan. The ring node's configuration registers stand at x 142 to 159 um in
the band, the receiver and the block configurations just below it at x 145
to 166 um, and rank's P11 registers at x 211 to 233 um. So the longest net
that a spare drives runs from a block window flop to rank's window choice,
69.8 um from an SDFHx1 output whose reach is 74 um, and no route needed a
spare buffer as a repeater. The spare x1 gates drive at most 46 um, against
their 61 um. The branches that tap nets already timed (the block-start load,
the P10 offsets, the CONFIG read select) are timed in the ECO's own timing,
and run eco1-window lists every touched net with its driver, length and
slew. The worst is 274.1 ps at SS, 14.3% under the limit.

**Names.** Each used spare flop's output net takes the name of the RTL
register that it implements, for example ``u_ring.u_config_sender.data[12]``
or ``u_core.u_config.pending_config[11]``. The configuration crossing is
listed from ``u_ring.u_config_sender.data`` to
``u_core.u_config.pending_config``, so it covers the new bits too, and the
equivalence check pairs them with the patched RTL's registers by name. The
cells keep their spare names.

**Scan.** The chains keep their order and length, because a used flop keeps
its ``SI``, ``SE`` and place and only its ``D`` changes. The ATPG runs again
on the ECO's netlist.

**Sign-off.** The ECO has its own sign-off configuration. It includes the
same locked limits and a ``[frozen]`` table that holds release 1.3's base
layers, pins, outline and clock tree. It takes the patched RTL's synthesized
netlist for equivalence, with the unused spare flops added by name and each
register built from a spare flop stored in complement behind an inverter on
each side, as the layout stores it, and the patched RTL and bench for the
function checks. Its own targets are the window cases in the bench, no cell changed, the figures
of the frozen check, and the same timing, drop and power limits as release
1.3. At commit 9857e17, ``make signoff`` builds and judges both.

Cells of the window change by site
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change takes its cells from the groups nearest to the cells that they
feed, in the sites of its own domain, as ``flow/eco_window.tcl`` finds them.
The ECO run writes what it used, and this table counts it against what
release 1.3 placed there (run eco1-window).

==========  ==========  ====  ======  ==================================================
Site        Cell        Used  Placed  For
==========  ==========  ====  ======  ==================================================
ring        SDFHx1      4     10      ``settings[12:11]``, ``data[12:11]``
ring        AOI22x1     4     5       their next states
ring        INVx1       2     10      the settings' complement for the read-back
ring        OAI22x1     2     5       the read-back into ``out_flit[12:11]``
receiver    SDFHx1      3     6       ``pending_config[12:11]``, one block window bit
receiver    AOI22x1     3     3       their next states
config      SDFHx1      3     6       three block window bits
config      AOI22x1     3     3       their next states
rank        AOI22x1     6     7       the window of the position's block, and offset
                                      bits 11 and 10 against it
rank        NAND2x1     4     7       the decode and the lanes' tests
rank        OAI22x1     5     7       the same, as a NAND2 with A2 and B2 left tied
rank        NOR2x1      5     7       the decode, and each lane's eligible bit
rank        INVx1       5     14      the half-window bit, true offsets where a lane
                                      gives only ``QN``
==========  ==========  ====  ======  ==================================================

Each used flop stores its register's complement, so that its ``QN``, which
carries the register's name, is the true value (run so16-release-1.3.1).
A next state is then an AOI22x1 on the enable, its inverse, the source's
``QN`` and the flop's own ``QN``. The receiver and the block configurations
use all six AOI22x1 of their six groups. The six OAI22x1, six AO22x1 and
twelve INVx1 there give the same choice in other forms, so those sites hold
more choices than the six that the change needs.
