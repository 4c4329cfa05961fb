so10-release: signed off
========================

A clean checkout of commit ``ac41e67`` built to the hand-off views by
``make gds views`` at eight layout threads. The small views it built were
committed as ``26d0013``, which changes nothing else, and ``make signoff
SIGNOFF_FLAGS=--record`` at ``26d0013`` in the same folder found every stage
up to date and ran the whole sign-off and the project's own checks. Against
run so9-release the one change is the grid: west of the west VDD pad, the
north strip's other power straps on M8 carry VDD as well, so the write bus's
input buffers on the west edge get seven VDD straps on M8 instead of four.
The flow took 13 minutes, the views 29 and the sign-off 41.

::

    PASS  rebuilt      11 of 11 items passed
    PASS  slack        51 of 51 items passed
    PASS  clocks       24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           3 of 3 items passed
          drop/VDD 2.188 % (at most 2.4), 15.3 mV at input643 (1.377, 155.25)
          drop/VDD_CMP 1.733 % (at most 2.4), 12.1 mV at _072955_ (80.622, 127.17)
          drop/VSS 1.1377 % (at most 2.4), 7.96 mV at input643 (1.377, 154.98)
    SIGNOFF PASS mcg: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst VDD point is still an input buffer at the west edge, now at 2.19%,
0.21% under the limit. VDD_CMP's worst moved to the strip at x 81 um, where
the changed straps end, and reads 1.73%.

Worst paths of each mode, from ``python3 flow/worst_paths.py``::

    cmp_off  setup SS     +60.6 ps  u_wbus.stage2[309]$_DFF_P_ -> wbus_out[309]
    cmp_off  setup SS     +69.2 ps  u_wbus.stage2[298]$_DFF_P_ -> wbus_out[298]
    cmp_off  setup SS     +77.6 ps  u_wbus.stage2[350]$_DFF_P_ -> wbus_out[350]
    cmp_off  hold  FF     +15.8 ps  u_wbus.stage2[498]$_DFF_P_ -> u_wbus.stage2[499]$_DFF_P_
    cmp_off  hold  FF     +15.8 ps  u_wbus.stage2[526]$_DFF_P_ -> u_wbus.stage2[527]$_DFF_P_
    cmp_off  hold  FF     +16.7 ps  u_snapshot.snapshot[168]$_DFFE_PP_ -> u_snapshot.snapshot[32]$_DFFE_PP_
    func     setup SS     +44.1 ps  rec_ready -> u_core.u_fifo.write_pointer[3]$_SDFFE_PP0P_
    func     setup SS     +51.2 ps  rec_ready -> u_core.u_fifo.rec_data[39]$_DFFE_PP_
    func     setup SS     +52.1 ps  rec_ready -> u_core.u_fifo.rec_data[61]$_DFFE_PP_
    func     hold  FF      +9.2 ps  u_core.u_window.line_words[6][14]$_DFFE_PP_ -> u_core.u_verify.write_data[134]$_DFF_P_
    func     hold  FF      +9.7 ps  u_core.u_verify.p7_info[16]$_DFF_P_ -> u_core.u_verify.write_data[23]$_DFF_P_
    func     hold  FF     +10.1 ps  u_core.u_verify.g_lane[2].u_lane.p8_offset[5]$_DFF_P_ -> u_core.u_verify.g_lane[2].u_lane.p10_candidate_offset[7]$_DFF_P_
    shift    setup SS    +572.5 ps  u_snapshot.snapshot[185]$_DFFE_PP_ -> u_ring.u_status_refresher.counters[185]$_SDFFE_PP0P_
    shift    setup SS    +605.2 ps  u_snapshot.snapshot[111]$_DFFE_PP_ -> u_ring.u_status_refresher.counters[111]$_SDFFE_PP0P_
    shift    setup SS    +610.2 ps  u_ring.u_config_sender.data[3]$_DFFE_PP_ -> u_core.u_config.pending_config[3]$_DFFE_PP_
    shift    hold  FF      +9.2 ps  u_core.u_window.line_words[6][14]$_DFFE_PP_ -> u_core.u_verify.write_data[134]$_DFF_P_
    shift    hold  FF      +9.7 ps  u_core.u_verify.p7_info[16]$_DFF_P_ -> u_core.u_verify.write_data[23]$_DFF_P_
    shift    hold  FF     +10.1 ps  u_core.u_verify.g_lane[2].u_lane.p8_offset[5]$_DFF_P_ -> u_core.u_verify.g_lane[2].u_lane.p10_candidate_offset[7]$_DFF_P_

==================================  ==============  ==============  ==============
Figure                              so7-final       so9-release     this run
==================================  ==============  ==============  ==============
verdict                             FAIL (ir)       FAIL (ir)       PASS
setup slack, worst (SS)             +47.2 ps        +39.1 ps        +44.1 ps
hold slack, worst (FF)              +1.4 ps         +11.4 ps        +9.2 ps
drop VDD                            2.64%           2.49%           2.19%
drop VDD_CMP / VSS                  1.14 / 1.01%    1.87 / 1.29%    1.73 / 1.14%
clock slew at TT, worst             28.5 ps         46.9 ps         53.2 ps
port skew of clk_core at SS         18.5 ps         24.9 ps         17.8 ps
global route overflow               6,424 tracks    2,211 tracks    2,397 tracks
router markers                      92 (M8 grid)    0               0
placed instances                    76,995          79,469          78,731
utilization                         51.8%           52.2%           52.1%
SLVT share (flow count)             6.5%            8.2%            11.2%
power at the workload               102.4 mW        102.9 mW        103.6 mW
==================================  ==============  ==============  ==============

Every mode and corner keeps at least 44 ps of setup and 9 ps of hold, above
the 20 ps and 5 ps we aimed for. runs/signoff.csv holds this run's record.
The SRAM views are typical only, so power, drop and the SRAM paths are
estimates, and the DRC deck ran on 113 of the die's 561 windows.

Release bars
------------

``signoff run signoff/mcg.toml --release --out build/signoff/release`` on the
same build, at commit 26d0013 with the record that this run had just written
to runs/signoff.csv::

    PASS  rebuilt      11 of 11 items passed
    PASS  ir           3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS mcg: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives ``"release": true`` and no check left out. That makes commit
26d0013 release 1.0 (tag ``release-1.0``).

