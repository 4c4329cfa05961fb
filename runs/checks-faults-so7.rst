checks-faults-so7: every own check fails on its bad input, on the final design
==============================================================================

``make checks-faults`` had last run in full on the first routed design, with
two clamps restored by hand, and only its two UPF cases had run since. We ran
it again on the design of run so7-final: the flow's ``6_final.v``,
``6_final.def`` and ``3_place.def`` and the synthesized netlist, all copied
unchanged from that run's build into ``build/``. The clamp, UPF and
four-state cases damage the synthesized netlist, the UPF or a copy of the
RTL, the scan cases the routed netlist, since it is stitched, and the grid
case the final DEF.

A first pass at commit ``fc728bf``, with the eight cases of that day,
rejected all eight, each for its planted reason. No check needed a fix. We
then added ``clamp_counter_open.patch``, the open clamp bit of sign-off's
mutant 10 (run mu1-survivors), and the UPF and grid cases came in from the
new checks. At commit ``5f9c32e`` all twelve were rejected::

    clamp_bypass: check-clamps: FAIL: 1 unclamped loads outside VDD_CMP; 292 crossings
      out of VDD_CMP, 291 of 305 clamps on them, domains from names
    clamp_bypass_cmp_off: fourstate-cmp-off: FAIL: clamp_bypass.v: ... testbench FAIL
    upf_group_missing: check-upf: FAIL: 1 faults; 292 crossings out of VDD_CMP in 5
      isolation strategies, 304 clamp cells named, 305 in the design
    upf_clamp_value: check-upf: FAIL: 292 faults; 292 crossings out of VDD_CMP in 6
      isolation strategies, 305 clamp cells named, 305 in the design
    cmp_off_unclamped: fourstate-cmp-off: FAIL: RTL: ... testbench FAIL
    cmp_off_snapshot_unclamped: fourstate-cmp-off: FAIL: RTL: 1 of 92 always-on signals
      were unknown after the resets
    clamp_counter_open: fourstate-cmp-off: FAIL: RTL: 1 of 92 always-on signals were
      unknown after the resets
    reset_clamps_open_early: fourstate-reset: FAIL: RTL: ... testbench FAIL
    scan_enable_missing: scan-shift: FAIL: scan_enable_missing.v: ... testbench FAIL
    scan_clamps_open: fourstate-reset: FAIL: scan_clamps_open.v: ... testbench FAIL
    grid_macro_cut: check-grid: FAIL: 1 supply pins or nets do not reach a bump of
      their own net
    latency_late: check-latency: FAIL: max_latency_cycles 29 (at most 24),
      positions_per_cycle 0.8890 (at least 1.0)
    checks-faults: PASS: 12 deliberate test bugs, each rejected by its check

The reasons in the logs were the planted ones. ``rec_valid`` was unknown
from 38 ns with its clamp bypassed, in the netlist and in the RTL. The UPF
check named ``u_clamp_rec_valid.bit_gate[0].u_cell`` as in no isolation
strategy, and gave clamp value 1 against the ``AND2``'s 0 on every crossing.
``u_snapshot.counters`` was unknown with the snapshots loading ahead of the
clamps, and with ``clamp_counter_open.patch`` only its bit 210 was.
``in_ready`` and ``rec_valid`` were unknown at 5 ns with the clamps opening
early, and ``scan_out`` at 2 ns with the scan clamps tied open. Chain 6 gave
X from cycle 717 on with one flop's ``SE`` tied low. The grid check named the
``VDD`` pin of lane 0's even history macro, 13 of 14 macro pins reached. The
whole pass took 3 minutes 40 seconds.

The 292 crossings of the clamp and UPF cases are on the synthesized netlist,
where the 13 scan output clamps have no crossing yet. The routed design has
all 305.

To see the new case fail the suite, a copy with its patch reduced to a
comment ran ``make checks-faults`` too, before the UPF and grid cases came
in. fourstate-cmp-off passed on it, and the suite ended ``checks-faults:
FAIL: 8 rejected, missed: clamp_counter_open``.

==============================  ====================  ====================
Figure                          first routed design   so7-final
==============================  ====================  ====================
deliberate test bugs            8                     12
rejected by their check         8                     12
checks fixed                    none                  none
==============================  ====================  ====================

What was not checked
--------------------

The clamp and UPF checks' bad inputs rest on the synthesized netlist, so the
reading of domains from a DEF's supply pins has never been fed a fault, nor
has the four-state run on a netlist with domains from the layout. The suite
shows that each check fails, not that it passes. The clean passes on this
design are those of ``make checks`` in run so7-final and the later single
runs of check-upf and check-grid, which were not repeated here.

Rerun on run so9-release
------------------------

``make checks-faults`` ran again on the routed design of run so9-release
(commit a38c30b), right after that run's ``make checks`` had passed all seven
checks on the clean design. All twelve bad inputs were rejected, each by its
check and for its planted reason::

    clamp_bypass: check-clamps: FAIL: 1 unclamped loads outside VDD_CMP; ...
    upf_group_missing: check-upf: FAIL: 1 faults; ...
    upf_clamp_value: check-upf: FAIL: 292 faults; ...
    clamp_counter_open: fourstate-cmp-off: FAIL: RTL: 1 of 92 always-on signals were unknown after the resets
    scan_enable_missing: scan-shift: FAIL: ...
    grid_macro_cut: check-grid: FAIL: 1 supply pins or nets do not reach a bump of their own net
    latency_late: check-latency: FAIL: max_latency_cycles 29 (at most 24), positions_per_cycle 0.8890 (at least 1.0), ...
    checks-faults: PASS: 12 deliberate test bugs, each rejected by its check
