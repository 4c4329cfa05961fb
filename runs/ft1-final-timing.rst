ft1-final-timing: the flow's final timing against sign-off
==========================================================

The route report of run rt5-final-stages read setup at -10.7 ps on
``wbus_out[287]`` and -1.4 ps on ``wbus_out[323]``, where sign-off (run
so7-final) read +47.2 and +54.2 ps on the same layout. We took a copy of
so7-final's routed results and ran the final stage alone at commit
``48186d6``: fill, the final report, and the new final timing, which times
each of the three modes at the slow and the fast corner in a session of its
own. The six sessions took about a minute on four threads.
``flow/compare_timing.py`` then put every endpoint beside sign-off's.

Cause
-----

Four things separated the two readings. We followed ``wbus_out[287]`` at the
slow corner through each of them.

**Constraints written at the tree stage.** The route report read the SDC
that the flow wrote, with both corners loaded. Its port budgets count from
the register that was nearest the mean clock arrival when the clock tree
stage read the constraints, before any wire was known
(``u_core.u_window.line_words[7][25]``). The final timing reads
``constraints/mcg.sdc`` again for each mode on the extracted tree, one corner
at a time, as sign-off does. That picks a register near the routed mean,
whose early arrival the flow reads 8 ps sooner at the slow corner, so this
step alone moved the port from -10.7 to -18.7 ps.

**The reference register's arrival.** Sign-off's timer counts an output
delay from the reference register's arrival on the data's own side, which is
the late arrival for setup and the early one for hold. The router's timer
takes the other side, as for a register that captures. At the slow corner
the reference's arrival spreads from 337.2 ps early to 390.9 ps late, so the
flow read every output 53.7 ps shorter than sign-off. The final timing sets
each output delay that has a reference pin again against the clock's edge,
less the reference's arrival as sign-off takes it. The value and the port are
unchanged, so the budget is the one that sign-off checks, and the port went
to +35.0 ps.

**Extraction.** From the same rules file, our extraction reads 7.2% more
capacitance than sign-off's over all nets (13% on the median net). On this
path that is 12.6 ps of data delay (775.8 ps against 763.2 ps). With
sign-off's own SPEF loaded in the flow's session the port read +46.3 ps,
within a picosecond of sign-off. For setup the extra capacitance errs on the
safe side, but for hold it made the flow up to 12 ps optimistic (the hold of
``u_wbus.stage1[26]`` read +16.0 ps against +3.8). An extraction that counts
only the adjacent layers (``context depth 1``) reads 1.4% over sign-off in
sum and 4.5% on the median net. The final timing takes the final extraction
(``6_final.spef``) for late paths and that second one for early paths, so
both sides read a little below sign-off.

**Corners.** With both corners in one session, four XOR and XNOR arcs of
the fast library that the slow cells lack were passed by (warnings in the
final report's log), and the reference register was chosen against both
corners' means at once, where sign-off chooses one for each corner. One
corner a session ends both.

The other suspects made no difference. No signal wire reaches M8 or M9 (the
final DEF has none), and an extraction of the final database without any
``set_layer_rc`` gave ``6_final.spef`` again to rounding, so the M8 and M9
values of ``flow/layer_rc.tcl`` reach only the drop analysis. It is
unchanged. Both timers read the SDC's 5% derates, and the case analysis
follows ``SIGNOFF_MODE`` as in sign-off. Every mode and corner has exactly
sign-off's endpoints (25,279 setup and 25,039 hold in func, 3,976 and 3,750
in cmp_off), so the flow leaves no register untimed behind a clock gate.

Results
-------

The final stage's summary (``final_timing.txt``)::

    func slow  setup worst   0.035 ns  tns    0.000 ns  0 failing
    func slow  hold  worst  -0.008 ns  tns   -0.031 ns  6 failing
    func fast  setup worst   0.235 ns  tns    0.000 ns  0 failing
    func fast  hold  worst  -0.005 ns  tns   -0.008 ns  4 failing
    cmp_off slow  setup worst   0.051 ns  tns    0.000 ns  0 failing
    cmp_off slow  hold  worst   0.012 ns  tns    0.000 ns  0 failing
    cmp_off fast  setup worst   0.237 ns  tns    0.000 ns  0 failing
    cmp_off fast  hold  worst   0.007 ns  tns    0.000 ns  0 failing
    shift slow  setup worst   0.411 ns  tns    0.000 ns  0 failing
    shift slow  hold  worst  -0.008 ns  tns   -0.031 ns  6 failing
    shift fast  setup worst   0.738 ns  tns    0.000 ns  0 failing
    shift fast  hold  worst  -0.005 ns  tns   -0.008 ns  4 failing

The steps on ``wbus_out[287]`` at the slow corner, slack in ps:

==========================================================  =======
Reading                                                      slack
==========================================================  =======
route report, run rt5-final-stages                           -10.7
constraints read afresh, one corner                          -18.7
output budgets from the reference as sign-off reads it       +35.0
early paths from the second extraction (this run)            +35.3
flow's session with sign-off's SPEF                          +46.3
sign-off, run so7-final                                      +47.2
==========================================================  =======

The tables below come from ``python3 flow/compare_timing.py --flow
build/flow/reports/asap7/mcg/base --signoff build/signoff/mcg --flow-run
ft1-final-timing --signoff-run so7-final``. The flow's figures are from this
run and sign-off's from run so7-final, in ps. Worst slack per mode and
corner:

=======  ======  =====  ========  ======  ==================
mode     corner  check  sign-off  flow    flow less sign-off
=======  ======  =====  ========  ======  ==================
func     SS      setup  +47.2     +35.3   -11.9
func     SS      hold   +1.4      -8.1    -9.5
func     FF      setup  +239.6    +234.8  -4.8
func     FF      hold   +5.2      -4.8    -10.0
cmp_off  SS      setup  +62.4     +51.2   -11.2
cmp_off  SS      hold   +18.3     +11.9   -6.4
cmp_off  FF      setup  +245.9    +237.1  -8.8
cmp_off  FF      hold   +14.3     +6.9    -7.4
shift    SS      setup  +440.6    +411.5  -29.1
shift    SS      hold   +1.4      -8.1    -9.5
shift    FF      setup  +750.6    +737.9  -12.8
shift    FF      hold   +5.2      -4.8    -10.0
=======  ======  =====  ========  ======  ==================

The five worst setup endpoints of each mode at SS and the five worst hold
endpoints at SS or FF, by sign-off's slack, with the flow's slack less
sign-off's as the difference:

=======  =====  ===================================================  ======  ========  ======  ==========
mode     check  endpoint                                             corner  sign-off  flow    difference
=======  =====  ===================================================  ======  ========  ======  ==========
func     setup  ``wbus_out[287]``                                    SS      +47.2     +35.3   -11.9
func     setup  ``u_core.u_tables.g_bank[5].u_bank.count[2]``        SS      +52.6     +36.0   -16.6
func     setup  ``wbus_out[323]``                                    SS      +54.2     +44.6   -9.6
func     setup  ``u_core.u_verify.g_lane[3].u_lane.p7_even_row[5]``  SS      +56.1     +47.5   -8.6
func     setup  ``wbus_out[354]``                                    SS      +56.5     +53.3   -3.2
func     hold   ``u_wbus.stage1[469]``                               SS      +1.4      -7.3    -8.7
func     hold   ``u_wbus.stage1[186]``                               SS      +1.7      -8.1    -9.8
func     hold   ``u_wbus.stage1[26]``                                SS      +3.8      -3.8    -7.7
func     hold   ``u_wbus.stage1[37]``                                FF      +5.2      -1.5    -6.7
func     hold   ``u_wbus.stage1[441]``                               FF      +5.2      -4.8    -10.0
cmp_off  setup  ``wbus_out[287]``                                    SS      +62.4     +51.2   -11.2
cmp_off  setup  ``wbus_out[323]``                                    SS      +69.4     +60.5   -8.9
cmp_off  setup  ``wbus_out[354]``                                    SS      +71.7     +69.2   -2.5
cmp_off  setup  ``wbus_out[212]``                                    SS      +75.9     +69.2   -6.7
cmp_off  setup  ``wbus_out[296]``                                    SS      +78.7     +73.8   -4.8
cmp_off  hold   ``u_snapshot.snapshot[35]`` (SI)                     FF      +14.3     +13.7   -0.7
cmp_off  hold   ``u_wbus.stage2[449]`` (SI)                          FF      +14.8     +14.2   -0.6
cmp_off  hold   ``u_wbus.stage1[37]``                                FF      +14.8     +10.1   -4.7
cmp_off  hold   ``u_wbus.stage1[441]``                               FF      +14.8     +6.9    -7.9
cmp_off  hold   ``u_wbus.stage1[36]`` (SI)                           FF      +15.2     +15.2   -0.1
shift    setup  ``u_core.u_config.pending_config[10]``               SS      +440.6    +411.5  -29.1
shift    setup  ``u_core.u_config.pending_config[3]``                SS      +470.3    +438.1  -32.1
shift    setup  ``u_core.u_config.pending_config[9]``                SS      +531.4    +504.6  -26.8
shift    setup  ``u_core.u_config.pending_config[1]``                SS      +553.9    +530.8  -23.1
shift    setup  ``u_core.u_config.pending_config[6]``                SS      +621.5    +589.5  -32.0
shift    hold   ``u_wbus.stage1[469]``                               SS      +1.4      -7.3    -8.7
shift    hold   ``u_wbus.stage1[186]``                               SS      +1.7      -8.1    -9.8
shift    hold   ``u_wbus.stage1[26]``                                SS      +3.8      -3.8    -7.7
shift    hold   ``u_wbus.stage1[37]``                                FF      +5.2      -1.5    -6.7
shift    hold   ``u_wbus.stage1[441]``                               FF      +5.2      -4.8    -10.0
=======  =====  ===================================================  ======  ========  ======  ==========

Register endpoints are the D pin unless marked SI, and the table leaves out
the cell suffixes (``$_DFF_P_`` and the like) that the script prints.

To check that nothing else is left, we ran the same six sessions with
sign-off's own SPEF of each corner in place of both extractions, and the
joint timing of a gate's inputs turned off. Every endpoint that
sign-off reads within 100 ps of its worst then read within 0.9 ps of
sign-off, in every mode and corner, with the worst of func at SS +46.3 ps
against +47.2 (the two sessions chose different reference registers, 0.6 ps
apart).

With the final timing as committed, over the same endpoints the flow
reads at most 10.0 ps more slack than sign-off in any mode and corner
(setup in cmp_off at SS) and at most 4.9 ps more on hold. Setup reads up to
44 ps less on long register paths, where the extra late capacitance adds up.

What is open
------------

The worst figures agree within 13 ps in every mode and corner but one, and
the flow reads lower in all of them. The shift mode's worst setup is 29 ps
below sign-off's, on the crossing into ``u_config.pending_config``, which
has 440 ps of slack. Its 500 ps data path carries the whole of the
extraction's extra capacitance, and the router's timer also counts the two
inputs of an ``OA222x2`` that one signal drives as switching together
(5.8 ps, which sign-off's timer does not count). With sign-off's SPEF and
that setting off, the flow's session read this path at +440.6 ps, as
sign-off does. We kept both, since they err on the safe side. Among the
five worst of func, ``u_core.u_tables.g_bank[5].u_bank.count[2]`` reads
16.6 ps below.

The flow now reads hold at the write bus inputs 8 ps short at SS (six
endpoints) and 5 ps short at FF (four), where sign-off passes them by 1.4
and 5.2 ps. A repair driven by this report would pad those eight inputs.

Not checked: the typical corner, which sign-off times and the flow has no
libraries for; pulse width, minimum period and the clock checks; any layout
but so7-final's, on which the second extraction's setting was chosen. The
SDC that the flow writes (``6_final.sdc``, and ``6_views.sdc`` for the
hand-off views) and the route report still carry the tree stage's reference
register, so the views' output budgets and the route report's port slack
read as before. No sign-off was run; its figures are run so7-final's.

On run so9-release
------------------

The same comparison on the layout of run so9-release (commit a38c30b), with
the flow's final timing and sign-off both from that run. Worst slack per mode
and corner, in ps, from ``python3 flow/compare_timing.py``:

=======  ======  =====  ========  ======  ==================
mode     corner  check  sign-off  flow    flow less sign-off
=======  ======  =====  ========  ======  ==================
func     SS      setup  +39.1     +20.6   -18.5
func     SS      hold   +14.0     +5.7    -8.3
func     FF      setup  +233.1    +232.2  -0.9
func     FF      hold   +11.4     +6.8    -4.6
cmp_off  SS      setup  +59.1     +51.0   -8.1
cmp_off  SS      hold   +31.4     +24.1   -7.3
cmp_off  FF      setup  +238.9    +237.9  -1.1
cmp_off  FF      hold   +15.2     +15.3   +0.1
shift    SS      setup  +577.0    +556.6  -20.4
shift    SS      hold   +14.0     +5.7    -8.3
shift    FF      setup  +802.9    +793.9  -9.0
shift    FF      hold   +11.4     +6.8    -4.6
=======  ======  =====  ========  ======  ==================

The flow reads below sign-off in every row but one, which agrees within
0.1 ps. The worst setup of the func and shift modes at SS reads 18.5 and
20.4 ps low, more than the 10 ps we aimed for: those are the table bank
registers' long paths, where the flow's extraction counts 7% more
capacitance than sign-off's. Hold agrees within 8.3 ps. The full table of
endpoints prints with the same command.
