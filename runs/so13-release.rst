so13-release: signed off, release 1.2
=====================================

A build folder that started empty at commit ``465e66c``, the release 1.2
RTL with the memory test and bypass and the flow of run fl1-memory-test,
plus one ECO change: the ECO's new cells now join a group without a region,
so the legalization no longer moves them into the region of the logic they
drive. ``make gds views`` at eight layout threads built it to GDS in 22
minutes. The views then failed the project's own Liberty check::

    views_liberty: pin scan_mode has no timing arc
    views_liberty: FAIL, 1 faults in build/views/work/mcg_SS.lib

The timing model is written from the layout's own mode, which now holds
``scan_mode`` at 0, so its pin had no arc. At commit ``2cfd4fa`` the model's
constraints leave ``scan_mode`` free, and ``make views`` rebuilt the views
alone (43 minutes), keeping every layout stage. The small views were
committed as ``fc292bc``, and ``make signoff SIGNOFF_FLAGS=--record`` at
``fc292bc`` in the same folder found every stage up to date and ran the
whole sign-off and the project's own checks.

The ECO kept its 26 new cells in place, resized 36 cells and routed 128
nets again. In run fl1-memory-test the same step had moved 22 slew buffers
up to 130 um into regions and left 37 pins over 320 ps at SS. Here no pin
is over, and the worst is a repair buffer's input placed at the global route
stage, 1.2 ps above the aim of 10% under the limit::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 8 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 90 s
    PASS  placement    4 of 4 items passed, 97 s
    PASS  structure    6 of 6 items passed, 115 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         9 of 9 items passed, 148 s
    PASS  bench        16 of 16 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  crossings    8 of 8 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 382 s
    PASS  parasitics   3 of 3 items passed, 826 s
    PASS  electrical   19 of 19 items passed, 826 s
    PASS  slack        51 of 51 items passed, 832 s
    PASS  corners      14 of 14 items passed, 835 s
    PASS  lvs          7 of 7 items passed, 866 s
    PASS  rtl          6 of 6 items passed, 951 s
    PASS  macros       11 of 11 items passed, 951 s
    PASS  power        4 of 4 items passed, 1449 s
    PASS  gatesim      24 of 24 items passed, 1576 s
    PASS  mutants      2 of 2 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  ir           3 of 3 items passed, 1912 s
    PASS  routing      5 of 5 items passed, 2008 s
    PASS  exceptions   3 of 3 items passed, 4196 s
    PASS  clocks       24 of 24 items passed, 4196 s
    PASS  constrained  26 of 26 items passed, 4197 s
    PASS  sdc          33 of 33 items passed, 4200 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
          port_skew/func/SS/clk_core 0.025996 ns (at most 0.05), u_wbus.stage2[13]$_DFF_P_/CLK at 0.3988, mean 0.3728
          slew/func/TT 26.93 ps (at most 60), u_core.u_tables.g_bank[2].u_bank.word_valid[173]$_SDFFE_PP0P_/CLK
          drop/VDD 1.2683 % (at most 2.4), 8.88 mV at max_length23552 (114.561, 163.35)
          drop/VDD_CMP 1.618 % (at most 2.4), 11.3 mV at clkbuf_5_0_0__014598_ (80.622, 129.87)
          drop/VSS 1.4621 % (at most 2.4), 10.2 mV at max_length23779 (120.15, 163.08)
    SIGNOFF PASS mcg: 29 passed; not applicable: frozen, antenna, levels, faults, record

    max_slew func SS: load_slew28601/A  0.289204 ns (limit 0.320000, slack 0.030796)

Worst slacks of each mode, from sign-off's endpoint tables::

    cmp_off  setup SS     +8.7 ps  wbus_in[487] -> u_wbus.stage1[487]$_DFF_P_
    func     setup SS    +28.7 ps  rec_ready -> u_core.u_fifo.rec_data[46]$_DFFE_PP_
    shift    setup SS   +300.7 ps  u_power.reset_register_n$_DFF_P_ -> u_ring.u_config_sender.u_ack_sync.stage1$_DFF_P_
    func     hold  FF      +9.3 ps  u_core.u_hash.p1_info[20]$_DFF_P_ -> u_core.u_merge.p6_candidate_offset[46]$_DFF_P_ (scan input)
    cmp_off  hold  FF     +13.4 ps  u_snapshot.snapshot[44]$_DFFE_PP_ -> u_snapshot.snapshot[235]$_DFFE_PP_ (scan input)

The setup margin is thinner than release 1.1's 34.0 ps. The worst paths are
the write bus's and the record port's input budgets, which do not go
through the collars, and the flow's own final timing read cmp_off at SS
0.0 ps, so a layout run that is not chaotic at this corner needs more
setup margin in the ECO's target there.

==================================  ================  ================  ================
Figure                              so12-release      fl1-memory-test   this run
==================================  ================  ================  ================
verdict                             PASS              electrical        PASS
                                                      FAIL
synthesized cells                   60,617            72,104            73,300
placed instances (no fill or taps)  80,984            93,727            95,514
utilization (cells, taps, macros)   52.6%             55.4%             55.7%
SLVT share (flow count)             11.7%             9.4%              10.3%
global route overflow               465 tracks        637 tracks        1,024 tracks
router markers                      0                 0                 0
setup slack, worst (SS)             +34.0 ps          +61.7 ps          +8.7 ps
hold slack, worst (FF)              +11.6 ps          +10.8 ps          +9.3 ps
worst pin slew at SS                310 ps            471 ps            289.2 ps
clock slew at TT, worst             31.8 ps           not read          26.9 ps
port skew of clk_core at SS         33.2 ps           not read          26.0 ps
VDD_CMP flops' clock spread at SS   61 ps             42.7 ps           27.3 ps
drop VDD / VDD_CMP / VSS            1.24 / 1.43 /     not run           1.27 / 1.62 /
                                    1.43%                               1.46%
power at the workload               104.4 mW          not run           105.8 mW
==================================  ================  ================  ================

The overflow came out higher than run fl1-memory-test's at the same flow
settings. Synthesis of this commit gave 1,200 more cells than fl1's (the
ring node's status fix adds one flop), and the placement that followed put
more of the extra demand in the band and the rows under it. The detailed
route has no marker either way.

The project's own checks ran beside the sign-off on the same build, each
with the target that ``make checks`` calls::

    check-clamps: PASS: 326 crossings out of VDD_CMP, 326 of 326 clamps on them
    check-upf: PASS: 326 crossings out of VDD_CMP in 8 isolation strategies, 326 clamp cells named, 326 in the design
    fourstate-cmp-off: PASS: RTL and mcg.v (90355 VDD_CMP outputs switched off, 1641 always-on flop outputs watched)
    fourstate-reset: PASS: RTL and mcg.v (1321 clk_core and 332 clk_ring cycles judged, 96 beats, 753 records)
    scan-shift: PASS: 6_final.v, 12165 flops on 16 chains of 333 to 810, 256 bits through each
    check-grid: PASS: every cell and macro supply pin of VDD, VDD_CMP and VSS reaches a bump of its net

The latency check read the finished report::

    check-latency: PASS: max_latency_cycles 23 (at most 24), positions_per_cycle 1.0000 (at least 1.0)

All seven passed again inside ``make signoff``, which exited 0.

The sign-off took 70 minutes, against 36 in run so12-release. Most of the
difference is its timing audit, which lists the paths of every port before
and after the exceptions, at about 18 ports a minute in func at SS.

Release bars
------------

``signoff run signoff/mcg.toml --release`` judged the same build folder from
a checkout of commit ``370ba18``, whose changes after ``fc292bc`` are
documents and the recorded figures (run so13-release-bars). It found every
stage up to date, ran every check again and compared the figures with those
recorded in runs/signoff.csv::

    PASS  rebuilt      11 of 11 items passed, 9 s
    PASS  mutants      2 of 2 items passed, 1717 s
    PASS  power        4 of 4 items passed, 1869 s
    PASS  routing      5 of 5 items passed, 2308 s
    PASS  sdc          33 of 33 items passed, 4765 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcg: 30 passed; not applicable: frozen, antenna, levels, faults

It took 80 minutes on the otherwise idle machine, again mostly in the timing
audit. Its slacks equal the recorded ones (setup +8.742 ps, hold +9.333 ps).

Not run here: further DRC draws (run dr3-release-1.2-draws later drew six
more on this build), and the release 1.1 SRAM path slacks, which were not
kept. Run rb1-release-1.1-rebuild later rebuilt release 1.1 from its commit
and compares them.
