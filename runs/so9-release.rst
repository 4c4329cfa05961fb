so9-release: the floorplan without the bank region, failing on VDD's drop
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout at commit
``a38c30b``, eight layout threads, meant as the release run. Against run
so8-closure the table banks' logic is free again (run fp2-lane-channels), and
the committed hand-off views are this layout's, which sign-off now holds to
the rebuilt ones. The flow took 13 minutes, the views 30 and the sign-off 38.

::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        51 of 51 items passed
    PASS  clocks       24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  ir           2 of 3 items passed
          fail drop/VDD: 2.4933 % (at most 2.4), 17.5 mV at input486 (1.323, 155.79)
    SIGNOFF FAIL mcg (not signed off): 28 passed; failed: ir

The clock tree passes again (its slew and port skew were so8-closure's only
misses), and so does every other check but the drop on VDD. Without the bank
region the placer put the write bus's input buffers at the west edge of the
band, 89 um from the VDD bump at x 90 um, where so8-closure had them at
x 34 um. Their current reaches them along the four VDD straps on M8 of the
band and the strip, and the worst of them reads 2.49%. VDD_CMP reads 1.87%,
worst at the strip's east end, and VSS 1.29%.

Worst paths of each mode, from ``python3 flow/worst_paths.py``::

    cmp_off  setup SS     +59.1 ps  u_wbus.stage2[284]$_DFF_P_ -> wbus_out[284]
    cmp_off  setup SS     +63.0 ps  u_wbus.stage2[379]$_DFF_P_ -> wbus_out[379]
    cmp_off  setup SS     +69.1 ps  u_wbus.stage2[283]$_DFF_P_ -> wbus_out[283]
    cmp_off  hold  FF     +15.2 ps  u_wbus.stage1[381]$_DFF_P_ -> u_wbus.stage1[380]$_DFF_P_
    cmp_off  hold  FF     +15.5 ps  u_wbus.stage1[493]$_DFF_P_ -> u_wbus.stage1[492]$_DFF_P_
    cmp_off  hold  FF     +16.2 ps  u_wbus.stage1[479]$_DFF_P_ -> u_wbus.stage1[478]$_DFF_P_
    func     setup SS     +39.1 ps  u_core.u_tables.g_table[2].u_lookup.join_row[0]$_DFFE_PP_ -> u_core.u_tables.g_bank[2].u_bank.bucket[3][28]$_DFFE_PP_
    func     setup SS     +40.0 ps  u_core.u_tables.g_table[2].u_lookup.join_row[2]$_DFFE_PP_ -> u_core.u_tables.g_bank[3].u_bank.bucket[0][44]$_DFFE_PP_
    func     setup SS     +41.3 ps  u_core.u_tables.g_table[2].u_lookup.join_row[0]$_DFFE_PP_ -> u_core.u_tables.g_bank[2].u_bank.bucket[3][31]$_DFFE_PP_
    func     hold  FF     +11.4 ps  u_core.u_hash.p1_lookup[28]$_DFF_P_ -> u_core.u_tables.g_bank[0].u_bank.word_valid[208]$_SDFFE_PP0P_
    func     hold  FF     +11.6 ps  u_core.u_verify.g_lane[3].u_lane.p7_offset[10]$_DFF_P_ -> u_core.u_verify.g_lane[3].u_lane.p7_source[11]$_DFF_P_
    func     hold  FF     +12.0 ps  u_core.u_hash.p1_lookup[45]$_DFF_P_ -> u_core.u_tables.g_bank[0].u_bank.word_valid[201]$_SDFFE_PP0P_
    shift    setup SS    +577.0 ps  u_snapshot.snapshot[185]$_DFFE_PP_ -> u_ring.u_status_refresher.counters[185]$_SDFFE_PP0P_
    shift    setup SS    +586.4 ps  u_snapshot.snapshot[217]$_DFFE_PP_ -> u_ring.u_status_refresher.counters[217]$_SDFFE_PP0P_
    shift    setup SS    +600.2 ps  u_ring.u_config_sender.data[2]$_DFFE_PP_ -> u_core.u_config.pending_config[2]$_DFFE_PP_
    shift    hold  FF     +11.4 ps  u_core.u_hash.p1_lookup[28]$_DFF_P_ -> u_core.u_tables.g_bank[0].u_bank.word_valid[208]$_SDFFE_PP0P_
    shift    hold  FF     +11.6 ps  u_core.u_verify.g_lane[3].u_lane.p7_offset[10]$_DFF_P_ -> u_core.u_verify.g_lane[3].u_lane.p7_source[11]$_DFF_P_
    shift    hold  FF     +12.0 ps  u_core.u_hash.p1_lookup[45]$_DFF_P_ -> u_core.u_tables.g_bank[0].u_bank.word_valid[201]$_SDFFE_PP0P_

==================================  ==============  ==============  ==============
Figure                              so7-final       so8-closure     this run
==================================  ==============  ==============  ==============
setup slack, worst (SS)             +47.2 ps        +34.4 ps        +39.1 ps
hold slack, worst (FF)              +1.4 ps         +5.2 ps         +11.4 ps
drop VDD                            2.64%           1.80%           2.49%
drop VDD_CMP / VSS                  1.14 / 1.01%    1.73 / 1.67%    1.87 / 1.29%
clock slew at TT, worst             28.5 ps         75.2 ps         passes
global route overflow               6,424 tracks    562 tracks      2,211 tracks
placed instances                    76,995          78,843          79,469
utilization                         51.8%           52.2%           52.2%
power at the workload               102.4 mW        103.4 mW        102.9 mW
==================================  ==============  ==============  ==============

Every mode and corner keeps at least 39 ps of setup and 11 ps of hold. The
ECO stage mended three setup misses and one hold miss of the router's result
on this layout (run eco1-routed-repair). The project's own checks all pass.
The grid change that follows (commit ac41e67) gives VDD the strip's other
power straps on M8 west of the west VDD pad. The SRAM views are typical only,
so power, drop and the SRAM paths are estimates, and the DRC deck ran on 113
of the die's 561 windows.
