ft2-parasitics: the flow's parasitics calibrated to sign-off's extraction
=========================================================================

On the layout of run so9-release the flow's final timing read setup 18.5 ps
(func) and 20.4 ps (shift) below sign-off's, and run ft1-final-timing named
7% more extracted capacitance as one cause. The ECO stage works from the same
timing, so it mended paths that sign-off calls met. We took a copy of the
build of run so10-release (the release 1.0 layout, commit 26d0013) and
compared the flow's extraction with sign-off's net by net. We then ran the
route stage's extraction and report, the ECO and the final stage again on
its routed database with the new settings, at four threads, and ran
sign-off's slack check on the result.

Cause
-----

Sign-off extracts in OpenROAD. It reads the final DEF with the kit's LEFs,
sets the cut layers to the platform's via values (17.2 ohm for V1 to V3,
11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 above), and runs
``extract_parasitics`` with the platform's rules file, model 0, at its
default settings. ASAP7 has one set of rules, so there is no per-corner
scaling and one SPEF serves SS, TT and FF. The flow ran the router's own
extractor on the same rules file and the same model, for ``5_route.spef``
(route report) and ``6_final.spef`` (final report), and a second extraction
at context depth 1 for early paths in each timing session. So the rules and
the corner were already sign-off's, and the difference is the extractor
itself.

``flow/compare_spef.py`` put the two SPEFs side by side over all 82,096
nets. The router's extraction read 7.2% more capacitance in sum and 12.3%
more on the median net. It grounds far more (ground 1.52 times sign-off's,
coupling 0.78 times), and resistance is 1.3% lower, from vias of 17.0 ohm
where sign-off's come to 17.7 with their metal. Small nets read highest::

    sign-off total fF         nets  cap ratio  res ratio
    0 to 1                   47701     1.1610     0.9814
    1 to 2                    7196     1.1088     0.9852
    2 to 5                    9540     1.0928     0.9858
    5 to 10                   8056     1.0781     0.9873
    10 to 20                  7044     1.0625     0.9885
    20 and over               2559     1.0491     0.9894

A sample of nets, the router's figures first (capacitance in fF, summed
resistance in ohm). ``_015727_`` is a 0.16 um jog on M3 between two vias,
which the router gives 0.067 fF, all of it to ground::

    net                          C flow     C so  Cc flow    Cc so   R flow     R so
    _018020_                     97.335   93.186   57.644   66.325   6188.5   6252.3
    net12910                     14.931   14.204    8.347   10.180   2095.2   2124.5
    clknet_leaf_194__013353_      5.844    4.511    0.000    0.513   1787.7   1822.6
    _034160_                      4.465    4.229    3.063    3.278    805.9    811.7
    _050712_                      4.290    4.045    1.859    2.084    677.9    681.8
    _015727_                      0.067    0.040    0.000    0.027     73.7     74.4

Fitting each net's capacitance to its routed length on each layer (lengths
from the final DEF) shows that the excess differs by layer, and no setting
of the router's extractor takes it away on every layer. Ratios to sign-off,
over the nets with routed wire:

=======================  =====  ===========  =====  =====  =====  =====  =====  =====
extraction               sum    median net   M2     M3     M4     M5     M6     M7
=======================  =====  ===========  =====  =====  =====  =====  =====  =====
router, as the flow ran  1.071  1.123        1.222  1.046  1.039  1.069  1.010  0.969
context depth 1          1.011  1.043        0.975  1.023  0.974  1.040  0.965  0.947
context depth 2          1.059  1.097        1.175  1.039  1.033  1.060  1.001  0.963
coupling reach 1 track   1.028  1.069        1.168  1.008  0.979  1.034  0.975  0.941
router's older engines   1.072  1.094        1.208  1.036  1.029  1.061  1.062  1.004
OpenROAD on the DEF      1.000  1.000        1.000  1.000  1.000  1.000  1.000  1.000
=======================  =====  ===========  =====  =====  =====  =====  =====  =====

Depth 3, a coupling reach of 3 tracks and a coupling threshold of 0.1 fF
read as the default within 0.5%, and the router's three older engines read
alike. The depth-1 extraction that early paths took comes within 1.1% in
sum, but it reads 2% to 5% low on M2, M4, M6 and M7 and 2% to 4% high on M3
and M5, so a hold path read with more or less capacitance than sign-off's
depending on its layers.

The estimates were a second, separate error. The platform's wire values
(fitted on other designs) read this design's global routes 5.1% heavy and
9.6% too resistive against sign-off's extraction, and its placed nets 16.7%
too light. They put 46 ohm/um on M2 where the rules give 30, and
0.147 fF/um on M7 where the routed M7 carries 0.200.

Fix
---

Both routed SPEFs now come from OpenROAD, as sign-off makes them. The route
stage writes ``5_route.def`` after the router, and ``flow/extract.tcl``
extracts it with the platform's rules file, model 0 and the via values of
the platform's ``setRC.tcl``. The final stage extracts ``6_final.def`` the
same way and replaces the final report's SPEF. On the so10-release DEF the
result equals sign-off's ``SS.spef`` net for net (ratio 1.0000 in total,
ground, coupling and resistance). The route report, the ECO's timing
sessions and the final timing read these files, and the second extraction
is gone. A session takes about a minute and a half, mostly on one thread. A
session that fails leaves no SPEF or one that does not end with ``*END``,
and the stage stops: a run on a missing DEF exited 2 with no SPEF, and the
check on a SPEF cut at 1 MB exited 1.

With sign-off's extraction in both tools, the flow's worst slack of every
mode and corner read within 0.5 ps of sign-off's, and no endpoint read more
than 0.5 ps above it (six sessions on the so10-release layout). Some long
paths read up to 24 ps below, from the joint inputs described under
Results. To keep the flow on the pessimistic side, the timing sessions read
the SPEF with its couplings 5% larger for late paths and 5% smaller for
early paths (``read_spef -coupling_reduction_factor`` 1.05 and 0.95), about
3% of the wire capacitance either way. A 10% margin took the worst five of
cmp_off setup to 13.6 ps below sign-off, past the 10 ps we aim for.

``flow/layer_rc.tcl`` is now the flow's ``LAYER_PARASITICS_FILE``, so every
stage from placement on estimates with it. It sources the platform's values
and replaces M2 to M7, V1 to V6 and the placement's signal wire value with
values fitted to sign-off's extraction of this design, plus 3%. Resistance
and via values are the extraction's per micron of routed wire and per via,
since the global-route estimate counts resistance over about the routed
length. Its capacitance counts over the global routes' own length, which is
11% (M3) to 34% (M2) longer than the routed wire on each layer, so each
layer's capacitance is the extraction's per micron times the routed length
over the global-route length there. The placement value is the extraction's
total over the placement estimate's length, with the few vias that estimate
adds taken off the resistance. The clock tree still takes its clock wire
value from M5 (``flow/cts_prepare.tcl``), which is now the fitted M5.

Estimates against sign-off's extraction of the same nets (global routes of
``5_1_grt.odb``, placement estimate on ``6_final.odb``):

===================  ========  ===========  ==========  ===================
estimate             values    capacitance  resistance  capacitance, nets
                                                        of 20 fF and over
===================  ========  ===========  ==========  ===================
global route         platform  1.051        1.096       1.009
global route         fitted    1.039        1.011       1.007
placement            platform  0.833        0.986       0.730
placement            fitted    1.033        1.025       0.905
===================  ========  ===========  ==========  ===================

The drop analysis (``flow/ir.tcl``) sources the platform's values again after
loading, so its grid keeps the metal values it had. On the floorplan it
reads VDD 1.11%, VDD_CMP 2.20% and VSS 1.61%, as before the change (1.03%,
2.16% and 1.57% with the fitted values).

Results
-------

Worst slack per mode and corner on the so10-release layout, in ps, from
``flow/compare_timing.py``. Before is the flow's final timing of run
so10-release, after is the new timing sessions on the same layout and its
new extraction, and sign-off is run so10-release's:

=======  ======  =====  ========  ===========  ==========  ===========  ==========
mode     corner  check  sign-off  flow before  flow after  before less  after less
                                                           sign-off     sign-off
=======  ======  =====  ========  ===========  ==========  ===========  ==========
func     SS      setup  +44.1     +33.1        +40.0       -10.9        -4.1
func     SS      hold   +14.9     +8.4         +12.7       -6.5         -2.2
func     FF      setup  +230.6    +226.6       +227.4      -4.0         -3.2
func     FF      hold   +9.2      +5.3         +8.1        -3.9         -1.0
cmp_off  SS      setup  +60.6     +57.8        +53.6       -2.8         -7.0
cmp_off  SS      hold   +26.9     +21.7        +22.8       -5.2         -4.1
cmp_off  FF      setup  +238.5    +234.9       +235.0      -3.6         -3.5
cmp_off  FF      hold   +15.8     +15.7        +15.5       -0.2         -0.3
shift    SS      setup  +572.5    +563.3       +567.9      -9.3         -4.6
shift    SS      hold   +14.9     +8.4         +12.7       -6.5         -2.2
shift    FF      setup  +801.2    +796.7       +799.0      -4.5         -2.2
shift    FF      hold   +9.2      +5.3         +8.1        -3.9         -1.0
=======  ======  =====  ========  ===========  ==========  ===========  ==========

The five worst endpoints of each mode by sign-off's slack, setup at SS and
hold at SS or FF, with the flow's slack less sign-off's before and after.
Register endpoints are the D pin unless marked SI, and the cell suffixes are
left out:

=======  =====  =================================================================  ======  ========  ======  =====
mode     check  endpoint                                                           corner  sign-off  before  after
=======  =====  =================================================================  ======  ========  ======  =====
func     setup  ``u_core.u_fifo.write_pointer[3]``                                 SS      +44.1     -10.9   -4.1
func     setup  ``u_core.u_fifo.rec_data[39]``                                     SS      +51.2     -13.0   -6.6
func     setup  ``u_core.u_fifo.rec_data[61]``                                     SS      +52.1     -17.2   -10.9
func     setup  ``wbus_out[309]``                                                  SS      +55.6     -3.8    -7.5
func     setup  ``u_core.u_tables.g_bank[3].u_bank.bucket[0][45]``                 SS      +56.9     -13.8   -6.1
func     hold   ``u_core.u_verify.write_data[134]`` (SI)                           FF      +9.2      -1.1    -1.0
func     hold   ``u_core.u_verify.write_data[23]`` (SI)                            FF      +9.7      -2.0    -1.3
func     hold   ``u_core.u_verify.g_lane[2].u_lane.p10_candidate_offset[7]`` (SI)  FF      +10.1     -0.7    -0.3
func     hold   ``u_core.u_hash.p1_lookup[13]`` (SI)                               FF      +10.6     -0.0    -0.0
func     hold   ``u_core.u_tables.g_bank[0].u_bank.word_valid[204]`` (SI)          FF      +12.1     -0.2    -0.0
cmp_off  setup  ``wbus_out[309]``                                                  SS      +60.6     -2.8    -7.0
cmp_off  setup  ``wbus_out[298]``                                                  SS      +69.2     -4.0    -6.2
cmp_off  setup  ``wbus_out[350]``                                                  SS      +77.6     -4.9    -6.2
cmp_off  setup  ``wbus_out[273]``                                                  SS      +80.3     -13.2   -6.3
cmp_off  setup  ``wbus_out[242]``                                                  SS      +81.9     -12.8   -5.8
cmp_off  hold   ``u_wbus.stage2[527]`` (SI)                                        FF      +15.8     -0.1    -0.3
cmp_off  hold   ``u_wbus.stage2[499]`` (SI)                                        FF      +15.8     -0.1    -0.3
cmp_off  hold   ``u_snapshot.snapshot[32]`` (SI)                                   FF      +16.7     -0.5    -0.4
cmp_off  hold   ``u_snapshot.snapshot[188]`` (SI)                                  FF      +16.8     -0.1    -0.2
cmp_off  hold   ``u_snapshot.u_request_sync.stage1`` (SI)                          FF      +16.9     -1.2    -0.3
shift    setup  ``u_ring.u_status_refresher.counters[185]``                        SS      +572.5    -9.3    -4.6
shift    setup  ``u_ring.u_status_refresher.counters[111]``                        SS      +605.2    -8.8    -6.8
shift    setup  ``u_core.u_config.pending_config[3]``                              SS      +610.2    -21.7   -11.4
shift    setup  ``u_ring.u_status_refresher.counters[114]``                        SS      +612.9    -5.4    -5.8
shift    setup  ``u_core.u_config.pending_config[2]``                              SS      +614.3    -29.9   -11.4
shift    hold   the five of func, with the same figures
=======  =====  =================================================================  ======  ========  ======  =====

After the change every one of these reads 0.0 to 11.4 ps below sign-off.
The three beyond 10 ps carry, besides the margin, 5 to 6 ps from the
router's timer counting two inputs of one gate driven by the same signal as
switching together, which sign-off does not (ft1-final-timing). Before
the change the flow read up to 10.3 ps above sign-off within 100 ps of the
worst (setup in cmp_off at SS). After it, over all endpoints of every mode
and corner of this run's layout, it reads at most 0.014 ps above sign-off
(16 scan-in hold ends at FF, inside the reports' rounding). Setup near the
worst now reads down to 30 ps below sign-off (39 before), on long paths
where the margin and the joint inputs add up.

The ECO stage, run again on the routed database with the route stage's new
SPEF, spends less (``eco.txt``)::

    before (run so10-release)          after (this run)
    setup under 20 ps   0              setup under 20 ps   0
    hold under 5 ps     5              hold under 5 ps     1
    hold buffers        5              hold buffers        1
    cells resized       0              cells resized       0
    nets routed again   10             nets routed again   2

The one end left is ``u_wbus.stage1[104]``, at +2.4 ps in the ECO's timing
(-2.0 before). The four that are no longer padded (``u_wbus.stage1`` bits
64, 90, 217 and 227) read 4.1 to 4.9 ps before and 6.8 to 13.8 ps now, at
FF. Sign-off's slack check on the resulting layout (``signoff run --only
slack``) passed all 51 items with setup +44.1 ps and hold +9.2 ps, the
figures of run so10-release, and reads ``u_wbus.stage1[227]`` at +9.3 ps of
hold at FF. The flow's final timing on
that layout stands against it as on the release layout: the five worst of
each mode read 0.0 to 11.4 ps below sign-off and none above. The route
report now reads setup at SS +8 ps (+3 ps before) and the ECO's own timing
sessions +40 ps (+33 ps before).

What is open
------------

Placement, the clock tree and routing were not run again, so the fitted
estimates have been checked only against this design's own extraction, on
which they were fitted, and not on a new layout. Their effect on repair
(cells, area, SLVT share) is unknown until the next whole run. The placement
estimate still reads the largest nets 10% light, since it does not see
their detours.

``make eco final`` was not used: the copied build's stamps were made at
eight threads, so make at four would have rebuilt from the floorplan. The
route stage's new steps (DEF, extraction, report), the ECO and the final
stage were run from a script with the recipes' commands, in their order, on
``5_3_fillcell.odb``, at commit 2b779cd less its last comment change.

The final report's own timing and drop lines now come from the router's
extraction and the fitted M2 to M7 values. Nothing reads them. The
hand-off views will carry OpenROAD's SPEF (195 MB, against the router's
224 MB), and ``make views`` was not run. The typical corner, which sign-off
times and the flow has no libraries for, is not compared. The error path of
``flow/extract.tcl`` for a platform file without via values was not
exercised. CI (placement with the new estimates) was not run.

On the release 1.1 layout
-------------------------

Run so12-release is the first whole run with these settings, placement and
tree included. ``python3 flow/compare_timing.py`` on its build gives the
flow's final timing against sign-off's. The five worst endpoints of every
mode read 0.1 to 7.8 ps below sign-off, and none above::

    mode     corner  check  sign-off  flow    flow less sign-off
    func     SS      setup  +34.0     +27.9   -6.2
    func     FF      hold   +11.6     +11.5   -0.1
    cmp_off  SS      setup  +50.0     +43.0   -7.0
    cmp_off  FF      hold   +14.2     +13.7   -0.5
    shift    SS      setup  +629.0    +623.6  -5.4
    shift    FF      hold   +11.6     +11.5   -0.1

The ECO stage spends less than on release 1.0, where it padded write-bus
inputs that sign-off read as met:

==============================  ==============  ==============
ECO stage                       so10-release    so12-release
==============================  ==============  ==============
setup endpoints under 20 ps     0               2
hold endpoints under 5 ps       5               0
hold buffers                    5               0
cells resized                   0               5
input pins buffered             none            6
nets routed again               10              24
==============================  ==============  ==============

The six pin buffers are the fix of run so11-release, not timing repair.
The SLVT share by the flow's count went from 11.2% to 11.7%, and the
layout held 2,206 hold buffers after the route stage against 1,740 in
so10-release, so the repairs before routing did not get cheaper. The same
run also brought the bank region and the cut long wires, so this part is
not the estimates' alone.
