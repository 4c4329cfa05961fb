eco1-window: the window field made in metal on release 1.3
==========================================================

``make eco-window`` on the routed database of release 1.3, in a copy of the
build folder of run so15-release-1.3, at commit ``6a13ccf`` (four threads
for the router). The step builds the patched tree (``make eco-tree``), its
cases and its synthesized netlist, then runs ``flow/eco_window.tcl`` as the
edit of the metal-only ECO route, the later steps on the patched DEF, and
the reports below. The patched bench passed 12 of 12 in Verilator before it,
with the bench's scan bypass checks merged (``make eco-bench-verilator``).

The edit
--------

The script finds every tap by query. The enables come from the pins of bit
10's own next-state gate (``settings[10]``, ``data[10]``,
``pending_config[10]``, ``block_config[10]`` and ``[21]``), the CONFIG read
select from the gate of ``out_flit[10]`` that takes ``settings[10]``, and
the old next state of ``out_flit[12:11]`` and ``p11_eligible[3:0]`` from the
inverter in front of each flop. It takes each spare nearest the cell that it
feeds, from its own domain's groups, and 49 spare cells in all. Each used
spare flop's output net takes its RTL register's name.

The first try took the lanes' offsets from their flops' ``QN``. Lanes 2 and
3 keep those flops at y 41 to 50 um, so the nets ran 143 to 168 um to rank
from an SDFHx1 output, and two NAND2 came from the FIFO and a grid group,
since rank's seven were used up. The script now follows each ``QN`` through
its buffers and inverters and taps the net with a pin nearest rank (an
inverted one through a spare inverter), and takes an OAI22x1 with two
inputs left tied where a NAND2 is needed. The RTL patch first widened
``block_config``, which moves the flat names of its upper element in
synthesis, so that ``block_config[12]`` named another flop in each netlist.
The patch now keeps the windows in ``block_window`` beside it.

Route
-----

::

    touched nets        113
    nets differing      113 of 99446
    router markers      0
    eco-splice: PASS: the 113 touched nets differ, and no other
    rule markers        0
    wiring faults       0

On the first layout the 113 nets were 49 new ones (the ten renamed flop outputs among them), the
tie nets of the 15 groups whose inputs moved, and 49 nets of release 1.3:
the enables, selects and offsets that gained a branch and the old
next-state nets that lost their flop.

The spare-driven nets, with each driver's reach at SS (specification, Spare
cells):

=====================================  ==============  ========  =======  =======
Net                                    Driver          Length    Reach    Slew
=====================================  ==============  ========  =======  =======
``u_core.u_window.block_window[3]``    SDFHx1 ``QN``   69.8 um   74 um    234.4 ps
``u_core.u_window.block_window[2]``    SDFHx1 ``QN``   66.7 um   74 um    274.1 ps
``u_core.u_rank.window_limited``       OAI22x1         46.0 um   61 um    225.6 ps
``u_core.u_rank.window_quarter``       NOR2x1          45.5 um   61 um    211.2 ps
``u_ring.window_flit_next_12``         OAI22x1         39.9 um   61 um    166.4 ps
=====================================  ==============  ========  =======  =======

The worst slew of any touched net is 274.1 ps at SS, 14.3% under the 320 ps
limit, against release 1.3's worst pin of the whole design. No route needed a
spare buffer as a repeater. build/eco_route/nets.txt lists every touched net
with its driver, length and slew.

Timing
------

The touched nets reach 176 endpoints. The slack of every other endpoint,
against release 1.3 (the flow's final timing, one session a mode and corner):

::

    Slack in ps. An endpoint counts as moved at 0.1 ps or more. Endpoints reached through a touched net (176) are left out.

    =======  ======  =====  =========  ===========  =====  ============  ===========  ==============  =======
    mode     corner  check  endpoints  in one only  moved  worst before  worst after  change, lowest  highest
    =======  ======  =====  =========  ===========  =====  ============  ===========  ==============  =======
    func     SS      setup  25487      10           5950   +24.9         +24.6        -13.5           +14.8
    func     SS      hold   25482      10           4631   +34.8         +34.8        -13.4           +9.1
    func     FF      setup  25487      10           3762   +230.7        +230.8       -5.3            +8.5
    func     FF      hold   25482      10           3991   +9.2          +9.3         -7.4            +4.4
    cmp_off  SS      setup  3820       4            1967   +34.5         +35.9        -4.2            +2.4
    cmp_off  SS      hold   3818       4            1863   +38.7         +38.7        -2.4            +2.6
    cmp_off  FF      setup  3820       4            1443   +223.2        +223.2       -2.5            +1.0
    cmp_off  FF      hold   3818       4            1793   +13.7         +13.1        -1.6            +1.6
    shift    SS      setup  27502      10           6028   +453.7        +454.0       -13.5           +14.8
    shift    SS      hold   27497      10           4754   +34.8         +34.8        -13.4           +9.1
    shift    FF      setup  27502      10           4343   +655.9        +656.0       -5.3            +8.5
    shift    FF      hold   27497      10           4064   +9.2          +9.3         -7.4            +4.4
    =======  ======  =====  =========  ===========  =====  ============  ===========  ==============  =======

    largest loss: shift SS setup u_core.u_rank.p11_offset[2][7]$_DFF_P_/SI -13.5

    Endpoints reached through a touched net, after the ECO:

    =======  ======  =====  =========  =======  =============================================
    mode     corner  check  endpoints  worst    worst endpoint
    =======  ======  =====  =========  =======  =============================================
    func     SS      setup  156        +77.0    u_core.u_rank.p11_score[0][8]$_DFF_P_/D
    func     SS      hold   156        +43.7    u_ring.spare_ring_2_ff0/D
    func     FF      setup  156        +484.9   u_core.u_rank.p11_score[3][8]$_DFF_P_/D
    func     FF      hold   156        +10.4    u_ring.spare_ring_2_ff0/D
    cmp_off  SS      setup  48         +1308.3  u_ring.out_flit[4]$_DFF_P_/D
    cmp_off  SS      hold   48         +43.7    u_ring.spare_ring_2_ff0/D
    cmp_off  FF      setup  48         +1829.0  u_ring.out_flit[4]$_DFF_P_/D
    cmp_off  FF      hold   48         +10.4    u_ring.spare_ring_2_ff0/D
    shift    SS      setup  156        +708.3   u_core.u_config.pending_config[6]$_DFFE_PP_/D
    shift    SS      hold   156        +43.7    u_ring.spare_ring_2_ff0/D
    shift    FF      setup  156        +863.8   u_core.u_config.pending_config[6]$_DFFE_PP_/D
    shift    FF      hold   156        +10.4    u_ring.spare_ring_2_ff0/D
    =======  ======  =====  =========  =======  =============================================

An untouched endpoint moves by coupling alone, since its neighbours' wires
are held but the new wires beside them add capacitance. The largest loss,
13.5 ps, is on a scan input with 454 ps of slack. The touched endpoints keep
at least +77.0 ps of setup at SS and +10.4 ps of hold at FF, the latter on
the new ``settings[11]`` flop's tied ``D``.

What failed or went unchecked
-----------------------------

The ECO's own sign-off is run so16-release-1.3.1. The timing comparison here
is the flow's, not sign-off's. ``make signoff`` at the ECO's commit was not
run from an empty build folder: release 1.3's layout was copied from run
so15-release-1.3's folder, which started empty at its own commit.

Mended layout
-------------

After run so16-release-1.3.1's RTL check, each used flop stores its
register's complement (commit ``0670379``). ``make eco-window`` then touched
114 nets with no marker, the worst touched net's slew read 265.7 ps at SS,
and every untouched endpoint stayed within 16.6 ps of release 1.3's slack
(shift SS setup on ``u_core.u_rank.p11_offset[2][7]$_DFF_P_/SI``, with
454 ps to spare). The figures above are the first layout's. The ATPG was not
run again on the mended netlist.
