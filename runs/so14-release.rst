so14-release: signed off, release 1.2.1
=======================================

Release 1.2.1 is release 1.2 with the ECO's slew pass of run sl1-slew-pass.
The build folder is a copy of run so13-release's, which started empty at
commit ``465e66c``. At commit ``f2d8851``, whose only change to a stage's
inputs is ``flow/eco.tcl``, ``make gds views`` at eight layout threads found
the floorplan, placement, clock tree and route stages unchanged, and ran the
ECO, final and GDS stages in 6 minutes and the views in 35. Only the three
timing models among the small views changed, and they were committed as
``62733e5``. ``make signoff SIGNOFF_FLAGS=--record`` at ``62733e5`` in the same
folder found every stage up to date and ran the whole sign-off and the
project's own checks, in 62 minutes and 4 more::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 8 s
    PASS  placement    4 of 4 items passed, 99 s
    PASS  size         2 of 2 items passed, 100 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  structure    6 of 6 items passed, 119 s
    PASS  grid         9 of 9 items passed, 154 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 185 s
    PASS  crossings    8 of 8 items passed, 362 s
    PASS  equiv        6 of 6 items passed, 380 s
    PASS  macros       11 of 11 items passed, 578 s
    PASS  rtl          6 of 6 items passed, 758 s
    PASS  lvs          7 of 7 items passed, 845 s
    PASS  electrical   19 of 19 items passed, 1048 s
    PASS  parasitics   3 of 3 items passed, 1053 s
    PASS  slack        51 of 51 items passed, 1058 s
    PASS  corners      14 of 14 items passed, 1061 s
    PASS  gatesim      24 of 24 items passed, 1521 s
    PASS  mutants      2 of 2 items passed, 1538 s
    PASS  power        4 of 4 items passed, 1543 s
    PASS  ir           3 of 3 items passed, 1899 s
    PASS  drc          3 of 3 items passed, 1915 s
    PASS  routing      5 of 5 items passed, 2308 s
    PASS  exceptions   3 of 3 items passed, 3734 s
    PASS  clocks       24 of 24 items passed, 3734 s
    PASS  constrained  26 of 26 items passed, 3734 s
    PASS  sdc          33 of 33 items passed, 3736 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mcg: 29 passed; not applicable: frozen, antenna, levels, faults, record

    max_slew func SS: rebuffer27797/A  0.275848 ns (limit 0.320000, slack 0.044152)

The worst pin slew at SS is 275.8 ps, 13.8% under the limit, against 289.2
ps in run so13-release. It sits on the pin that the flow's final timing
also named worst (283.8 ps there, with its 5% coupling margin). Release
1.2's worst pin, ``load_slew28601/A``, no longer shows among the worst.

The project's own checks, inside ``make signoff``::

    check-clamps: PASS: 326 crossings out of VDD_CMP, 326 of 326 clamps on them
    check-upf: PASS: 326 crossings out of VDD_CMP in 8 isolation strategies, 326 clamp cells named, 326 in the design
    fourstate-cmp-off: PASS: RTL (102 always-on signals known after the resets, 5454 write-bus words, 40 ring reads, 4096 records in between); mcg.v (90363 VDD_CMP outputs switched off, 1641 always-on flop outputs watched, ...)
    fourstate-reset: PASS: RTL (1321 clk_core and 332 clk_ring cycles judged, 96 beats, 753 records); mcg.v (the same)
    scan-shift: PASS: 6_final.v, 12165 flops on 16 chains of 333 to 810, 256 bits through each
    check-latency: PASS: max_latency_cycles 23 (at most 24), positions_per_cycle 1.0000 (at least 1.0)
    check-grid: PASS: every cell and macro supply pin of VDD, VDD_CMP and VSS reaches a bump of its net

``make signoff`` exited 0.

==================================  ================  ================
Figure                              so13-release      this run
==================================  ================  ================
verdict                             PASS              PASS
placed instances (no fill or taps)  95,514            95,522
utilization (cells, taps, macros)   55.7%             55.7%
global route overflow               1,024 tracks      1,024 tracks
router markers                      0                 0
setup slack, worst (cmp_off, SS)    +8.7 ps           +8.7 ps
setup slack, func at SS             +28.7 ps          +29.1 ps
hold slack, worst (FF)              +9.3 ps           +9.3 ps
worst pin slew at SS                289.2 ps          275.8 ps
clock slew at TT, worst             26.9 ps           26.9 ps
port skew of clk_core at SS         26.0 ps           26.0 ps
drop VDD / VDD_CMP / VSS            1.27 / 1.62 /     1.27 / 1.62 /
                                    1.46%             1.46%
power at the workload               105.8 mW          105.8 mW
SRAM write setup SS, banks/lanes    +112 / +42 ps     +112 / +42 ps
==================================  ================  ================

The global route is the route stage's, which the ECO doesn't redo, so the
overflow is release 1.2's. The SRAM path slacks come from
``flow/sram_paths.py`` on this run's endpoint tables, and every one of them
equals run so13-release's to 0.1 ps.

Beside the sign-off, on the same build: ``make atpg`` gave the same
coverages as on release 1.2's netlist (run at6-so14-release), and ``make
clock-report bump-currents power-by-supply memory-test-power`` renewed the
integration figures. VDD at the workload reads 11.22 mW and VDD_CMP 68.18
mW of cells plus the SRAM adders, and during the checkerboard half of a
memory test run 11.20 and 63.57 mW, as for release 1.2.

Release bars
------------

``signoff run signoff/mcg.toml --release`` judged a build of commit
``e020739``, whose changes after ``62733e5`` are the recorded figures of this
run (run so14-release-bars). That build is not this run's folder but a new
one, linked empty under /var/cache: ``make views`` at eight layout threads
built it from synthesis to the views in 44 minutes, so release 1.2.1 is
also shown to rebuild from its commit alone. The rebuilt DEF, netlists and
every small view equal the committed ones and the manifest above byte for
byte. The GDS and the SPEF differ only in the date they carry, at the same
size. The bars then ran every check again and compared the figures with
those recorded in runs/signoff.csv::

    PASS  rebuilt      11 of 11 items passed, 5 s
    PASS  slack        51 of 51 items passed, 570 s
    PASS  power        4 of 4 items passed, 936 s
    PASS  mutants      2 of 2 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1133 s
    PASS  routing      5 of 5 items passed, 1231 s
    PASS  sdc          33 of 33 items passed, 2159 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcg: 30 passed; not applicable: frozen, antenna, levels, faults

    rebuffer27797/A                         0.320000    0.275848    0.044152 (MET)

It took 36 minutes, with two DRC draws beside it for the first half. Its
slacks equal the recorded ones (setup +8.742 ps, hold +9.332 ps), and so
does the worst pin slew.

Unchecked
---------

Sign-off's DRC reads only its draw of windows. Six further draws on the
rebuilt layout are in run dr4-release-1.2.1-draws.
