so8-closure: grid, bumps, floorplan and ECO in one whole run
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
``a326fe4``, eight layout threads. Against run so7-final it brings the four
changes of this round: the north strip's alternate VDD straps over the whole
width with M8 and M9 straps of 1.92 um (run ir1-band-straps), the north
row's middle power bump on VDD, the floorplan of run fp2-lane-channels with
its lane and table bank regions, and the ECO stage (run eco1-routed-repair).
The flow took about 15 minutes, the hand-off views 30 and the sign-off 36.

::

    PASS  slack        51 of 51 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           3 of 3 items passed
    FAIL  clocks       20 of 24 items passed
          fail port_skew/func/SS/clk_core: 0.063779 ns (at most 0.05), u_core.u_tables.g_bank[5].u_bank.bucket[2][13]$_DFFE_PP_/CLK at 0.465, mean 0.4012; 1 of 2286 port registers over
          fail slew/func/TT: 75.17 ps (at most 60), u_core.u_tables.g_bank[5].u_bank.bucket[0][33]$_DFFE_PP_/CLK; 728 of 10920 pins over
          fail port_skew/func/TT/clk_core: 0.054328 ns (at most 0.05), ...
          fail slew/shift/TT: 75.17 ps (at most 60), ...
    SIGNOFF FAIL mcg (not signed off): 27 passed; failed: clocks

The drop on VDD, the one open item of so7-final, now passes with room. The
clock tree fails instead. The table bank region of run fp2-lane-channels
held 29,500 cells at 71% of its area, so the tree's buffers for the bank
registers stood outside it, and the leaf wires ran into the region. The
registers there see 75 ps of clock slew at TT, and one of them, the last
flop of scan chain 8 (a port register, since it drives ``scan_out[8]``),
arrives 64 ps after the mean at SS. The runs of commits 1d9569e and 755b2ea,
on the same floorplan, read the same two misses.

Worst paths of each mode, from ``python3 flow/worst_paths.py``::

    cmp_off  setup SS     +72.3 ps  wbus_in[369] -> u_wbus.stage1[369]$_DFF_P_
    cmp_off  setup SS     +74.0 ps  wbus_in[425] -> u_wbus.stage1[425]$_DFF_P_
    cmp_off  setup SS     +76.0 ps  u_wbus.stage2[287]$_DFF_P_ -> wbus_out[287]
    cmp_off  hold  FF     +13.1 ps  u_snapshot.snapshot[91]$_DFFE_PP_ -> u_snapshot.snapshot[220]$_DFFE_PP_
    cmp_off  hold  FF     +14.3 ps  u_wbus.stage2[513]$_DFF_P_ -> u_wbus.stage2[514]$_DFF_P_
    cmp_off  hold  FF     +14.4 ps  u_snapshot.snapshot[37]$_DFFE_PP_ -> u_snapshot.snapshot[7]$_DFFE_PP_
    func     setup SS     +34.4 ps  rec_ready -> u_core.u_fifo.rec_data[2]$_DFFE_PP_
    func     setup SS     +34.6 ps  u_core.u_tables.g_bank[4].u_bank.read_row[4]$_DFFE_PP_ -> u_core.u_tables.g_table[1].u_lookup.p3_base[44]$_DFF_P_
    func     setup SS     +35.9 ps  rec_ready -> u_core.u_fifo.rec_data[45]$_DFFE_PP_
    func     hold  FF      +5.2 ps  u_core.u_verify.write_data[101]$_DFF_P_ -> u_core.u_verify.g_lane[3].u_lane.u_odd.u_macro
    func     hold  FF      +8.4 ps  u_core.u_verify.write_data[161]$_DFF_P_ -> u_core.u_verify.g_lane[3].u_lane.u_odd.u_macro
    func     hold  FF     +10.6 ps  u_core.u_verify.p8_candidates[1]$_DFF_P_ -> u_core.u_verify.p10_table_flags[8]$_DFF_P_
    shift    setup SS    +461.8 ps  u_power.iso_register$_DFF_P_ -> u_ring.u_config_sender.u_ack_sync.stage1$_DFF_P_
    shift    setup SS    +463.8 ps  u_power.iso_register$_DFF_P_ -> u_ring.u_config_sender.u_needed_sync.stage1$_DFF_P_
    shift    setup SS    +565.8 ps  u_snapshot.snapshot[114]$_DFFE_PP_ -> u_ring.u_status_refresher.counters[114]$_SDFFE_PP0P_
    shift    hold  FF      +5.2 ps  u_core.u_verify.write_data[101]$_DFF_P_ -> u_core.u_verify.g_lane[3].u_lane.u_odd.u_macro
    shift    hold  FF      +8.4 ps  u_core.u_verify.write_data[161]$_DFF_P_ -> u_core.u_verify.g_lane[3].u_lane.u_odd.u_macro
    shift    hold  FF     +10.6 ps  u_core.u_verify.p8_candidates[1]$_DFF_P_ -> u_core.u_verify.p10_table_flags[8]$_DFF_P_

==================================  ==============  ==============
Figure                              so7-final       this run
==================================  ==============  ==============
setup slack, worst (func, SS)       +47.2 ps        +34.4 ps
hold slack, worst (FF)              +1.4 ps         +5.2 ps
drop VDD / VDD_CMP / VSS            2.64 / 1.14 /   1.80 / 1.73 /
                                    1.01%           1.67%
global route overflow               6,424 tracks    562 tracks
router markers                      92 (M8 grid)    0
clock slew at TT, worst             28.5 ps         75.2 ps
port skew of clk_core at SS         18.5 ps         63.8 ps
placed instances                    76,995          78,843
utilization                         51.8%           52.2%
power at the workload               102.4 mW        103.4 mW
==================================  ==============  ==============

The margins of the cost column: the route stage's hold repair placed 3,019
buffers (1,533 and 379 port pads in so7-final), the ECO resized 18 cells and
added two buffers, and the SLVT share by the flow's count rose from 6.5% to
10.3%. The SRAM views are typical only, so power, drop and the SRAM paths are
estimates, and the DRC deck ran on 113 of the die's 561 windows.
