Release 1.3.1 patches
=====================

Release 1.3.1 adds the ``window`` field of ``CONFIG`` (interface
description, Offset window) as a metal-only change on release 1.3's routed
database. Release 1.3 keeps the RTL, model, bench and cases of release 1.2.1
in rtl/, model/, tb/ and tests/cases/, so that make rebuilds its database
from them. The change lives here as patches, which make applies to a copy of
the tree.

The patches and the ECO's make targets run at commits 9857e17 and 5549185,
whose rtl/ is release 1.3's. The second adds the record of release 1.3.1's
sign-off, which passed there with ``--release`` from an empty build folder.
From release 1.4 on, rtl/, model/ and tb/ hold the window field themselves,
so the patches no longer apply, and neither CI nor ``make signoff`` runs
them.

=================  ==================================  ==========================================
Patch              Files                               Change
=================  ==================================  ==========================================
``rtl.patch``      ``rtl/mcg_pkg.sv``,                 ``config_t`` grows from 11 to 13 bits with
                   ``rtl/mcg_ring_node.sv``,           ``window`` in bits 12:11, the ring node
                   ``rtl/mcg_window.sv``,              takes write data bits 12:0, each block's
                   ``rtl/mcg_core.sv``,                window is kept in ``block_window``, and
                   ``rtl/mcg_rank.sv``                 rank's window test
``model.patch``    ``model/*.py``,                     the window in ``Config`` and ``rank``, its
                   ``tests/cases/README.rst``,         unit tests, the window and window_change
                   ``doc/model.rst``                   cases, windows in config_change, 13-bit
                                                       configuration words
``bench.patch``    ``tb/mcg_tb.sv``, ``design.json``   13-bit configurations, the window checks,
                                                       the window case after the long_offset run
                                                       and window_change after the periods run
=================  ==================================  ==========================================

The patches touch different files, so their order doesn't matter. They are
plain unified diffs for ``patch -p1`` and apply with no fuzz.

Running it
----------

::

    make eco-tree               # copy of the tracked files with the patches, in build/eco/tree
    make eco-cases              # cases from the patched generator, --check, the model's tests
    make eco-bench              # the twelve runs in Verilator and in the four-state simulator
    make eco-bench-verilator    # the Verilator half alone, as CI runs the frozen bench
    make eco-faults             # each deliberate bug of tests/faults/eco_*.patch must fail a run
    make eco-gates              # window_change and the window case on the ECO's routed netlist

``make eco-tree`` applies the patches in a fresh stage and then copies only
the files whose content changed into the tree, so the bench is built again
only when its sources change. The Verilator build takes about six minutes
at four jobs. The case files of the tree are generated there and never
committed, which keeps the patches small.

The RTL change
--------------

The window travels with the rest of the configuration, and no register is
renamed. Each register that holds a ``config_t`` grows by two bits, and the
window unit keeps each block's window in a register of its own:

======================================  ==============  =========
Register                                Clock, supply   New flops
======================================  ==============  =========
``u_ring.settings[12:11]``              clk_ring, VDD   2
``u_ring.u_config_sender.data[12:11]``  clk_ring, VDD   2
``u_core.u_config.pending_config``      clk_core,       2
``[12:11]``                             VDD_CMP
``u_core.u_window.block_window``        clk_core,       4
``[0]``, ``[1]``                        VDD_CMP
======================================  ==============  =========

The configuration crossing already lists ``u_ring.u_config_sender.data`` to
``u_core.u_config.pending_config`` as a whole, so the new bits cross under
the same scheme.

Synthesis flattens an array of registers into one vector and puts element 0
in the upper bits. A wider ``block_config`` would move the flat names of
element 0 (``block_config[21:12]`` would become ``[23:14]``, and
``block_config[12]`` would name another flop in each netlist). Sign-off and
the equivalence check pair registers by name, and the metal-only change
can't rename flops that it doesn't touch, so ``block_config`` keeps its 11
bits (``block_config_t``, the old layout) and the windows stand beside it in
``block_window``. Element 0, which even blocks load, is ``block_config[21:11]``
and ``block_window[3:2]``, and element 1, which odd blocks load, is
``block_config[10:0]`` and ``block_window[1:0]``. The edit loads each window
slot with the enable of its own element's ``block_config`` bit 10, and rank
takes element 0 when the position's block number is even.

The packed registers (``settings``, ``data``, ``pending_config``) keep every
old bit's name and only gain bits 12:11.

Synthesis of the patched tree (``make synth`` inside build/eco/tree) gives
12,175 flops against release 1.2.1's 12,165, and in the four units that
change:

===================  =====  =====  =====  =====
Unit                 Flops         Cells
-------------------  ------------  ------------
\                    1.2.1  1.3.1  1.2.1  1.3.1
===================  =====  =====  =====  =====
``u_ring``           333    337    1,456  1,475
``u_core.u_config``  20     22     77     89
``u_core.u_window``  1,202  1,206  3,655  3,688
``u_core.u_rank``    223    223    812    827
===================  =====  =====  =====  =====

That is 69 cells besides the ten flops, somewhat more than the 50 to 60
gates planned. Synthesis also moves untouched units by up to 152 cells
between the two runs, so the figure is a guide only. The edit by hand
counts its own cells.

Rank tests the window at P10, beside ``min_match``, and registers the result
into ``p11_eligible``. An offset reaches rank as ``p10_candidate_offset``,
the plain 12-bit distance ``x - position`` that merge forms at P5 and the
lanes pass on unchanged. Table entries come from earlier positions of the
same block, so it is 1 to 4,095 and never wraps, and a lane without a
candidate carries 0 with length 0, which is not eligible anyway. The model
keeps offsets as Python integers ``x - position``, 1 to 4,095. So rank's
test that bit 11, bits 11:10 or bits 11:9 are 0 agrees with the model's
``offset <= 2047``, ``1023`` or ``511``, and each side is written from the
bounds in its own way.

The bench and its cases
-----------------------

Sign-off takes at most twelve bench runs, and release 1.2.1 uses all twelve
(run record mt2-bypass-bench). So the new cases ride on existing runs, and
one case's content changes:

* the window case, four blocks with windows 1, 2, 3 and 0, rides on the
  long_offset run (``+then=window``). It holds offsets exactly at and one
  past each bound, and a far candidate in lane 0 beside a near one in lane
  1 (reference model, Cases). Its blocks start with different windows, so
  the bench writes each next window in mid-block, first a stray value and
  then the right one, and every test position lies after that write;
* the window_change case rides on the periods run
  (``+then=window_change``). After a reset of both sides, blocks 0 and 1 run
  on the reset value. Once block 1's records are in, the bench writes
  ``CONFIG`` with ``0x1A09`` (window 3) and polls ``STATUS`` until it reads
  0, and only then sends block 2. At position 3,500 of blocks 1 and 2 the
  only candidate lies 3,000 bytes back, so block 1 gives a match there and
  block 2 a literal. The bench also runs the case alone as
  ``+test=window_change``, from power-up;
* config_change now gives block 1 window 3 and block 2 window 1. The
  core_reset, ring_reset and isolation runs take block 1's configuration,
  so each reset alone and isolation run with a window set, without a new
  run or more time. Their records change where the window acts, and the
  other cases' records stay as they were, since window 0 is the reset value;
* the isolation run now writes ``CONFIG`` twice while VDD_CMP is off, the
  second time with block 2's window 1, and checks that the first block after
  power-up runs on it. It then writes the reset value back for the memory
  test part;
* the registers run reads back each of the 13 bits of ``CONFIG``, and a
  write of all ones reads ``0x1FFF``;
* every match record is checked from the bytes sent: its offset is within
  its block's window, as its length is at least ``min_match``.

A configuration word of 13 bits needs four hex digits in the case files
(``0x1A09`` for window 3 on the reset value), so ``NAME.config.hex`` now has
four. The records and counts of every case but config_change and window are
the same as release 1.2.1's.

The generator runs every case with a window a second time with window 0 and
fails when a window changes nothing, the window case misses a bound, or
window_change loses its far match at position 3,500 under window 0 or keeps
it in block 2. It
was seen to fail on its first layout of the window case, where position
3,100 lost its far candidate's lookup to a bank conflict in blocks 0 and 1.

Release 1.3.1 sign-off
----------------------

Sign-off of release 1.3.1 judges the patched tree, so it needs a design file
of its own: a copy of ``design.json`` whose RTL list, bench files, cases
folder and model name ``build/eco/tree``, whose long_offset and periods
runs add ``+then=window`` and ``+then=window_change``, and whose every run adds
``+cases=build/eco/tree/tests/cases``, since the bench reads ``tests/cases``
from the project's root by default. Clocks, resets, macros and flow stay as
they are, and no file is added to the RTL list. ``make eco-cases`` must run
before it, and the synthesized netlist that it names is the patched tree's.

The equivalence check reads that netlist as ``flow/spare_netlist.py`` writes
it into ``build/eco/synth_spares.v``. The spare flops that the change left
unused are added by name, and each register that the change built from a
spare flop is stored in complement, with an inverter before its ``D`` and
one after its ``QN``, as the layout stores it. The ten registers are then
alike in both netlists from any start, and the check pairs them all. With
the true value stored, it paired none of the eight that have no reset
(``data``, ``pending_config`` and ``block_window``).
Run from inside build/eco/tree with the tree's own copy of
``signoff/mcg.toml``, sign-off's design, bench, coverage and mutant checks
pass on the patched tree (run record wn1-window-bench).
