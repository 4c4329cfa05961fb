eco3-window-select: each block ranked with its own window
=========================================================

Release 1.3.1 ranked every block against the window of the other block
slot. Release 1.3's layout was rebuilt with ``make final`` at ``2361310``
in a build folder of its own, and we made the ECO once with the edit script
as it stood
and once mended, and ran a new case on both routed netlists at gate level.
The equivalence check then needed its reference to store the change's
registers as the layout does. Our steps ran at four threads.

Cause
-----

The window unit keeps one configuration and one window per block slot,
``block_config[2]`` and ``block_window[2]``, and loads slot ``block[0]`` at
a block's first position. Rank reads the slot of ``p10_info.block[0]``.
Synthesis flattens such an array with element 0 in the upper bits. In the
patched synthesized netlist (``make eco-synth``, 73,030 cells)
``block_window[0]`` and ``[1]`` load with the enable that
``block_config[10]`` uses, the complement of an OR3 whose third input is
``block[0]``'s ``QN``, so they load when ``block[0]`` is 1, at odd blocks.
``block_window[2]`` and ``[3]`` share ``block_config[21]``'s enable, whose
OR3 takes ``block[0]`` itself, and load at even blocks.

``flow/eco_window.tcl`` numbered the slots by their flat position. It named
the flops that load with ``block_config[10]``'s enable ``block_window[1:0]``,
which agrees with synthesis, but then had rank's AOI22 take those flops
when ``p10_info[26]`` (block bit 0) is 0. So an even block was ranked with
the window that the last odd block loaded, and the other way round. The
first block after power-up read a slot that no block had loaded, the first
block after a window change ran on the old window, and the last positions
of a block ran on the next block's once that block loaded its slot. The
release notes said that flat ``[1:0]`` is the lower element, which is what
the script assumed.

Fix
---

The script now keeps each slot by its element and takes the flat names from
one place, where element ``e`` is flat slot ``1 - e``. So element 0 takes
``block_config[21]``'s enable and the name ``block_window[3:2]``, element 1
``block_config[10]``'s enable and ``block_window[1:0]``, and rank picks
element 0 while the block bit is 0 (commit ``ed2cd93``). Nothing else in the
change depends on the flat order. The packed registers keep their bit
numbers, and the patches name the array by element. The release notes now
say which flat bits hold which element.

In the routed netlist, rank's ``u_core.spare_rank_1_aoi``
takes ``block_window[2]`` with ``p10_info[26]``'s ``QN`` and
``block_window[0]`` with the block bit, and ``block_window[2]`` loads
through ``u_core.spare_config_2_aoi`` with ``block_config[21]``'s enable.

Test
----

The window_change case (commit ``b0b9714``) holds three blocks of one
repeated byte, each with a 24-byte random phrase at position 3,500. Block 0
repeats it from 300 bytes back, blocks 1 and 2 from 3,000 bytes back, the
only candidate at that position. After a reset of both sides blocks 0 and
1 run on ``0x209``. Once block 1's records are in, the bench writes
``CONFIG`` with ``0x1A09`` (window 3), polls ``STATUS`` until it reads 0,
and sends block 2. The model gives a match at offset 3,000 at position
3,500 of block 1 and literals there in block 2, and the generator fails if
the data stops showing either. It was seen to fail with block 2's phrase
from 300 bytes back and with block 0's from 3,000. The patched bench runs
the case after the periods run and passes 12 of 12 in Verilator (7.7 s in
all) and in the four-state simulator (13.1 s).
``make eco-faults`` still rejects each of the three deliberate RTL bugs
(10 minutes), and the periods run with window_change is among the six runs
that reject ``eco_window_ignored``.

``make eco-gates`` (commit ``5e806f8``) runs the case alone from power-up
on the ECO's routed netlist, four states from X with the kit's cell models,
and the long_offset run with the window case after it. On the netlist of
the unmended script (``13b92be8bbbd``)::

    gates      test=window_change,seed=13           FAIL      6 s
      BENCH ERROR cycle 11902: block 2 position 3493: expected da52e0011e2841c7, got da52ebb8422821c7
      BENCH ERROR cycle 11902: position 3493: offset 3000 past the window of 511 bytes
      BENCH ERROR cycle 11903: block 2 position 3494: expected da62e0011a2841c7, got da62ebb8422821c7
    gates      test=long_offset,seed=5,then=window  FAIL      1 s
      BENCH ERROR cycle 1166: unknown on the ports: in_ready 0 rec_valid 1 rec_data 40082X00XX02X08f
      BENCH ERROR cycle 1166: block 0 position 1024: expected 400824004202208f, got 40082X00XX02X08f
    eco-gates: FAIL

Blocks 0 and 1 of window_change pass, and block 2 fails from position 3,493
on, where the far candidate wins. The long_offset run fails in its first
block, ranked with a slot that nothing had loaded. On the mended netlist
(``3345a0eab73d``)::

    gates      test=window_change,seed=13           pass      5 s
    gates      test=long_offset,seed=5,then=window  pass      5 s
    eco-gates: PASS

With ``ECO_GATES_RUNS`` set to all twelve runs of the patched bench, the
mended netlist passed 12 of 12 from X in 1 minute 57 seconds.

Route and timing
----------------

``make eco-window`` took 3 minutes 14 seconds for each layout. The mended
one's report::

    touched nets        114
    router markers      0
    eco-splice: PASS: the 114 touched nets differ, and no other
    rule markers        0
    wiring faults       0
    worst slew 249.7 ps against the 320 ps limit, 22.0% under it

Both layouts use 49 spare cells. The mended one takes other flops of the
config and receiver groups for the block windows, since each element now
starts its search at its own ``block_config`` bit. Against release 1.3's
final timing, the largest loss on an untouched endpoint is 17.8 ps, on
``u_core.u_rank.p11_offset[2][7]$_DFF_P_/SI`` in shift at SS with 454 ps to
spare. The endpoints that the touched nets reach keep +70.0 ps of setup at
SS and +4.8 ps of hold at FF, the latter on the new ``settings[11]`` flop's
``D``.

Sign-off
--------

``signoff run signoff/mcg_eco.toml --only rtl,equiv`` on the mended layout::

    FAIL  equiv        5 of 6 items passed, 206 s
            fail registers: 4 of 12260 registers' next states differ from the synthesised netlist: u_core.u_rank.p11_eligible[0], u_core.u_rank.p11_eligible[1], u_core.u_rank.p11_eligible[2], u_core.u_rank.p11_eligible[3]
            note: 8 registers of the synthesised netlist have no partner: u_core.u_config.pending_config[11], u_core.u_config.pending_config[12], u_core.u_window.block_window[0], u_core.u_window.block_window[1], u_core.u_window.block_window[2] and 3 more
            note: 8 registers of the final netlist have no partner: u_core.spare_config_1_ff0, u_core.spare_config_1_ff1, u_core.spare_config_2_ff0, u_core.spare_config_2_ff1, u_core.spare_receiver_1_ff0 and 3 more
    PASS  rtl          7 of 7 items passed, 350 s

The RTL check now proves rank's four ``p11_eligible`` bits, which it failed
on the unmended layout (run so16-release-1.3.1). The equivalence check still
failed on them, for a reason of its own. It paired none of the eight new
registers that have no reset (``data``, ``pending_config`` and
``block_window``) with its spare flop, while it paired ``settings[12:11]``,
which have one. Each used spare flop stores its register's complement (run
so16-release-1.3.1), and the synthesized netlist stores the true value, so
without a reset the two never start alike. Rank's eligible bits read
``block_window``, and so are the only old registers whose next states rested
on unpaired ones.

The whole sign-off, ``signoff run signoff/mcg_eco.toml -j 4``, then ran on
the mended layout with the reference as it was, in 61 minutes 49 seconds::

    PASS  frozen       6 of 6 items passed, 322 s
    PASS  bench        16 of 16 items passed, 1282 s
    PASS  slack        51 of 51 items passed, 1393 s
    FAIL  equiv        5 of 6 items passed, 1598 s
    PASS  rtl          7 of 7 items passed, 1640 s
    PASS  gatesim      24 of 24 items passed, 3314 s
    PASS  mutants      2 of 2 items passed, 3694 s
    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mcg_eco: run once with --record, and commit it
    SIGNOFF FAIL mcg_eco (not signed off): 29 passed; failed: equiv, record; not applicable: antenna, levels, faults

Every other check passed, among them lock, rebuilt, placement, size, grid,
structure, design, crossings, lvs, macros, coverage, electrical,
parasitics, corners, power, ir, routing, exceptions, constrained, clocks,
sdc and drc. Sign-off measured 31.9 ps of setup slack, 6.6 ps of hold slack
and 105.95 mW, with no cell added, removed, resized or moved and 114 nets
rerouted, the most that the goal allows.

The reference now holds each register that the change built from a spare
flop in complement as well, with an inverter before its ``D`` and one after
its ``QN`` (``flow/spare_netlist.py``, commit ``7ae0cf4``). Release 1.3's
reference, which has no used spare, comes out byte for byte as before.
``--only rtl,equiv,size`` with it::

    PASS  size         2 of 2 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  rtl          7 of 7 items passed, 324 s

``--only gatesim`` with it passed 24 of 24 in 937 s, so every check that
reads the reference has passed with it.

Before and after
----------------

========================================  =======================  =======================
                                          Unmended script          Mended (``ed2cd93``)
========================================  =======================  =======================
window_change on the routed netlist       FAIL, block 2 from       pass
                                          position 3,493
long_offset and window on it              FAIL, unknown records    pass
                                          in block 0
patched bench's twelve runs on it         not run                  12 of 12
touched nets                              114                      114
worst touched slew at SS                  265.7 ps                 249.7 ps
untouched endpoints against release 1.3   -16.6 to +15.0 ps        -17.8 to +14.9 ps
touched endpoints, setup SS, hold FF      +73.7 ps, +5.0 ps        +70.0 ps, +4.8 ps
sign-off rtl                              FAIL, ``p11_eligible``   PASS, 7 of 7
                                          (so16-release-1.3.1)
sign-off equiv                            FAIL, ``p11_eligible``   PASS, 6 of 6, with the
                                          (so16-release-1.3.1)     reference in complement
whole sign-off                            not run                  29 passed, equiv and
                                                                   record failed
========================================  =======================  =======================

The views in views/eco were rebuilt from the mended layout with ``make
eco-views-update`` (21 minutes) and committed as ``4c0ab65``. The timing
models and the SDCs' reference registers changed, and the LEF, pin order,
UPF, bumps and scan chains did not.

What failed or went unchecked
-----------------------------

Release 1.3.1 is not signed off. The whole sign-off ran before the
reference changed, and failed equiv and record. With the new reference,
equiv, rtl, size and gatesim passed in runs of their own, but no whole run
has passed with it, and the record needs a run with ``--record`` and its
row committed. The unmended layout's logic checks were not run again
here, and its figures above come from run so16-release-1.3.1, whose layout
was the same (the script did not change since ``0670379``, and the route
reproduced its 114 nets, 265.7 ps and 16.6 ps). The ATPG was not run on the
mended netlist, and ``make signoff`` was not run from an empty build folder
at this commit.
