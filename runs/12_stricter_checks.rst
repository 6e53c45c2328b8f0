Run 12: make signoff with the stricter project checks
=====================================================

Commit ``e6b2d8f``, ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a
fresh checkout with an empty build folder, started at 23:47 and done in 93
minutes. The commit adds three project checks' rules to release 1.1 and
changes no flow input, so the run had to rebuild the layouts of run 11. It
did: the routed DEFs, the netlists and the timing views of both levels are
byte for byte those of run 11, and the GDS files differ only in their date
records. The recorded figures in ``runs/signoff.csv`` came out unchanged.

::

    SIGNOFF PASS kru_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record

    project check floorplan kru_slice: PASS, 8 of 8 fakeram7_128x64 macros
    project check floorplan kru_top: PASS, 8 of 8 kru_slice blocks,
        64 fakeram7_128x64 macros at the slice's 8 each; band 2.16 to
        23.92 um, 5873.2 um2 of cells and 41.4 um2 of spares on 11354.3 um2
        of free sites, utilization 0.521; 1024 stream bits checked against
        their columns with 5.211 um of slack, worst 0.000 um past the slices
    project check spares: PASS, kru_slice groups 12, kru_top groups 14
    project check view-margins: PASS, worst optimism +0.1 ps at SS and FF
        at both levels, +0.1 ps slice and +0.2 ps top at TT
        (s_axil_rdata[2], output late, slew 10 ps, load 23.04 fF)
    project checks: PASS, 19 of 19 passed

The new rules close review rows R31, R39 and R40.

=================================  ==========================  ==========================
Rule                               Release 1.1 layouts         Bad case
=================================  ==========================  ==========================
Macros of the slice                8 of 8                      1 of 8
Slices of the top                  8 of 8, ``u_slice0`` to 7   7, ``u_slice7`` missing
Stream pins under their columns    1,024, none past its        2 pins under the wrong
                                   column's slices             column
Band utilization, limit 0.65       0.441 placed, 0.521 routed  0.731
Spare groups                       12 slice, 14 top            11 and 13
Revision ties FIXED                8 of 8                      ``u_metal_revision_3``
                                                               ``.u_high`` PLACED
View margins at TT                 +0.2 ps at most             +63.1 ps top, +22.5 ps
                                                               slice (writer's views)
=================================  ==========================  ==========================

In the same checkout after the run, ``make check-view-margins-bad`` failed as
expected at SS, FF and TT on both levels, and ``make check-spares-bad`` and
``make check-floorplan-bad`` found every fault of their copies. CI
(``make ci``) passed in a clean clone with an empty HOME in 14 minutes. All
other figures are those of run 11, which the README and the run 11 record
give.

The floorplan check's band figure counts only cells wholly below the
slices' keep-out. Nine logic cells of the routed top stand in the 2 um strip
between that edge and the slices, in the channels' mouths, and count toward
neither the band's figure nor the cells above the band. This is listed in the
README.
