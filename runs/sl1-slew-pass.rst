sl1-slew-pass: the ECO mends slew on the extracted route
========================================================

Trials of the ECO stage on a copy of the release 1.2 build folder (run
so13-release), at eight layout threads, from commit ``ba9ce52``. Every stage
before the ECO kept its database, so the trials differ in the ECO alone.

Cause
-----

Release 1.2 missed the aim of 10% under the 320 ps slew limit by 1.2 ps. Its
worst pin at sign-off, ``load_slew28601/A`` at 289.2 ps at SS, is the far load
of ``net6573``. The driver, ``rebuffer6573``, stands at (147.7, 66.4) um with
two of its loads about 37 um north of it, and the buffer sits 122 um further
east in lane 1's region, at (269.7, 104.0) um, beside the cell it drives.

The router's result before the ECO had an ``INVx1`` SLVT driving 26 fF of wire
there, 324 ps at that pin in the flow's reading. The ECO's slew repair sized
the driver to an ``INVx2`` LVT and judged the change by an estimate, since a
changed net has lost its extracted wires. The net was then routed again and
came out 169 um long with 35 fF of wire, a third more than before. The
final stage read 299.1 ps at the pin, with its 5% coupling margin, and
sign-off 289.2 ps.

A driver sized against an estimate is the weak point. Routed again in a
congested area, a long net can take a very different path, and nothing
after the ECO looks at slew on the wires as built.

Fix
---

The ECO now has a second pass. After the first one's route, the session
extracts the layout as the final stage does, with the same rules and via
resistances, reads the result with the timing sessions' 5% coupling margin,
and runs the slew repair again with the same 10% slew and 5% load margins.
What it changes is routed the same way as the first pass, new cells kept
where the repair put them and the rest locked (``flow/eco.tcl``, commit
``f2d8851``). Both passes share the routing of the changes, which became a
procedure.

Trials
------

=====  ===============================================  ==============  ==============  ==============
Trial  ECO change                                       Worst pin slew  Setup / hold    Cells touched
                                                        at SS (flow)    at SS / FF
                                                                        (flow)
=====  ===============================================  ==============  ==============  ==============
so13   release 1.2: one slew repair, margin 10%         299.1 ps        +0 / +9 ps      36 resized,
                                                        (``load_slew``                  26 buffers,
                                                        ``28601/A``)                    128 nets
S1     slew margin 15%                                  329.6 ps, over  as so13         43 resized,
                                                        the limit                       39 buffers,
                                                                                        163 nets
S2     so13, then the router's own routed-timing        285.2 ps        as so13         13 resized,
       repair with the session's slew limit at 288 ps                                   10 buffers,
                                                                                        49 nets moved
S3     so13, then a second slew repair on the           283.8 ps        as so13         10 resized,
       extracted route (kept)                                                           8 buffers,
                                                                                        30 nets
=====  ===============================================  ==============  ==============  ==============

The flow's readings are the final stage's, which read slews about 10 ps
above sign-off's on this pin. The setup and hold columns are the flow's
worst over the three modes. The final timing summary of S1, S2 and S3 is
the same as so13's to the picosecond.

S1 shows that a wider margin is no cure. The repair sized the same driver
the same way, the estimate again said it would do, and the net routed once
more came out worse. S2 met the aim but let its legalization move every
cell, up to 23 um, and it is a command of one router alone, so the flow
keeps to the extraction and repair commands that OpenROAD has.

The second pass of S3 found 12 drivers within 10% of a limit on the
extracted wires::

    slew pass
    cells resized      10
    new cells kept     7
    nets routed again  30

Its route ended with no marker. The flow's five worst pins at SS after it::

    rebuffer27797/A     283.78 ps
    load_slew27447/A    279.06 ps
    load_slew28569/A    277.84 ps
    load_slew27433/A    277.21 ps
    load_slew27489/A    275.61 ps

Sign-off read the layout of S3 as release 1.2.1 (run so14-release). Its
worst pin slew at SS is 275.8 ps on ``rebuffer27797/A``, against 289.2 ps in
run so13-release, and every slack, drop and power figure stays within a
picosecond or 0.1% of release 1.2's:

==============================  ==============  ==============
Sign-off figure                 so13-release    so14-release
==============================  ==============  ==============
worst pin slew at SS            289.2 ps        275.8 ps
setup slack, worst              +8.7 ps         +8.7 ps
hold slack, worst               +9.3 ps         +9.3 ps
placed instances                95,514          95,522
==============================  ==============  ==============

The cost is 8 buffers and 10 resized cells, and a few seconds of the ECO
stage for the extraction and the second route of 30 nets.

Unchecked
---------

The trials were judged by the flow's own timing alone. Sign-off ran on S3
only. The second pass is a single one, so a net that it changes and that
routes badly again is caught by sign-off, not by the flow.
