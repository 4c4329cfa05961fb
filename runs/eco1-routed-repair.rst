eco1-routed-repair: the ECO stage on a routed layout
=====================================================

The routed layout's last misses used to be mended, if at all, by changing
repair margins and running the route again. The ECO stage (``make eco``,
``flow/eco.tcl``) mends them on the routed database instead, between the
router and the final stage. It first times the router's result in the six
sessions of the final timing (three modes, two corners, each session alone,
with the constraints read afresh as sign-off reads them, run
ft1-final-timing). Then one session at the slow corner:

* drivers over the slew or load limit, or within 5% of it, are sized or
  buffered (``repair_design``);
* cells on setup paths under 20 ps are sized or swapped to a faster
  threshold, without buffers or changes to the clock tree;
* register inputs with hold under 5 ps get one ``BUFx2`` for every 8 ps
  missing, unless their setup can't spare it;
* the cells that were there stay locked, the new ones are legalized, and only
  the touched nets lose their wires and are routed again.

The flow's timing reads within about 13 ps of sign-off's and below it, so
the 20 ps and 5 ps targets leave more than that at sign-off.

Run of record
-------------

In run so9-release (commit a38c30b) the router's result read three setup
misses and one hold miss, both in the functional mode at the slow corner.
From ``reports/.../eco.txt`` and the timing before and after::

    setup under 20 ps   9
    hold under 5 ps     3
      hold u_wbus.stage1[150]$_DFF_P_/D -1.61
      hold u_wbus.stage1[253]$_DFF_P_/D 3.91
      hold u_wbus.stage1[254]$_DFF_P_/D 4.77
    hold buffers       3
    cells resized      31
    nets routed again  116

    before  u_core.u_tables.g_bank[4].u_bank.bucket[2][28]$_DFFE_PP_/D  -10.16 (VIOLATED)
    after   u_core.u_tables.g_bank[4].u_bank.bucket[2][28]$_DFFE_PP_/D   23.61 (MET)
    before  u_wbus.stage1[150]$_DFF_P_/D                                  -1.61 (VIOLATED)
    after   u_wbus.stage1[150]$_DFF_P_/D                                  27.49 (MET)

==========================  ==========  ==========
worst slack, flow timing    before ECO  after ECO
==========================  ==========  ==========
func setup, slow corner     -10 ps      +21 ps
func hold, slow corner      -2 ps       +6 ps
func hold, fast corner      0 ps        +7 ps
cmp_off hold, slow corner   +14 ps      +24 ps
shift hold, slow corner     -2 ps       +6 ps
==========================  ==========  ==========

The hold miss is a write-bus input, ``wbus_in[150]`` into stage 1, whose
budget counts from a register on the core's branch of the tree. Sign-off's
figures of this layout are in runs/so9-release.rst.

First layout of the new floorplan
---------------------------------

On the layout of commit 1d9569e (the floorplan of run fp2-lane-channels,
eight threads) the router's result read one real setup miss in the
functional mode at the slow corner, and two more ends under the target.
From ``reports/.../eco.txt``::

    endpoints read     25044 setup, 25039 hold
    setup under 20 ps   3
    hold under 5 ps     0
      setup u_core.u_tables.g_bank[0].u_bank.bucket[2][50]$_DFFE_PP_/D -5.67
      setup u_core.u_merge.p6_candidate_offset[20]$_DFF_P_/D 3.19
      setup u_core.u_tables.g_table[1].u_lookup.p3_base[44]$_DFF_P_/D 19.62
    hold buffers       0
    cells resized      17
    nets routed again  44

The miss is a path from ``u_core.u_hash.p1_lookup[44]`` into a bucket
register of bank 0. The final timing of the same layout after the ECO::

    u_core.u_tables.g_bank[0].u_bank.bucket[2][50]$_DFFE_PP_/D  before  -5.67 (VIOLATED)
    u_core.u_tables.g_bank[0].u_bank.bucket[2][50]$_DFFE_PP_/D  after   52.33 (MET)

==========================  ==========  ==========
func mode, worst slack      before ECO  after ECO
==========================  ==========  ==========
setup, slow corner          -6 ps       +22 ps
hold, slow corner           +13 ps      +12 ps
setup, fast corner          +238 ps     +238 ps
hold, fast corner           +7 ps       +7 ps
==========================  ==========  ==========

The other modes did not move (cmp_off +69 and +13 ps, shift +452 and +7 ps
at their worst setup and hold). The detailed route of the 44 nets left no
router violation, and the stage took about three minutes with its timing
sessions on eight threads.

An earlier trial on another floorplan (trial C of run fp2-lane-channels)
read setup at -17 ps and hold at -2 ps, and the stage took them to +23 ps
and +7 ps with 25 resized cells, five hold buffers and 87 nets routed again.

Sign-off of that layout then read one slew at a hold buffer's input, 338 ps
against 320 ps at SS, which the stage did not look at yet. It now repairs
slew and load first: on the same layout ``repair_design`` found three slew
and one load violation and mended them with three resized cells and two
buffers.

What is open
------------

The session repairs setup in the functional mode alone; a setup miss
only in ``cmp_off`` or ``shift`` would be named in ``eco.txt`` and left.
