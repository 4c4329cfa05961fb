mt2-bypass-bench: scan_mode in the bench and a bypass model in every collar
===========================================================================

Three mutants of the collars' bypass survived run mt1-bench-draws: seed 2's
8 (write data bit 174 held at 0 in lane 2 odd's fold), seed 4's 18 (lane 3
even's bypass gate enable held at 1) and the default draw's 8 (bit 53 of
lane 1 even's bypass register held at 0). The bypass acts only with
``scan_mode`` high, and no bench run raised it, so nothing read it.

We first added a thirteenth run, ``+test=bypass +seed=13``, with a checker
bound into both wrapper modules. Sign-off's design check refused both::

    fail bench/runs: 13 runs (at most 12)
    fail bench/inside: 3 places where the bench reaches inside the design: tb/mcg_bypass_checker.sv:138 bind mcg_core, tb/mcg_bypass_checker.sv:140 bind mcg_sram_256x64, tb/mcg_bypass_checker.sv:154 bind mcg_sram_64x256

So the bypass part rides on the framing run (``+test=framing +seed=8
+then=bypass``), and ``+test=bypass`` runs it alone by hand. It plays the
workload with ``scan_mode`` high and checks the record fields that no macro
read decides, the counters but VERIFY_DROPS, and the ports, then a block
with ``scan_mode`` low in full. The checker in ``tb/mcg_bypass_checker.sv``
models each collar's bypass from the specification's fold and unfold and
compares the read data in every cycle with ``scan_mode`` high. Only
``make bench`` compiles it. ``design.json`` lists the package that carries
its counts, so the bench judges them where the checker is bound and says
that the port checks ran alone where it is not (commits ``c8018c5`` and
``866d9ca``).

Two of the 14 count lines of the framing run under ``make bench``::

    bypass model ...g_bank[4].u_bank.u_sram.u_bypass_checker: 5948 reads and 5947 writes loaded, 17286 checks, 5390 idle cycles with other inputs, 0 mismatches
    bypass model ...g_lane[3].u_lane.u_odd.u_bypass_checker: 6605 reads and 252 writes loaded, 17264 checks, 10394 idle cycles with other inputs, 0 mismatches
    scan bypass workload with scan_mode high, read data as the bypass model's in all 14 collars: pass

In a scratch copy of the RTL we planted each survivor in its own collar,
and an unfold rotated the other way. Each failed both the framing run and
``+test=bypass`` under the checker, for example::

    %Error: mcg_bypass_checker.sv:104: Assertion failed in mcg_tb.dut.u_core.u_verify.g_lane[2].u_lane.u_odd.u_bypass_checker: collar clock edge 231, 299.5 ns: read data cf40ba5e...
    %Error: mcg_bypass_checker.sv:104: Assertion failed in mcg_tb.dut.u_core.u_verify.g_lane[3].u_lane.u_even.u_bypass_checker: collar clock edge 161, 229.5 ns: read data 00000000...
    %Error: mcg_bypass_checker.sv:104: Assertion failed in mcg_tb.dut.u_core.u_verify.g_lane[1].u_lane.u_even.u_bypass_checker: collar clock edge 199, 267.5 ns: read data d0cb40b8...

A bind to a renamed lane wrapper failed with ``bypass model bound to 6
collars in a build with 1 cores, expected 14``, and the random case in place
of the workload failed with ``14 collars below 1000 reads, 200 writes, 10000
checks or 500 idle cycles with other inputs``.

==========================================  ==============  ===============
Figure                                      ``370ba18``     ``866d9ca``
==========================================  ==============  ===============
sign-off bench                              12 of 12        12 of 12
Verilator time of the twelve runs           13.5 s          13.7 s
framing run                                 0.38 s          0.97 s
``make bench``, Verilator and four-state    not run         12 of 12, 12 of 12
                                                            (14.4 s, 30.6 s)
coverage, lines                             948 of 952      952 of 952
coverage, branches                          360 of 361      361 of 361
bypass survivors caught by hand             0 of 3          3 of 3
seed 2, all and control                     26/30, 20/20    26/30, 20/20
seed 4, all and control                     28/30, 20/20    28/30, 20/20
default, all and control                    27/30, 20/20    27/30, 20/20
==========================================  ==============  ===============

The ``370ba18`` mutant figures are those of run mt1-bench-draws on
``6132c54``, whose bench part is the same. The draws on ``866d9ca`` took
453 s, 429 s and 494 s at four jobs and left the same survivors: seed 2's
3, 5, 8 and 13, seed 4's 16 and 18, and the default draw's 8, 12 and 25.

Unchecked
---------

The three bypass survivors still survive sign-off's draws. Its bench has no
checker, and the mutant runs simulate a flattened design, so the bypass
part runs there with the port checks alone, and the records in scan mode
are not predicted. The checker runs in ``make bench`` only. ``--only function`` was not run as
one group. Design, bench, coverage and the three draws ran on their own, and
the gate-level runs on their own afterwards.

Gate-level runs and CI
----------------------

``signoff run signoff/mcg.toml --only gatesim`` on the synthesized and routed
netlists of the release 1.2 build (run so13-release), with the bench of this
run merged onto the release notes' commit, passed all runs from every start::

    PASS  gatesim      24 of 24 items passed, 884 s

The bind to modules that a flat netlist lacks is ignored there, as on the
mutant runs' flat design, and the part ran with the port checks alone. CI
now runs the Verilator half of ``make bench`` as ``make ci-bench``, so the
checker runs on every push. Its build took 5 minutes 34 s at four jobs on the
loaded machine, and the twelve runs 17.0 s. ``.ci/run`` with an empty HOME
passed at commit ``688252d`` in 1,413 s, beside two DRC draws, and at
``aae9a88`` in 1,267 s on the otherwise idle machine, against 1,046 s for
the last CI run before the bench target. The specification's bypass
paragraph now places a lane's address bits on registers 0 to 5 and its
write enable on register 6, as the wrapper and the model do, and spells out
the unfold's rotation.
