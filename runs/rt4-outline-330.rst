rt4-outline-330: outline for 52%
================================

The complete RTL filled 49.1% of the 340 x 170 um core after routing (run
so2-complete-rtl), against the 52% that the requirements set at RTL freeze.
The cells, taps and macros took 27,760 um², so 52% asks for a core of about
53,400 um², which on a 2:1 die with the core 1.08 um inside is 330 x 165 um.

We routed the same netlist on that outline. Placement came out 16 ps worse,
and after the tree and the repairs the flow's own report met timing at both
corners::

    slow  setup worst   0.004 ns  tns    0.000 ns  0 failing
    slow  hold  worst   0.015 ns  tns    0.000 ns  0 failing
    fast  hold  worst   0.007 ns  tns    0.000 ns  0 failing
    utilization       52.0 %, cells, taps and macros over the core

=====================  =============  =============
Figure                 340 x 170 um   330 x 165 um
=====================  =============  =============
placed setup WNS       -0.034 ns      -0.050 ns
routed setup WNS       +0.008 ns      +0.004 ns
routed hold WNS        +0.004 ns      +0.015 ns
utilization            49.1%          52.0%
=====================  =============  =============

The bump map moved with the die. This run had no sign-off of its own; the
next whole run on the new outline gives its figures.
