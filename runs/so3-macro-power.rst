so3-macro-power: SRAM power at the workload, for power.macro_mw
===============================================================

The static drop is judged at the specification's peak, with 3 mW in each
256x64 and 6 mW in each 64x256 SRAM. Sign-off gives a macro only what its
Liberty view and ``power.macro_mw`` state, so we ran its power check alone
(``signoff run signoff/mcg.toml --only power``) on the clean build of commit
``e0ac126`` with the bench's workload, run ``test=workload,seed=1``, and read
each SRAM from ``power/instances.tsv``.

==================  ============  ============  ============  ============
Macro               Internal mW   Switching mW  Leakage mW    Total mW
==================  ============  ============  ============  ============
fakeram_256x64      2.686-2.695   0.011-0.056   0.129         2.833-2.871
fakeram7_64x256     2.680         0.002-0.004   0.129         2.810-2.812
==================  ============  ============  ============  ============

Nearly all of it is the clock pin: 1.345 pJ for each edge, with the clock
running in almost every cycle, since the SRAMs hang on the root gate's
ungated branch. The averages are 2.852 mW and 2.811 mW, so ``macro_mw`` is
0.15 mW for the 256x64 and 3.19 mW for the 64x256, as the specification
derives under Sizes and margins. The whole block read 75.7 mW by Liberty
alone, 39.6 mW of it in the SRAMs. With the added power the SRAMs take 66 mW
and the block about 102 mW.

The check passed its four items. Activity came from a run without cell
delays, so glitch power is left out, and the SRAM views are typical only, so
every figure here is an estimate.
