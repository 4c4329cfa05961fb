so4-full: first whole sign-off of the full design
=================================================

``make signoff SIGNOFF_FLAGS=--record`` in the project's folder, at commit
``6b91dc0``: synthesis of the full RTL (60,603 cells), the table banks four
rows apart, clamps kept through the repairs, then tree, routing, GDS, views,
sign-off (42 minutes) and the project's own checks. The layout stages took
ten minutes on eight threads.

The verdict::

    SIGNOFF FAIL mcg (not signed off): 25 passed; failed: ir, slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

All five of the project's checks passed (clamps 305 of 305, both four-state
runs, scan shift through 16 chains, latency 23 cycles at one position a
cycle). Routing passed with no marker, since the banks no longer abut.

The three misses::

    fail drop/VDD: 2.5924 % (at most 2.4), 18.1 mV at input803 (11.907, 159.03)
    fail setup/func/SS: -0.009405 ns (at least 0), in_data[17] to
         u_core.u_window.window_bytes[17]$_DFFE_PP_/D; 5 of 24387 endpoints miss
    fail port_skew/func/SS/clk_core: 0.083083 ns (at most 0.05),
         u_core.u_verify.write_data[231]$_DFF_P_/CLK at 0.4452, mean 0.3621

Causes
------

**Drop on VDD.** The worst VDD cell is an input buffer of the write bus at
the band's west end, 78 um west of the nearer VDD bump (x 90 um). The
write bus toggles half its bits every cycle, and its 528 input buffers
stand along the west edge, so VDD's current runs the length of the band's
west part on the north strip's straps. VDD_CMP and VSS passed.

**Setup.** Five paths from ``in_data`` into the window's byte registers.
Those registers are clocked 65 ps before the mean that the port budget
counts from, and the flow's repair had left them no margin. Commit ``0057ab9`` makes the repairs aim 20 ps past zero.

**Port skew.** The history write registers sat 75 ps after the mean already
after the tree (433 to 436 ps against 361). The SRAM clock buffers stood
beside their SRAMs, so each loaded its tree net with up to 100 um of wire,
and the write gate's branch hangs below one of those nets. Commit
``5a7a2b4`` puts each buffer beside its net's driver, which left every
register within 8.2 ps of the mean after the tree on the same placement.

Figures
-------

==========================  ==========
Figure                      Value
==========================  ==========
Setup slack, func SS        -0.0094 ns
Hold slack, worst           0.0107 ns
Port skew, func SS          0.083 ns
Clock skew                  0.113 ns
Power at the workload       101.4 mW
SRAMs of that               66.0 mW
Drop, VDD                   2.59 %
Placed cells                76,597
Utilization                 48.8 %
Router violations           0
==========================  ==========

What was not checked
--------------------

The DRC deck ran on 116 of the die's 578 windows. The SRAM views are
typical only, so power, drop and every path through an SRAM are estimates.
