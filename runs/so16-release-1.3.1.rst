so16-release-1.3.1: release 1.3.1's sign-off, not yet passed
============================================================

Release 1.3.1 is release 1.3's layout with the ``window`` field of
``CONFIG`` built from its spares by run eco1-window. We judged it on a copy
of release 1.3's build folder (run so15-release-1.3), on which ``make
eco-window`` and ``make eco-views`` ran at commit ``6a13ccf``. The
sign-off, ``signoff run signoff/mcg_eco.toml --record``, reads the patched
tree's design and netlist (``build/eco/design.json``,
``build/eco/synth_spares.v``), the ECO's layout, and release 1.3's routed
DEF as the start of its frozen table. It is not signed off.

First runs
----------

The first run, beside release 1.3's release run and CI, was stopped by the
machine running out of memory: the kernel killed sign-off's process after
the coverage check. The second, at four cores, stopped at once on the power
and drop checks, since the patched tree's runs carry their cases folder and
the workload's name no longer matched (``d1ec55e`` names it by its
plusargs). The third ran until the RTL check failed, and was then stopped
so that the layout could be made again::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      11 of 11 items passed, 7 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 93 s
    PASS  size         2 of 2 items passed, 111 s
    PASS  structure    6 of 6 items passed, 143 s
    PASS  grid         9 of 9 items passed, 143 s
    PASS  design       14 of 14 items passed, 181 s
    PASS  crossings    8 of 8 items passed, 321 s
    PASS  frozen       6 of 6 items passed, 451 s
    PASS  lvs          7 of 7 items passed, 628 s
    PASS  coverage     3 of 3 items passed, 1276 s
    PASS  macros       11 of 11 items passed, 1385 s
    PASS  parasitics   3 of 3 items passed, 1498 s
    PASS  electrical   19 of 19 items passed, 1499 s
    PASS  slack        51 of 51 items passed, 1501 s
    PASS  corners      14 of 14 items passed, 1502 s
    PASS  bench        16 of 16 items passed, 1510 s
    FAIL  rtl          5 of 6 items passed, 1862 s

The frozen table held: no cell added, removed, resized or moved, with the
ports, pins, pin order, outline, clock tree and base layers of release 1.3,
and the configuration crossing covered the new bits. Timing, slew and
electrical rules passed in every mode and corner.

Cause of the RTL miss
---------------------

The RTL check pairs each new register with the spare flop whose output net
carries its name, and reads that net as the register's value. The edit
kept the true value in each used flop, so its ``QN`` net, which carries the
name, held the complement. Among the new registers that is consistent, since
each feeds the next in complement, and the RTL check found no difference at
``data``, ``pending_config`` or ``block_window``. It breaks where a new
register meets the old logic or a constant, exactly at the eight registers
it named::

    differs registers u_core.u_rank.p11_eligible[0]
    differs registers u_core.u_rank.p11_eligible[1]
    differs registers u_core.u_rank.p11_eligible[2]
    differs registers u_core.u_rank.p11_eligible[3]
    differs registers u_ring.out_flit[11]
    differs registers u_ring.out_flit[12]
    differs registers u_ring.settings[11]
    differs registers u_ring.settings[12]

``settings`` is among them because its reset value is 0, and a complement
reads 1.

Fix
---

Each used flop now stores the complement of its register, so that its
``QN`` is the register's true value: every next state comes from an AOI22x1
on the same inputs as before, and the read-back takes the settings'
complement from a spare inverter (``flow/eco_window.tcl``, commit ``0670379``).
The mended layout routed 114 touched nets with no marker, its worst touched
net at 265.7 ps of slew, and every untouched endpoint within 16.6 ps of
release 1.3's slack. A run of the logic checks on it, ``--only
rtl,equiv,crossings,frozen,electrical``, read::

    PASS  crossings    8 of 8 items passed, 172 s
    PASS  frozen       6 of 6 items passed, 265 s
    FAIL  equiv        5 of 6 items passed, 571 s
    FAIL  rtl          5 of 6 items passed, 576 s
    PASS  electrical   19 of 19 items passed, 616 s
    SIGNOFF FAIL mcg_eco (not signed off): 3 passed; failed: equiv, rtl; not run: lock, design, bench, coverage, mutants, gatesim, size, structure, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

``settings`` and ``out_flit`` now match, and only rank's four
``p11_eligible`` bits differ, from the RTL and from the patched netlist
alike. The cause there is not found yet: the window choice, its decode and
each lane's test were checked by hand against the patch, and the next step
is to read the check's counterexample in its folder.

What failed or went unchecked
-----------------------------

Release 1.3.1 is not signed off. The whole sign-off was not run again on
the mended layout, and the views in views/eco come from the first layout,
whose timing models the mended one will change slightly. ``make signoff``
at this commit did not run from an empty build folder.
