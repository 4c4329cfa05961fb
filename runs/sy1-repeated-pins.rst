sy1-repeated-pins: synthesis without the cells that take one net on two pins
============================================================================

Release 1.1's ATPG classed 38,103 faults redundant in their cell, on
``AO32x1``, ``OA332x1`` and ``AO332x1`` cells that have one net on two pins.
We synthesized the RTL of commit fdfedeb three times with the synthesis
script of that commit at four threads: as it is, with the ``x1`` size of the
three cells barred, and with every size of the three barred. Nothing else
changed.

Synthesis writes its stages before technology mapping as generic gates, and
none of the six has a gate with one net on two inputs. The pins are joined
by the mapper, which covers a two-input AND term with an ``AO32x1`` because
the kit's ``AO32x1`` (0.117 um2) is smaller than its ``AO22x1`` (0.131 um2),
and an ``OA222`` or ``AO222`` term with an ``OA332x1`` or ``AO332x1`` for
the same reason. Barred, the mapper joins the pins of the next cell that
covers the term at less area:

==========================  =======  ===========  ==========  ========  =================
Synthesis                   Cells    Area (um2)   WNS (ps)    TNS (ns)  Cells with a net
                                                                        on two pins
==========================  =======  ===========  ==========  ========  =================
as released                 72,104   26,239       -249.8      -124.6    19,519 (17,916 of
                                                                        the three)
``x1`` of the three barred  72,280   26,528       -362.5      -379.4    4,255 (1,353 on
                                                                        ``AO32x2``)
all sizes barred            71,603   26,541       -291.6      -413.0    2,615 (901 on
                                                                        ``OA331x1``)
==========================  =======  ===========  ==========  ========  =================

The slacks are synthesis's estimates with ideal clocks, before repair. Both
trials cost about 1.1% of the area and triple the total negative slack, with
the outline already at 55% utilization, so we did not place them and the
script stays as it is. The faults stay classed redundant in their cell, and
the Stuck-at ATPG document (Cells with one net on two pins) gives the cause.
