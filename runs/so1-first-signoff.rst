so1-first-signoff: first whole sign-off from a clean checkout
=============================================================

We ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``ad0dd04``, which built synthesis, floorplan, placement, tree, routing,
GDS and views from nothing (four minutes to GDS on eight threads) and then
ran every check once (28 minutes). The clone stood outside the project's
folder, so the lock check found no locked limits to compare (N/A), and the
project's own checks were not yet committed (``make checks`` had no rule and
failed). The RTL at that commit did not yet hold the window unit in full,
so the design had 35,749 synthesized cells and the bench failed on it. The run judged the layout flow more than the
design.

The verdict::

    SIGNOFF FAIL mcg (not signed off): 15 passed; failed: bench, coverage,
    mutants, gatesim, rtl, structure, crossings, routing, power, ir, slack,
    goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
    record

Placement, size, design, grid, equivalence, macros, LVS, electrical,
parasitics, corners, DRC, exceptions, clocks, constrained and sdc passed.
The DRC deck ran on 116 of the die's 578 windows.

Misses that belong to the layout
--------------------------------

Routing, four M4 spacing markers, each between a net and a table bank::

    fail rules/Metal_Spacing/M4: 4 in build/signoff/mcg/routing/violations.txt:
    _07095_ and inst:u_core.u_tables.g_bank[4].u_bank.u_sram.u_macro at 86.880 85.128 um,
    _07159_ and inst:u_core.u_tables.g_bank[3].u_bank.u_sram.u_macro at 86.880 43.128 um, ...

They sit 48 nm above the bottom edge of banks 1, 3 and 4, where each bank
abuts the one below it. The lowest pin of the upper bank can only be
reached along the seam, next to the lower bank's obstruction. The router
reports the same four places, and the flow's own check also lists 97
spacing markers between the M8 straps of VDD_CMP or VDD and VSS, which
sign-off leaves to the DRC deck, where they passed.

Slack, setup at the slow corner and hold at the fast and typical ones::

    fail setup/func/SS: -0.01121 ns, u_core.u_tables.g_table[1].u_lookup.join_row[2]$_DFFE_PP_/QN
         to u_core.u_tables.g_bank[4].u_bank.bucket[2][1]$_DFFE_PP_/D; 3 of 15899 endpoints miss
    fail hold/func/FF: -0.004092 ns, scan_in[11] to u_core.u_tables.g_table[1].u_lookup.staged_row[0][4]$_DFF_P_/SI
    fail hold/cmp_off/TT: -0.000829 ns, scan_in[0] to u_snapshot.snapshot[106]$_DFFE_PP_/SI
    fail hold/cmp_off/FF: -0.004589 ns, scan_in[0] to u_snapshot.snapshot[106]$_DFFE_PP_/SI

The setup miss is the table bank path of run ``rt2-scan-en-repair``, which
was built before that fix. The hold misses are scan inputs into the first
register of a chain, 1 to 5 ps short at corners that the flow's repair does
not see (typical) or reads a little kinder (fast).

Misses that belong to the design's state
----------------------------------------

The workload run failed on the RTL (``STATUS still 00000002 after a CONFIG
write``), so bench, gatesim, coverage, power, drop and goals could not pass.
Yosys could not elaborate the configuration receiver (rtl and mutants), and
structure found 66 constant outputs and 67 unread inputs, since at that
commit nothing read ``in_data`` and ``rec_data`` was constant. The
crossings entries, written on a layout of the full RTL where all ten items
passed, matched nothing here because that receiver had no synchronizer yet.

What was not checked
--------------------

Power and the static drop did not run. ``power.macro_mw`` is not set yet,
since its derivation needs the workload's activity at the SRAM pins.
