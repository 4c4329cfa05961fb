Design review
=============

The plan was reviewed against the requirements before any design work by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it and reported the faults they could
show. The plan was then fixed, and the specification follows the fixed plan.
A second reading of the plan later raised five more cases (R2-1 to R2-5).

Each row gives the failing case, its severity, what we changed, and the bench
run (``bench:`` with the run's plusargs name) or flow run that shows it fixed.
Runs and their figures are in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Period-1 text with two tables on one bank. One lookup loses every
       position, and its insert was dropped with it although the queue had
       room, so about one insert in six was lost in random text.
     - Every insert is queued. One whose lookup lost carries only its entry,
       and the queue reads the bucket in a free slot before writing it.
     - bench: ``conflict`` (insert drops against the model's count)
   * - DR-2
     - serious
     - Six equal bytes. The insert of p+1 merged into p's entry while that
       entry was being written and vanished. With period 2, a write between
       p's read and p's bucket stage was missed, losing every other insert.
     - A written entry leaves the queue before the slot's joins. A lookup
       sees the inserts of the two previous positions, the queue entry after
       its own slot and the macro word, newest first.
     - bench: ``periods`` (periods 1, 2, 3 and 8, record by record)
   * - DR-3
     - serious
     - The same bytes gave different records with a gap in ``in_valid`` or a
       low ``rec_ready``, because queue entries and line writes followed
       cycles.
     - Table state changes in table slots and history state in history
       slots, both defined by positions. An insert of x joins in the slot of
       x+3.
     - bench: ``gaps`` (random gaps and stalls, records equal to the gap-free
       run)
   * - DR-4
     - serious
     - The last beat of a block completes W+7 windows, so position 4095's
       record came about 52 cycles after that beat, against 24.
     - The tail rule shortens windows so that no beat completes more than
       ten. The bound holds for every position (specification, Latency
       and throughput).
     - bench: ``workload`` (``max_latency_cycles`` over every position)
   * - DR-5
     - minor
     - Back-to-back blocks lost two cycles each at the block boundary.
     - A new block's first beats, which complete no window, are taken as
       soon as there is room.
     - bench: ``workload`` (``positions_per_cycle`` over four blocks)
   * - DR-6
     - serious
     - Clamps driven straight from ``cmp_iso_en`` and ``cmp_rst_n`` left
       -30 to 70 ps on pin-to-port paths after both budgets.
     - Both pins are captured in one VDD flop each at the north edge, and only
       those flops drive the clamps, the root gate and the core reset.
     - flow: func setup at SS on those paths
   * - DR-7
     - serious
     - Isolation raised with records in the FIFO. The clamps closed a cycle
       before the core clock stopped, so a record was popped unseen and
       another was taken twice on release.
     - One isolation register drives both the clamps and the root clock gate,
       so the clamps are open in exactly the cycles at whose end the core is
       clocked.
     - bench: ``isolation``
   * - DR-8
     - serious
     - After a core reset alone the core ran on reset values while ring reads
       showed the programmed ones, and an enable reset to 0 left ``in_ready``
       low for good.
     - The core asks for its configuration with a level after every reset,
       and the ring node sends the whole configuration again. ``in_ready``
       stays low until a configuration has arrived.
     - bench: ``core_reset`` and ``ring_reset``
   * - DR-9
     - minor
     - A snapshot in flight at isolation captured clamped counters.
     - Snapshots sit in VDD registers on ``clk_core`` that load only while
       the clamps are open.
     - bench: ``isolation`` (counter read while isolated)
   * - DR-10
     - minor
     - A configuration written in mid-block took effect at a position that
       depended on the clock phase.
     - A configuration takes effect at the next block's first position.
     - bench: ``config_change``
   * - DR-11
     - minor
     - In shift mode a low ``cmp_rst_n`` would clamp the core's scan outputs,
       and the root gate's register would stop the core's shift clock.
     - Shift mode holds ``cmp_rst_n`` high and ``cmp_iso_en`` low, and every
       clock gate's test enable is ``scan_en``.
     - scan shift simulation through every chain
   * - DR-12
     - minor
     - Isolation and reset released together let the core resume in
       mid-block before its clock returned.
     - Reset is synchronous, so it acts only while the clock runs. The
       power-up order is stated in the integration notes.
     - bench: ``isolation`` (power-up order)
   * - DR-13
     - serious
     - VDD_CMP near 90 mW on seven bumps is three times the kit's measured
       case per bump, so the drop would read 4 to 10% against 2.4%.
     - Sources over each bump's pad footprint on M9, VDD's upper straps only
       in the north strip, VDD_CMP and VSS sharing M7 to M9 with wide straps
       elsewhere, and the drop measured on the first floorplan's grid.
     - flow: static IR on the trial floorplan, then every full run
   * - DR-14
     - serious
     - Hold buffers on 2,556 SRAM inputs would add about 12,800 instances and
       push utilization past 52%.
     - SRAM clock pins join the register tree after the tree is built, the
       history write data takes its hold delay once before its eight-way
       fan-out, and the outline follows the trial placement's counts.
     - flow: hold-buffer count and utilization in the runs table
   * - DR-15
     - minor
     - Sign-off wants a 10% derate on cells with only a typical view, which
       covers all 14 SRAMs.
     - Every mode's constraints derate both SRAM cells by 10%, early and late.
     - sign-off sdc check
   * - DR-16
     - minor
     - Two columns of 42 um table macros leave the band about 20 um, where
       528 write-bus pins need most of the M4 and M6 slots.
     - Write-bus pins may extend below the band, and the bus runs on M6
       tracks kept free of straps over the banks.
     - flow: pin placement and global-route overflow

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - A two-cycle core reset falls between two ``clk_ring`` samples of a
       ready flag, so no rise is seen, no configuration is sent, and
       ``in_ready`` stays low for ever.
     - The core raises a *configuration needed* level from reset until a
       configuration arrives, and the ring node sends whenever it sees it.
     - bench: ``core_reset`` (two-cycle pulse)
   * - R2-2
     - serious
     - After a core reset the core can't tell a mid-block reset (drop the
       rest of the block) from a power-up at a block end (keep the next
       block).
     - A VDD flop tracks whether the west port is in mid-block. A core
       reset alone or an isolation alone leaves it, it clears only while
       isolation and reset are both asserted, and the core drops input after
       a reset only while it is set.
     - bench: ``core_reset``, with a core reset after an isolation in
       mid-block (run ts1-reset-and-enable-tests)
   * - R2-3
     - serious
     - A dropped insert was visible to a lookup or not depending on input
       gaps, since it sat in staging for a variable time.
     - A lookup of x always sees the inserts of x-1 and x-2, dropped or not,
       and older inserts only once they joined a queue.
     - bench: ``gaps`` on the conflict stream
   * - R2-4
     - serious
     - Line writes tied to the table slot conflict with reads three stages
       later, so the lost candidate depended on gaps.
     - Line writes, the 16-slot limit and the lost candidate are defined by
       the position in the history slot (P8).
     - bench: ``gaps`` on the long-offset stream
   * - R2-5
     - minor
     - Shifted ones through the isolation register, or zeros through the
       reset register, closed the clamps of the core's scan outputs.
     - ``scan_en`` holds the scan-output clamps open. ``scan_en`` must be low
       whenever VDD_CMP is off.
     - scan shift simulation through every chain

Release 1.2 review
------------------

The plan for the memory test and the SRAM bypass was read against the
requirements and the released design by a reviewer who had no part in it.
Each serious finding has a bench run or a flow run that shows it fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MT-1
     - serious
     - Run A passes. The host starts run B and reads ``MBIST_STATUS`` before
       the start has crossed and a new copy has come back, and takes A's
       done for B's pass. The same after a refused start, and while the core
       is isolated, when the status copy keeps its last value.
     - A run tag. Each start steps it, the core returns the tag it last
       acted on with busy, done, refused and the fail bits, and the ring
       node reads busy until the two tags match. The status keeps its last
       copy while the core is isolated.
     - bench runs ``test=registers,seed=12`` (start after a pass and
       after a refusal, each read at once) and ``test=isolation,seed=11``
       (start while isolated, read at once), and in every run that starts
       the memory test the line ``MT-1 a pass shown only for the run that
       made it``, which checks each ``MBIST_STATUS`` read against the
       earliest time that its run can end
   * - MT-2
     - serious
     - During a run a ring reset brings back ``CONFIG`` with the engine on,
       or the host writes it, or writes it off and starts, with the two
       crossings in either order. ``in_ready`` rises on beat 0, a block
       starts on macros that the collars hold, and records with false
       matches reach the encoder.
     - While a run is busy the core takes no beat 0 whatever its
       configuration. The start is decided on the configuration that the
       core holds, and a configuration that arrives during a run acts after
       it.
     - bench run ``test=config_change,seed=7`` (``CONFIG`` written
       during a run, and both orders of disable and start) and
       ``test=ring_reset,seed=10`` (ring reset during a run). Each fails on
       a beat taken before the run can have ended and checks the records
       after it against the model
   * - MT-3
     - serious
     - A one-shot start is lost when isolation closes the acknowledge clamp
       in mid-handshake, or replayed after a core reset before any
       configuration has arrived. Isolation can't end a run, since it stops
       the core's clock.
     - The tag travels with the configuration, which is sent again and
       again. A run starts only on a tag change made by a host start. A tag
       given by a reset is adopted without a run and clears the result, and
       the core decides only once it holds a configuration received since
       its reset. Isolation pauses a run, and a core reset ends it with
       neither done nor refused.
     - bench runs ``test=core_reset,seed=9`` (core reset after and
       during a run, and a start written during a core reset),
       ``test=ring_reset,seed=10`` (ring reset after and during a run) and
       ``test=isolation,seed=11`` (isolation before, during and after a run,
       and 0 to 30 cycles after a start write), and the four-state reset
       run (Checks beyond sign-off)
   * - MT-4
     - serious
     - With ``scan_mode`` high ATPG can't reach the macro side of the 2,432
       read-data muxes, and a collar comparing at the macro pins would miss
       a stuck bit there that corrupts every functional read.
     - The collar compares the read data after the bypass mux, as the
       function sees it. The faults on the macro side keep a class of their
       own in the ATPG report, found by the memory test.
     - bench run ``test=registers,seed=12``, line ``MT-4 stuck read
       data bit at the bypass mux``, one macro after another, each flagged
       on its own fail bit, and the class table of Stuck-at ATPG
   * - MT-5
     - serious
     - The layout flow timed func without case analysis, so ``scan_mode``,
       with the scan ports' 500 ps budget, would reach 2,432 muxes and the
       logic behind them, and repair would size those paths for a pin that
       never toggles in use.
     - The layout flow holds ``scan_mode`` at 0 as sign-off's func mode
       does, and the bypass is timed in shift at 10 ns.
     - flow run fl1-memory-test, section MT-5 (placed timing and
       setup repair with ``scan_mode`` held and free, and the instances that
       each repair added), and sign-off's timing of the release run
       so13-release with the muxes in

Releases 1.3 and 1.3.1 review
-----------------------------

The plan for spare cells and for the metal-only change that adds the
``window`` field was read against the requirements, the released design's
RTL, scripts and documents, and the sign-off command's help on frozen
checks, equivalence and ECOs, by a reviewer who had no part in it. The field
itself was traced from the ring node through the sender, the pending and
block configurations to rank, with a write in mid-block, each reset alone
and isolation, without a fault. Each serious finding has a run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 10 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - serious
     - The flow's domain, chain and region scripts take a cell's supply from
       its name and its loads. A spare flop named ``spare_27_ff0`` beside
       rank is outside ``u_core``, so scan stitching keys it to ``clk_core``
       on VDD and chains it with the write bus, and the next legalization
       fences it into the band. A spare NAND2 beside the ring node drives
       nothing, so it is moved below the band onto VDD_CMP. Once used for
       the ``window`` bits' reset, a VDD_CMP cell drives a VDD flop, which
       the clamp check fails and which goes unknown with VDD_CMP off. Groups
       in the arbiter channel and the lanes drive nothing either and are
       pushed out of their regions.
     - Each spare is named into the hierarchy of the domain it serves,
       ``u_core.spare_*`` below the band and ``u_ring.spare_ring_*`` in it.
       Each group joins its region's placement group, the band's for the
       ring node's, and stands on its own domain's rows. The clamp,
       domain-row and scan checks run on release 1.3 with the spares in.
     - flow trial sp1-spares and release 1.3's sign-off run
       so15-release-1.3: the placement report's spares by supply and region
       group with none off its domain's rows, the chains with the spare flops
       of their own domain, and the clamp, four-state, domain-row and scan
       shift checks with the spares in
   * - SP-2
     - serious
     - The ``window`` bits run from the ring node (x about 165 um, in the
       band) to rank through the receiver and the block configurations,
       whose load enable starts in the window unit west of the banks. At
       least one new net is well over 100 um, and at 33.5 ohm and 0.215 fF
       per um an x1 spare output driving 150 um at SS is far over the 320 ps
       limit. The change also taps nets that are already timed (the
       block-start load, the P10 offsets) with unbuffered branches.
     - Groups along the configuration path and a spacing set from the slew
       aim. A net driven by a spare x1 output is at most 61 um long (OAI22x1
       at 288 ps), and a longer route goes through spare buffers or
       inverter pairs. The specification gives each spare output's limit.
       The taps on timed nets are checked in the ECO's timing.
     - ``make spare-reach`` (the limit, Spare cells, Reach and spacing),
       ``make check-spares`` in release 1.3's run so15-release-1.3 (44.5 um
       at the farthest row point, after 65.7 um on the first trial of run
       sp1-spares); ECO run eco1-window (slew and timing of every new net
       and tapped path, with each net's length and driver) and its sign-off
       so16-release-1.3.1
   * - SP-3
     - serious
     - The router moves neighbours and clock trunks on a routed database,
       whatever the wire type or dont_touch. The ring node's new nets run in
       the band, which holds 466 of the 1,024 overflow tracks and the
       thinnest margins (setup +8.7 ps on the write-bus input in cmp_off,
       hold +9.3 ps). A detour that costs 9 ps can't be won back without a
       buffer or a resize, and more nets are rerouted than were touched.
     - Every net that the change does not touch is held as special wiring
       in a scratch session read from the DEF. The changed nets are routed
       there and their wiring is spliced into the patched DEF. The timing
       of the untouched paths is compared with release 1.3's.
     - ECO run eco1-window (rerouted nets equal to the touched nets, slack
       of every untouched path before and after in every mode and corner)
       and the frozen check of so16-release-1.3.1
   * - SP-4
     - serious
     - The configuration crossing is listed from
       ``u_ring.u_config_sender.data`` to ``u_core.u_config.pending_config``
       and matched by instance or output net. The used spare flops carry
       spare names, so the new bits cross from ``clk_ring`` to ``clk_core``
       unlisted, and the crossings check of the ECO's configuration fails.
     - Each used spare flop's output net takes the name of the RTL register
       that it implements, so the listed crossing covers the new bits and
       the equivalence check pairs them by name.
     - sign-off run so16-release-1.3.1 (crossings and equivalence pass with
       the new bits), and the whole sign-off of the mended ECO in release run
       so18-release-1.3.1

The minor points were taken into the plan. The change needs 50 to 60 gates
rather than 30 to 40: an enable choice for each new flop, with an inverter
where a scan flop gives only ``QN``, about 12 cells of read-back, since bits
12:11 read 0 today, and about 25 in rank. That is about a dozen groups'
worth at four sites, and the specification gives the count of each cell type
at each site (Metal-only change, Cells of the window change by site).
Sign-off needs no entry for spare cells, so none is listed as inserted. The
bench's case files hold a 12-bit configuration word with bit 11 as a flag
and the model reads 11 bits, so both grow by the field's two bits. The window's bounds are
offsets up to 2,047, 1,023 and 511 bytes, so that each test is a zero test
of the offset's top bits. The band's groups stand beside the ring node only,
away from the write-bus arrays and their overflow.
