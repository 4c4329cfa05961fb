Marocain-MCG interface
======================

This is what a user of ``mcg`` sees at its ports and registers. The rules for
what the records hold are in the specification (doc/plan.rst); here we give
the formats, the handshakes and the outcome wherever two requests meet on one
resource.

Ports
-----

=====================  =====  =====  ========  ==================================
Port                   Dir    Bits   Edge      Clock and budget outside
=====================  =====  =====  ========  ==================================
``clk_core``           in     1      north     1.0 ns
``clk_ring``           in     1      north     4.0 ns, asynchronous
``in_valid``           in     1      west      ``clk_core``, 400 ps
``in_ready``           out    1      west      ``clk_core``, 400 ps
``in_data``            in     64     west      ``clk_core``, 400 ps
``in_last``            in     1      west      ``clk_core``, 400 ps
``wbus_in``            in     528    west      ``clk_core``, 550 ps
``wbus_out``           out    528    east      ``clk_core``, 550 ps
``rec_valid``          out    1      east      ``clk_core``, 450 ps
``rec_ready``          in     1      east      ``clk_core``, 450 ps
``rec_data``           out    64     east      ``clk_core``, 450 ps
``ring_in_valid``      in     1      north     ``clk_ring``, 1.6 ns
``ring_in_flit``       in     46     north     ``clk_ring``, 1.6 ns
``ring_out_valid``     out    1      north     ``clk_ring``, 1.6 ns
``ring_out_flit``      out    46     north     ``clk_ring``, 1.6 ns
``ring_rst_n``         in     1      north     ``clk_ring``, 1.6 ns
``cmp_iso_en``         in     1      north     ``clk_core``, 500 ps
``cmp_rst_n``          in     1      north     ``clk_core``, 500 ps
``scan_en``            in     1      north     500 ps; 4.0 ns in shift
``scan_mode``          in     1      north     500 ps; 4.0 ns in shift
``scan_in``            in     16     north     500 ps; 4.0 ns in shift
``scan_out``           out    16     north     500 ps; 4.0 ns in shift
=====================  =====  =====  ========  ==================================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

Input stream
------------

A beat moves when ``in_valid`` and ``in_ready`` are both high at a rising edge
of ``clk_core``. In any cycle in which no beat moves, ``in_valid`` may fall and
``in_data`` and ``in_last`` may change. ``in_data`` holds eight bytes, byte
``k`` in bits ``8k+7:8k``, the lowest byte first in the stream. A block is
exactly 512 beats and ``in_last`` is high on beat 511. ``in_ready`` may stay
low for many cycles in mid-block, since the block takes a beat only shortly
before it needs it.

Records
-------

A record moves when ``rec_valid`` and ``rec_ready`` are both high. There is
one record for every position of every block, in order. Once ``rec_valid`` is
high it stays high, and ``rec_data`` holds, until the record moves. Between
records ``rec_data`` holds the last record presented. The clamps hold both at
0 while the core is in reset or isolated. After a core reset, until the next
record, ``rec_data`` may show a record of the lost block that was never
presented.

===========  ==================  ===============================================
Bits         Field               Meaning
===========  ==================  ===============================================
63:52        ``position``        byte offset in the block
51:44        ``literal``         the byte at ``position``
43:32        ``offset``          distance back to the match, 0 for a literal
31:26        ``length``          match length in bytes, 0 for a literal
25           ``match``           1 for a match, 0 for a literal
24           ``first``           position 0 of a block
23           ``last``            position 4095 of a block
22:20        ``block``           block count modulo 8 since the core's reset
19:17        ``candidates``      candidates after merging, 0 to 4
16:13        ``lane``            one-hot lane of the chosen candidate, 0 for a
                                 literal
12:9         ``verify_drop``     per lane, the candidate lost to a forced line
                                 write
8:6          ``table_hit``       per table (bit 8 is table 2), some entry hit
5:3          ``lookup_drop``     per table, the lookup lost its bank
2:0          ``table_active``    per table, the window is long enough for it
===========  ==================  ===============================================

Write bus
---------

``wbus_out`` equals ``wbus_in`` of two ``clk_core`` cycles earlier, bit for
bit, with no reset and no handshake. It runs in every mode with VDD_CMP off.

Register ring
-------------

A flit moves when ``ring_in_valid`` is high at a rising edge of ``clk_ring``.

=========  ========  ===========================================================
Bits       Field     Meaning
=========  ========  ===========================================================
45:44      ``kind``  0 read request, 1 write request, 2 read response,
                     3 write response
43:40      ``hop``   nodes still to pass
39:32      ``addr``  register address
31:0       ``data``  write data, or read data in a response
=========  ========  ===========================================================

The node registers each flit once, so it leaves on ``ring_out_*`` one
``clk_ring`` cycle later. A request with ``hop`` zero is executed and replaced
by its response (``kind`` plus two, same address, ``hop`` zero, the read data
or, for a write, its data as the request carried it). A request with a
non-zero ``hop`` leaves with ``hop`` one less. Responses pass unchanged.
While ``ring_rst_n`` is low the node passes no flit and every flit that
arrives is lost, so the ring master needs a timeout.

=======  ==================  ====  =========  =======================================
Address  Register            Kind  Reset      Contents
=======  ==================  ====  =========  =======================================
0x00     ``ID``              RO    —          ``32'h4D434701``
0x01     ``CONFIG``          RW    ``0x209``  bit 0 engine enable (1), bits 6:1
                                              ``min_match`` (4), bits 10:7
                                              ``offset_cost`` (4), bits 12:11
                                              ``window`` (0, from release 1.3.1)
0x02     ``STATUS``          RO    0          bit 0 the core needs a configuration,
                                              bit 1 a ``CONFIG`` value that the
                                              core has not acknowledged yet
0x03     ``POSITIONS``       RO    0          positions admitted
0x04     ``RECORDS``         RO    0          records sent
0x05     ``LOOKUP_DROPS``    RO    0          lookups that lost their bank
0x06     ``INSERT_DROPS``    RO    0          inserts that found their queue full
0x07     ``VERIFY_DROPS``    RO    0          candidates lost to forced line writes
0x08     ``FRAMING``         RO    0          blocks ended early by ``in_last``
0x09     ``BLOCKS``          RO    0          blocks started, counted at beat 0, so
                                              a block that ``in_last`` ends at beat
                                              0 counts too, in the record's
                                              ``block`` field as well
0x0A     ``MBIST_CONTROL``   RW    0          write: bit 0 set starts a memory test
                                              run; read: bits 3:0 the run tag
0x0B     ``MBIST_STATUS``    RO    0          the core's memory test result, below
=======  ==================  ====  =========  =======================================

Unmapped addresses read as 0 and ignore writes, and their response is sent
as usual. Counters are the ring node's copy, refreshed every 6 ``clk_ring``
cycles. While the clamps are open the copy is at most 10 ``clk_ring`` cycles
old, and within 10 ``clk_ring`` cycles of a core reset it starts again from 0.

While the core is out of reset and isolation, a ``CONFIG`` value reaches the
core within 7 ``clk_ring`` cycles of the edge at which the write request
arrives, and ``STATUS`` bit 1 reads clear from the 10th edge after it. The
value takes effect at the next block's first position.

While the core is in reset or isolated, its clamps hold every level it sends
at 0. ``STATUS`` bit 0 then reads 0, although the core itself needs a
configuration after its reset, and the counters keep the values of their last
copy, which read 0 from a core reset on, even one that isolation keeps from
acting. A reset that begins and ends within one isolation doesn't reset the
core, and its counts come back when the clamps open. A ``CONFIG`` write in
that time shows in ``STATUS`` bit 1 until the core is back and has taken it.

Offset window
-------------

Release 1.3.1 adds the ``window`` field, ``CONFIG`` bits 12:11. It limits how
far back a match may point, for a decoder that keeps less history than the
4 KB block. An offset is the plain distance back, 1 to 4,095, so each bound
is a test that the offset's top bits are 0.

======  ==============  =========================
Value   Largest offset  Offset bits that must be 0
======  ==============  =========================
0       4,095           none (the whole block)
1       2,047           11
2       1,023           11:10
3       511             11:9
======  ==============  =========================

The reset value is 0, so ``CONFIG`` still resets to ``0x209`` and a host that
never writes the field gets the same records as from release 1.2.1. The
field reads back in ``CONFIG`` as written. Bits 31:13 read 0 and ignore
writes.

The window acts like the other fields of ``CONFIG``: a value that reaches
the core becomes active at the next block's first position, and a block
keeps the window that it started with. For example, when the host writes
``0x1A09`` (window 3) while block 5 is in mid-block, block 5 can still show
offsets up to 4,095, and block 6 shows none above 511. When two writes
reach the core before a block starts, the block takes the later one.

Rank treats a candidate whose offset lies beyond the window as not eligible,
as it does one shorter than ``min_match``. The candidate still holds its
verify lane, so it can keep a nearer candidate out of a lower lane. The
nearer one then wins from its own lane, which the record's ``lane`` field
shows, even where the far one would score higher. For example, with window
3 a position whose phrase came 1,000 bytes earlier and whose first four
bytes came 150 bytes earlier has the far candidate in lane 0 and the near
one in lane 1, and its record reads offset 150, length 4 and ``lane``
``0010``. With no eligible candidate the record is a literal. The window
changes only the choice, so ``candidates``, ``verify_drop``, ``table_hit``
and every counter read the same whatever its value.

Each reset and isolation acts on the window as on the rest of ``CONFIG``:

=============================  ================================================
Event                          Window
=============================  ================================================
ring reset                     ``CONFIG`` returns to ``0x209``, window 0. The
                               block in progress keeps its window, and the next
                               block runs on window 0 unless ``CONFIG`` is
                               written again first
core reset                     ``CONFIG`` keeps its window in the ring node.
                               The block in progress is lost as usual, and the
                               first block after the reset runs on ``CONFIG``
isolation, VDD_CMP off         ``CONFIG`` is on VDD and keeps its window. A
                               write while the core is off shows in ``STATUS``
                               bit 1, and the first block after power-up runs
                               on the last value written
=============================  ================================================

Releases 1.2.1 and 1.3 have no window. There ``CONFIG`` bits 12:11 read 0
and writes to them are ignored, because the ring node takes only bits 10:0
of the write data and its 11-bit register reads back with the upper bits 0.
A host can therefore tell a release without the field by writing a window
and reading ``CONFIG`` back.

Memory test
-----------

The memory test runs March C- on all 14 SRAMs at once, in about 5,200
cycles of ``clk_core`` (specification, Memory test and bypass). The host
starts it through the ring and polls ``MBIST_STATUS`` until busy reads 0.

A run needs the engine disabled: write ``CONFIG`` with bit 0 clear, wait for
the current block to end, then write 1 to ``MBIST_CONTROL``. Each such write
steps the run tag (1 to 15, then 1 again), which the core receives with the
configuration. Write ``CONFIG`` first: the two writes cross to the core in
later sends, so a start written before the disable can meet the old
configuration and be refused.

=======  ===========  ==========================================================
Bits     Field        Meaning
=======  ===========  ==========================================================
5:0      ``fail``     banks 0 to 5 (set: that macro failed)
13:6     ``fail``     lane macros: bit ``6 + 2l`` lane ``l`` even lines, bit
                      ``7 + 2l`` lane ``l`` odd lines
16       ``busy``     a run is going on, or the core has not yet returned the
                      ring's tag
17       ``done``     the run of ``tag`` ended
18       ``refused``  the start of ``tag`` was refused
23:20    ``tag``      the tag that the core last acted on
=======  ===========  ==========================================================

The other bits read 0. A pass is: ``tag`` equal to ``MBIST_CONTROL`` bits 3:0,
busy 0, done 1, refused 0 and no fail bit. For example, after a reset of both
sides the host disables the engine, writes ``MBIST_CONTROL``, which then reads
tag 1, and polls. For a few ``clk_ring`` cycles ``MBIST_STATUS`` reads busy with
tag 0; once the core has started the run it reads busy with tag 1, and about
5.2 us later ``0x0002_0000`` plus tag 1 in bits 23:20, which is ``0x0012_0000``,
a pass.

Here is what a read returns in the other cases.

========================================  =======================================
Case                                      ``MBIST_STATUS`` once busy reads 0
========================================  =======================================
start with the engine enabled or a block  tag equal, refused 1, done 0, no fail
in flight                                 bit; no run
ring reset                                the ring's tag is 0; the core adopts
                                          it without a run, so tag 0 with done,
                                          refused and fail bits 0
ring reset during a run                   the run goes on to its end, then the
                                          core adopts tag 0 and clears the result
core reset before or during a run         no run; the status copy clears, and
                                          the core adopts the ring's tag without
                                          a run: tag equal, done 0, refused 0
start written while the core is in        usually run as written; it reads tag
reset                                     equal, done 0, refused 0 if the first
                                          configuration after the reset already
                                          carried the new tag. Start again then
isolation during a run                    the run pauses with the core clock and
                                          ends normally after isolation ends
========================================  =======================================

So tag equal with done 0 and refused 0 means that the start was not acted
on, and the host starts again. The ring node's copy follows a core reset as
the counters do (Register ring), and until then a read can still show the
result from before the reset. After a ring reset the node reads busy until
its first copy has come back. While the core is isolated ``MBIST_STATUS``
keeps its last copy, as the counters do, and a start written then reads busy
until the core is back and has answered it. While a run is busy the core
takes no beat 0, so ``in_ready`` stays low at a block's start until the run
ends, whatever ``CONFIG`` holds. A ``CONFIG`` value written during a run
acts on the first block after it. After a run the macros hold test patterns,
and no record shows them.

Tags wrap after 15 starts. A host that writes 15 starts while the core is
isolated or in reset brings the ring's tag back to the value that the status
copy holds and reads a stale result, so the test program writes one start a
run and waits for it.

Scan
----

In shift mode (``scan_en`` high, ``scan_mode`` high, ``cmp_iso_en`` low,
``cmp_rst_n`` high) the 16 chains shift from ``scan_in[k]`` to ``scan_out[k]`` at 10 ns. Chains 0 and 1
hold the always-on ``clk_core`` flops (write bus, power control, snapshots),
chain 2 the ring node, and chains 3 to 15 the VDD_CMP flops. In functional
mode ``scan_en`` must be low, and it must be low whenever VDD_CMP is off.

``scan_mode`` is held high through scan shift and capture, and low in every
functional mode and through a memory test run. While it is high the SRAMs'
read data comes from the collars' bypass registers, so the logic behind the
read data can be set from the chains and the logic in front of the macros
seen in them. Records made then still follow the specification (Memory test
and bypass): a history read returns the fold of the line on the lanes' write
data, and a read made just before ``scan_mode`` rises returns the value held
from the last access with ``scan_mode`` high.
