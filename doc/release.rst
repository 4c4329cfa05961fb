Releases
========

Release 1.4
-----------

Marocain-MCG 1.4 is commit 61794a8: a new placement and route of the RTL
with the ``window`` field of ``CONFIG``, release 1.3.1's function, on
release 1.3's layout scripts with its spare groups. The mid-block flop
clears only while isolation and core reset are both asserted, the assertion
``block_enabled`` tests the newest configuration where beat 0 is taken, and
sign-off's shift mode times ``scan_en`` against its 4.0 ns budget. The record
run, ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at
commit 2d661cb, whose layout inputs 61794a8 keeps, ended ``SIGNOFF PASS``,
and its figures are the record of 61794a8. The release run, ``make signoff
SIGNOFF_FLAGS=--release`` from a second empty build folder at 61794a8, ended
``SIGNOFF PASS`` with 30 checks and signoff/pending empty, and its figures
equal the record's (run so17-release-1.4).

Verdicts
~~~~~~~~

======================================  ==============================
Run                                     Verdict
======================================  ==============================
``make signoff --record`` (so17)        ``SIGNOFF PASS``, 29 checks
``make signoff --release`` (so17)       ``SIGNOFF PASS``, 30 checks
project's own checks                    9 of 9 pass
deliberate bad inputs of the checks     13 of 13 rejected
======================================  ==============================

Figures
~~~~~~~

From run so17-release-1.4, with release 1.3's beside them (run
so15-release-1.3).

====================================  ===================  ============  ============
Target                                Specification        so15          so17
====================================  ===================  ============  ============
setup at SS, worst of every mode      slack >= 0           +32.0 ps      +27.9 ps
hold, worst of every mode and corner  slack >= 0           +9.9 ps       +11.1 ps
clock slew at TT                      at most 60 ps        33.0 ps       32.5 ps
port skew of ``clk_core`` at SS       at most 50 ps        19.9 ps       32.1 ps
worst pin slew at SS                  at most 320 ps       270.5 ps      273.0 ps
utilization (cells, taps, macros)     55%, planned         56.0%         56.0%
placed instances                      at most 100,000      95,940        95,935
static drop VDD                       2.4%                 1.25%         1.22%
static drop VDD_CMP / VSS             2.4% each            1.47 / 1.47%  1.67 / 1.50%
power at the peak workload            estimate             105.9 mW      106.2 mW
router markers, DRC markers           none                 0, 0          0, 0
global route overflow                 465 or fewer         638           625
stuck-at fault / test coverage        95% test coverage    89.75 /       89.96 /
                                                           97.73%        97.70%
====================================  ===================  ============  ============

Hand-off views
~~~~~~~~~~~~~~

The LEF, UPF, pin order and bump map equal release 1.3's byte for byte.
Small views, with size in bytes and SHA-256::

    mcg.lef                        216108  dafc64eda76f2f44f890b5bb47ba2048878342c6729a3ff0cb6cdcd773b68e7c
    mcg.upf                          4150  b9d6711f7586110ba90d84c65a0a52d3ac8886949714565102fb741bcd8dbb6f
    mcg_bumps.csv                     627  c7a0c2c243b2fef03810e0d0318e2cb448614284f6956373d39d51f325bad04a
    mcg_cmp_off.sdc               4248077  6fc70486427ad0f41a730424efe8bf39ec4ad6453242c92d0fab6868155eeec4
    mcg_ff_0p77v_0c.lib           3546912  a8a39e0b1c33068575915895f7b28d8d290b4033041f08f963bb55b1083ce927
    mcg_func.sdc                  4296860  2d16c187ff7b6ad557ae93eb872857ac5c7e3b83e2a53debfb833b556947ea78
    mcg_pin_order.csv               53459  f18b917fa1c83f98c5bf92173cc842cd91d5372a08b62736bd0702f93998d808
    mcg_scan_chains.csv              2510  78d6a01cec57a577c636edaa0e8742f932177ec695203cb51cc206fc1a663165
    mcg_shift.sdc                 4298135  81bda623d683081d37348637f82ccc50bc84b576a667c6dc9d3784448af6c7f3
    mcg_ss_0p63v_100c.lib         3574929  79efd97e19b12b95914355ccf706bb51ad8bfe17dc2432ef8a72e44b070650e5
    mcg_tt_0p70v_25c.lib          3534159  af2da9e1367147cc7fdc8416e5a84370744304a359a501e4ac0ce28cf31f194f

The large views stay in build/views. Their manifest from run
so17-release-1.4::

    mcg.gds                     166696324  a517c28d7ad7c1f2a45ce22e33f8186990a23df1ce9f0db541d0b6b9f0c1a762
    mcg.def                     150768525  47d98268682dc70e535257014766c206c35e05109127687e77fb60da25beab29
    mcg.v                        12440893  9c1b76e9221fbb244e95a6c743bca22e5c257e385c357d203f949331d7e8333d
    mcg_pg.v                     15671219  38c76e52e2c6f03c428737f832ef4216b9a21dc97297ed4a634fdbd33e5b3d9e
    mcg_lvs.v                    26262917  61dd6fab8cfee85edff0fb960e16b1ac4e451960023eb5a9a26c48eb03386e39
    mcg_ss_0p63v_100c.spef      224643669  4b408be019b4e3caa66aa873ca8d1fdd1b467ae7a8befbf95a400f9398d36323
    mcg_tt_0p70v_25c.spef       224643669  4b408be019b4e3caa66aa873ca8d1fdd1b467ae7a8befbf95a400f9398d36323
    mcg_ff_0p77v_0c.spef        224643669  4b408be019b4e3caa66aa873ca8d1fdd1b467ae7a8befbf95a400f9398d36323

The release run's DEF and its three netlists are the same bytes. Its GDS
and SPEF carry the dates of their own run, so their checksums differ.

Known limits and misses
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's known limits hold, with the global route's overflow at 625
tracks. Against release 1.3, setup at SS (+27.9 against +32.0 ps), the port
skew in the func mode (32.1 against 19.9 ps), the drop on VDD_CMP (1.67
against 1.47%) and VSS (1.50 against 1.47%) and the ATPG test coverage
(97.70 against 97.73%) are worse, each within its limit, and none was traced. No further
DRC draw was run on this layout.

Release 1.3.1
-------------

Marocain-MCG 1.3.1 is commit 5549185: release 1.3's layout with the
``window`` field of ``CONFIG`` built from its spare cells in metal alone.
The RTL, model and bench change is in eco/ as patches, which ``make
eco-tree`` applies to a copy of the tree. ``make eco-window`` takes release
1.3's routed database, connects 49 spare cells (10 flops, 39 gates) to taps
found by query, routes the 114 nets that the edit touched with every other
net held as special wiring, and splices their wiring into a copy of the DEF.
``make eco-views`` writes the views, and ``signoff run
signoff/mcg_eco.toml`` judges the result against the patched tree, with the
same locked limits, a frozen table that keeps release 1.3's ports, pins, pin
order, outline, clock tree and base layers, and goals of no cell added,
removed, resized or moved and at most 114 nets rerouted.

The first ECO, commit 0670379, loaded each block's window into the other
block's slot (run so16-release-1.3.1). Commit 9857e17 mends the script and
stores the change's registers in complement in the equivalence reference
(run eco3-window-select). From an empty build folder at 9857e17, sign-off
with ``--record`` ended ``SIGNOFF PASS``, and 5549185 commits its figures.
From a second empty folder at 5549185, sign-off with ``--release`` ended
``SIGNOFF PASS`` with 31 checks and signoff/pending empty (run
so18-release-1.3.1).

Verdicts
~~~~~~~~

======================================  ==============================
Run                                     Verdict
======================================  ==============================
``signoff/mcg_eco.toml --record``       ``SIGNOFF PASS``, 30 checks
(so18)
``signoff/mcg_eco.toml --release``      ``SIGNOFF PASS``, 31 checks
(so18)
first ECO at 0670379 (so16)             not passed: RTL and equivalence
``make eco-gates``, window set          fails on the first ECO, passes
between blocks (eco3)                   on the mended one
patched bench (wn1-window-bench)        12 of 12 in both simulators
deliberate bugs of the patch            3 of 3 rejected
======================================  ==============================

Figures
~~~~~~~

From run so18-release-1.3.1: 114 touched nets rerouted and no other, no
router marker, no cell added, removed, resized or moved, setup +31.9 ps at
SS, hold +6.6 ps at FF (on the spare flop that holds ``settings[11]``),
port skew 19.8 ps, drop 1.25, 1.47 and 1.47% on VDD, VDD_CMP and VSS,
106.0 mW at the workload, and 97.73% stuck-at test coverage on the ECO's
routed netlist.

Hand-off views
~~~~~~~~~~~~~~

The small views are in views/eco. The LEF, pin order, UPF, bump map and scan
chains equal release 1.3's byte for byte. Sizes in bytes and SHA-256::

    mcg.lef                        216108  dafc64eda76f2f44f890b5bb47ba2048878342c6729a3ff0cb6cdcd773b68e7c
    mcg.upf                          4150  b9d6711f7586110ba90d84c65a0a52d3ac8886949714565102fb741bcd8dbb6f
    mcg_bumps.csv                     627  c7a0c2c243b2fef03810e0d0318e2cb448614284f6956373d39d51f325bad04a
    mcg_cmp_off.sdc               4274307  03d0258e0a965b93a29bce259f3e03fd1dccd7b6cef5de59e59d6b7c2e618258
    mcg_ff_0p77v_0c.lib           3541296  7d08aeb17640caf2935a07f34911dffa7b705ff85078ce907ac9561289b6615c
    mcg_func.sdc                  4320644  dec2e790dd97c00c3393c1cefd6b71b8458a37b972c93219bc53ad1959565fcd
    mcg_pin_order.csv               53459  f18b917fa1c83f98c5bf92173cc842cd91d5372a08b62736bd0702f93998d808
    mcg_scan_chains.csv              2603  e5625aded0abb610eff04899862fe4324361249b573e686b80d827e68dbca4b7
    mcg_shift.sdc                 4275487  c7b8adc2af310d327bb029f746cec990d1867e57dc42538e6449c04e959b2e83
    mcg_ss_0p63v_100c.lib         3560596  0cf63f3af13208ff03d95ac6c954947e78f0e0752739fa088f7ac5a036b231f2
    mcg_tt_0p70v_25c.lib          3507058  f972488f7eabe149b17366c152f37adcb1c4a7126ca8c6d609c9299d3c929573

The large views stay in build/eco/views. Their manifest from run
so18-release-1.3.1's release run::

    mcg.gds                     167037852  a2172a73cca43c44cacfb4b58f01f4e7c79f85548322f5338895aff48e9c74c6
    mcg.def                     151103369  97309e98a54ef1d51f9bcd43ab89b5668fa1cb698a0ec589572bda9831af8c9b
    mcg.v                        12481715  3345a0eab73d1f79b4b4e8fc1fdf0340d9cab5d399d6142816f0c20150059bcd
    mcg_pg.v                     15710355  2abfeb4208fd6102a75af2138669772fb7d9edd832f3be5643976c944a889fc6
    mcg_lvs.v                    26276985  648c5eab8ef154822e1106af606ea01a65074e9a8aa135bf2eae29bf50d5e66f
    mcg_ss_0p63v_100c.spef      226138299  6f4708bfce3fe58d4e30a858e104a6b1180e40eb180af1167d8b1e107fbef370
    mcg_tt_0p70v_25c.spef       226138299  6f4708bfce3fe58d4e30a858e104a6b1180e40eb180af1167d8b1e107fbef370
    mcg_ff_0p77v_0c.spef        226138299  6f4708bfce3fe58d4e30a858e104a6b1180e40eb180af1167d8b1e107fbef370

Known limits and misses
~~~~~~~~~~~~~~~~~~~~~~~

The timing of the untouched endpoints against release 1.3's is the flow's,
and it moved by up to 17.8 ps through the new wires' coupling (run
eco3-window-select). A chip takes release 1.3.1 only where it must keep
release 1.3's base layers. No further DRC draw was run on the ECO's layout.

Release 1.3.1 keeps three faults that release 1.4 mends, and release 1.3 has
the same three.

* A core reset after an isolation in mid-block takes the rest of that block
  as a new block, since the mid-block flop in ``mcg_power_control`` clears
  on isolation alone. For example, with both resets released and ``CONFIG``
  at 0x209, take beats 0 to 147 of a block. Then, counting from the next
  cycle as 0, hold ``in_valid`` low, raise ``cmp_iso_en`` at cycle 0 and
  drop it at cycle 20, hold ``cmp_rst_n`` low from cycle 21 to cycle 24, and
  send beats 148 to 511 from cycle 30. Beat 148 is taken as beat 0 of a
  new block, so about 2,900 records of the old block's bytes go to the
  encoder, ``BLOCKS`` counts one more and ``FRAMING`` one. Release 1.4 drops beats 148 to 511, as the integration
  notes require for a core reset alone.
* Its sign-off and views/eco/mcg_shift.sdc hold ``scan_en`` at 1 in the
  shift mode, so ``scan_en``'s paths to the scan flops, the clock gates'
  test enables and the scan output clamps are timed in no mode.
* Rank's assertion ``block_enabled`` stops a simulation when a ``CONFIG``
  value with the engine off reaches the core between a block's beat 0 and
  its first position, which is legal input.

Release 1.3
-----------

Marocain-MCG 1.3 is commit 5157511: release 1.2.1's RTL, constraints,
outline, floorplan and pins with 51 groups of spare cells, 663 cells, in its
base layers (specification, Spare cells). The flow places the groups after
its first global placement, at the units of the configuration path, merge,
the output FIFO and the arbiter channel and on a grid under the band, and
fills every hole of the rows beyond 48 um of a group. Their flops join the
scan chains of their own domain and hang after the tree on the leaf of the
nearest flop of their own branch (run sp1-spares). The build folder started
empty at commit 456f88e, and the views were committed as 01f778c. The first
``make signoff SIGNOFF_FLAGS=--record`` passed every check but equivalence,
which could not pair the spare flops with the synthesized netlist.
Equivalence now reads that netlist with the spare flops added by name, and
``make signoff SIGNOFF_FLAGS=--release`` at 5157511, on the same build,
ended ``SIGNOFF PASS`` with 30 checks, with the first run's figures as the record (run
so15-release-1.3).

Verdicts
~~~~~~~~

======================================  ==============================
Run                                     Verdict
======================================  ==============================
``make signoff``, first (so15)          SIGNOFF FAIL, equiv alone
``make signoff --release`` (so15)       ``SIGNOFF PASS`` with 30 checks
project's own checks                    8 of 8 pass
======================================  ==============================

Figures
~~~~~~~

From run so15-release-1.3, with release 1.2.1's beside them (run
so14-release).

====================================  ===================  ============  ============
Target                                Specification        so14-release  so15
====================================  ===================  ============  ============
setup at SS, worst of every mode      slack >= 0           +8.7 ps       +32.0 ps
hold, worst of every mode and corner  slack >= 0           +9.3 ps       +9.9 ps
clock slew at TT                      at most 60 ps        26.9 ps       33.0 ps
port skew of ``clk_core`` at SS       at most 50 ps        26.0 ps       19.9 ps
worst pin slew at SS                  at most 320 ps       275.8 ps      270.5 ps
utilization (cells, taps, macros)     55%, planned         55.7%         56.0%
placed instances                      at most 100,000      95,522        95,940
static drop VDD                       2.4%                 1.27%         1.25%
static drop VDD_CMP / VSS             2.4% each            1.62 / 1.46%  1.47 / 1.47%
power at the peak workload            estimate             105.8 mW      105.9 mW
router markers, DRC markers           none                 0, 0          0, 0
global route overflow                 465 or fewer         1,024         638
stuck-at fault / test coverage        95% test coverage    90.13 /       89.75 /
                                                           97.74%        97.73%
====================================  ===================  ============  ============

Hand-off views
~~~~~~~~~~~~~~

Small views, with size in bytes and SHA-256::

    mcg.lef                        216108  dafc64eda76f2f44f890b5bb47ba2048878342c6729a3ff0cb6cdcd773b68e7c
    mcg.upf                          4150  b9d6711f7586110ba90d84c65a0a52d3ac8886949714565102fb741bcd8dbb6f
    mcg_bumps.csv                     627  c7a0c2c243b2fef03810e0d0318e2cb448614284f6956373d39d51f325bad04a
    mcg_cmp_off.sdc               4269415  37934c5d04c2eefb6aef33c681c6186b0339641e7467e08ef679afc56006af17
    mcg_ff_0p77v_0c.lib           3540088  047e08f662d5c20d18f80dc0ffc261718fcc64f7663452067870910150f52508
    mcg_func.sdc                  4323090  f3cb3a613f95a4671b1ef37fa53f395c0ceddc1e9b9dcf1fad953e5791b17538
    mcg_pin_order.csv               53459  f18b917fa1c83f98c5bf92173cc842cd91d5372a08b62736bd0702f93998d808
    mcg_scan_chains.csv              2603  e5625aded0abb610eff04899862fe4324361249b573e686b80d827e68dbca4b7
    mcg_shift.sdc                 4270595  ef35877df7544b60391d3f4b4c1138bf9f28e21814f1ff58869c3efc4de5e4e0
    mcg_ss_0p63v_100c.lib         3559466  055b7cbb7671d2d8af11871a1d214adced0c78b475fb75cd695e96383403d500
    mcg_tt_0p70v_25c.lib          3506902  0847484897d8ed5185787a6fefe0eb136d30e1efb662694cb446517e2230068a

The large views stay in build/views. Their manifest from run
so15-release-1.3::

    mcg.gds                     166830534  7d717d307c448eee6665a7dd140082e40ed8d01dfc0c338d2a7c4815967e8dea
    mcg.def                     150959259  b531441e1937fc39c5eace4f7339005f18002d729dfd312574e8e55f0651d0c9
    mcg.v                        12478641  aaf8e1189e18046ab8f2c4954fabd4b1f45eaff730121fb4254bfefd0e82ef23
    mcg_pg.v                     15707281  dd7a45b9e494ac19750a24f11cd53eb43887e7488913db67a26953e3002f68ad
    mcg_lvs.v                    26273911  f2977eefad879a7a629db8d9a55e866f05d9d309c5cf1b5e994f99aff8d7ab86
    mcg_ss_0p63v_100c.spef      225905420  fc1a98b0f12a90c93ee4fe0758ca89ddaeac04201b6eea438715276f93253efb
    mcg_tt_0p70v_25c.spef       225905420  fc1a98b0f12a90c93ee4fe0758ca89ddaeac04201b6eea438715276f93253efb
    mcg_ff_0p77v_0c.spef        225905420  fc1a98b0f12a90c93ee4fe0758ca89ddaeac04201b6eea438715276f93253efb

Known limits and misses
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1's known limits hold, with the global route's overflow at 638
tracks. The drop on VSS (1.47% against 1.46%), the ATPG test coverage
(97.73% against 97.74%) and the worst clock slew at TT (33.0 against
26.9 ps) are a little worse than release 1.2.1's. No further DRC draw was
run on this layout. The release run was made on the build of the first run,
not on a new one from an empty folder.

Release 1.2.1
-------------

Marocain-MCG 1.2.1 is the layout of commit 62733e5 (tag ``release-1.2.1``),
release 1.2 with one change to the ECO stage. After the ECO's route, a
second pass extracts the layout as the final stage does and repairs the
drivers still within 10% of a slew limit, since a driver that the first
pass sized against an estimate could come out over the aim once its net was
routed again (run sl1-slew-pass). The RTL, the constraints and every stage
before the ECO are release 1.2's, and so are the synthesized and placed
netlists. The build folder is a copy of release 1.2's, which started empty
at commit 465e66c. At commit f2d8851, whose only change to a stage's inputs
is the ECO script, ``make gds views`` rebuilt the ECO, final, GDS and view
stages and kept the earlier ones. The views were committed as 62733e5, and
``make signoff SIGNOFF_FLAGS=--record`` at that commit, in the same folder,
found every stage up to date and ran the whole sign-off and the project's
own checks (run so14-release). For the release bars we built commit
``e020739``, which adds only the recorded figures, in a folder that started
empty. ``make views`` gave the DEF, the netlists and every small view of
62733e5 again byte for byte, with the GDS and SPEF differing only in their
date, and ``signoff run signoff/mcg.toml --release`` on that build passed
(run so14-release-bars).

Verdicts
~~~~~~~~

======================================  ==============================
Run                                     Verdict
======================================  ==============================
``make signoff`` (so14-release)         SIGNOFF PASS, 29 checks
``signoff run ... --release``           SIGNOFF PASS, 30 checks
project's own checks                    7 of 7 pass
======================================  ==============================

What changed
~~~~~~~~~~~~

The ECO's second pass found 12 drivers within 10% of a limit on the
extracted wires, resized 10 cells, added 8 buffers and routed 30 nets again,
with no marker. The worst pin slew at SS went from 289.2 to 275.8 ps at
sign-off, inside the aim of 288 ps. Every other figure below is release
1.2's or within a picosecond of it. Only the three timing models among the
small views changed.

Figures
~~~~~~~

From run so14-release, with release 1.2's beside them (run so13-release).

====================================  ===================  ============  ============
Target                                Specification        so13-release  so14-release
====================================  ===================  ============  ============
setup at SS, worst of every mode      slack >= 0           +8.7 ps       +8.7 ps
hold, worst of every mode and corner  slack >= 0           +9.3 ps       +9.3 ps
clock slew at TT                      at most 60 ps        26.9 ps       26.9 ps
port skew of ``clk_core`` at SS       at most 50 ps        26.0 ps       26.0 ps
worst pin slew at SS                  at most 320 ps       289.2 ps      275.8 ps
utilization (cells, taps, macros)     55%, planned         55.7%         55.7%
placed instances                      at most 100,000      95,514        95,522
static drop VDD                       2.4%                 1.27%         1.27%
static drop VDD_CMP / VSS             2.4% each            1.62 / 1.46%  1.62 / 1.46%
power at the peak workload            estimate             105.8 mW      105.8 mW
router markers, DRC markers           none                 0, 0          0, 0
global route overflow                 465 or fewer         1,024         1,024
stuck-at fault / test coverage        95% test coverage    90.13 /       90.13 /
                                                           97.74%        97.74%
SRAM write setup at SS, banks/lanes   slack >= 0           +112 / +42    +112 / +42
====================================  ===================  ============  ============

The stuck-at figures come from runs at5-so13-release and at6-so14-release,
and the SRAM write slacks from ``flow/sram_paths.py`` on each run's endpoint
tables.

Hand-off views
~~~~~~~~~~~~~~

Small views, with size in bytes and SHA-256::

    mcg.lef                        216108  dafc64eda76f2f44f890b5bb47ba2048878342c6729a3ff0cb6cdcd773b68e7c
    mcg.upf                          4150  b9d6711f7586110ba90d84c65a0a52d3ac8886949714565102fb741bcd8dbb6f
    mcg_bumps.csv                     627  c7a0c2c243b2fef03810e0d0318e2cb448614284f6956373d39d51f325bad04a
    mcg_cmp_off.sdc               4233979  b0267ceab527abed359dde2e473812a1a27c89daef26adb92b5d4ab8a69d2a94
    mcg_ff_0p77v_0c.lib           3521618  2ebe3fbf043a95776b10ed987282734b479fd81b938faf9244536eccf4eeb1db
    mcg_func.sdc                  4265640  e2e3c2bcfc4a64ca200f9890652c4a008cb1e7ab3b50d57fb16c0be754a79166
    mcg_pin_order.csv               53459  f18b917fa1c83f98c5bf92173cc842cd91d5372a08b62736bd0702f93998d808
    mcg_scan_chains.csv              2602  c44b051d85d791db23cf692328b5317a44571d46bd231e037d1f2078dfc707b5
    mcg_shift.sdc                 4235159  67e6da31c576c219f8cb1a61d4994197824d04dd09fc2f1fc35ffaf0d443c2c9
    mcg_ss_0p63v_100c.lib         3535691  4014987b87ee8e67ec525dda77badcf3bf1d1d536c13b556ccae80bfd49981a6
    mcg_tt_0p70v_25c.lib          3509428  5f57e3d3cb89edc58022826e472835e7fecab94006a21b11131a47ed37d3b5c4

The large views stay in build/views. Their manifest from run so14-release::

    mcg.gds                     166212338  0b8384f6eb48e398922665d0c3393540822f9ae5106c43a773573d9e57d70470
    mcg.def                     150425631  8ed3aa4daf6ef2302eb9e96917084a330365ea3b6b557ac2d5a8cdc68d4de2de
    mcg.v                        12372757  525b3d847dcef43d84ef3889df0d8dfba458e716be7185c4c267954be79b968e
    mcg_pg.v                     15587133  6825cf8e3fccb4cfb27be9716a0cc01fde38d19cbbea7fc6e8ec57c650ada59b
    mcg_lvs.v                    26137531  5be052bfe932dc07ddfea0fdac69b7249f59e1cffb31c0e0f2e4239c96bcfbb1
    mcg_ss_0p63v_100c.spef      225339149  ccc2c849e38a2e2b9e2dfe00d958c2fc638b9c2c6ad7a9ca381013d03fba6fbc
    mcg_tt_0p70v_25c.spef       225339149  ccc2c849e38a2e2b9e2dfe00d958c2fc638b9c2c6ad7a9ca381013d03fba6fbc
    mcg_ff_0p77v_0c.spef        225339149  ccc2c849e38a2e2b9e2dfe00d958c2fc638b9c2c6ad7a9ca381013d03fba6fbc

Known limits and misses
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's known limits and listed misses hold for 1.2.1 as well, but
for the worst pin slew, which now meets its aim. The global route is release
1.2's, 1,024 tracks of overflow on 801 gcell edges, with 140 tracks over
macros and 200 within 5 um of a macro's pin side (``flow/macro_overflow.py``
on the route stage's report), against 110 and 102 in release 1.1. A fourth
attempt at it, more rows between the upper lanes and the band, read 820
tracks but lost 47 ps of setup on the write bus outputs and was left out
(run fp4-band-room). Seven DRC draws on the release 1.2.1 layout, the
release bars' own and seeds 2 to 7, read the same 342 of 561 windows as on
release 1.2, holding 90.8% of the placed cells, with no marker (run
dr4-release-1.2.1-draws).


Release 1.2
-----------

Marocain-MCG 1.2 is the layout of commit fc292bc (tag ``release-1.2``). It
adds a memory test and a scan-mode bypass for the 14 SRAMs, on the same 330
x 165 um outline, the
same level ``mcg`` and the same three modes. The matcher's function is
unchanged: the twelve bench runs give release 1.1's records for its
stimuli, and the memory test's cases ride on five of them. The build folder
started empty at commit 465e66c and ``make gds views`` built it. After one
fix to the timing model's constraints (commit 2cfd4fa) ``make views``
rebuilt the views alone, they were committed as fc292bc, and ``make signoff
SIGNOFF_FLAGS=--record`` at that commit, in the same folder, found every
stage up to date and ran the whole sign-off and the project's own checks
(run so13-release). ``signoff run signoff/mcg.toml --release`` then judged
the same build under the release bars, from a checkout of commit 370ba18,
whose only changes after fc292bc are documents and the recorded figures
(run so13-release-bars).

Verdicts
~~~~~~~~

======================================  ==============================
Run                                     Verdict
======================================  ==============================
``make signoff`` (so13-release)         SIGNOFF PASS, 29 checks
``signoff run ... --release``           SIGNOFF PASS, 30 checks
project's own checks                    7 of 7 pass
======================================  ==============================

What changed
~~~~~~~~~~~~

* RTL: the controller ``mcg_mbist``, a collar and a 64-register bypass in
  each SRAM wrapper, the run tag in the ring node, ``MBIST_CONTROL`` and
  ``MBIST_STATUS``, the new input ``scan_mode`` and 21 more clamps
  (specification, Memory test and bypass).
* Constraints: ``scan_mode`` held at 0 in func and cmp_off and in the
  layout flow's own timing, at 1 in shift.
* Flow: each collar's input drivers beside their macro's pins, clock tree
  cells kept in the region they stand in, ``scan_mode`` freed for the slew
  repair, and the ECO's new cells kept where the repair put them (runs
  fl1-memory-test and so13-release).
* ATPG: ``scan_mode`` held at 1, a class of its own for the faults that the
  memory test finds, a second pass for aborted faults and compaction.

Figures
~~~~~~~

From run so13-release, with release 1.1's beside them (run so12-release).
The SRAM views are typical only, so power, drop and the paths through an
SRAM are estimates.

====================================  ===================  ============  ============
Target                                Specification        so12-release  so13-release
====================================  ===================  ============  ============
setup at SS, worst of every mode      slack >= 0           +34.0 ps      +8.7 ps
hold, worst of every mode and corner  slack >= 0           +11.6 ps      +9.3 ps
clock slew at TT                      at most 60 ps        31.8 ps       26.9 ps
port skew of ``clk_core`` at SS       at most 50 ps        33.2 ps       26.0 ps
VDD_CMP flops' clock spread at SS     not set              61 ps         27.3 ps
worst pin slew at SS                  at most 320 ps       310 ps        289.2 ps
utilization (cells, taps, macros)     55%, planned         52.6%         55.7%
placed instances                      at most 100,000      80,984        95,514
SLVT share (flow count)               at most 32%          11.7%         10.3%
static drop VDD                       2.4%                 1.24%         1.27%
static drop VDD_CMP / VSS             2.4% each            1.43 / 1.43%  1.62 / 1.46%
power at the peak workload            estimate             104.4 mW      105.8 mW
router markers, DRC markers           none                 0, 0          0, 0
global route overflow                 465 or fewer         465           1,024
stuck-at fault / test coverage        95% test coverage    83.91 /       90.13 /
                                                           91.33%        97.74%
SRAM write setup at SS, banks/lanes   slack >= 0           +162 / +92    +112 / +42
====================================  ===================  ============  ============

Release 1.1's SRAM write slacks come from its rebuild at commit dc77e82
(run rb1-release-1.1-rebuild), whose DEF, netlist and slacks equal run
so12-release's.

Power during a memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make memory-test-power`` runs sign-off's power and drop checks on the
checkerboard half of a clean memory test run in the bench run
``test=registers,seed=12``, between the two FIGURE lines that the bench
prints (Test, Power window), and splits the power by supply as ``make
power-by-supply`` does for the workload. Both at the typical corner, on the
release layout:

============================  ==================  ==================
Figure                        workload            memory test
============================  ==================  ==================
VDD, cells                    11.22 mW            11.20 mW
VDD_CMP, cells                68.18 mW            63.57 mW
SRAM adders (on VDD_CMP)      26.41 mW            26.41 mW
static drop VDD               1.27%               1.27%
static drop VDD_CMP           1.62%               1.43%
static drop VSS               1.46%               1.45%
============================  ==================  ==================

The cells' figures are ``flow/power_by_supply.tcl``'s, and the SRAM adders
are the configuration's ``macro_mw`` for the 14 macros, which come on top on
VDD_CMP. The checkerboard run draws no more than the workload on either
supply: the banks are accessed every cycle as in the workload, but the
lanes only a quarter of the time, and the matcher's logic is idle. Its drop
is lower on every net, so the workload's stays the one to design for. The
drop figures are sign-off's, over the 2,000 ns window and over the whole
workload run.

Hand-off views
~~~~~~~~~~~~~~

The small views in views/ are those that ``make views`` rebuilt from the
release layout, and sign-off holds them to it. The pin order has
``scan_mode`` at north position 17, after ``scan_en``, the UPF names the 21
new clamps, and the scan chain file lists chains of 332 to 810 flops. Small
views, with size in bytes and SHA-256::

    mcg.lef                        216108  dafc64eda76f2f44f890b5bb47ba2048878342c6729a3ff0cb6cdcd773b68e7c
    mcg.upf                          4150  b9d6711f7586110ba90d84c65a0a52d3ac8886949714565102fb741bcd8dbb6f
    mcg_bumps.csv                     627  c7a0c2c243b2fef03810e0d0318e2cb448614284f6956373d39d51f325bad04a
    mcg_cmp_off.sdc               4233979  b0267ceab527abed359dde2e473812a1a27c89daef26adb92b5d4ab8a69d2a94
    mcg_ff_0p77v_0c.lib           3521361  7a84c458bcf381cf2401b4df67ef2526f2929ebdc5cf2f82978b9062e530214a
    mcg_func.sdc                  4265640  e2e3c2bcfc4a64ca200f9890652c4a008cb1e7ab3b50d57fb16c0be754a79166
    mcg_pin_order.csv               53459  f18b917fa1c83f98c5bf92173cc842cd91d5372a08b62736bd0702f93998d808
    mcg_scan_chains.csv              2602  c44b051d85d791db23cf692328b5317a44571d46bd231e037d1f2078dfc707b5
    mcg_shift.sdc                 4235159  67e6da31c576c219f8cb1a61d4994197824d04dd09fc2f1fc35ffaf0d443c2c9
    mcg_ss_0p63v_100c.lib         3534990  0d24184d82de2b843d1cd6b86fc91dc3a785179d9105459c16f9493b90429bde
    mcg_tt_0p70v_25c.lib          3509631  b0a0b79723eb309a3291ef87427c4c7568828aef94474ffbaffa65d1a460935c

The large views stay in build/views. Their manifest from run so13-release::

    mcg.gds                     166192848  d9551d7260acfc44761f1aa4bf04e03339f1cc662c04b18edb73800bf644bdb2
    mcg.def                     150410130  d81f596058feb7b18975186522331f75e4271ee95e346663b3381cd20f15460f
    mcg.v                        12372081  f148d09d8e581c1775eb7b23e1ddc4fa68aa4acc7715168feabece50828651da
    mcg_pg.v                     15586185  02154bea8fcd31381c3453f087343392bd93eb4764dafe61a61f109e08e3c8ba
    mcg_lvs.v                    26136721  54b3307f4b2de0cb69aa9bfddec12b3727e23a5a064933fb0a5f89d881c722b0
    mcg_ss_0p63v_100c.spef      225311178  db08ebe20169f9ab5111943debe25341ca5e8ac6ab0c7845282f893838380429
    mcg_tt_0p70v_25c.spef       225311178  db08ebe20169f9ab5111943debe25341ca5e8ac6ab0c7845282f893838380429
    mcg_ff_0p77v_0c.spef        225311178  db08ebe20169f9ab5111943debe25341ca5e8ac6ab0c7845282f893838380429

Known limits
~~~~~~~~~~~~

* The SRAMs' timing views are typical only, so every path through an SRAM,
  the power and the drop are estimates, and the kit has no SRAM layout, so
  the GDS holds their cells empty for the chip to fill.
* The three SPEF files come from the one set of extraction rules that the kit
  has, so the TT model and the SS and FF models see the same wires.
* Seven DRC draws, sign-off's own and six more, read 342 of the die's 561
  windows (61.0%) with no marker (run dr3-release-1.2-draws). The other
  windows, most of them over the SRAMs, were not read.
* The global route overflows by 1,024 tracks. The detailed route has no
  marker.
* Transition faults were not modelled.

Listed misses
~~~~~~~~~~~~~

* Global route overflow 1,024 tracks against the aim of 465 or fewer, after
  three attempts (README, Open).
* Worst pin slew at SS 289.2 ps against the aim of 288 ps.
* Four mutants of the release 1.2 logic survive the bench: three in the
  bypass, which no bench run of the release enables, and one in bank 5's
  collar (Test, Mutants). The bench after the release plays the workload
  with ``scan_mode`` high against a bypass model that catches the three in
  ``make bench``, but sign-off's draws still count them (run
  mt2-bypass-bench).


Release 1.1
-----------

Marocain-MCG 1.1 is the layout of commit dc77e82 (tag ``release-1.1``), a
physical re-spin of release 1.0 with the RTL and its function unchanged.
The build folder started empty at commit 26f9fd9 and was built to its views
by ``make gds views`` (run so11-release, which failed sign-off on one pin).
At commit 44f4c4e, whose only change to a stage's inputs is the ECO script,
``make gds views`` rebuilt the stages from the ECO on and kept the earlier
ones, whose inputs had not changed. The views were committed as dc77e82, and
``make signoff SIGNOFF_FLAGS=--record`` at that commit, in the same folder,
found every stage up to date and ran the whole sign-off and the project's
own checks (run so12-release). ``signoff run signoff/mcg.toml --release``
then judged the same build under the release bars.

Verdicts
~~~~~~~~

======================================  ==============================
Run                                     Verdict
======================================  ==============================
``make signoff`` (so12-release)         SIGNOFF PASS, 29 checks
``signoff run ... --release``           SIGNOFF PASS, 30 checks
project's own checks                    7 of 7 pass
======================================  ==============================

What changed
~~~~~~~~~~~~

* The table banks' logic is held in the arbiter channel, and the clock tree
  is built with the lane and bank regions lifted, its new cells joining the
  region of what they drive (run fp3-bank-region-tree).
* Seven bump columns at x 15 to 315 um, with four VDD sites over the band
  (run ir2-bump-phase).
* The flow extracts its routed DEF as sign-off does, and its estimates take
  wire values fitted to that extraction (run ft2-parasitics).
* Unrouted wires over 100 um are cut at the clock tree stage, and the ECO
  puts a buffer beside each input pin whose routed net runs over 100 um
  (runs fp3-bank-region-tree and so11-release).

Figures
~~~~~~~

From run so12-release, with release 1.0's beside them. The SRAM views are
typical only, so power, drop and the paths through an SRAM are estimates.

====================================  ===================  ============  ============
Target                                Specification        so10-release  so12-release
====================================  ===================  ============  ============
setup at SS, worst of every mode      slack >= 0           +44.1 ps      +34.0 ps
hold, worst of every mode and corner  slack >= 0           +9.2 ps       +11.6 ps
clock slew at TT                      at most 60 ps        53.2 ps       31.8 ps
port skew of ``clk_core`` at SS       at most 50 ps        17.8 ps       33.2 ps
utilization (cells, taps, macros)     52%                  52.1%         52.6%
placed instances                      at most 100,000      78,731        80,984
SLVT share (flow count)               at most 32%          11.2%         11.7%
static drop VDD                       2.4%                 2.19%         1.24%
static drop VDD_CMP / VSS             2.4% each            1.73 / 1.14%  1.43 / 1.43%
power at the peak workload            estimate             103.6 mW      104.4 mW
router markers, DRC markers           none                 0, 0          0, 0
global route overflow                 not set              2,397         465
stuck-at fault / test coverage        not set              not run to    83.91 / 91.33%
                                                           the end
====================================  ===================  ============  ============

Hand-off views
~~~~~~~~~~~~~~

The small views are committed in views/, each generated by ``make views``
from the routed layout, and sign-off holds every one of them to the view that
``make views`` rebuilds. Small views, with size in bytes and SHA-256::

    mcg.lef                        215962  554ae3739d04ec21a2d60cec795740d7c3efe669405e8d4bed128f7e85a15989
    mcg.upf                          4115  8ce93d5fa2f4e244357781bbad8681f7d569fbb0e718c93d065631eca6ebee7c
    mcg_bumps.csv                     627  c7a0c2c243b2fef03810e0d0318e2cb448614284f6956373d39d51f325bad04a
    mcg_cmp_off.sdc               3829149  e1c67aa12ad70f8ba48e8521b28e8454bb9228d96b1f3f879ab5ca18e33892a1
    mcg_ff_0p77v_0c.lib           3560146  7f0d4c7b79867120d88d073e6a83f1aae91d9dba42190e54019734d7a49bd1ab
    mcg_func.sdc                  3899888  c0ec55156643c10b5f46ba19d32527acd3ca4923a4b199744544d1fbebc44a86
    mcg_pin_order.csv               53420  174f6009b2aa525465ae77c1ddb83f864b67793a7aa5f7a4c8e9fa417096fe39
    mcg_scan_chains.csv              2520  09ab2926cf16fbbafd29f207705a53e558bc5bd0b53e82961f06f9a1d7e16424
    mcg_shift.sdc                 3830328  c7154b9531f655454dccddb7b6ba30efac6510891b6dea0f8565ffe3abdb056e
    mcg_ss_0p63v_100c.lib         3565568  fbe7f5ac7500e383ea97524c8b728c472d3363ea3f6a2619aab2eecd08580529
    mcg_tt_0p70v_25c.lib          3536908  12ee32e0edd39c8352c4b934da9b8538bc47dd07d58cb30aaa33f5380e5a142b

The large views stay in build/views. Their manifest from run so12-release::

    mcg.gds                     147408856  0eedf6353c596afab2231f4d39b36951c45f5072b30fda6b135306328fb857fa
    mcg.def                     133969633  2cc6aaff9b4ad872af8d428df8c05e41689f360b8724565ab5b6eafcb5e7a5cc
    mcg.v                        10656332  41fca73b2d3a43d5fcc98ca88e4d764b68220d0a36c77ca9b379030bf582c81c
    mcg_pg.v                     13377952  960b2e8de5583017d00d4a6640d7bfcdae48e6a1b5882f6185c5af6d744c9504
    mcg_lvs.v                    24061214  42894ed4f705a5c54a5d6a50cb9c857994e42c69293d2ab38b908858468ed268
    mcg_ss_0p63v_100c.spef      191345599  b1bbe73afa400b62f1a1e713acbc6c8179580d70ee1d3d35bca98840a29fb732
    mcg_tt_0p70v_25c.spef       191345599  b1bbe73afa400b62f1a1e713acbc6c8179580d70ee1d3d35bca98840a29fb732
    mcg_ff_0p77v_0c.spef        191345599  b1bbe73afa400b62f1a1e713acbc6c8179580d70ee1d3d35bca98840a29fb732

Known limits
~~~~~~~~~~~~

* The SRAMs' timing views are typical only, so every path through an SRAM,
  the power and the drop are estimates, and the kit has no SRAM layout, so
  the GDS holds their cells empty for the chip to fill.
* The three SPEF files come from the one set of extraction rules that the kit
  has, so the TT model and the SS and FF models see the same wires.
* Sign-off's DRC deck read 352 (62.7%) of the die's windows over seven
  draws (run dr2-release-draws), with no marker.
* The global route overflows by 465 tracks, 110 of them on
  routing cells over macro edges. The detailed route has no marker.
* ATPG leaves 27,602 faults behind the SRAMs and 10,988 aborted faults, and
  transition faults were not modelled (run at3-so12-complete).

Listed misses
~~~~~~~~~~~~~

* Seed 2's mutant 97 changes records but no bench run makes it show, and
  seed 3's mutant 98 takes a configuration one ``clk_core`` cycle late,
  which is not shown to stay inside the interface's figure. The other four
  survivors of three draws change nothing a bench run can reach (Checks
  beyond sign-off, Mutants the bench can't catch).
* The global route's overflow is not zero, and 110 tracks of it lie
  over macro edges.


Release 1.0
-----------

Marocain-MCG 1.0 is the layout of commit 26d0013 (tag ``release-1.0``):
the match candidate generator as one flat ASAP7 block of 330 x 165 um, with
its 14 SRAMs and the matcher on the switched VDD_CMP, and the write bus, the
ring node and the clamps on the always-on VDD. Everything in this note comes
from one clean checkout, built to its views at commit ac41e67, whose views
commit 26d0013 adds, then signed off by ``make signoff SIGNOFF_FLAGS=--record``
at 26d0013 (run so10-release) and judged again on the same build with
``signoff run signoff/mcg.toml --release``.

Verdicts
~~~~~~~~

======================================  ==============================
Run                                     Verdict
======================================  ==============================
``make signoff`` (so10-release)         SIGNOFF PASS, 29 checks
``signoff run ... --release``           SIGNOFF PASS, 30 checks
project's own checks                    7 of 7 pass
======================================  ==============================

Figures
~~~~~~~

All from run so10-release. The SRAM views are typical only, so power, drop
and the paths through an SRAM are estimates.

====================================  ===================  ======================
Target                                Specification        so10-release
====================================  ===================  ======================
setup at SS, worst of every mode      slack >= 0           +44.1 ps
hold, worst of every mode and corner  slack >= 0           +9.2 ps
clock slew at TT                      at most 60 ps        53.2 ps
port skew of ``clk_core`` at SS       at most 50 ps        17.8 ps
throughput (bench ``workload``)       1.0 position/cycle   1.0
beat to record                        at most 24 cycles    23
outline                               330 x 165 um         330 x 165 um
utilization (cells, taps, macros)     52%                  52.1%
placed instances                      at most 100,000      78,731
SLVT share (flow count)               at most 32%          11.2%
static drop VDD / VDD_CMP / VSS       2.4% each            2.19% / 1.73% / 1.14%
power at the peak workload            estimate             103.6 mW
router markers, DRC markers           none                 0, 0
global route overflow                 (none wanted)        2,397 tracks
====================================  ===================  ======================

The runs that led here are in runs/, from so7-final (the drop on VDD at
2.64%) through so8-closure (clock slew at the table banks) and so9-release
(the drop at the west edge's input buffers, 2.49%).

Hand-off views
~~~~~~~~~~~~~~

The small views are committed in views/, each generated by ``make views``
from the routed layout, and sign-off holds every one of them to the view that
``make views`` rebuilds. The integration notes (Integration notes, Views) say
what each holds.

Small views, with size in bytes and SHA-256::

    mcg.lef                        215067  ff566c5c8cfa60015beba713e62aa6823ac000736675bdb8a1eae7d507a181db
    mcg.upf                          4115  8ce93d5fa2f4e244357781bbad8681f7d569fbb0e718c93d065631eca6ebee7c
    mcg_bumps.csv                     550  ea400f58de3f2da1128fd56b2f899516cdcf6e733f8c6b9a46a4efb495977e13
    mcg_cmp_off.sdc               3833843  27e9e91082332986b4aad69b40b641990e09838c23ad7bd9de07766a13c19235
    mcg_ff_0p77v_0c.lib           3506351  cc138182be2e26254329303b23cd564f0637fd001de5d0127230b5daec8a864d
    mcg_func.sdc                  3843482  02e154e215f9a046a5585f0432a9fe24eec23be50aa84a105e406ccd4079b189
    mcg_pin_order.csv               53420  174f6009b2aa525465ae77c1ddb83f864b67793a7aa5f7a4c8e9fa417096fe39
    mcg_scan_chains.csv              2522  b53ec8302e205f6205751f1e0b5a95ce53555a9a7f6d0002398381e4ddc9c83d
    mcg_shift.sdc                 3835022  df9152a1f50f4a5b86e07c4f0733a6ded1975327ab70dfab764bfd97b35302b3
    mcg_ss_0p63v_100c.lib         3490567  afe0b25c6dd66a05f31f8d3cb93426718838fd88c9847015558ff281733bed31
    mcg_tt_0p70v_25c.lib          3474726  bfe1b9c33bfe7961991a10c09a3a32ec1578f499fd294823684b2af3750e2cbb

The large views stay in build/views. Their manifest from run so10-release:

::

    mcg.gds                     148197388  284631a849cbb3dab142fc2db680c5ed821dbbc92c20344e55d5032c88d23ad2
    mcg.def                     134177322  b48acecf93e4b6f86e2fc36b36ede8d62503587926d036fd70aa6ce0d2b93c81
    mcg.v                        10428769  b3acc684626a58342d8f3c91c44a7e40d229fc4e5bf7c147dc626b927f5706d6
    mcg_pg.v                     13077287  37416d25abe8e543f3ca08aa872b62e2ad66148e8360c05f938a1db9c6083271
    mcg_lvs.v                    24138732  d3e07e5bfada320c75332b44e053fa273113905692d57ec94bf5a3f8e5e84864
    mcg_ss_0p63v_100c.spef      224354682  2897e3c6c08437f06ee418bb5c380a06303578295f91a61b7e3d1ed1b8c8e32a
    mcg_tt_0p70v_25c.spef       224354682  2897e3c6c08437f06ee418bb5c380a06303578295f91a61b7e3d1ed1b8c8e32a
    mcg_ff_0p77v_0c.spef        224354682  2897e3c6c08437f06ee418bb5c380a06303578295f91a61b7e3d1ed1b8c8e32a

The three SPEF files are one extraction, as the limits below explain.

Known limits
~~~~~~~~~~~~

* The SRAMs' timing views are typical only, with derates of 10% for the slow
  and fast corners, so every path through an SRAM, the power and the drop are
  estimates.
* The kit has no layout of the SRAMs. The GDS holds their cells empty, and the
  chip fills them with the memories' layout.
* The three SPEF files come from the one set of extraction rules that the kit
  has, so the TT model and the SS and FF models see the same wires.
* Sign-off's DRC deck ran on 113 of the die's 561 windows, as it does by
  default.
* The global route overflows by 2,397 tracks over the derated capacity, over
  the west table bank column and in the band beside the write-bus register
  arrays. The detailed route has no marker.
* ATPG covered 82.9% to 88.8% of the stuck-at faults of the so7-final netlist
  in a 300-second run. It was not rerun on this netlist, and transition faults
  were not modelled.

Listed misses
~~~~~~~~~~~~~

* Mutants 10 and 24 of sign-off's draw survive the bench, since neither
  changes what the ports show (Checks beyond sign-off, Mutants the bench can't
  catch).
* The global route's overflow above is not zero.
