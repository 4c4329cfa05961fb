eco2-held-route: the metal-only ECO route on the release 1.2.1 layout
=====================================================================

Release 1.3.1 will connect spare cells on release 1.3's routed database by
routing alone. The flow's ECO stage routes its changes the usual way, and
the router then loads every wire already there and may move it to make
room, clock trunks and neighbours in the band included. With the write bus
input at +8.7 ps of setup in cmp_off and hold at +9.3 ps at sign-off, and no
buffer or resize left to win a detour back, the ECO must leave every net it
does not change exactly as it was.

The new stage, ``make eco-route`` (``flow/eco_route.tcl``,
``flow/eco_splice.py``), reads the routed DEF, sources a file of
connection edits, and takes every net whose pins changed as touched. Every other net's wire is turned into special wiring, shape for
shape, which the router treats as fixed metal. The touched nets are then
routed on M2 to M7, and their wiring is spliced into a copy of the DEF's
NETS section. The splice reads its result back and fails unless exactly the
touched nets differ from the original, with every other section unchanged.

We tried it on release 1.2.1's DEF (``6_final.def``, SHA-256 ``8ed3aa4d...``,
the manifest's), copied from a rebuild of the release into
``build/release-1.2.1`` with its SDC, at four threads. The figures below
come from the runs at commit ``f17f290``. Runs of the same steps at
``409551b``, with the machine busier, gave the same DEF and took up to 50%
longer. Release 1.2.1 has no spare cells, so the edit is a stand-in,
``tests/cases/eco_route/tie_moves.tcl``: three constant flops take their ``D`` pin from a tie cell of the same kind
78 to 142 um away. The function is unchanged, and six nets are touched,
three that gain a pin and three that keep only their tie cell.

The ECO route
-------------

``make eco-route ECO_ROUTE_EDITS=tests/cases/eco_route/tie_moves.tcl
ECO_ROUTE_LAYOUT=build/release-1.2.1`` took 32 s. The routing session
spent 19 s after reading the DEF, and the splice 10 s. From its log and
``build/eco_route/eco_route.txt``::

    eco_route: 6 nets touched, 0 removed
    eco_route: 99489 nets held with 2535524 shapes, 3 s
    [INFO GRT-0018] Total wirelength: 402 um
    [INFO DRT-0199]   Number of violations = 4.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco_route: detailed route 13 s

    net                pins  length um  vias  layers
    _075939_              3     168.15    98  M2 M3 M4 M5 M6
    net20385              3      93.13   112  M2 M3 M4 M5 M6
    net20386              3     141.73    49  M2 M3 M4 M5 M6 M7
    net20394              1       0.00     0
    net20397              1       0.00     0
    net20398              1       0.00     0

    nets differing      6 of 99497
    router markers      0

    eco-splice: PASS: the 6 touched nets differ, and no other

The same edit with ``ECO_ROUTE_HOLD=0`` holds no net and routes as
``flow/eco.tcl`` does, within an incremental global route. It moved one
neighbour, ``net22587``, whose M3 jog at x = 229.833 um went to 230.013 um
with its M4 and M2 ends, and the splice failed as it should::

    eco-splice: FAIL: nets differing but not touched: net22587

=============================  ======================  ======================
ECO route of the stand-in      every other net held    no net held
=============================  ======================  ======================
nets whose wiring changed      6, the touched ones     7
router markers at the end      0                       0
length of the three new nets   168.2, 93.1, 141.7 um   163.8, 87.5, 138.6 um
vias of the three new nets     98, 112, 49             88, 44, 61
detailed route                 13 s                    8 s
``make eco-route``             32 s                    27 s
=============================  ======================  ======================

The held route pays for its walls. ``net20385`` runs along lane 2 and 3's
rows at y = 50 um, where M4 is crowded, and it weaves between M4 and M5
with 112 vias where the unheld route took 44. Its length
grew by 6%. For the real change that is resistance on the new nets, which
the ECO's timing has to see, since the session reads no library and its
routes are not timing-driven.

Later steps on the patched DEF
------------------------------

``make eco-route-final ECO_ROUTE_LAYOUT=build/release-1.2.1`` took 237 s in
the flow variant ``eco_route``. A session reads the patched DEF back,
checks the rules over the whole die and writes ``6_final.odb`` (8 s), a
second one checks its wiring for opens (2 s), and then the final stage's
extraction (2 min), its six timing sessions (83 s) and the GDS merge (28 s)
run there::

    rule markers        0
    wiring faults       0

So the routed database for the later steps is rebuilt by reading the
patched DEF into the router with the technology, cell and SRAM LEFs and
writing it out as ``6_final.odb``, with the source's ``6_final.sdc`` beside
it. Extraction and the GDS merge read the DEF itself, and the final timing
and the views read the database. To be sure that this path changes nothing
by itself, we took release 1.2.1's own DEF through the same steps by hand,
in a variant ``eco_null``: the DEF and SDC copied into its results folder,
then ``flow/extract.tcl``, ``flow/eco_route_db.tcl`` (as of ``409551b``)
and the six
``flow/final_timing.tcl`` sessions through the flow's ``run`` target with
``FLOW_VARIANT=eco_null``. Its SPEF equals the release's except for the
date, and the final timing equals the release's on every endpoint of every
mode, corner and check. ``flow/check_gds.py`` passes on the ECO's GDS.

Against release 1.2.1, from ``python3 flow/eco_timing.py`` on the two
report folders, six of its twelve rows::

    mode     corner  check  endpoints  moved  worst before  worst after  change, lowest  highest
    func     SS      setup  25534      2546   +22.3         +22.2        -10.9           +1.7
    func     SS      hold   25529      643    +26.8         +26.5        -1.1            +5.2
    func     FF      hold   25529      1018   +8.7          +8.6         -0.7            +2.8
    cmp_off  SS      setup  3854       110    +0.2          +0.2         -3.9            +1.3
    cmp_off  FF      hold   3852       87     +12.0         +12.0        -0.6            +1.2
    shift    SS      setup  27546      4876   +293.9        +293.4       -10.9           +1.7

    largest loss: shift SS setup u_core.u_tables.g_table[2].u_lookup.p2_row[0]$_DFF_P_/SI -10.9

Holding the neighbours keeps their shapes, not their loads. The three new
wires add coupling to the nets they pass, 3,064 other nets in the SPEF by
any amount and 150 by more than 0.05 fF. The largest is ``net16750``, an
``INVx1`` scan net at x = 73 um beside the hash stage's new route, which
went from 7.90 to 9.06 fF and lost 10.9 ps. So the release 1.3.1 run must
compare the timing of every untouched path, and plan the new nets away
from thin paths where it can.

The splice's bad input
----------------------

``make eco-route-faults`` moves the first untouched wired net of the
wiring, ``_000001_``, by 36 nm and runs the splice on it::

    eco-splice: FAIL: nets differing but not touched: _000001_
    eco-route-faults: PASS: the splice rejects the moved net _000001_

With the splice's own check switched off by hand, the same target failed
with ``the splice took the moved net _000001_``. The unheld route above is
a second, real bad input that the splice rejected.

Not checked
-----------

* The edit only moves pins between existing nets. An edit that creates or
  removes a net is handled by the scripts but has not been run.
* ``make eco-route`` from the flow's own final DEF, without
  ``ECO_ROUTE_LAYOUT``, was read with ``make -n`` only, since this build
  folder holds no flow stages.
* The null run through the later steps was made by hand, not by a make
  rule.
* ASAP7's LEFs have no antenna rules, so the router's antenna repair,
  which could add a cell, was never called on. The session's cell check
  would stop the stage if it did.
* No sign-off was run on the patched layout. Release 1.3.1 gets its own
  configuration.
