Test
====

Marocain-MCG is tested through full scan. Every flop is a muxed-D scan flop
(``SDFH*``), swapped in after the floorplan and stitched by location after the
first placement into 16 chains, each within one clock and one supply.
``scan_en`` selects the scan input of every flop and enables every clock gate,
the root gate of VDD_CMP included. The 14 SRAMs are on no chain, but with
``scan_mode`` high each one's read data comes from its collar's bypass
registers, which are. A scan flop has only ``QN``, so each stage inverts, and
a chain inverts overall when its flops and the inverters on its way add up to
an odd count.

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

Bypass in the bench
-------------------

The bench has twelve runs, as many as sign-off takes, so short parts ride on
a run that has room. The random run plays the two_letters case after its own
and the long_offset run the window case (reference model, Cases), five runs go
on with the memory test cases (Bench cases, below), two of them end with a
part on resets or configuration (Resets and configuration in the bench,
below), and the framing run ends with the bypass part:

==========================================  =====================================
Run                                         Part after the run's own
==========================================  =====================================
``+test=workload +seed=1``                  none, throughput and power figures
``+test=random +seed=2 +then=two_letters``  the two_letters case
``+test=conflict +seed=3``                  its blocks again until LOOKUP_DROPS
                                            carries into its upper half
``+test=periods +seed=4``                   none
``+test=long_offset +seed=5 +then=window``  the window case
``+test=gaps +seed=6``                      none, input gaps and record stalls
``+test=config_change +seed=7``             memory test with CONFIG writes, then
                                            the engine_off case
``+test=framing +seed=8 +then=bypass``      the bypass part
``+test=core_reset +seed=9``                memory test with core resets, then a
                                            core reset after an isolation
``+test=ring_reset +seed=10``               memory test with ring resets
``+test=isolation +seed=11``                memory test with isolation
``+test=registers +seed=12``                memory test fault runs and registers
==========================================  =====================================

``+test=bypass`` runs the bypass part alone. After the framing run's own
blocks the bench resets the core, raises ``scan_mode`` two cycles later with
``scan_en`` held low, and plays the workload case with a gap of 1 to 12
cycles after one beat in five, then the one_bit case after another core
reset. Every read of the tables and lanes now returns a bypass value, so
hits and offsets no longer follow the bytes, and the records are held to the
model only where no macro read can reach them:

=================================  ============================================
Check                              With ``scan_mode`` high
=================================  ============================================
position, literal, first, last,    equal to the model's record
block, lookup_drop, table_active
offset                             not checked
length                             as the folded lines give it (below)
candidates, lane, hits, verify     consistent with each other, as in every run
drops
counters                           the model's, except VERIFY_DROPS
ports and latency                  as in every run
=================================  ============================================

With the workload every lane reads its macros more than 6,000 times, where
the random case leaves lane 3 with a dozen reads. Then the bench lowers
``scan_mode``, resets the core and checks one more workload block in full,
which shows that scan mode leaves nothing behind that a record can see.

**Lengths from the fold.** The offset of a record in scan mode comes from a
bank's bypass value, which the bench does not predict, but once the offset is
in the record its length follows from the specification. The lane takes its
two source lines from the line registers, which hold the bytes sent, or from
its macros, which now return the unfold of the fold of line ``(x >> 5) - 1``
with the row read (specification, Memory test and bypass). Line ``D - 1`` is
pending at position ``32D`` and written by ``32D + 15``, so for positions
``32D + 1`` to ``32D + 15`` the bench takes either source for that line. A
read in a block's first line is skipped, since the write data still holds a
line of the block before. The workload's lengths come almost all from the
line registers, so the one_bit case follows it: zero lines with one bit set
(bit 6 of byte 21, then bit 5 of byte 6), whose fold is zero but for one
register (44, then 53). Its reads come back zero almost everywhere, like the
stream, and the lengths run on until a byte of that register or of the row.
For example, position 142 of the first block has a candidate at offset 93 in
lane 2, which reads line 1 from its odd macro from byte 17 on. Byte 21 of that
read carries register 44 in bit 2 where the stream has a zero, so the length
is 4. The bench counts, for each lane, the chosen
records whose compared bytes reached a folded byte, and fails below 5 in any
lane. In the framing run 14,492 lengths are predicted, and 1,027, 155, 49 and
6 of them reach folded bytes in lanes 0 to 3.

**Held values.** The bypass gate opens only for an access with ``scan_mode``
high, so a read made just before ``scan_mode`` rises returns what the
register took at its last such access. Last in the part, the bench starts a
memory test with ``scan_mode`` high. Every read returns its fold, so every
macro fails (``MBIST_STATUS`` with all 14 fail bits, which the bench checks),
and every lane collar is left holding the fold of the checkerboard read of row
63, which reads ``3F``, ``9F``, ``CF`` and ``E7`` in bytes 0, 8, 16 and 24 and
0 elsewhere. Then ``scan_mode`` goes low and the held_bypass case goes in one
beat at a time. A position is admitted in the cycle after its beat and is in
its history slot eight cycles later, so after each beat the bench raises
``scan_mode`` for exactly the cycle in which the last position that the beat
completes is in its history slot, with no position behind it. That position
reads the held value from every macro line, no collar loads, since no access
happens with ``scan_mode`` high, and the model gives every record
(``held_line``, Reference model). The bench also checks that each of the 511
records leaves six cycles after its history slot, which fails if the pulse
misses its slot. In held_bypass the position ``32D + 16`` finds its bytes at
offsets 32, 64, 96 and 128, and a fresh read of lane 3's even macro would
match all 16 of them, while the held value matches none, so the record is a
literal. A lane 3 that loaded its bypass register on that read would turn the
record into a 16-byte match.

The bypass registers themselves are checked by a model beside each collar.
``tb/mcg_bypass_checker.sv`` binds one into every instance of
``mcg_sram_256x64`` and ``mcg_sram_64x256``, 14 in all. At each rising edge
that opens the bypass clock gate (``scan_mode`` and the macro's enable high,
or ``scan_en`` high) the model loads the fold of the macro's own inputs,
after the collar's muxes, and otherwise it holds. From its first load on, it
compares ``read_data`` with the unfold of its registers in every cycle with
``scan_mode`` high, and an error names the collar, its clock edge and the
bits that differ. The fold and unfold follow the specification's words. A
bank's register ``j`` is write data bit ``j``, with address bit ``j`` for
``j < 8`` and the write enable at bit 8, and its read data is the registers.
A lane's byte ``k`` goes into group ``k mod 8`` rotated so that bit ``b``
takes bit ``(b + k/8) mod 8``, and its read byte ``k`` is that group rotated
the same way, with the lane's address and
write enable, which the specification places on registers 0 to 5 and 6.

The bench reads each model's counts after the one_bit case and fails unless
all 14 are bound, none saw a mismatch, and each reached the minimum below. An
idle cycle with other inputs is one in which the gate stays closed while the
fold of the inputs differs from the registers, so a gate held open would load
there. The models go on comparing through the held part. The lowest counts
over the collars of each kind, with the one_bit case in (run
mt3-bypass-draws):

===============================  =======  =======  =======
Count per collar                 Minimum  Banks    Lanes
===============================  =======  =======  =======
reads loaded                     1,000    9,045    7,377
writes loaded                    200      6,225    378
cycles compared                  10,000   26,112   26,093
idle cycles with other inputs    500      1,521    12,563
===============================  =======  =======  =======

Only ``make bench`` compiles the checker, in Verilator and in the four-state
simulator, and CI runs its Verilator half (``make ci-bench``). Sign-off's
design check refuses a bind into the design as a bench that reaches inside
it, so ``design.json`` lists only the package that holds the counts,
``tb/mcg_bypass_tally.sv``. Sign-off's bench, its gate-level runs and its
mutant runs therefore play the part with the port checks alone, and the log
says so (``port checks alone with no bypass model in this build``). The
lengths from the fold and the held part are port checks, and run there too. A bind
would find nothing there in any case, since the netlists, and the design
that the mutant runs simulate, are flat. A small probe bound into
``mcg_core`` tells the bench that the checkers are in the build, so a bind
lost to a renamed wrapper fails instead of passing as such a build.
Sign-off's gate-level runs passed with the part in, on the synthesized and
the routed netlist of the release 1.2 build (24 of 24).

We saw each check fail in a scratch copy of the RTL under ``make bench``'s
checker (run mt2-bypass-bench). Each of the three bypass mutants that survive
sign-off's draws (Mutants, below), planted by hand in its own collar, and an
unfold rotated the other way in every lane collar, failed both the framing
run and ``+test=bypass`` at the first cycle in which that collar's read data
left the model. A bind to a renamed lane wrapper failed with only 6 collars
bound, and the random case in place of the workload (two blocks of random
bytes) left lane 3's collars with 12 and 13 reads and every collar under
10,000 compared cycles, and failed on the minimums. The part adds under a
second to the framing run, and sign-off's twelve runs took 13.7 s together
against 13.5 s before. It also reaches the four lines and the branch of the
collars' bypass that the bench left uncovered before, so coverage is now 952
of 952 lines and 361 of 361 branches.

The port checks were seen to fail without the checker (run
mt3-bypass-draws). In a scratch copy of the RTL, each of the three bypass
mutants, switched on by a plusarg, failed the framing run and
``+test=bypass``: the two fold faults on lengths from the fold, the open gate
on the held part's records. In a scratch copy of the bench, a pulse one cycle
early failed the timing check (``position 0 read held bypass values but left
7 cycles after its history slot``), the memory test with ``scan_mode`` low
failed on ``MBIST_STATUS`` (no fail bit), a minimum of 10 folded records
failed on lane 3, and a held part that never marked its positions failed on
the count of 511. With the one_bit case and the held part the framing run
takes 3.4 s in sign-off's build, and the twelve runs 15.0 s together.

Resets and configuration in the bench
-------------------------------------

Two parts check rules whose outcome depends on the cycle in which something
happens, so the bench plays each with exact timing.

**Core reset after an isolation.** A core reset alone in mid-traffic drops
the rest of the current block up to its ``in_last``, and isolation alone
loses nothing (integration notes, Power sequencing). At the end of the
core_reset run the bench sends beats 0 to 147 of workload block 0 with
``CONFIG`` at ``0x209``. In the next cycle, cycle 0, it stops offering beats
and raises ``cmp_iso_en``. It lowers it in cycle 20, holds ``cmp_rst_n`` low
from cycle 21 to cycle 24, and from cycle 30 offers beats 148 to 511 of the
same block, with ``in_last`` on 511, and then workload block 1. It expects no
record of the interrupted block after the reset, every record of block 1 as
the model gives it, numbered as the core's first block, and counters of one
block with no framing error. The log line starts with ``R2-2``, the design
review's finding on the flop that keeps a block open across a reset.

**Engine off after beat 0.** A block starts only while the newest
configuration has the engine enabled, and it runs on the configuration that
is newest when its first position is admitted (specification, Window and
input), so a ``CONFIG`` write with bit 0 clear that arrives in between gives
a block that runs with the engine off. At full rate the two events are ten
cycles apart: beat 0 of the next block is taken while position 4,086 of the
block before is admitted. The config_change run ends with the engine_off
case, whose block 2 is on ``0x286`` and the others on ``0x209``.

Ten cycles take some care to hit. The ring node sends its configuration to
the core over and over, one four-phase handshake after another, and a write
lands with the next send. At the default clocks a handshake takes six
``clk_ring`` cycles (23.8 ns), so a write made at a given cycle lands
anywhere in a span of 24 cycles, depending on where the handshake stands.
The bench finds the handshakes from the ports. With no block open,
``in_ready`` follows the engine enable, so the bench writes ``CONFIG`` on, off
and on again and sees each send land, which gives the handshake's length and
a send to count from. Block 0 from idle gives the cycles from its beat 0 to
the next beat 0 (4,088). Block 1 then starts from idle in the cycle that puts
a send four cycles after beat 0 of block 2, blocks 2 and 3 follow back to
back at full rate, and ``0x286`` reaches the node half a handshake before
that send, while positions near 4,080 of block 1 are admitted. The bench
checks

* that beat 0 of block 2 is taken in the predicted cycle, so the value did
  not arrive before it,
* every record of block 2 against the model under ``0x286``. The reset value
  gives 17 of them differently (the generator fails if none differ), so a
  value that arrived after position 0 fails here,
* that beat 0 of block 3 is not taken in the 100 cycles after block 2's last
  beat, while the newest value has the engine off,
* block 3's records once ``0x209`` is written again, and every counter.

The log gives the handshake and the send, for example ``a send every 6
clk_ring cycles, CONFIG 0286 taken by the node 10.7 ns before the send due
3.9 cycles after beat 0 of block 2``. A probe in a scratch copy of the RTL
saw the value arrive 3 to 5 cycles after beat 0 of block 2 over seeds 1 to 40
of the config_change run and ``clk_ring`` periods from 2.5 to 8 ns.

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

The run itself takes 5,120 access cycles and a few more, about 5.2 us at 1.0
GHz. The start and the result each cross between the clocks in a few
``clk_ring`` cycles, so the first poll that can see the pass comes some 5.3 us
after the start. A refused start (engine enabled or a block in flight) reads
refused 1 as soon as busy clears, a few ``clk_ring`` cycles later. Disable the
engine, wait for the block to end and start again. The interface notes (Memory
test) give what a read returns after each reset and during isolation.

The test finds a stuck bit in a cell, a stuck bit on a macro's read data on
its way to the bypass mux, an address fault and a coupling fault between two
cells, and the bench shows each flagged on its own macro's fail bit (Bench
cases, below). It reads the macros at 1.0 GHz through the same read-data mux
as the function, so it also checks the read path at speed, at whichever corner
the tester holds.

Bench cases
~~~~~~~~~~~

The memory test cases ride in five of the bench's twelve runs, after each
run's release 1.1 part. Each group prints one line that starts with its
finding in the design review (MT-1 to MT-4) and ends in pass or the count of
errors, so a log shows which groups held. The fault runs come from the
reference model (``memory_test.runs.hex``), and the bench compares every
``MBIST_STATUS`` with the model's prediction.

==========================================================  ==============  ==========================================
Case                                                        Run             Line starts with
==========================================================  ==============  ==========================================
clean runs, no fail bit on any of the 14 macros             registers       ``memory test clean runs``
stuck cell, address and coupling fault in bank 2 and        registers       ``stuck cell in``, ``address fault in``,
lane 2's odd macro, each on that macro's fail bit alone                     ``coupling fault in``
stuck read data bit at the bypass mux, once in each of      registers       ``MT-4 stuck read data bit``
the 14 macros, each on its own fail bit alone
start after a pass, read at once                            registers       ``MT-1 start after a pass``
refused start, then a start, each read at once              registers       ``MT-1 refused start``
start while isolated, read at once                          isolation       ``MT-1 MT-3 start while isolated``
no pass shown before its run can have ended, on every       every run with  ``MT-1 a pass shown only``
``MBIST_STATUS`` read                                       a memory test
``CONFIG`` written during a run                             config_change   ``MT-2 CONFIG written``
disable then start, and start then disable, during a run    config_change   ``MT-2 disable, then start``,
                                                                            ``MT-2 start, then disable``
ring reset during a run, with a block waiting               ring_reset      ``MT-2 MT-3 ring reset during``
records after 24 runs with faults                           registers       ``MT-2 records after``
ring reset after a run, and a start after it                ring_reset      ``MT-3 ring reset after``,
                                                                            ``MT-3 start after a ring reset``
core reset after and during a run, a start after it, and    core_reset      ``MT-3 core reset after``,
a start written in a short and inside a long core reset                     ``MT-3 core reset during``,
                                                                            ``MT-3 start after a core reset``,
                                                                            ``MT-3 start written while``
isolation after a run, 0 to 30 cycles after a start         isolation       ``MT-3 isolation after``,
write, during a run and before one                                          ``MT-3 isolation 0, 10``,
                                                                            ``MT-3 isolation during``,
                                                                            ``MT-3 isolation before``
==========================================================  ==============  ==========================================

Wherever a block waits during a run, the bench fails on any beat taken
before the start write plus 5,120 cycles, the earliest a run can end, and
then checks every record after it against the model. Where no run may start,
it reads ``MBIST_STATUS`` about every 500 cycles for 5,500 cycles, so a run
started unasked would show busy. A start written while the core is in reset
may be run or adopted (interface notes, Memory test). In a reset of 20
cycles the log says which, and at commit ``6132c54`` it was adopted and the
started-again run passed. Inside a reset of 40 ``clk_ring`` cycles, with the
start written 20 cycles in, the send that the ring side holds through the
reset began before the start, so the first configuration after the reset
carries the old tag and the bench requires the start to run as written.

Each check was seen to fail on a bad design (run mt1-bench-draws). In a
copy of the RTL, a ring
node that ignores the returned tag failed both MT-1 lines in registers, a
window that takes beat 0 during a run failed config_change and ring_reset
with beats taken about 4,000 cycles early, a controller that starts a run on
the tag of a core reset failed the MT-3 core reset lines (busy in a poll 500
cycles after the reset), and a ring node that echoes its own tag as the
returned one made the early pass check fire in the fault runs. Before the
ring node counted busy from a ring reset to its first status copy, the
ring_reset run failed with a run's status read as tag 0 adopted 1,592
cycles after its start.

Mutants
~~~~~~~

Sign-off draws 30 mutants over the RTL and 20 more in control logic
(``signoff run signoff/mcg.toml --only mutants``, each draw with its own
``--out``, at four jobs), in run mt1-bench-draws. We ran seed 2 on commit
``7f8fe3f`` and again on ``6132c54``, and seeds 3 and 4 and the default draw
on ``6132c54``. Run mt2-bypass-bench drew seeds 2 and 4 and the default draw
again on ``866d9ca``, with the bypass part in the framing run, and run
mt3-bypass-draws drew them once more on ``e06b9b1``, with the lengths from the
fold and the held part. Numbers are those of each draw's ``mutants.csv``.

=======  ============  ============  ==============================================
Draw     All           Control       Survivors
=======  ============  ============  ==============================================
seed 2   26 of 30      19 of 20      3, 5, 8, 13, 109 (``7f8fe3f``)
seed 2   26 of 30      20 of 20      3, 5, 8, 13 (``6132c54``)
seed 3   30 of 30      19 of 20      102
seed 4   28 of 30      20 of 20      16, 18
default  27 of 30      20 of 20      8, 12, 25
seed 2   26 of 30      20 of 20      3, 5, 8, 13 (``866d9ca``)
seed 4   28 of 30      20 of 20      16, 18 (``866d9ca``)
default  27 of 30      20 of 20      8, 12, 25 (``866d9ca``)
seed 2   27 of 30      20 of 20      3, 5, 13 (``e06b9b1``)
seed 4   29 of 30      20 of 20      16 (``e06b9b1``)
default  28 of 30      20 of 20      12, 25 (``e06b9b1``)
=======  ============  ============  ==============================================

Seed 2's mutant 97 lets an insert merge into bank 1's head entry in the slot
that writes the head, so the insert is lost. It survived release 1.1's bench
and is now caught by the random run, which plays the two_letters case after
its own (reference model, Cases).

Seed 2's survivors 3 and 13 are release 1.1's (``beat_in_low`` on a word it
never meets, and bit 17 of ``BLOCKS``), as are the default draw's 12 and 25
(the clamp on counter bit 210 and bit 7 of table 1's ``join_row``) and seed
3's 102, which takes a configuration one ``clk_core`` cycle later (Checks
beyond sign-off, Mutants the bench can't catch). Seed 4's 16 is in release
1.1's logic too. It copies
the status snapshot into the ring node in every cycle of the request phase
instead of once after the ack. The last copy before the ack arrives holds
the loaded snapshot, as in the design, and the early ones differ only in the
few ``clk_ring`` cycles after a ring reset, before any read that the bench
can time. Five were in the logic of release 1.2, and one of them survives.

* Seed 2, 5 inverts ``even_value`` in bank 5's collar. It feeds both the
  written pattern and the expected word, so March C- still writes and reads
  both values in every cell. The backgrounds change (the solid one becomes
  column stripes and the checkerboard row stripes), but between them
  neighbouring bits are still written both equal and opposite, and the fail
  bits are sticky over the run, so every fault kind of the bench is flagged
  as before. Only the patterns left in the macros differ, and no
  record may show them. No bench run can see it.
* Seed 2, 8 holds one write data bit at 0 in lane 2 odd's bypass fold, seed
  4, 18 holds the enable of lane 3 even's bypass clock gate at 1, and the
  default draw's 8 holds bit 53 of lane 1 even's bypass register at 0. They
  survived the draws of run mt2-bypass-bench, since sign-off's bench takes
  no bind into the design and the bypass model ran only in ``make bench``.
  The framing run now catches all three from the ports (Bypass in the
  bench). Bit 174 is bit 6 of byte 21 and bit 53 is fed by bit 5 of byte 6,
  the two bits of the one_bit case, and with either fault lane 2 or lane 1
  reports a longer match than the fold gives (``position 142 in scan mode:
  lane 2 length 7 at offset 93, the folded lines give 4``). The gate held
  open changes only what the register holds between accesses, which no
  record shows while ``scan_mode`` stays high. The held part shows it: lane
  3's even collar loads the read made in the cycle before ``scan_mode``
  rises, and position 144 of held_bypass becomes a 16-byte match where the
  model has a literal.
* Seed 2, 109 inverts the condition under which the ring side takes the tag
  for a send, so the tag follows ``MBIST_CONTROL`` while the request is up
  instead of being held. The bench then had only the short reset case,
  which accepts either outcome. The long reset case (commit ``6132c54``)
  requires the start to run as written, which this mutant turns into an
  adopted tag, and the core_reset run now catches it.

Power window
~~~~~~~~~~~~

A run's power is measured against the workload's (specification, Memory test
and bypass). The registers run prints a window for it from its first clean
run, ``FIGURE checkerboard_from_ns`` and ``FIGURE checkerboard_to_ns``,
2,000 ns wholly inside the checkerboard half of the march, its second 2,560
access cycles. The bench bounds the run's start from its own time alone. The
run can't start before the start write, and the bench polls
``MBIST_STATUS`` until it reads busy with the new tag, which must happen
within 64 ``clk_ring`` cycles (254 ns) of the write, else the run fails. The
window then opens 64 ``clk_ring`` cycles plus 2,568 ``clk_core`` cycles after
the write, which allows eight cycles where the first access reaches the
macros three cycles after the start, and it closes 2,000 ns later, which the
bench checks is before the write plus 5,120 cycles. At the default clocks
the write was at 11,842.5 ns, the run read busy 71.5 ns later, and the
window is 14,664.5 to 16,664.5 ns in both simulators (run
mt1-bench-draws, commits ``8f5ddf6`` to ``6132c54``). A slower ring clock of 12 ns makes the bound too wide for the
window, and the run then fails.

Shift timing
------------

Sign-off times the shift mode with both clocks at 10 ns and 4.0 ns outside
the block on every data port, at each corner. ``scan_mode`` is held at 1
there and ``scan_en`` is free, so the mode times both the shift and the
capture through each flop, and ``scan_en``'s own paths to the scan flops'
``SE`` pins, the clock gates' test enables and the scan output clamps. In
run so17-release-1.4 every setup and hold item passed:

======  ============  ===========
Corner  Setup slack   Hold slack
======  ============  ===========
SS      +625.2 ps     +34.7 ps
TT      +757.6 ps     +20.6 ps
FF      +831.2 ps     +11.1 ps
======  ============  ===========

The worst setup path is a crossing from a status snapshot into the ring
node's copy of the counters, which keeps its 1.0 ns bound in every mode.
``scan_en``'s own paths are far from binding. check-scan-en (Checks beyond
sign-off, scan_en in shift) counts them on the same layout:

======  ===========  ==========  ============  ============
Corner  Kind         Endpoints   Setup slack   Hold slack
======  ===========  ==========  ============  ============
SS      scan flops   12,279      +5,360.5 ps   +39.4 ps
SS      clock gates  24          +5,416.8 ps   +169.3 ps
SS      clamps       13          +1,622.3 ps   +162.0 ps
FF      scan flops   12,279      +5,618.6 ps   +26.2 ps
FF      clock gates  24          +5,646.1 ps   +100.4 ps
FF      clamps       13          +1,769.0 ps   +97.0 ps
======  ===========  ==========  ============  ============

The shift mode's clock checks pass as well. Its clock slew reads 32.5 ps at
the typical corner against 60 ps, on the same tree as the func mode
(integration notes, Clocks), and the port skew of ``clk_core``, 36.8 ps at
SS, is far within the shift mode's 500 ps.

The scan shift simulation (Checks beyond sign-off, Scan shift) passed 256
random bits through every chain of run so17-release-1.4's routed netlist.

ATPG
----

We ran our own stuck-at ATPG (``make atpg``, see Stuck-at ATPG) to
completion on the routed netlist of release 1.2.1 (run at6-so14-release,
commit f2d8851), with ``scan_mode`` held at 1 and four threads. Every fault
was tried. Release 1.2's netlist (run at5-so13-release, commit 465e66c) and
release 1.1's, which had no bypass (run at3-so12-complete), are beside it.
Release 1.2.1 differs from 1.2 in the ECO's few cells alone, so the two
agree in every figure but the patterns.

=======================  ==================  ==================  ==================
Figure                   so12-release        so13-release        so14-release
=======================  ==================  ==================  ==================
collapsed faults         484,774             567,348             567,352
fault coverage           83.91%              90.13%              90.13%
test coverage            91.33%              97.74%              97.74%
behind the SRAMs         27,602 (5.7%)       2,218 (0.39%)       2,218 (0.39%)
aborted                  10,988 (2.3%)       2 (0.00%)           2 (0.00%)
detected by memory test  none                4,864               4,864
patterns                 11,011              7,233, compacted    7,350, compacted
=======================  ==================  ==================  ==================

The faults on the macro side of the read-data muxes count as detected by the
memory test, and the bench shows a stuck bit there flagged on its own macro
in each of the 14 macros (Bench cases). What scan leaves is mostly the
41,729 faults on cells that synthesis wired with one net on two pins, where
one fault of each pair can never show, and 9,627 faults that only the held
``scan_mode`` blocks, most of them in the collars' compare logic, which the
memory test uses and scan does not need. Stuck-at ATPG gives every class
with its cause. Transition faults were not modelled.
