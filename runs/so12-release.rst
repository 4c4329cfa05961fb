so12-release: signed off, release 1.1
=====================================

The build folder of run so11-release, started empty at commit ``26f9fd9``,
at commit ``44f4c4e``. Its one change to a stage's inputs is the ECO script,
which now puts a buffer beside each input pin whose routed net runs over
100 um, ahead of its slew repair. ``make gds views`` at eight layout threads
rebuilt the stages from the ECO on, the small views were committed as
``dc77e82``, and ``make signoff SIGNOFF_FLAGS=--record`` at ``dc77e82`` in
the same folder found every stage up to date and ran the whole sign-off and
the project's own checks. The ECO buffered six scan inputs
(``scan_in[4]`` to ``[8]`` and ``[14]``), resized five cells and routed 24
nets again. The views took 23 minutes and the sign-off 36.

::

    PASS  rebuilt      11 of 11 items passed
    PASS  electrical   19 of 19 items passed
          slew/func/SS 0 pins over; worst load_slew37237/A 0.3099 ns (at most 0.32)
    PASS  slack        51 of 51 items passed
    PASS  clocks       24 of 24 items passed
          slew/func/TT 31.831 ps (at most 60), u_core.u_tables.g_bank[5].u_bank.bucket[0][48]$_DFFE_PP_/CLK
          port_skew/func/SS/clk_core 0.033207 ns (at most 0.05), u_core.u_window.line_words[12][37]$_DFFE_PP_/CLK at 0.3439, mean 0.3771
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           3 of 3 items passed
          drop/VDD 1.2367 % (at most 2.4), 8.66 mV at max_length22131 (114.561, 163.35)
          drop/VDD_CMP 1.4321 % (at most 2.4), 10 mV at clkbuf_0__013355_ (27.702, 83.43)
          drop/VSS 1.4336 % (at most 2.4), 10 mV at max_length21889 (120.474, 162.54)
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS mcg: 29 passed; not applicable: frozen, antenna, levels, faults, record

All seven of the project's own checks passed after it (check-clamps 305 of
305, check-upf, both four-state runs, the scan shift, latency 23 cycles and
the grid check).

Worst paths of each mode, from ``python3 flow/worst_paths.py``::

    cmp_off  setup SS     +50.0 ps  u_wbus.stage2[391]$_DFF_P_ -> wbus_out[391]
    cmp_off  hold  FF     +14.2 ps  u_snapshot.snapshot[105]$_DFFE_PP_ -> u_snapshot.snapshot[32]$_DFFE_PP_
    func     setup SS     +34.0 ps  in_data[36] -> u_core.u_window.window_bytes[44]$_DFFE_PP_
    func     setup SS     +36.5 ps  in_data[33] -> u_core.u_window.window_bytes[1]$_DFFE_PP_
    func     setup SS     +37.0 ps  u_wbus.stage2[391]$_DFF_P_ -> wbus_out[391]
    func     hold  FF     +11.6 ps  u_core.u_verify.p10_info[21]$_DFF_P_ -> u_core.u_rank.p12_record[59]$_DFF_P_
    func     hold  FF     +12.4 ps  u_core.u_tables.g_bank[4].u_bank.word_valid[226]$_SDFFE_PP0P_ -> u_core.u_tables.g_bank[2].u_bank.word_valid[85]$_SDFFE_PP0P_
    shift    setup SS    +629.0 ps  u_snapshot.snapshot[114]$_DFFE_PP_ -> u_ring.u_status_refresher.counters[114]$_SDFFE_PP0P_
    shift    hold  FF     +11.6 ps  u_core.u_verify.p10_info[21]$_DFF_P_ -> u_core.u_rank.p12_record[59]$_DFF_P_

==================================  ==============  ==============  ==============
Figure                              so10-release    so11-release    this run
==================================  ==============  ==============  ==============
verdict                             PASS            FAIL            PASS
                                                    (electrical)
setup slack, worst (SS)             +44.1 ps        not finished    +34.0 ps
hold slack, worst (FF)              +9.2 ps         not finished    +11.6 ps
clock slew at TT, worst             53.2 ps         not finished    31.8 ps
port skew of clk_core at SS         17.8 ps         not finished    33.2 ps
drop VDD / VDD_CMP / VSS            2.19 / 1.73 /   1.24 / 1.43 /   1.24 / 1.43 /
                                    1.14%           1.43%           1.43%
global route overflow               2,397 tracks    465 tracks      465 tracks
of it over macros                   1,801 tracks    110 tracks      110 tracks
router markers                      0               0               0
worst slew at SS, any pin           258 ps          340 ps          310 ps
placed instances                    78,731          not finished    80,984
utilization                         52.1%           52.6%           52.6%
SLVT share (flow count)             11.2%           11.7%           11.7%
power at the workload               103.6 mW        not finished    104.4 mW
==================================  ==============  ==============  ==============

Every mode and corner keeps at least 34 ps of setup and 11.6 ps of hold,
and the clocks keep 28 ps of slew and 17 ps of port skew under their
limits. The port skew grew from 17.8 to 33.2 ps: the worst port register,
a window line word, now arrives 33 ps before the mean at SS. The worst pin
slew, 310 ps at SS against 320, is a line word's output that runs 148 um to
a lane's buffer, the kind of wire that failed run so11-release; it passes
with 10 ps to spare. runs/signoff.csv holds this run's record. The SRAM
views are typical only, so power, drop and the SRAM paths are estimates.

Release bars
------------

``signoff run signoff/mcg.toml --release --out build/signoff/release`` on the
same build, at commit dc77e82 with the record that this run had just written
to runs/signoff.csv::

    PASS  rebuilt      11 of 11 items passed
    PASS  ir           3 of 3 items passed
    PASS  clocks       24 of 24 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS mcg: 30 passed; not applicable: frozen, antenna, levels, faults

Its report gives ``"release": true`` and no check left out. That makes commit
dc77e82 release 1.1 (tag ``release-1.1``).

CI (``.ci/run``) passed from a clean clone with an empty HOME at commit
8bfe8c1, which differs from dc77e82 in documents and records alone, in
10.2 minutes.
