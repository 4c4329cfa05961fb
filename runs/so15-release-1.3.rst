so15-release-1.3: release 1.3, spare cells in the base layers
=============================================================

Release 1.3 is release 1.2.1's RTL, constraints, outline, floorplan and pins
with 51 spare groups (663 cells) in its base layers (specification, Spare
cells). The build folder was linked empty under /var/cache at commit
``456f88e``, and ``make views`` at eight layout threads built it from
synthesis to the views. The views were committed as ``01f778c``.

First sign-off run
------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``01f778c``, in the same folder,
found every stage up to date. Every check passed but one::

    ERROR equiv        5 of 6 items passed, 420 s
            error registers: 42 of 12213 registers' next states are undecided: u_core.spare_arbiter_0_ff0, u_core.spare_arbiter_1_ff0, u_core.spare_arbiter_2_ff1, u_core.spare_config_0_ff0, u_core.spare_config_1_ff1 and 37 more
    SIGNOFF FAIL mcg (not signed off): 28 passed; failed: equiv; not applicable: frozen, antenna, levels, faults, record

The spare flops have no register in the synthesized netlist, so sign-off
had to find each one's next state without a partner, and left 42 of them
undecided. Listing them as retimed registers changed nothing. The check
passed in 63 s when the synthesized netlist carried the spare flops by
name, either as the flow's netlist after the first placement or as the
synthesized netlist with the 102 spare flops added, each with ``D`` tied
low and its clock from the same source as in the layout. We took the
second, which keeps the comparison with synthesis (``flow/spare_netlist.py``,
commits ``694f3b9`` and ``9356ad1``). The RTL itself passed sign-off's rtl
check against the final netlist in this run, and the equivalence check in
CI proves the placed netlist, spares included, equal to the RTL.

The run's figures went into runs/signoff.csv and were committed as
``5157511``. They don't depend on the equivalence check.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` at ``5157511``, in the same folder,
ran the whole sign-off with the release bars and the project's own checks.
The release bars compare the figures with the record, and sign-off takes
``--release`` and ``--record`` only in separate runs, so the record is the
first run's::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      11 of 11 items passed, 6 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 113 s
    PASS  size         2 of 2 items passed, 116 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    6 of 6 items passed, 152 s
    PASS  bench        16 of 16 items passed, 259 s
    PASS  grid         9 of 9 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  crossings    8 of 8 items passed, 481 s
    PASS  lvs          7 of 7 items passed, 1066 s
    PASS  macros       11 of 11 items passed, 1069 s
    PASS  electrical   19 of 19 items passed, 1575 s
    PASS  parasitics   3 of 3 items passed, 1587 s
    PASS  slack        51 of 51 items passed, 1592 s
    PASS  corners      14 of 14 items passed, 1598 s
    PASS  gatesim      24 of 24 items passed, 1875 s
    PASS  rtl          7 of 7 items passed, 2058 s
    PASS  power        4 of 4 items passed, 2163 s
    PASS  drc          3 of 3 items passed, 2225 s
    PASS  mutants      2 of 2 items passed, 2286 s
    PASS  ir           3 of 3 items passed, 2436 s
    PASS  routing      5 of 5 items passed, 2453 s
    PASS  exceptions   3 of 3 items passed, 3862 s
    PASS  clocks       24 of 24 items passed, 3862 s
    PASS  constrained  26 of 26 items passed, 3862 s
    PASS  sdc          33 of 33 items passed, 3864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcg: 30 passed; not applicable: frozen, antenna, levels, faults

It took 64 minutes beside release 1.3.1's sign-off and CI. The record check
compared 22 figures with the first run's and found each within 2%.

Project's own checks
--------------------

::

    check-clamps: PASS: 326 crossings out of VDD_CMP, 326 of 326 clamps on them, domains from supply pins (247641 cells), build/flow/results/asap7/mcg/base/6_final.def
    check-upf: PASS: 326 crossings out of VDD_CMP in 8 isolation strategies, 326 clamp cells named, 326 in the design; constraints/mcg.upf against build/checks/check-upf/crossings.txt
    fourstate-cmp-off: PASS: RTL (102 always-on signals known after the resets, 5454 write-bus words, 40 ring reads, 4096 records in between); mcg.v (90335 VDD_CMP outputs switched off, 1651 always-on flop outputs watched, ...)
    fourstate-reset: PASS: RTL (1321 clk_core and 332 clk_ring cycles judged, 96 beats, 753 records); mcg.v (the same)
    scan-shift: PASS: 6_final.v, 12267 flops on 16 chains of 343 to 817, 256 bits through each
    check-latency: PASS: max_latency_cycles 23 (at most 24), positions_per_cycle 1.0000 (at least 1.0)
    check-grid: PASS: every cell and macro supply pin of VDD, VDD_CMP and VSS reaches a bump of its net
    check-spares: PASS: every row point below the band is within 44.5 um of a group, 16.5 um inside the reach

The clamp check reads the supplies from the layout's pins, so it counts the
spares in. The four-state run of the final netlist takes each cell's domain
from its supply pins, spares too, and the scan shift runs through all 102
spare flops.

Spares by domain, region and chain
----------------------------------

==============================  ========  ================================
Domain, placement group         Cells     Groups
==============================  ========  ================================
VDD, band (ring node)           65        5
VDD_CMP, no region              455       35
VDD_CMP, tables (arbiter)       65        5
VDD_CMP, lane 0                 26        2
VDD_CMP, lane 1                 13        1
VDD_CMP, lane 2                 26        2
VDD_CMP, lane 3                 13        1
==============================  ========  ================================

None stands off its domain's rows (placement report). The ring node's chain
2 holds 343 flops, its 333 and 10 spares. The 92 VDD_CMP spare flops are in
the 13 chains of that domain, which hold 816 or 817 flops each, and the two
always-on clk_core chains hold none.

Before and after
----------------

==================================  ================  ================
Figure                              release 1.2.1     release 1.3
                                    (so14-release)    (this run)
==================================  ================  ================
placed instances (no fill or taps)  95,522            95,940
utilization (cells, taps, macros)   55.7%             56.0%
global route overflow               1,024 tracks      638 tracks
router markers                      0                 0
setup slack, worst at SS            +8.7 ps           +32.0 ps
hold slack, worst (FF)              +9.3 ps           +9.9 ps
worst pin slew at SS                275.8 ps          270.5 ps
clock slew at TT, worst             26.9 ps           33.0 ps
port skew of clk_core at SS         26.0 ps           19.9 ps
drop VDD / VDD_CMP / VSS            1.27 / 1.62 /     1.25 / 1.47 /
                                    1.46%             1.47%
power at the workload               105.8 mW          105.9 mW
ATPG test coverage                  97.74%            97.73%
==================================  ================  ================

``make atpg`` on this build gave 97.73% test coverage and 89.75% fault
coverage, 7,258 patterns, 4 aborted faults and 2,274 behind the SRAMs
(0.40%). The spares' faults are tied (1,275 more than release 1.2.1's) or
unobservable (1,124 more) and are left out of the test coverage.

What got worse
--------------

Three figures lost a little against release 1.2.1. The drop on VSS reads
1.47% against 1.46%, the ATPG test coverage 97.73% against 97.74% (56 more
faults behind the SRAMs and 2 more aborted, in the cells that the new
placement's repairs chose), and the worst clock slew at TT 33.0 ps against
26.9 ps, within its 60 ps limit. We found no cause in the spares for any
of the first two: the groups draw no current, and none of the extra faults
lies in a spare. The clock slew was not traced further. All three are
listed as open. Every other figure held or
improved, setup by 23 ps and the global route overflow by 386 tracks.
