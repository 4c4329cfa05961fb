rb1-release-1.1-rebuild: release 1.1 rebuilt from its commit, and its SRAM paths
================================================================================

Release 1.1's sign-off reports were not kept, so its SRAM path slacks were
not known when release 1.2 was built, and run fl1-memory-test had to compare
with the release 1.2 RTL on release 1.1's flow. We rebuilt release 1.1 from
commit ``dc77e82`` in a clean clone whose build folder started empty, with
``make gds`` at eight layout threads (25 minutes beside two DRC draws), and
ran ``signoff run signoff/mcg.toml --only slack`` on it.

The rebuild is release 1.1's layout. The routed DEF and netlist have the
SHA-256 of release 1.1's manifest (release notes, Release 1.1, Hand-off
views), and the GDS has its size, 147,408,856 bytes. The GDS's own hash
differs, since the library and cell records carry the date they were
written. Sign-off's slacks equal run so12-release's::

    6_final.def  2cc6aaff9b4ad872af8d428df8c05e41689f360b8724565ab5b6eafcb5e7a5cc
    6_final.v    41fca73b2d3a43d5fcc98ca88e4d764b68220d0a36c77ca9b379030bf582c81c
    PASS  slack        51 of 51 items passed, 668 s
    figures: period_ns=1 setup_slack_ns=0.034008 hold_slack_ns=0.011607

SRAM paths
----------

``flow/sram_paths.py`` reads the worst slack of each kind from sign-off's
endpoint tables (timing/MODE/CORNER/sta.tsv). Reads start at a macro's read
data, writes end at a macro input, and none means that no endpoint's worst
path is of that kind. In release 1.1 the read data reaches the lookups' and
lanes' registers, whose worst paths start elsewhere, so only the lanes'
reads show, at TT and FF. In release 1.2 the collars' fail bits end reads
of their own. Slacks in ps, func mode, release 1.1 (this run) against release 1.2 (run
so13-release):

======  =======  ============  ============  ============  ============
Corner  Release  Setup, read   Setup, write  Hold, read    Hold, write
======  =======  ============  ============  ============  ============
SS      1.1      none / none   +162 / +92    +155 / +211   +148 / +100
SS      1.2      +126 / +164   +112 / +42    +218 / +228   +135 / +97
TT      1.1      none / +403   +373 / +328   none / none   +86 / +51
TT      1.2      +317 / +354   +353 / +285   none / none   +73 / +47
FF      1.1      none / +489   +483 / +455   none / none   +47 / +22
FF      1.2      +422 / +457   +487 / +419   none / none   +37 / +19
======  =======  ============  ============  ============  ============

Each cell gives banks, then lanes. The shift mode's write paths have the
same hold slacks and 9 ns more setup.

The write paths lost 50 ps at SS. The worst lane write is the same path in
both, ``p7_info`` into lane 2 odd's address pin, and went from +92.3 to
+42.4 ps through the collar's address mux. The worst bank write moved from
bank 4's write data to bank 2's (+162.2 to +112.4 ps). The reads ending at
the fail bits have +126 ps and more at SS. Every SRAM path keeps at least
18 ps of hold and 42 ps of setup, with the SRAM views typical only.

Not checked here: the GDS beyond its size, since the release 1.1 GDS was
not kept to compare with, and any check but slack on the rebuild.
