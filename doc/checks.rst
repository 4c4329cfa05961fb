Checks beyond sign-off
======================

The sign-off command judges most of what the design must meet, but a few
targets of the specification are outside it: the clamps on every crossing out
of VDD_CMP and the power intent that names them, the four-state behaviour with VDD_CMP off and after reset, the
scan chains, and the latency that the bench measures. We hold these with
short checks of our own in ``checks/``. ``make checks`` runs all of them, and
each can be run alone by its target. Every check prints one line that starts
with its name and PASS or FAIL, keeps its log in ``build/checks``, and exits
non-zero on failure. A check that can't run fails too, whether from a missing
netlist, a crash, a time-out or a log without a verdict.

================== ============================================ ==================================================
Target             Reads                                        Passes when
================== ============================================ ==================================================
check-clamps       the layout's DEF (final, else placed), or    every net driven from VDD_CMP reaches VDD cells and
                   the synthesized netlist before there is one  output ports only at the data pin of a clamp
check-upf          the UPF, with the crossings that the clamp   every crossing is given to its clamp cell by an
                   check lists from the same DEF or netlist     isolation strategy with the RTL clamp's value,
                                                                enable and sense
fourstate-cmp-off  the RTL, then the final netlist, or the      with VDD_CMP off, no always-on flop, output port or
                   synthesized one before there is one          write-bus bit is unknown and ring reads answer
fourstate-reset    as fourstate-cmp-off                         from all-X, no control output is unknown once the
                                                                resets of the power-up order have acted
scan-shift         the layout's stitched netlist (final, else   random bits come out of every one of the 16 chains
                   placed)                                      after exactly its traced length
check-latency      the newest of the sign-off report and the    ``max_latency_cycles`` is at most 24 and
                   bench's workload logs that has both figures  ``positions_per_cycle`` at least 1.0
check-grid         the layout's DEF (final, else placed) and    every supply pin of every cell and macro on VDD,
                   the kit's LEF views                          VDD_CMP and VSS reaches a bump of its own net
check-scan-en      the routed DEF and its parasitics, with the  ``scan_en`` reaches the scan flops' ``SE`` pins,
                   constraints of sign-off's shift mode         the clock gates' test enables and the scan output
                                                                clamps on timed paths at SS, TT and FF, setup
                                                                and hold, and none misses
================== ============================================ ==================================================

Clamps
------

The check reads the design into OpenROAD and finds every net that a VDD_CMP
cell drives. Each load of such a net outside VDD_CMP must be the ``A`` pin of
a clamp cell (``u_clamp_*.bit_gate[i].u_cell``, an ``AND2x*``), and no output
port may hang on it. Scan outputs are no exception, so chains 3 to 15 must end
at their clamps too. The check counts the crossings and the clamps that carry
them.

In a layout a cell's domain is the net on its supply pin. A netlist has no
supplies, so there the domain comes from names. Registers, macros, clock gates
and clamps keep their hierarchy, and those under ``u_core`` are on VDD_CMP.
A gate without a hierarchical name is on VDD when it feeds a VDD cell or an
output port through other such gates. Logic that feeds only a clamp's data
pin belongs to the core, because that is where the clamp must cut it.

Power intent
------------

The UPF must describe the clamps that the design holds, so that no tool
adds isolation of its own and chip-level checks see the right clamp values.
Each port group that leaves ``u_core`` has a strategy that maps its bits onto
the clamp cells with ``-instance``, and the scan chains 3 to 15 have one more
(``iso_scan_out``). check-upf runs the clamp check with a crossing list as
output, reads the UPF in a Tcl interpreter of its own that records every UPF
command, and reads ``rtl/mcg.sv`` and ``rtl/mcg_clamp.sv``. A command that it
doesn't know stops it with a failure.

For every crossing in the list, the clamp cell (for example
``u_clamp_rec_data.bit_gate[5].u_cell``) must be named in a strategy of the
domain on VDD_CMP, with the isolation supply on VDD. The strategy must hold
the clamp value and sense that the RTL cell gives (an ``AND2`` holds 0 while
its enable is low), take as isolation signal the ``u_power`` output that
drives the clamp's ``open`` input (``clamp_open``, or ``scan_clamp_open`` for
the scan outputs), and map the cell to the bit of the ``u_core`` port that
feeds it. A cell that the UPF names but the design lacks fails too. The
synthesized netlist has no scan crossings yet, since the chains are stitched
in the layout, so there the scan clamps are only counted as present.

VDD_CMP held unknown
--------------------

The testbench takes VDD_CMP through one off, on and off cycle:

====================== ===============================================================
Phase                  What happens
====================== ===============================================================
off from power-on      ``cmp_iso_en`` high and ``cmp_rst_n`` low from the start,
                       ``ring_rst_n`` low for five ``clk_ring`` cycles, then 400
                       cycles of write-bus traffic and two rounds of ring reads
power-up               VDD_CMP on, ``cmp_iso_en`` released, reset held eight more
                       cycles, then ``in_ready`` awaited for at most 2,000 cycles
traffic                one block of random bytes, and 200 cycles for the records
power-down             ``cmp_rst_n`` low, four cycles later ``cmp_iso_en`` high, four
                       cycles later VDD_CMP off
off again              400 cycles of write-bus traffic and two rounds of ring reads
====================== ===============================================================

While VDD_CMP is off, every output port must be known at every falling edge
of ``clk_core``. Throughout, ``wbus_out`` must equal ``wbus_in`` of two
``clk_core`` cycles earlier, with a new random word every cycle. A round of
ring reads reads all ten registers with hop zero, and each read must come
back one ``clk_ring`` cycle later as a read response with known data, ``ID``
reading ``0x4D434701``. From the end of the resets to the end of the run, no
always-on signal may ever be unknown. In the RTL that is every signal of
``u_power``, ``u_wbus``, ``u_snapshot`` and ``u_ring``, taken from a dump. In
a netlist it is the output of every always-on flop.

In the RTL we switch VDD_CMP off by forcing every output of ``u_core``, and
the data input of every clamp, to X. In a netlist every output of every
VDD_CMP cell turns X, flops, macros and gates alike, about 59,000 outputs in
the synthesized netlist. Forcing that many signals from the testbench ran a
hundred times slower than the run itself, so the check writes a copy of the
netlist in which each such output passes a gate that the testbench switches.

Reset from all-X
----------------

Here the design starts with every register unknown. VDD_CMP comes up by the
power-up order: both pins asserted, ``cmp_iso_en`` released after four
``clk_core`` cycles, ``cmp_rst_n`` released six cycles after that, and
``ring_rst_n`` released after five ``clk_ring`` cycles. Then 96 beats of
random bytes go in, with ``rec_ready`` low one cycle in four, while the ring
master reads every register in turn. From the second edge of each clock to
the end, ``in_ready`` and ``rec_valid`` must be known at every falling edge of
``clk_core``, and ``ring_out_valid`` at every falling edge of ``clk_ring``.
``scan_out[15:3]`` (``scan_en`` low) must be known while the reset register
holds the core in reset, since their clamps hold them then.

We don't judge ``scan_out`` once the clamps open. The specification opens the
scan output clamps with all the others, so in functional mode
``scan_out[k]`` shows the last flop of chain ``k``, and the stitching may end
a chain on a data flop without reset. On the first routed design chain 10
ended on ``u_core.u_verify.g_lane[0].u_lane.p9_coarse[112]``, which stayed
unknown until the traffic reached it 106 cycles after the reset. Chains 0 to
2 have no clamp at all.

Scan shift
----------

The chains are traced in OpenROAD from ``scan_in[k]`` through SI pins,
buffers, inverters and the scan clamp to ``scan_out[k]``. Every SDFH stage
inverts, since the cell has only ``QN``, and so does every inverter on the
way. Repair may use a clock inverter (``CKINVDCx*``) as a buffer on a chain,
and the trace counts it. The trace fails on a chain that forks, loops, stops
before its scan output, or leaves a scan flop off every chain.

The simulation holds the shift mode (``scan_en`` high, ``cmp_iso_en`` low,
``cmp_rst_n`` high) with both clocks at 10 ns. Every chain gets its own
random bits, one per cycle, for its traced length plus 256 cycles, and each
bit must appear at ``scan_out[k]`` after exactly that length, inverted when
the chain's inversions are odd. So 256 bits pass through every chain, and a
chain one flop longer or shorter than traced fails at once.

The kit's flops change ``QN`` in the same instant as their clock edge.
Without delays, a flop one clock buffer further down the tree would then take
its neighbour's new bit, so the simulation uses flop models of our own with
10 ps from the clock edge to ``QN``, and the kit's models for every other
cell.

Latency
-------

The bench's workload run prints ``FIGURE max_latency_cycles`` and ``FIGURE
positions_per_cycle``, and sign-off holds both as goals. check-latency only
collects them for the README, from the newest of the sign-off report and the
bench's workload logs that has both.

Grid in one piece
-----------------

The always-on band, the write bus and its clock branch sit over the switched
floor, and the VDD straps of the north strip cut the VDD_CMP straps there.
check-grid shows that no VDD_CMP cell or macro ends up on an island without
a bump. It reads the special nets of the DEF and joins every grid shape with
the shapes it overlaps or abuts on its layer, a via joining its own metal
shapes. A supply pin is reached when one of its shapes, placed from the
kit's LEF view, touches a piece of its own net that a bump pin touches. The
bump pins are the net's M9 strap pieces under each pad. The check prints, for
each net, the pins reached out of all, the pieces of the grid and the bumps
that feed them, and names every pin that is not reached.

scan_en in shift
----------------

Sign-off's shift mode leaves ``scan_en`` free, with its 4.0 ns budget, so
its paths are timed among the others there. check-scan-en shows that they
are. It loads the three corners into one timing session, reads the
constraints as the shift mode does and finds every endpoint that
``scan_en`` reaches, for setup and for hold. It counts the endpoints of
each kind and the worst slack, and fails when a kind has no timed path or
any path misses. The kinds are the ``SE`` pins of scan flops (spare flops
included), the ``SE`` pins of the clock gates and the scan outputs behind
their clamps.

Mutants the bench can't catch
-----------------------------

Sign-off draws 30 mutants over the whole RTL and 20 more in control logic,
and counts one as caught when a bench run fails on it. In run so7-final the
bench caught 28 of the 30 and all 20 of the others. The remaining two change
nothing that the ports can show, so no bench run can catch them. They stay as
survivors, since neither the design nor the draw may change. We planted each
by hand in a copy of the RTL, and all twelve runs passed on it in Verilator
and in the simulator (run mu1-survivors).

.. list-table::
   :header-rows: 1
   :widths: 8 26 42 24

   * - Mutant
     - Change
     - Why no bench run sees it
     - Caught by
   * - 10
     - Pin B of the clamp cell on bit 210 of the counters
       (``u_clamp_counters.bit_gate[210].u_cell``) held at 1, so the bit
       passes the core's value while the clamps are closed.
     - The status snapshots load only while the clamps are open (DR-9 in the
       design review), and their load enable is the same ``clamp_open`` that
       drives pin B. A closed clamp's output is never sampled, so in two
       states no register changes. With VDD_CMP off, though, the bit carries
       an unknown up to the snapshot registers.
     - fourstate-cmp-off, on ``clamp_counter_open.patch`` below.
   * - 24
     - Bit 7 of table 1's ``join_row`` set in the hold arm of the join
       register, in a cycle where the table clock runs without a slot.
     - Table 1 owns rows 128 to 191 (``{2'b10, hash[1][5:0]}`` in
       ``mcg_hash``), so bit 7 is already 1 in every row that reaches
       ``join_row``. The register is read only with ``join_active``, which
       loads together with it, so the bit is never 0 where it is used.
     - No run. The same change on bit 3 fails ``gaps`` and ``isolation``,
       and so does either arm of the case taking the wrong staged row.

Looking for a run that could catch mutant 10, we found that no run noticed
the clamp on the configuration-needed level held open. The ``isolation`` run
now reads ``STATUS`` and all seven counters three times while VDD_CMP is off,
the last two after a ``CONFIG`` write that must wait in ``STATUS`` bit 1, and
it fails on that fault. With that run, sign-off's bench, coverage and mutant
checks drew the same mutants and gave the same verdicts as in so7-final,
with lines covered at 100% and branches at 99.6% (run mu1-survivors).

Two other draws, with seeds 2 and 3, left seven survivors between them (run
dr1-sampled-draws). Three got a stronger bench: ``rec_data`` must hold while
``rec_valid`` is low, the ``isolation`` run stops its port at a ``RECORDS``
count ending in binary 11, and the ``conflict`` run repeats its case until
``LOOKUP_DROPS`` has passed 65,536. The other four stay. Their numbers are
those of their own draw.

.. list-table::
   :header-rows: 1
   :widths: 10 26 42 22

   * - Mutant
     - Change
     - Why no bench run sees it
     - Caught by
   * - seed 2, 3
     - Bit 3 of ``beats`` held at 0 where ``beat_in_low`` compares it with
       the word of X (``mcg_window``).
     - The window admits X only after the beat that completes it, so the
       beat holding byte X is always in before X is current, and the buffer
       limit keeps ``beats`` no more than six words ahead of X. The two are equal only
       while position 0 waits for a block's first beat, where both words are
       0. A probe in a copy saw ``beat_in_low`` on word 0 alone in every run.
     - No run. No register changes.
   * - seed 2, 10
     - Pin B of the clamp on bit 209 of the counters held at 0, so bit 17 of
       ``BLOCKS`` always reads 0.
     - ``BLOCKS`` reaches bit 17 after 131,072 blocks, about 537 million
       cycles, where a bench run holds at most 16 blocks.
     - No run.
   * - seed 2, 97
     - One table and entry of bank 1's ``merge_if`` lets an insert merge
       into the head entry in the slot that writes the head, so the insert
       is lost with the head.
     - Planted in a copy for each of the twelve table and entry pairs, the
       change is caught by most runs for tables 1 and 2 and by none for
       table 0, so the mutant is one of table 0's. The twelve runs reach it
       33 times without changing a record. How often depends on the cases'
       bytes alone (gaps and seeds leave it the same), so only a new case
       from the reference model could show it. Not shown to be harmless.
     - No run. Open.
   * - seed 3, 98
     - ``capture`` in ``mcg_config_receiver`` taken with ``ack`` high
       instead of low, so the core takes a configuration one ``clk_core``
       cycle later.
     - The ring side holds the word still while its request is high, so the
       same value is taken, one ``clk_core`` cycle late. A ``CONFIG`` value
       must reach the core within 7 ``clk_ring`` cycles, 28 ns at the rated
       clocks, of the edge at which the write request arrives (interface
       description, Register ring). No run has measured the design's worst
       case over the ring phases with that cycle added, so the delay is not
       shown to stay inside the figure. Not shown to be harmless.
     - No run. Open.

Deliberate test bugs
--------------------

Every check has been seen to fail on a bad input. The inputs are kept in
``tests/faults``, and ``make checks-faults`` plants each one in a copy and
passes only when its check fails for that reason.

===================================== ================== ===================================================
Case                                  Check              Planted bug and how it showed
===================================== ================== ===================================================
``clamp_bypass.py``                   check-clamps,      ``rec_valid`` leaves the synthesized netlist through
                                      fourstate-cmp-off  a buffer instead of its clamp. The clamp check named
                                                         the crossing from ``u_core.u_fifo.rec_valid``, and
                                                         the netlist run saw ``rec_valid`` unknown from 38 ns.
``cmp_off_unclamped.patch``           fourstate-cmp-off  the same bypass in the RTL. ``rec_valid`` was
                                                         unknown from 38 ns.
``cmp_off_snapshot_unclamped.patch``  fourstate-cmp-off  the status snapshots load the counters ahead of
                                                         their clamps. The dump showed
                                                         ``u_snapshot.counters`` unknown.
``clamp_counter_open.patch``          fourstate-cmp-off  pin B of the clamp cell on bit 210 of the
                                                         counters is held high, as mutant 10 of sign-off's
                                                         draw does. The dump showed bit 210 of
                                                         ``u_snapshot.counters`` unknown, and no other.
``reset_clamps_open_early.patch``     fourstate-reset    the clamps open on isolation alone, before the
                                                         core's reset has acted. ``in_ready`` and
                                                         ``rec_valid`` were unknown at 5 ns.
``scan_enable_missing.py``            scan-shift         one flop of the stitched netlist has ``SE`` tied
                                                         low. On the routed netlist of run so7-final chain
                                                         6 gave X from cycle 717 on.
``scan_clamps_open.py``               fourstate-reset    the scan output clamps of the stitched netlist have
                                                         their enable tied high. On the routed netlist
                                                         ``scan_out`` was unknown while clamped from 2 ns.
``upf_doctored.py group``             check-upf          the ``rec_valid`` group left out of the UPF. The
                                                         check named
                                                         ``u_clamp_rec_valid.bit_gate[0].u_cell`` as in no
                                                         isolation strategy.
``upf_doctored.py clamp``             check-upf          the core's port groups clamped to 1. All 292
                                                         crossings of the synthesized netlist showed clamp
                                                         value 1 against the ``AND2``'s 0.
``latency_late.log``                  check-latency      a workload log with 29 cycles and 0.889 positions
                                                         a cycle.
``grid_macro_cut.py``                 check-grid         the VDD_CMP vias from M4 up over lane 0's even
                                                         history macro are left out of the final DEF. The
                                                         check named that macro's ``VDD`` pin, 13 of 14
                                                         macro pins reached.
``scan_en_held.py``                   check-scan-en      the shift mode holds ``scan_en`` at 1. On release
                                                         1.3's routed layout the check found no timed path
                                                         from ``scan_en`` at any corner.
===================================== ================== ===================================================

Last results
------------

``make signoff`` ran the checks on the routed design of run so7-final, built
from a clean checkout at commit ``6f36b0a`` (``6_final.def`` and
``6_final.v``, 10,920 scan flops, 16 bytes compared).

================== ====== ==================================================================
Check              Result Figures
================== ====== ==================================================================
check-clamps       PASS   final DEF: 305 crossings out of VDD_CMP, 305 of 305 clamps on
                          them, domains from supply pins
fourstate-cmp-off  PASS   RTL: 92 always-on signals known, 5,454 write-bus words, 40 ring
                          reads. Routed netlist: 72,010 VDD_CMP outputs switched off,
                          1,590 always-on flop outputs known
fourstate-reset    PASS   RTL and routed netlist: 1,321 ``clk_core`` and 332 ``clk_ring``
                          cycles judged, 96 beats, 753 records
scan-shift         PASS   10,920 flops on 16 chains of 303 to 718, 256 bits through each
check-latency      PASS   ``max_latency_cycles`` 23, ``positions_per_cycle`` 1.0000, from
                          the sign-off report
check-grid         PASS   final DEF: 210,854 cell and 14 macro pins on VDD_CMP, 22,032 cell
                          pins on VDD, 232,886 and 14 on VSS, each net in one piece
================== ====== ==================================================================

check-grid was added after that run and ran alone on its final DEF.

On the first routed design (from commit ``cfbe833``) check-clamps and
scan-shift failed. The repair on the global routes had swapped the pins of 33
record clamps and rebuilt the scan output clamps of chains 3 and 4, so their
data cones were taken for always-on logic and moved into the band's first
row. The flow now keeps every clamp untouched through the repairs (run
rt3-clamps-kept), and both checks pass. ``make checks-faults`` rejected all
eight deliberate test bugs on a copy of that design with the two clamps
restored.

check-upf came after that run. On the so7-final DEF it passes with 305
crossings in seven isolation strategies and all 305 clamp cells named. On the
so7-final design ``make checks-faults`` rejected all twelve cases above, each
for its planted reason (run checks-faults-so7).
