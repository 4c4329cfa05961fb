wn1-window-bench: the window field of release 1.3.1 on the patched bench
========================================================================

Release 1.3.1 adds ``CONFIG``'s ``window`` field (interface description,
Offset window). Its RTL, model and bench change stands in eco/ as three
patches (commit ``af9f38a``), and ``make eco-bench`` applies them to a copy
of the tree in build/eco/tree, regenerates the cases there and runs the
twelve bench runs. The patched bench passed all twelve in both simulators at
the first attempt, and sign-off's design, bench, coverage and mutant checks,
run from inside the copy with its own configuration, passed as well.

Sign-off's bench takes at most twelve runs and release 1.2.1 uses twelve, so
the window case rides on the long_offset run, and config_change's blocks 1
and 2 now carry windows 3 and 1, which takes a window through the core
reset, ring reset and isolation runs (eco/README.rst, The bench and its
cases). The long_offset run went from 0.31 to 0.46 s in Verilator.

The generator's own check failed on the first layout of the window case::

    window block 0: position 3100 does not take the near candidate in lane 1
    window block 1: position 3100 does not take the near candidate in lane 1

At position 3,100 of those blocks a lookup lost to a bank conflict, or an
entry lost from its bucket, left one candidate of the two, the near one in
block 0 and the far one in block 1. The check now looks for the lane 1
choice at positions 3,096 to 3,100, and finds it at 3,099 in every windowed
block.

Each deliberate bug of tests/faults/eco_*.patch, applied on top of the
patches, failed the bench (``make eco-faults``, 16 min 28 s)::

    eco_bound_off_by_one: rejected by 1 runs
      verilator  test=long_offset,seed=5,then=window  FAIL   0.82 s
      BENCH ERROR cycle 11436: block 2 position 2693: expected a852e0011e0841c7, got a852e800420821c7
    eco_window_at_once: rejected by 3 runs
      verilator  test=long_offset,seed=5,then=window  FAIL   0.48 s
      verilator  test=config_change,seed=7            FAIL   0.12 s
      verilator  test=ring_reset,seed=10              FAIL   0.08 s
    eco_window_ignored: rejected by 5 runs
      verilator  test=long_offset,seed=5,then=window  FAIL   0.49 s
      verilator  test=config_change,seed=7            FAIL   0.12 s
      verilator  test=core_reset,seed=9               FAIL   0.05 s
      verilator  test=ring_reset,seed=10              FAIL   0.05 s
      verilator  test=isolation,seed=11               FAIL   0.08 s
    eco-faults: every fault rejected

Given a patch that only adds a comment to rank, the same rule failed as it
should (``make eco-faults ECO_FAULTS=...``, exit 2)::

    eco_harmless: every run passes
    eco-faults: missed eco_harmless

Only the window case catches a bound one byte too wide (offset 2,048 taken
under window 1 above), since no other case chooses an offset of exactly
2,048, 1,024 or 512.

Release 1.2.1's ring node, run alone in Verilator, answers a write of
``0xFFFFFFFF`` to ``CONFIG`` and reads back ``0x7FF``, and after a write of
``0x1A09`` reads ``0x209``, so bits 12:11 read 0 and ignore writes there.
The patched node reads back ``0x1FFF`` and ``0x1A09``.

====================================  =================  =================
Figure                                ``713c2cb``        patched
====================================  =================  =================
bench in Verilator                    12 of 12, 12.5 s   12 of 12, 9.8 s
bench in the four-state simulator     not run            12 of 12, 22.6 s
sign-off design, bench, coverage      not run            pass, pass, pass
sign-off mutants, default draw        27/30, 20/20       27/30, 20/20
faults rejected, ``eco-faults``       none               3 of 3
flops after synthesis                 12,165             12,175
records that differ, config_change    none               934 of 12,288
====================================  =================  =================

Both mutant draws ran here at four jobs, 450 s on ``713c2cb`` and 511 s on
the patched copy. They drew the same 53 mutants with the same changes, line
numbers aside, and the same verdicts, with survivors 8, 12 and 25 in both.
The draw follows each expression's own text, and none of the new
expressions came up, so sign-off's default draw does not reach the window
logic. The flop counts come from synthesis of the patched tree against the
main build's netlist of release 1.2.1 (eco/README.rst, The RTL change).

Unchecked
---------

CI does not run the patched bench. Gate-level runs, equivalence and
crossings of the patched RTL were not run, and sign-off's lock check was
not run from the copy. Sign-off drew no mutant in the window logic, so the
deliberate bugs above stand in for it. The cell count of the hand-built
change is not known until the edit is made.
