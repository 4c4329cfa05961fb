First synthesis
===============

This is the first synthesis of ``mcg`` at its full size, made while the units
were still landing. We synthesized commit ``d9cffcf`` from a clean export, at
the SS corner (0.63 V, 100 C) with the func constraints and ``scan_en`` free,
as the layout flow sees them. At that commit the window, the output FIFO, the
counters and the configuration receiver were still stubs, and the verify
lanes were partly in, so the figures below are the committed part of the
design and not its final size.

Settings that this run decided
------------------------------

We give synthesis LVT and RVT cells and no SLVT. The specification allows
at most 32% SLVT cells, and synthesis can't cap the share, so the whole
budget is left to timing repair after placement. Every flop is a
``DFFHQNx*``, because the cells without a scan twin (``DFFHQx4`` and the
others) are barred. Registers keep their names and polarity, so a ``QN``
flop feeding another flop directly costs an inverter, which is about one per
write-bus bit (1,056 inverters in ``u_wbus``).

On the first partial netlist (only the write bus, ring node, snapshots and
power control in) the latest path ran from ``scan_en`` through the scan
output clamps to ``scan_out``, 500 ps in plus 500 ps out in a 1,000 ps
period, and synthesis called the clock missed by 44 ps. That path exists
only for shift, where the shift mode times it at 10 ns, and sign-off's func
mode holds ``scan_en`` low. The flow's constraints (no ``SIGNOFF_MODE``) now
carry a false path from ``scan_en`` to ``scan_out`` with that reason, and the
same netlist then met its clock by 8 ps of the estimate.

=========================================  ================  ===============
Partial netlist, 4,160 cells               before            after
=========================================  ================  ===============
latest path                                scan_en to        iso register to
                                           scan_out[8]       rec_data[37]
clock by the synthesis estimate            missed by 44 ps   met by 8 ps
=========================================  ================  ===============

Results at ``d9cffcf``
----------------------

::

    Note: [FLOW-040] 35763 cells, 6838 of them registers, area 21342.7; the clock
    of 1000 ps is met with 1 ps to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_core.u_hash.p1_valid$_DFF_P_/QN
    to u_core.u_tables.g_bank[5].u_bank.bucket[3][41]$_DFFE_PP_/D

Cells by unit come from ``flow/cell_counts.tcl``. Gates carry no unit in
their flattened names, so each one counts with the register it feeds. Area
is the cells' and macros' footprint in um².

=====================  ======  ======  =====  ========
Unit                   Cells   Flops   SRAMs  Area
=====================  ======  ======  =====  ========
u_core.u_tables        28,474   4,614      6   8,204.6
u_core.u_verify           965     350      8  12,599.2
u_core.u_merge          2,100     234      0     280.3
u_core.u_hash              64      62      0      18.2
u_wbus                  2,112   1,056      0     354.2
u_ring                  1,273     292      0     159.9
u_snapshot                461     228      0      93.3
u_power                     6       2      0       1.2
clamps (7 instances)      305       0      0      26.7
top level                   3       0      0       0.2
total                  35,763   6,838     14  21,737.8
=====================  ======  ======  =====  ========

There are no SLVT cells (0 of 35,763). The 14 SRAMs stay black boxes with
their Liberty views, and all ten ``ICGx1`` clock gates and 305 clamp
``AND2x2`` cells are kept by name.

A synthesis of the working tree at the same time, with the uncommitted
window, FIFO, counters and receiver in, gave 66,842 cells, 11,668 flops and
14 SRAMs, and synthesis called the clock missed by 111 ps. Its latest path
runs from ``u_power.reset_register_n`` through the core's reset and the
clamps to ``rec_data[34]``, because the clamps' enable and the VDD_CMP reset
each reach several thousand pins from one register, and synthesis leaves
their buffer trees to layout. The planned size is about 50,000 placed
instances, and that netlist is already past it before scan, clock tree and
repair.

Checks
------

The equivalence check proved the working-tree netlist equal to the RTL it was made
from in two minutes. A copy with one clamp gate changed from ``AND2x2`` to
``OR2x2`` failed (exit 1). A scanned trial netlist (flops swapped, placed and
stitched by ``flow/scan_swap.tcl`` and ``flow/scan_stitch.tcl``) also
passed, with ``scan_en`` held at 0 and ``scan_out`` left out.

``signoff run signoff/mcg.toml --early build/synth/mcg.v`` passed sdc,
constrained and exceptions in all three modes (11 exceptions, the longest
``set_max_delay`` 1 ns). The SDC's search for the isolation and reset
registers refuses other ports: asked for ``scan_en`` it stops at 11 loads,
and for ``wbus_in[3]`` at a register outside ``u_power``.

What went unchecked
-------------------

Synthesis does not time hold, and its slack is an estimate with ideal clocks,
so neither figure says how the layout will close. In plain OpenSTA the
VDD_CMP registers stay unclocked in shift mode, because a clock gate whose
SE is held at 1 passes no rising edge there, and ``check_setup`` lists them
as unconstrained; sign-off times them and its early run passed. The SRAM
views are typical only, so any figure through the macros is an estimate.
