so17-release-1.4: release 1.4, a new layout with the window field and four mends
==================================================================================

Release 1.4 places and routes afresh the RTL with the ``window`` field of
``CONFIG``, which release 1.3.1 had built in metal on release 1.3's
database. The same layout carries four mends:

* the mid-block flop in ``u_power`` was cleared by isolation alone. A core
  reset after an isolation in mid-block then found it clear, and the core
  took the rest of the block as a new one. It now clears only while the
  isolation and reset registers are both set (commit ``3c56b60``);
* the metal change of release 1.3.1 loaded each block's window into the
  other block's slot, because synthesis puts element 0 of an unpacked array
  in the upper bits of the flat vector. In release 1.4 synthesis builds the
  window from the RTL, and the ECO script is mended at its own commit (run
  eco3-window-select);
* the assertion ``block_enabled`` in rank tested each position's active
  configuration at P10, which may have the engine off on legal input. It
  now stands in the window unit and tests the newest configuration where
  beat 0 is taken (commit ``3c56b60``, test in run
  ts1-reset-and-enable-tests);
* the shift mode held ``scan_en`` at 1, so no sign-off mode timed its
  paths. The shift mode now leaves it free with its 4.0 ns budget, the
  shift SDC of the views carries that, and ``make checks`` counts its paths
  at every corner (check-scan-en, commits ``3c56b60`` and ``6c6452e``).

Layout inputs
-------------

The layout scripts are release 1.3's. The flow's constraints changed only in
the shift mode, which the flow never reads, and in comments, and one comment
in ``flow/cts_repair.tcl`` changed. The flow had already repaired hold with
``scan_en`` free on the clock tree and the global routes, and its final ECO
stage reads the constraints with ``scan_en`` free too.

Before the release, the working build at ``4d8dabc`` passed the whole
sign-off on its first try, with the bench of that commit, and ``make
checks`` passed. On release 1.3's routed layout (rebuilt at ``2361310``),
check-scan-en failed with the old constraints and passed with the new
ones::

    check-scan-en: FAIL: no timed path from scan_en to SS max scan_flop, SS max clock_gate, SS max clamp, SS min scan_flop, ...
    check-scan-en: PASS: scan_en timed to the scan flops, clock gates and clamps at every corner, none missed

and sign-off's timing group with the new constraints on that layout passed
its 51 slack items, so release 1.3 meets the ``scan_en`` paths as built.

Record run
----------

The build folder was linked empty under /var/cache at commit ``2d661cb``,
and ``make signoff SIGNOFF_FLAGS=--record`` built it from synthesis to the
views at eight layout threads and judged it. The layout and views took
about 35 minutes and the sign-off 31::

    PASS  rebuilt      11 of 11 items passed, 5 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  crossings    10 of 10 items passed, 188 s
    PASS  lvs          7 of 7 items passed, 437 s
    PASS  electrical   19 of 19 items passed, 474 s
    PASS  slack        51 of 51 items passed, 484 s
    PASS  rtl          7 of 7 items passed, 595 s
    PASS  power        4 of 4 items passed, 836 s
    PASS  gatesim      24 of 24 items passed, 977 s
    PASS  mutants      2 of 2 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  ir           3 of 3 items passed, 1127 s
    PASS  clocks       24 of 24 items passed, 1848 s
    PASS  sdc          33 of 33 items passed, 1850 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The views that this folder built equal the ones committed from the working
build byte for byte (the rebuilt check), and every figure of the report
equals the working build's but the simulation time. The figures went into
runs/signoff.csv and were committed as ``61794a8``.

Release run
-----------

A second build folder was linked empty under /var/cache on a fresh machine,
at ``61794a8``, and ``make signoff SIGNOFF_FLAGS=--release`` built it from
synthesis to the views at eight layout threads and judged it under the
release bars, beside release 1.3.1's sign-off. The build and the whole
sign-off took 39 minutes::

    PASS  slack        51 of 51 items passed, 270 s
    PASS  rtl          7 of 7 items passed, 384 s
    PASS  power        4 of 4 items passed, 679 s
    PASS  gatesim      24 of 24 items passed, 740 s
    PASS  ir           3 of 3 items passed, 867 s
    PASS  clocks       24 of 24 items passed, 1224 s
    PASS  sdc          33 of 33 items passed, 1225 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcg: 30 passed; not applicable: frozen, antenna, levels, faults

The report's figures equal the record run's, the DEF and the three netlists
of build/views are the same bytes, and the GDS and SPEF differ in the dates
that they carry. The nine checks of ``make checks`` passed again with the
same counts.

``make checks-faults`` ran on this build at ``dff2300``, after the patch of
``cmp_off_snapshot_unclamped`` was rebased onto the snapshot's port with the
memory test status (``14e47b9``). On the build before, that patch no longer
applied and the case was missed. Now each of the 13 is rejected::

    checks-faults: PASS: 13 deliberate test bugs, each rejected by its check

Project's own checks
--------------------

::

    check-clamps: PASS: 326 crossings out of VDD_CMP, 326 of 326 clamps on them, domains from supply pins (248005 cells)
    check-upf: PASS: 326 crossings out of VDD_CMP in 8 isolation strategies, 326 clamp cells named, 326 in the design
    fourstate-cmp-off: PASS: RTL (102 always-on signals known after the resets, ...); mcg.v (90789 VDD_CMP outputs switched off, 1655 always-on flop outputs watched, ...)
    fourstate-reset: PASS: RTL (1321 clk_core and 332 clk_ring cycles judged, 96 beats, 753 records); mcg.v (the same)
    scan-shift: PASS: 6_final.v, 12279 flops on 16 chains of 347 to 818, 256 bits through each
    check-latency: PASS: max_latency_cycles 23 (at most 24), positions_per_cycle 1.0000 (at least 1.0)
    check-grid: PASS: every cell and macro supply pin of VDD, VDD_CMP and VSS reaches a bump of its net
    check-spares: PASS: every row point below the band is within 44.9 um of a group, 16.1 um inside the reach
    check-scan-en: PASS: scan_en timed to the scan flops, clock gates and clamps at every corner, none missed

check-scan-en's table, in ps:

======  ===========  ==========  ============  ============
Corner  Kind         Endpoints   Setup slack   Hold slack
======  ===========  ==========  ============  ============
SS      scan flops   12,279      +5,360.5      +39.4
SS      clock gates  24          +5,416.8      +169.3
SS      clamps       13          +1,622.3      +162.0
TT      scan flops   12,279      +5,525.4      +32.4
TT      clock gates  24          +5,563.1      +125.8
TT      clamps       13          +1,717.7      +120.2
FF      scan flops   12,279      +5,618.6      +26.2
FF      clock gates  24          +5,646.1      +100.4
FF      clamps       13          +1,769.0      +97.0
======  ===========  ==========  ============  ============

The spares are 52 groups of 13 cells, 676 in all: 65 cells in the band,
468 with no region, 65 at the arbiter channel and 78 in the lanes, none off
its domain's rows. That is one grid group more than release 1.3's 51
(``u_core.spare_grid_26_*``), because the flow fills the rows' holes beyond
48 um of a group after the first placement, and this placement left one
more.

Before and after
----------------

==================================  ================  ================
Figure                              release 1.3       release 1.4
                                    (so15-release)    (this run)
==================================  ================  ================
registers                           12,267            12,279
placed instances (no fill or taps)  95,940            95,935
spare groups, cells                 51, 663           52, 676
utilization (cells, taps, macros)   56.0%             56.0%
global route overflow               638 tracks        625 tracks
router markers, DRC markers         0, 0              0, 0
setup slack, worst at SS            +32.0 ps          +27.9 ps
hold slack, worst (FF)              +9.9 ps           +11.1 ps
shift mode, setup / hold at SS      not read          +625.2 / +34.7 ps
worst pin slew at SS                270.5 ps          273.0 ps
clock slew at TT, worst             33.0 ps           32.5 ps
port skew of clk_core at SS         19.9 ps           32.1 ps
drop VDD / VDD_CMP / VSS            1.25 / 1.47 /     1.22 / 1.67 /
                                    1.47%             1.50%
power at the workload               105.9 mW          106.2 mW
timing exceptions                   13                12
stuck-at test / fault coverage      97.73 / 89.75%    97.70 / 89.96%
ATPG aborted, behind the SRAMs      4, 2,274          0, 2,300
==================================  ================  ================

Of the twelve more registers, ten are the window's (two in the ring node's
settings, two in the sender, two in the core's pending configuration and
four in the block windows, 12,175 from synthesis) and two are the spare
flops of the added group. The exception that went is the case analysis on ``scan_en`` in the
shift mode. The ATPG ran with ``make atpg`` on the working build's routed
netlist, which equals this one (4 threads, 240 s).

What moved and what went unchecked
----------------------------------

The layout is a new placement, and some figures moved against release 1.3:
setup at SS by 4.1 ps, the port skew of ``clk_core`` in the func mode by
12.2 ps (limit 50 ps), the drop on VDD_CMP by 0.20 points and on VSS by
0.03, and the ATPG test coverage by 0.03 points. Each stays within its
limit, and none was traced to a cause.

The report's single port skew figure, 36.8 ps, is the shift mode's, whose
limit is 500 ps. With ``scan_en`` free, every scan flop is a port register
there (11,932 of them), so that mode now reads the spread of the whole
tree, where release 1.3's shift mode, with ``scan_en`` held, read the same
port registers as func (integration notes, Clocks). The func mode's worst at SS is 32.1 ps, at
``u_core.u_tables.g_table[2].u_lookup.staged_row[1][0]``, clocked at
409.1 ps against a mean of 377.1 ps::

    port_skew/func/SS/clk_core   0.03209 ns (at most 0.05), ...staged_row[1][0]$_DFF_P_/CLK at 0.4091, mean 0.3771; 0 of 2287 port registers over
    port_skew/shift/SS/clk_core  0.036761 ns (at most 0.5), ...p4_hit_position[45]$_DFF_P_/CLK at 0.4139, mean 0.3771; 0 of 11932 port registers over

The global route still overflows, by 625 tracks against the aim of 465, and
the utilization stays at 56.0% against 52%.

No further DRC draw was run on this layout.
