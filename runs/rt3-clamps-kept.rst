rt3-clamps-kept: clamps kept as they stand through the repairs
===============================================================

A whole ``make signoff`` of commit ``cfbe833`` passed 24 sign-off checks,
but three of the project's own checks failed on the routed layout::

    check-clamps: FAIL: 35 unclamped loads outside VDD_CMP; 305 crossings out of VDD_CMP,
      270 of 303 clamps on them, domains from supply pins (245601 cells)
      unclamped: _008616_ from u_core.u_fifo.rec_data\[1\]$_DFFE_PP_ to _069166_/A
    fourstate-reset: FAIL: ... at 11.0 ns: scan_out unknown
    scan-shift: FAIL: 6_final.v: chain 3 stops after 717 flops without reaching scan_out[3]

Cause
-----

The placed design had all 305 clamps (``u_clamp_*``, an AND2x2 for each bit,
data on A and the enable on B). The routed one had 303, and on 34 of them B
sat on a net of its own. The repairs after the tree and on the global routes
swap the inputs of commutative gates and rebuild small cones. On a swapped
clamp the inverter after ``rec_data[1]``'s register drove B, so the domain
rules, which keep whatever feeds a clamp's A pin on VDD_CMP, took that
inverter for always-on logic and put it in the band: a core signal reached
a VDD cell before its clamp. The two clamps that went were the scan output
clamps of chains 3 and 4, rebuilt into other gates, so the shift check lost
chain 3 before its port. Synthesis marks the clamps with ``set_dont_touch``,
but the mark is not in the netlist that the layout reads.

Fix
---

``flow/cts_prepare.tcl`` and ``flow/route_prepare.tcl`` set
``set_dont_touch`` on every ``u_clamp_*`` cell before their repairs. On the
placement of commit ``e0ac126`` (the same RTL):

=======================================  ==============  ==============
Figure                                   Before          After
=======================================  ==============  ==============
Clamp cells in the routed design         303             305
Clamps with B on a net of their own      34              0
check-clamps                             35 unclamped    PASS, 305/305
scan-shift                               chain 3 broken  PASS, 16 chains
Setup worst after the tree, slow (ns)    0.034           0.040
Hold buffers after the tree              248             565
=======================================  ==============  ==============

``scan-shift`` then read 10,920 flops on 16 chains of 303 to 718, with 256
bits through each.

What was not checked
--------------------

The four-state checks were not rerun on this copy; the next whole run
(``so4-full``) covers them. Why the tree stage added more hold buffers with
the clamps fixed was not looked into.
