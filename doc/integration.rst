Integration notes
=================

Marocain-MCG sits in the slot between the block buffer (west) and the
sequence encoder (east), under the chip's power switch array for VDD_CMP. This
note is for whoever places it in the controller: supplies, power sequencing,
the ring, and the views we hand over.

Supplies
--------

=========  ==========  ======================================================
Net        Switched    Feeds
=========  ==========  ======================================================
VDD        no          ring node, write bus flops and repeaters, clamps,
                       isolation and reset registers, status snapshots, the
                       root clock gate, and the clock buffers of all these
VDD_CMP    yes         the matcher with its 14 SRAMs
VSS        no          both, joined in metal inside the block
=========  ==========  ======================================================

Both supplies are 0.7 V. The switch array above the block cuts VDD_CMP when
compression is disabled. The always-on cells lie in one band of rows along the
north edge, so the switched floor below is one piece.

Power sequencing
----------------

Power-down:

1. Stop sending beats at a block end and let the last records drain.
2. Assert ``cmp_rst_n`` (low).
3. Assert ``cmp_iso_en`` (high).
4. Switch VDD_CMP off.

Power-up:

1. Switch VDD_CMP on with ``cmp_rst_n`` low and ``cmp_iso_en`` high.
2. Release ``cmp_iso_en``. The core clock runs, and the clamps stay closed
   because the core is in reset.
3. Hold ``cmp_rst_n`` low for at least four ``clk_core`` cycles, then
   release it.

The reset is synchronous, so it only acts while isolation is released and the
core clock runs. The core then asks the ring node for its configuration and
raises ``in_ready`` once it has one, a few ``clk_ring`` cycles later.

A core reset alone, in mid-traffic, is allowed. The records in flight are
lost, and the core drops the rest of the current block up to its ``in_last``
before it starts on the next block. Isolation alone, in mid-traffic, loses
nothing: the core's clock stops and the clamps close in the same cycles, and
the records continue where they stopped once isolation is released.

``scan_en`` must be low whenever VDD_CMP is off, since it holds the clamps of
the core's scan outputs open.

Register ring
-------------

Hold ``ring_rst_n`` low for at least 16 ``clk_ring`` cycles, so that the
handshakes between the ring node and the core settle from any start state.
While ``ring_rst_n`` is low the node passes no flit, and any flit that reaches
it is lost. The ring master must therefore time out a request that gets no
response, and send it again. A node answers a read from its own copy of the
counters, so a read never waits on the core and works with VDD_CMP off.

Timing at the edges
-------------------

The block's budgets at its ports are the ones of the specification's limits:
400 ps for the west stream, 550 ps for the write bus on both edges, 450 ps for
the records, 1.6 ns for the ring against ``clk_ring``, and 500 ps for the
isolation, reset and scan pins in functional modes. The write bus takes
exactly two ``clk_core`` cycles from ``wbus_in`` to ``wbus_out``.

Hand-off views
--------------

The hand-off holds the GDS, the LEF abstract, a Liberty timing model for each
corner, the UPF, the bump map and the pin order. They are built by the
Makefile from the routed database; see the README for the targets and for
what is signed off.
