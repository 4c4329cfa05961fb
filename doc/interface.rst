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
``scan_in``            in     16     north     500 ps; 4.0 ns in shift
``scan_out``           out    16     north     500 ps; 4.0 ns in shift
=====================  =====  =====  ========  ==================================

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

Input stream
------------

A beat moves when ``in_valid`` and ``in_ready`` are both high at a rising edge
of ``clk_core``. ``in_data`` holds eight bytes, byte ``k`` in bits
``8k+7:8k``, the lowest byte first in the stream. A block is exactly 512 beats
and ``in_last`` is high on beat 511. ``in_ready`` may stay low for many cycles
in mid-block, since the block takes a beat only shortly before it needs it.

Records
-------

A record moves when ``rec_valid`` and ``rec_ready`` are both high. There is
one record for every position of every block, in order. While ``rec_valid``
is low, ``rec_data`` holds its last value, and the bench checks that it does.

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
or the written data). A request with a non-zero ``hop`` leaves with ``hop``
one less. Responses pass unchanged. While ``ring_rst_n`` is low the node
passes no flit and every flit that arrives is lost, so the ring master needs a
timeout.

=======  ================  ====  =========  =======================================
Address  Register          Kind  Reset      Contents
=======  ================  ====  =========  =======================================
0x00     ``ID``            RO    —          ``32'h4D434701``
0x01     ``CONFIG``        RW    ``0x209``  bit 0 engine enable (1), bits 6:1
                                            ``min_match`` (4), bits 10:7
                                            ``offset_cost`` (4)
0x02     ``STATUS``        RO    0          bit 0 the core needs a configuration,
                                            bit 1 a ``CONFIG`` value that the
                                            core has not acknowledged yet
0x03     ``POSITIONS``     RO    0          positions admitted
0x04     ``RECORDS``       RO    0          records sent
0x05     ``LOOKUP_DROPS``  RO    0          lookups that lost their bank
0x06     ``INSERT_DROPS``  RO    0          inserts that found their queue full
0x07     ``VERIFY_DROPS``  RO    0          candidates lost to forced line writes
0x08     ``FRAMING``       RO    0          blocks ended early by ``in_last``
0x09     ``BLOCKS``        RO    0          blocks started
=======  ================  ====  =========  =======================================

Unmapped addresses read as 0 and ignore writes; their response is sent as
usual. Counters are the ring node's copy, refreshed every few ``clk_ring``
cycles, and clear with a core reset. A write to ``CONFIG`` reaches the core
within a few cycles of both clocks and takes effect at the next block's first
position.

While the core is in reset or isolated, its clamps hold every level it sends
at 0. ``STATUS`` bit 0 then reads 0, although the core itself needs a
configuration after its reset, and the counters keep the values of their last
copy, which are 0 once a core reset has acted. A ``CONFIG`` write in that time
shows in ``STATUS`` bit 1 until the core is back and has taken it.

Scan
----

In shift mode (``scan_en`` high, ``cmp_iso_en`` low, ``cmp_rst_n`` high) the
16 chains shift from ``scan_in[k]`` to ``scan_out[k]`` at 10 ns. Chains 0 and 1
hold the always-on ``clk_core`` flops (write bus, power control, snapshots),
chain 2 the ring node, and chains 3 to 15 the VDD_CMP flops. In functional
mode ``scan_en`` must be low, and it must be low whenever VDD_CMP is off.
