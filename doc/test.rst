Test
====

Marocain-MCG is tested through full scan. Every flop is a muxed-D scan flop
(``SDFH*``), swapped in after the floorplan and stitched by location after
the first placement into 16 chains, each within one clock and one supply.
``scan_en`` selects the scan input of every flop and enables every clock
gate, the root gate of VDD_CMP included. The 14 SRAMs are on no chain. A scan
flop has only ``QN``, so each stage inverts, and a chain inverts overall when
its flops and the inverters on its way add up to an odd count.

Chains
------

Chains 0 and 1 hold the always-on ``clk_core`` flops (write bus, power
control and status snapshots), chain 2 the ring node on ``clk_ring``, and
chains 3 to 15 the flops on VDD_CMP. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and chains 3 to 15 leave through their clamps. The table is
run so12-release's (commit ``dc77e82``), from the scan chain file. The
floorplans since run so7-final have left every length and inversion as they
were.

=====  ============  ========  ======  =========
Chain  Clock         Domain    Length  Inverting
=====  ============  ========  ======  =========
0      ``clk_core``  VDD       643     yes
1      ``clk_core``  VDD       644     no
2      ``clk_ring``  VDD       303     yes
3      ``clk_core``  VDD_CMP   717     yes
4      ``clk_core``  VDD_CMP   718     no
5      ``clk_core``  VDD_CMP   718     no
6      ``clk_core``  VDD_CMP   717     yes
7      ``clk_core``  VDD_CMP   718     no
8      ``clk_core``  VDD_CMP   718     no
9      ``clk_core``  VDD_CMP   717     yes
10     ``clk_core``  VDD_CMP   718     no
11     ``clk_core``  VDD_CMP   718     no
12     ``clk_core``  VDD_CMP   717     yes
13     ``clk_core``  VDD_CMP   718     no
14     ``clk_core``  VDD_CMP   718     no
15     ``clk_core``  VDD_CMP   718     no
=====  ============  ========  ======  =========

The 10,920 flops are balanced within each group: 643 and 644 on the VDD
chains of ``clk_core``, 717 and 718 on the VDD_CMP chains. The ring chain
holds all 303 flops of its clock. Across all 16 chains the lengths spread from
303 to 718, and the longest sets the shift to 718 cycles a pattern.

The hand-off's scan chain file, ``mcg_scan_chains.csv`` in ``build/views``,
gives each chain's ports, clock, domain, length, inversion and its first and
last flop. ``make scan-chain-file`` writes it from ``6_final.odb``, so it
follows the layout of the day and is never edited.

Protocol
--------

A pattern is shifted in with ``scan_en`` high, captured with one clock pulse
with ``scan_en`` low, and shifted out while the next one shifts in. Both
clocks run at 10 ns (100 MHz) in the shift. The isolation and reset pins stay
released throughout, so that the core is clocked, out of reset and unclamped
at the capture, and the two registers that capture them hold the same values
after it.

===========================  =========  ===============  ================
Pin                          Shift      Capture          VDD_CMP off
===========================  =========  ===============  ================
``scan_en``                  1          0                0, always
``scan_mode``                1          1                0, always
``cmp_iso_en``               0          0                1
``cmp_rst_n``                1          1                0
``clk_core``, ``clk_ring``   10 ns      one pulse        as in operation
``scan_in[k]``               the bits   free             free
``scan_out[15:3]``           the bits   not observed     0, clamped
``scan_out[2:0]``            the bits   not observed     last flop of the
                                                         chain
other inputs                 free       from the         as in operation
                                        pattern
===========================  =========  ===============  ================

Note that the isolation register (``u_power.iso_register``) and the reset
register are on a chain. In the capture ``scan_en`` is low, so a pattern that
loads the isolation register with 1 stops the core's clock at the root gate,
and one that loads the reset register with 0 resets the core and closes the
clamps. Patterns should load them as the pins hold them (isolation 0, reset
1). In the shift neither can stop the clock or close the scan clamps, since
``scan_en`` holds both open.

``scan_mode`` stays high through the whole scan test, shift and capture. It
puts the collars' bypass registers in place of the SRAMs' read data, so a
capture sees the bypass values, which the chains load, and the bypass
registers capture what the logic in front of each macro sends it. It must be
low in every functional mode and through a memory test run, since the memory
test compares the read data after the bypass mux.

With VDD_CMP off there is no scan test. ``scan_en`` must stay low, because it
would open the scan output clamps and run the clock past the root gate into
the unpowered core. The clamps hold ``scan_out[15:3]`` at 0, and
``scan_out[2:0]`` show the last flop of the always-on chains.

Memory test
-----------

The chip's test program runs the memory test after power-up and before the
scan test, in functional mode (``scan_en`` and ``scan_mode`` low, both clocks
running, VDD_CMP on). Here is the order we expect, from both supplies on:

#. Release ``cmp_iso_en`` and, four ``clk_core`` cycles later, ``cmp_rst_n``,
   as in the power-up sequence (Integration). Release ``ring_rst_n``.
#. Write ``CONFIG`` with bit 0 clear, so that the engine takes no block.
#. Write 1 to ``MBIST_CONTROL`` and read it back: bits 3:0 are the run tag.
#. Poll ``MBIST_STATUS`` until busy reads 0 and its tag equals the run tag.
#. A pass reads done 1, refused 0 and no fail bit. A set fail bit names the
   failing macro: bits 5:0 are table banks 0 to 5 (``g_bank[0]`` to
   ``g_bank[5]``), and bits 13:6 the lanes' history macros, lane ``l``'s
   even-line macro at bit ``6 + 2l`` and its odd-line macro at ``7 + 2l``.
#. Write ``CONFIG`` with the engine enabled before the first block.

The run itself takes 5,120 access cycles and a few more, about 5.2 us at
1.0 GHz. The start and the result each cross between the clocks in a few
``clk_ring`` cycles, so the first poll that can see the pass comes some 5.3
us after the start. A refused start (engine enabled or a block in flight)
reads refused 1 at once; disable the engine, wait for the block to end and
start again. The interface notes (Memory test) give what a read returns after
each reset and during isolation.

The test finds a stuck bit in a cell, a stuck bit on a macro's read data on
its way to the bypass mux, an address fault and a coupling fault between two
cells, and the bench shows each flagged on its own macro's fail bit
(Verification). It reads the macros at 1.0 GHz through the same read-data mux
as the function, so it also checks the read path at speed, at whichever corner
the tester holds.

Shift timing
------------

Sign-off times the shift mode with both clocks at 10 ns and 4.0 ns outside
the block on every data port, at each corner. In run so12-release every
setup and hold item passed:

======  ============  ===========
Corner  Setup slack   Hold slack
======  ============  ===========
SS      +629.0 ps     +32.3 ps
TT      +762.3 ps     +21.4 ps
FF      +834.1 ps     +11.6 ps
======  ============  ===========

The worst setup path is a crossing from a status snapshot into the ring
node's copy of the counters (``u_snapshot.snapshot[114]`` to
``u_ring.u_status_refresher.counters[114]``), which keeps its 1.0 ns bound
in every mode. The worst hold path at FF is a scan path, from the verify
array into rank (``u_verify.p10_info[21]`` to ``u_rank.p12_record[59]``,
its scan input).

The shift mode's clock checks pass as well. Its clock slew reads 31.8 ps at
the typical corner against 60 ps, on the same tree as the func mode
(integration notes, Clocks), and the port skew of ``clk_core``, 33.2 ps at
SS, is far within the shift mode's 500 ps.

The scan shift simulation (Checks beyond sign-off, Scan shift) passed 256
random bits through every chain of run so12-release's routed netlist.

ATPG
----

We ran our own stuck-at ATPG (``make atpg``, see Stuck-at ATPG) to
completion on the routed netlist of run so12-release, release 1.1, at four
threads (run at3-so12-complete). Every fault was tried.

=======================  ============================================
Figure                   so12-release netlist
=======================  ============================================
fault coverage           83.91% (406,760 of 484,774 collapsed faults)
test coverage            91.33% (39,424 untestable left out)
patterns                 11,011, not compacted
run time                 325 s at four threads, on a machine shared
                         with other jobs
=======================  ============================================

Three groups make up most of what is left. 38,103 faults sit on cells that
synthesis wired with one net on two pins, where one fault of each pair can
never show. 27,602 faults (5.7% of all) lie behind the SRAMs, whose read data
is unknown and whose inputs are not observed in the capture cycle. The block
has no memory test, so this share is a known limit of its test. 10,988 faults
were aborted, 10,762 of them because their cone had to be cut to its nearest
observation points and 226 on the conflict limit, and they count as
undetected. Transition faults were not modelled.
