so6-hold-ports: the drop on VDD, and hold at the write bus inputs
=================================================================

The same flow at commit ``47ef663`` added two tree changes from run so4-full:
the SRAM clock buffers beside their tree net's driver, and setup repair that
aims 20 ps past zero. The sign-off was stopped once the drop had run, since
two results decided the next steps::

    FAIL  slack        44 of 51 items passed
          fail hold/func/SS: -0.019259 ns (at least 0), wbus_in[88] to
          u_wbus.stage1[88]$_DFF_P_/D; 8 of 24382 endpoints miss
    FAIL  ir           2 of 3 items passed
          fail drop/VDD: 2.6899 % (at most 2.4), 18.8 mV at input542 (7.425, 154.17)

**Hold.** Eight write-bus inputs reach their stage-1 flops with 19 ps too
little delay at SS. The port's minimum delay is 0 from the mean clock arrival,
and the new tree clocks those flops later than the mean, so the short path
from the pin's input buffer misses. Commit ``6f36b0a`` repairs hold on input
port paths to 50 ps on the global routes.

**Drop on VDD.** As in run so4-full, the worst VDD cell is an input buffer of
the write bus at the band's west end, 83 um from the VDD bump at x 90 um.
Half of the bus's 528 inputs toggle every cycle, and their current runs along
the north strip. VDD_CMP and VSS pass. The grid along the band is the next
fix; it stays open in signoff/pending.

=====================  ===========  ===========
Figure                 so4-full     this run
=====================  ===========  ===========
outline                340 x 170    330 x 165
drop, VDD              2.59%        2.69%
worst hold, func SS    +10.7 ps     -19.3 ps
=====================  ===========  ===========
