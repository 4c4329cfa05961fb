Integration notes
=================

Marocain-MCG sits in the slot between the block buffer (west) and the
sequence encoder (east), under the chip's power switch array for VDD_CMP. It
is delivered as a hard macro. Figures come from run so14-release, the layout
of release 1.2.1 (built from commit ``f2d8851``, views committed as
``62733e5``), unless a row says otherwise. ``make integration`` measures
them again from ``build/flow`` and ``build/signoff/mcg`` into
``build/integration``.

Release 1.4
-----------

Release 1.4 is a new placement and route of the RTL with the ``window`` field
of ``CONFIG`` in it, so ``CONFIG`` has bits 12:11 as in release 1.3.1, with
the same reset value 0x209 (interface description, ``CONFIG``). Nothing
changes at the ports. The LEF, pin order, bump map and UPF equal release
1.3's byte for byte. The scan chains keep their ports and count, and their
lengths and order follow the new placement (``views/mcg_scan_chains.csv``).
The timing models and the SDCs change with the layout. In
``views/mcg_shift.sdc`` ``scan_en`` is free, with its input budget of
4.0 ns, so the chip times it in scan shift against the block's scan flops,
clock gates and scan output clamps. The func and cmp_off SDCs hold it at 0
as before.

Releases 1.3 and 1.3.1
----------------------

Release 1.3 adds spare cells to the base layers and release 1.3.1 builds the
``window`` field of ``CONFIG`` from them in metal alone. Nothing changes at
the ports: the LEF, pin order, bump map and UPF of both equal release
1.2.1's, and the SDCs keep every budget, naming another register near the
mean clock arrival as their reference. The scan chains keep their ports and
take in the spare flops, 10 in chain 2 and 92 over chains 3 to 15, and
release 1.3.1's chains equal release 1.3's in order and length. The timing models
change with the layout, so at commit 9857e17 the chip takes views/ for
release 1.3 and views/eco for release 1.3.1. From release 1.4 on, views/ is
release 1.4's. ``CONFIG`` gains bits 12:11 in release 1.3.1,
which reset to 0 and read 0 in earlier releases, so software that writes
them as 0 sees the same block (interface description, ``CONFIG``). The
figures below stay release 1.2.1's. Release 1.3's own are in the release
notes and differ by little (setup +32.0 ps, hold +9.9 ps, port skew
19.9 ps, drop at most 1.47%, power 105.9 mW at the workload).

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

Both supplies are 0.7 V, so no signal needs a level shifter. The switch array
above the block cuts VDD_CMP when compression is disabled, and the block holds
no switch and no power-good output of its own. The always-on cells lie in one
band of rows along the north edge, so the switched floor below is one piece.

``constraints/mcg.upf`` describes this in UPF 2.1. It has the domains PD_TOP
(VDD) and PD_CMP (``u_core``, on VDD_CMP), three legal states (both on, VDD_CMP
off, both off) and VDD_CMP on with VDD off as illegal. Its isolation names the
RTL clamps (``mcg_clamp``, ``u_clamp_*``) as the isolation cells, so no tool
must add any. Every clamp holds its output at 0 while ``u_power``'s
``clamp_open`` is low, that is while the isolation register holds 1 or the
reset register holds the core in reset. Every output port is driven from VDD.

Power sequencing
----------------

``cmp_iso_en`` and ``cmp_rst_n`` are each captured in one VDD flop on
``clk_core``, so each change acts one cycle after the edge that samples it.
The isolation register stops the core's clock at its root gate and closes
the clamps in the same cycle. The reset is synchronous, so it acts only while
isolation is released and the core clock runs. For that reason isolation is
released before the reset at power-up. The other order would leave the core
unreset when its clock starts. We count ``clk_core`` cycles from the first
step of each sequence. The power-down gaps are those that the four-state
check runs (Checks beyond sign-off, VDD_CMP held unknown), and the four cycles
of reset after isolation ends are the specification's least. Longer gaps are
fine.

================  ======  ========================================================
Step              Cycle   Action
================  ======  ========================================================
power-down        0       Stop at a block end: the last beat with ``in_last`` has
                          been taken and ``rec_valid`` stays low.
                  0       ``cmp_rst_n`` low. The clamps close at cycle 1.
                  4       ``cmp_iso_en`` high. The core clock stops at cycle 5.
                  8       VDD_CMP off at the switch array.
power-up          0       VDD_CMP on, with ``cmp_rst_n`` low and ``cmp_iso_en``
                          high.
                  S       VDD_CMP settled, after the switch array's own settling
                          time, which the chip must know.
                  S       ``cmp_iso_en`` low. The core clock runs and the core
                          is reset, while the clamps stay closed by the reset.
                  S + 4   ``cmp_rst_n`` high, at the earliest. The clamps open
                          one cycle later.
================  ======  ========================================================

After power-up the core asks the ring node for its configuration and raises
``in_ready`` once it has one, a few ``clk_ring`` cycles later. ``scan_en``
must be low whenever VDD_CMP is off, and through both sequences, because it
opens the clamps of the scan outputs and runs the core clock past its root
gate.

``scan_mode`` is held low in all of this and in every functional mode. It
is high only through a scan test, and the memory test needs it low, since it
reads the SRAMs through the read-data mux that ``scan_mode`` switches. The
chip's test program runs the memory test after power-up, with the engine
disabled, before the first block (Test, Memory test).

A core reset alone, in mid-traffic, is allowed. The records in flight are
lost, and the core drops the rest of the current block up to its ``in_last``
before it starts on the next block. Isolation alone, in mid-traffic, loses
nothing: the core's clock stops and the clamps close in the same cycles, and
the records continue where they stopped once isolation is released.

Register ring
-------------

The ring node is one stage of the chip's register ring on ``clk_ring``
(250 MHz, asynchronous to ``clk_core``). A flit enters on ``ring_in_valid``
and ``ring_in_flit`` and leaves on ``ring_out_valid`` and ``ring_out_flit``
exactly one ``clk_ring`` cycle later. A request whose hop count is zero is
executed here and leaves as its response in the same slot, and any other flit
leaves with its hop count one less. So the ring has no backpressure and needs
no buffer. The flit format and the register map are in Marocain-MCG
interface, under Register ring.

Hold ``ring_rst_n`` low for at least 16 ``clk_ring`` cycles, so that the
handshakes between the ring node and the core settle from any start state.
While ``ring_rst_n`` is low the node passes no flit, and any flit that reaches
it is lost, so the ring master must time out a request that gets no response
and send it again.

Inside the block the ring node reaches the core only through four-phase
handshakes with two-flop synchronizers. The configuration crosses to
``clk_core`` and the counters come back through VDD snapshot registers. A
read is answered from the ring node's own copy, so it never waits on the core
and works with VDD_CMP off. The chip sees none of this crossing. It only has
to time the ring ports against ``clk_ring``.

Ports
-----

Each budget is the time that the chip may take outside the block, from its
clock edge to an input pin and from an output pin to its capturing flop. It
counts from the mean clock arrival at the block's registers, so the chip's
tree must bring its own edge to the same time (see Clocks). Every input is
timed with the drive of a ``BUFx2_ASAP7_75t_R`` and must be driven at least
as strongly, and every output is timed with 5 fF of load and must see no
more. Hold was closed with zero minimum delay outside, so each input may
change at the chip's clock edge but not before it.

======================================  ====  ============  ======  ========
Ports                                   Dir   Clock         Budget  In shift
======================================  ====  ============  ======  ========
``in_valid``, ``in_data``, ``in_last``  in    ``clk_core``  400 ps  4.0 ns
``in_ready``                            out   ``clk_core``  400 ps  4.0 ns
``wbus_in``                             in    ``clk_core``  550 ps  4.0 ns
``wbus_out``                            out   ``clk_core``  550 ps  4.0 ns
``rec_ready``                           in    ``clk_core``  450 ps  4.0 ns
``rec_valid``, ``rec_data``             out   ``clk_core``  450 ps  4.0 ns
``ring_in_*``, ``ring_rst_n``           in    ``clk_ring``  1.6 ns  4.0 ns
``ring_out_*``                          out   ``clk_ring``  1.6 ns  4.0 ns
``cmp_iso_en``, ``cmp_rst_n``           in    ``clk_core``  500 ps  4.0 ns
``scan_en``, ``scan_in[k]``             in    ``clk_core``  500 ps  4.0 ns
``scan_mode``                           in    ``clk_core``  500 ps  4.0 ns
``scan_out[k]``                         out   ``clk_core``  500 ps  4.0 ns
``scan_in[2]``, ``scan_out[2]``         both  ``clk_ring``  500 ps  4.0 ns
======================================  ====  ============  ======  ========

Here ``k`` is any chain but 2. In the shift mode both clocks run at 10 ns.
The pins and their order along each edge are in ``views/mcg_pin_order.csv``.

Write bus
---------

``wbus_out`` equals ``wbus_in`` of exactly two ``clk_core`` cycles earlier,
bit for bit, with no reset and no handshake. The bus passes two banks of 528
flops, near a third and near two thirds of the block's width, with repeaters
between them, all on VDD. It runs in every mode, VDD_CMP off included. With
550 ps outside at each end, the chip's own write path across the slot sees
two full ``clk_core`` cycles of latency and no more.

Clocks
------

The tables give the insertion delay from each clock port to its sinks, which
the chip's tree must balance against, and its spread, the skew inside the
block. They are nominal delays on the final database's parasitics, with the
ports driven by ``BUFx2_ASAP7_75t_R`` and the constraints' 5% derates left
out, so that the chip can add its own variation. The SRAM clock pins join the
tree early on purpose, to cover the hold of their inputs, so they have rows
of their own. ``flow/clock_report.tcl`` wrote these figures from run
so14-release, one corner a session.

===========  ==================  ======  ==============  ==============  =============
Clock        Sinks               Count   Slow (ps)       Fast (ps)       Spread slow
                                         min to max      min to max      and fast (ps)
===========  ==================  ======  ==============  ==============  =============
clk_core     VDD flops           1,308   398.9 to 405.6  223.3 to 232.8  6.6 / 9.6
clk_core     VDD_CMP flops       10,524  368.8 to 396.0  208.4 to 223.0  27.3 / 14.5
clk_core     VDD_CMP SRAMs       14      292.2 to 344.0  174.2 to 198.5  51.8 / 24.2
clk_ring     VDD flops           333     175.5 to 187.9  97.9 to 108.9   12.3 / 10.9
===========  ==================  ======  ==============  ==============  =============

The mean insertion delay of ``clk_core`` is 381.8 ps at the slow corner and
217.4 ps at the fast one, and that of ``clk_ring`` 180.0 ps and 102.5 ps.
Sign-off, with its derates and its own extraction, put the mean arrival at
the port registers at 372.8 ps (slow) and 213.3 ps (fast) for ``clk_core``,
and at 177.4 ps and 101.2 ps for ``clk_ring``. ``clk_core`` reaches the
VDD_CMP flops through the root clock gate in ``u_power``, so with VDD_CMP
off only the VDD flops are clocked.

The spread of the VDD_CMP flops is 27.3 ps at the slow corner, against
61 ps in release 1.1. Release 1.2 traced those 61 ps to the first
legalization after the clock tree, which pushed every tree buffer whose
loads span two regions out of its region, by up to 67 um (run
fl1-memory-test). A tree cell now joins the region it stands in. On
average the VDD_CMP flops are clocked 22.8 ps before the VDD flops at the
slow corner (379.4 against 402.2 ps). The port registers, which the chip's
timing sees, stay within 26.0 ps of their mean. Sign-off's clock check
passes all 24 of its items in this run. Its worst readings in the func mode
are:

=====================  ======  ===========  ==================================================
Item                   Corner  Measured     Where
=====================  ======  ===========  ==================================================
port skew, clk_core    SS      26.0 ps      none of 2,276 port registers over 50 ps,
                                            worst ``u_wbus.stage2[13]``
port skew, clk_core    TT      19.9 ps      the same register
port skew, clk_core    FF      16.2 ps      the same register
port skew, clk_ring    SS      7.9 ps       none of 327 port registers over 200 ps,
                                            worst ``u_ring.u_status_refresher.counters[5]``
port skew, clk_ring    TT      6.7 ps       the same register
port skew, clk_ring    FF      6.3 ps       the same register
clock slew             TT      26.9 ps      none of 11,269 clock pins over 60 ps,
                                            worst ``g_bank[2].u_bank.word_valid[173]``
=====================  ======  ===========  ==================================================

The shift mode reads the same figures against its wider skew limit of
500 ps, and the cmp_off mode, with only the VDD flops clocked, reads at most
4.6 ps of port skew and 26.2 ps of slew. Release 1.1 read 33.2 ps of port
skew for ``clk_core`` at SS and 31.8 ps of clock slew at TT.

Bumps
-----

The bumps lie on a 50 um array of 21 sites, seven columns at x 15 to 315 um
and three rows at y 32.5, 82.5 and 132.5 um, each with a 16 um pad
(``flow/bumps.csv``, with the die's lower left corner at 0, 0). The pads of
the outer columns keep 7 um from the die's west and east edges. Alternate
sites are VSS, ten in all, and the north row's west site is a power site.
VDD has the four power sites of the north row, over the always-on band at
x 15, 115, 215 and 315 um, and VDD_CMP the seven power sites of the two rows
below. Release 1.0 had a centred array of six columns (x 40 to 290 um) with
three VDD, six VDD_CMP and nine VSS sites.

The current of each bump is the one of sign-off's static drop analysis, at
the power of the bench's workload, which is the specification's peak. The
specification's drop limit is set at 1.25 times this peak, so the chip's
bump and package sizing should take the same factor.
``flow/bump_currents.py`` adds up, for each bump, the current that leaves its
feed points on the M9 straps under its pad, and checks that the bumps of each
net carry the analysis's total to 1%. The currents below are those of run
so14-release.

=====  =====  =====  ========  ============
Bump   x um   y um   Net       Current (mA)
=====  =====  =====  ========  ============
B00    15     32.5   VDD_CMP   13.07
B01    65     32.5   VSS       18.02
B02    115    32.5   VDD_CMP   20.10
B03    165    32.5   VSS       15.34
B04    215    32.5   VDD_CMP   18.13
B05    265    32.5   VSS       15.47
B06    315    32.5   VDD_CMP   13.26
B10    15     82.5   VSS       13.29
B11    65     82.5   VDD_CMP   27.90
B12    115    82.5   VSS       18.49
B13    165    82.5   VDD_CMP   21.59
B14    215    82.5   VSS       14.21
B15    265    82.5   VDD_CMP   21.10
B16    315    82.5   VSS       11.07
B20    15     132.5  VDD       3.08
B21    65     132.5  VSS       17.53
B22    115    132.5  VDD       6.01
B23    165    132.5  VSS       14.37
B24    215    132.5  VDD       4.86
B25    265    132.5  VSS       13.99
B26    315    132.5  VDD       2.07
=====  =====  =====  ========  ============

The nets carry 16.02 mA (VDD), 135.15 mA (VDD_CMP) and 151.77 mA (VSS),
against 15.04, 134.07 and 149.71 mA in release 1.1. B11 carries the most,
27.90 mA. The VDD bumps near the two write-bus register arrays (B22 and
B24) carry 6.01 and 4.86 mA, and the one at the bus's west entry (B20)
3.08 mA. The bumps of the outer columns carry less than the inner ones,
11.07 to 13.29 mA on VDD_CMP and VSS, since half of what lies around them is
outside the die.

Power
-----

====================================  =========  ==========  ==========================
Case                                  VDD        VDD_CMP     Source
====================================  =========  ==========  ==========================
workload, func mode                   11.21 mW   94.6 mW     sign-off, so14-release
memory test, checkerboard half        11.19 mW   90.0 mW     sign-off, so14-release
VDD_CMP off, write bus as in the      11.09 mW   0           our own estimate,
workload                                                     so14-release
====================================  =========  ==========  ==========================

At the workload sign-off's power check gives 105.8 mW in all at the typical
corner, against 104.4 mW in release 1.1, without a split by supply. The
split comes from its static drop analysis, which gives each net's share of
the same power as a current (16.02 mA on VDD and 135.15 mA on VDD_CMP, at
0.7 V). Both figures are estimates, because the SRAM views are typical only
and their power is brought up to the specification's 3 mW and 6 mW a macro
by sign-off's configuration.

The memory test row is the checkerboard half of a clean memory test run,
in the bench run ``test=registers,seed=12`` between the two FIGURE lines
that the bench prints (Test, Power window). ``make memory-test-power`` runs
sign-off's power and drop checks on that window, 101.2 mW in all, and we
split it the same way. It draws less than the workload on both supplies,
because the lanes are accessed only a quarter of the time and the matcher's
logic is idle, so the workload stays the case to size for. Its drop reads
1.27% on VDD, 1.43% on VDD_CMP and 1.44% on VSS.

For VDD alone with VDD_CMP off we ran ``flow/power_by_supply.tcl`` at the
typical corner with sign-off's activity of the workload run. It sums the
power of the cells whose supply pin is on VDD. For the cmp_off case it keeps
the workload's activity on the write bus, the ring node, their repeaters and
the clock tree up to the root gate, and holds every other pin still, since
the clamps, snapshots and power registers don't move with the core off. The
same session gives 11.22 mW for VDD at the workload, against sign-off's
11.21 mW, and 11.20 mW in the memory test window. The write bus takes nearly
all of it, so with the bus idle VDD would draw far less, which we have not
measured.

Known limits
------------

* The SRAM views are typical only, so power, static drop and every timing
  path through an SRAM are estimates.
* Sign-off's DRC deck read 342 (61.0%) of the die's 561 windows over seven
  draws on the release 1.2 layout, with no marker (run
  dr3-release-1.2-draws). Release 1.2.1 differs from it only in the ECO's
  slew pass (10 cells resized, 7 new cells, 30 nets routed again), and on
  release 1.2.1 sign-off's own draw read 113 windows with no marker (run
  so14-release). The rest of the die was not checked by it.
* With the bump map above, the static drop reads 1.27% on VDD, 1.62% on
  VDD_CMP and 1.46% on VSS against the 2.4% limit (run so14-release),
  against 1.24, 1.43 and 1.43% in release 1.1. Release 1.0's map read 2.19%
  on VDD at the write bus's input buffers on the band's west edge, which now
  read 0.73%. The worst VDD and VSS cells are strong buffers in the band's
  top row at x 114 to 120 um, beside B22. The worst VDD_CMP cell is a clock
  buffer at (80.6, 129.9) um, at the top of the table banks, 50 um from the
  nearest VDD_CMP bump. The worst place moves with the placement, by about
  0.3% between layouts.
* The UPF follows the RTL's hierarchy, and the layout's netlist is flat. The
  scan chains cross into the always-on domain only once they are stitched in
  the layout, so the UPF names the scan clamps' data pins as their crossing.
* The block gives no indication that VDD_CMP has settled. The chip must time
  the power-up from its switch array.

Views
-----

We build the views for the chip from the routed layout with ``make views``.
The small ones are committed in ``views/`` and the large ones stay in
``build/views``, where ``MANIFEST`` gives each file's size and SHA-256 for the
release record. The committed views were built from the layout of commit
f2d8851 and committed as 62733e5, and sign-off holds the committed copies
to the ones that ``make views`` rebuilds. In run so14-release all 11 of
them were equal. Release 1.2.1 changed only the three Liberty models
against release 1.2. The LEF, the constraints, the UPF, the pin order, the
bump map and the scan chain file are release 1.2's, which added
``scan_mode`` to the pins and the 21 clamps of the memory test to the UPF.

===============================  =================  ====================================================
View                             Corner or mode     Holds
===============================  =================  ====================================================
``views/mcg.lef``                any                size, signal pins along each edge in pin order, VDD,
                                                    VDD_CMP and VSS pins on M9 under their bumps,
                                                    obstructions on M1 to M9
``views/mcg_ss_0p63v_100c.lib``  SS, 0.63 V, 100 C  setup and hold of each input and clock to output of
                                                    each output, against ``clk_core`` or ``clk_ring``,
                                                    pin capacitance, each pin's related supply
``views/mcg_tt_0p70v_25c.lib``   TT, 0.7 V, 25 C    as SS
``views/mcg_ff_0p77v_0c.lib``    FF, 0.77 V, 0 C    as SS
``views/mcg_func.sdc``           func               the block's constraints, numbers only
``views/mcg_cmp_off.sdc``        cmp_off            as func, with VDD_CMP off
``views/mcg_shift.sdc``          shift              as func, for scan shift at 10 ns, with ``scan_en``
                                                    free against its 4.0 ns budget
``views/mcg.upf``                any                the power intent, a copy of the UPF
``views/mcg_pin_order.csv``      any                signal pins along each edge, with layer and centre
``views/mcg_bumps.csv``          any                bump sites, nets and pad size
``build/views/mcg.gds``          any                the layout, merged with the cells' GDS
``build/views/mcg.def``          any                the routed layout
``build/views/mcg.v``            any                the logical netlist
``build/views/mcg_pg.v``         any                the logical netlist with supply connections
``build/views/mcg_lvs.v``        any                as ``mcg_pg.v``, with taps, fill and decap, for the
                                                    chip's LVS
``build/views/mcg_*.spef``       SS, TT, FF         parasitics of every signal net
===============================  =================  ====================================================

The abstract obstructs M1 to M7 over the whole block, because the block is
routed throughout. On M8 and M9 it obstructs only the block's straps, so the
chip's grid can pass between them, and the supply pins are the pieces of the
M9 straps under each bump's pad, one port per bump. It has no antenna figures.
Every input has a buffer at its pin and every output a driver, so the chip's
router meets a cell of the kit at each pin.

The three Liberty models come from the same constraints as the layout, the
func mode with ``scan_en`` and ``scan_mode`` free, without the driving
cells, since a model counts a clock port's driver into every arc. Each
corner is written in a session of its own, because with several corners
loaded the fast model takes the slow clock-to-output times and hides hold
misses at the chip. The committed models show it held: the quickest clock
to output arc is 274.9 ps at SS, 193.7 ps at TT and 147.1 ps at FF. The setup and hold checks include
the block's own 5% derate on the paths inside it, while the delay arcs
(clock to output, clock tree) have none, so the chip derates them as it does
any cell's. Clock uncertainty is left to the chip. ``scan_en`` and
``scan_mode`` are timed at the functional clock in these models, which gives
``scan_en`` a setup time of 0.21 to 0.26 ns at SS and ``scan_mode`` 1.40 to
1.46 ns, more than a ``clk_core`` cycle. That is fine, because ``scan_en``
is held still in functional operation and shifts at 10 ns, and ``scan_mode``
changes only between tests, so the chip can time it as a static input. The
related supply is the supply of the cells at the pin. It is VDD for most
pins, and VDD_CMP for ``in_data``, ``rec_ready``, ``scan_mode`` and the scan
inputs of the chains in VDD_CMP (79 inputs), which load switched logic
directly. These inputs need no isolation, but the chip may not count on
their load while VDD_CMP is off.

ASAP7 has one set of extraction rules, so there is one extraction. The SPEF
files of the three corners are the same file, and the TT model uses it too.

The kit has LEF and Liberty views of the SRAMs but no layout. The GDS
therefore holds the 14 SRAM instances as empty cells named ``fakeram_256x64``
and ``fakeram7_64x256``, which the chip replaces with the memories' layout.

The SDC files stand alone: every figure of the project's constraints is
written out, with no sourced file and no variable. Port budgets count from a
register inside the block that sits at the mean clock arrival
(``-reference_pin``), so these files time the block itself, flat or alone,
and are not the chip's constraints at the block's pins. The crossings between
``clk_core`` and ``clk_ring`` list every register, which makes each file about
4 MB.

``make views`` checks what it writes, and fails on any miss:

* the abstract against the layout's DEF, the pin order and the bump map: size,
  every pin with its shapes and layer, order along each edge, supply pins under
  bumps of their own net, and obstruction layers;
* the GDS against the DEF: one top cell on the die, every instance of the DEF,
  and a layout in every cell but the two SRAMs;
* each SDC read back in a fresh timing session, with no message and the same
  slack on the worst paths of each corner and on one path at each interface;
* each Liberty pin against the layout's ports, with one supply and a timing
  arc each.

The scan chain file ``views/mcg_scan_chains.csv`` comes from
``flow/scan_chain_file.tcl``, which ``make views`` runs on the routed database
when the script is in the tree.
