so18-release-1.3.1: release 1.3.1 signed off
============================================

Release 1.3.1 is the ``window`` field built in metal alone from release
1.3's spare cells. Run eco3-window-select mended its ECO script so that each
block is ranked with its own window, and stored the change's registers in
complement in the equivalence reference, but no whole sign-off had passed
with both. This run made the record and then the release run, each from an
empty build folder on a fresh machine, at the ECO's own commits, where
rtl/ is release 1.3's.

Record run
----------

At ``9857e17`` we linked build/ to an empty folder under /var/cache and ran
``make gds``, ``make eco-window`` and ``make eco-views``, then ``signoff run
signoff/mcg_eco.toml -j 4 --record``, beside release 1.4's release run. The
whole run took 62 minutes::

    PASS  frozen       6 of 6 items passed, 195 s
    PASS  equiv        6 of 6 items passed, 579 s
    PASS  slack        51 of 51 items passed, 777 s
    PASS  rtl          7 of 7 items passed, 1463 s
    PASS  gatesim      24 of 24 items passed, 2224 s
    PASS  mutants      2 of 2 items passed, 2591 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcg_eco: 30 passed; not applicable: antenna, levels, faults, record

The equivalence check proved the next states of all 12,268 registers, with
each of the change's ten paired with its spare flop, and the goals held no cell added, removed, resized or moved
and 114 nets rerouted. The 20 figures were committed as ``5549185``.

Release run
-----------

At ``5549185`` a second empty build folder took the same steps with
``--release``, beside CI. It took 63 minutes::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 814 s
    PASS  gatesim      24 of 24 items passed, 2102 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcg_eco: 31 passed; not applicable: antenna, levels, faults

signoff/pending is empty at that commit. The small views of build/eco/views
equal views/eco byte for byte, and the routed netlist is ``3345a0eab73d``,
the mended netlist of run eco3-window-select. The DEF and the three
netlists of this build equal the record run's. Its GDS differs from the
record run's, and we did not look into where.

ATPG
----

``make atpg`` on the ECO's routed netlist of the record run's build, at four
threads, in 64 seconds::

    atpg: PASS: fault coverage 89.79%, test coverage 97.73%, 7262 patterns, 570213 collapsed faults, 64 s
    atpg-crosscheck: PASS: 40 detected faults, good and faulty, match the simulator at 12924 points each

with 4 faults aborted and 2,274 (0.40%) behind the SRAMs, the same figures
as the first ECO layout's in run eco1-window.

Before and after
----------------

==================================  ================  ================
Figure                              release 1.3       release 1.3.1
                                    (so15-release)    (this run)
==================================  ================  ================
setup slack, worst at SS            +32.0 ps          +31.9 ps
hold slack, worst (FF)              +9.9 ps           +6.6 ps
port skew of clk_core at SS         19.9 ps           19.8 ps
clock slew at TT, worst             33.0 ps           33.0 ps
drop VDD / VDD_CMP / VSS            1.25 / 1.47 /     1.25 / 1.47 /
                                    1.47%             1.47%
power at the workload               105.9 mW          106.0 mW
placed instances                    95,940            95,940
timing exceptions                   13                13
stuck-at test / fault coverage      97.73 / 89.75%    97.73 / 89.79%
==================================  ================  ================

The worst hold is the change's own. It runs from ``ring_in_flit[11]`` to
``u_ring.spare_ring_2_ff0/D``, the spare flop that holds ``settings[11]``,
in the func, cmp_off and shift modes at FF. The flow's timing read +4.8 ps
there (run eco3-window-select), and sign-off's extraction reads +6.6 ps.

What went unchecked
-------------------

The GDS was compared by checksum alone. No further DRC draw was run on the
ECO's layout.
