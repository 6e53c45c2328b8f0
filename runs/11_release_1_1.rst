Run 11: make signoff of release 1.1, both levels signed off
===========================================================

Commit ``17daf08``, ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a
fresh checkout with an empty build folder, started at 21:15 and done in 89
minutes. It holds the spare stage, the metal revision bits, the view margins
and the checks that the review of run 10 hardened. Its routed DEFs of both
levels are byte for byte those of the development build that the review and
the view margin work ran on.

::

    SIGNOFF PASS kru_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record

    project check signoff kru_slice: PASS in 1122 s, exit 0
    project check signoff kru_top: PASS in 3216 s, exit 0
    project check routed-files: PASS, 7 of 7 files
    project check slvt-share kru_slice: PASS, slvt_pct 2.0
    project check slvt-share kru_top: PASS, slvt_pct 6.9
    project check withdrawn-macros: PASS, kru_top: 64 instances of
        fakeram7_128x64 through its blocks
    project check floorplan kru_slice: PASS, 4 of 4 chains hold 4927 of 4927
        scan flip-flops, 24 spare flip-flops apart
    project check floorplan kru_top: PASS, 16 of 16 chains hold 7018 of 7018
        scan flip-flops, 28 spare flip-flops apart
    project check scan-shift kru_slice: PASS, 4 of 4 shifted as traced
    project check scan-shift kru_top: PASS, 16 of 16 shifted as traced
    project check reset-x rtl: PASS, 0 unknown, 0 open in reset
    project check reset-x routed: PASS, 0 unknown, 0 open in reset
    project check spares: PASS, slice 12 groups, 300 spares, 1.12% of 26744
        logic cells, 23.5 um; top 14 groups, 350 spares, 1.30% of 26974,
        22.4 um; metal revision 0 from the tie pairs, METAL_REVISION 0
    project check view-margins: PASS, worst optimism +0.1 ps at every level
        and corner, limit 1 ps
    project check flat-timing SS: PASS, setup +39.57 ps, hold +28.33 ps
    project check flat-timing FF: PASS, setup +233.23 ps, hold +10.21 ps
    project check flat-timing TT: PASS, setup +174.26 ps, hold +18.65 ps
    project check clock-insertion SS: PASS, clk 485.5 ps, skew 33.4 ps
    project check clock-insertion FF: PASS, clk 316.3 ps, skew 33.6 ps
    project checks: PASS, 19 of 19 passed

Figures beside release 1.0 (run 09). Cells are the sign-off's placed standard
cells, with the spares counted apart, and its logic cells of the synthesized
netlist.

====================================  ==================  ==================  ==================  ==================
Figure                                Slice, 1.0          Slice, 1.1          Top, 1.0            Top, 1.1
====================================  ==================  ==================  ==================  ==================
Setup, SS, ``func``                   +0.064 ns           +0.060 ns           +0.042 ns           +0.020 ns
Setup, FF, ``func``                   +0.556 ns           +0.561 ns           +0.256 ns           +0.242 ns
Setup, SS, ``shift``                  +5.306 ns           +5.166 ns           +0.505 ns           +0.444 ns
Setup, FF, ``shift``                  +5.535 ns           +5.471 ns           +0.790 ns           +0.773 ns
Hold, FF, both modes                  +0.011 ns           +0.011 ns           +0.011 ns           +0.010 ns
Hold, SS, both modes                  +0.027 ns           +0.028 ns           +0.030 ns           +0.031 ns
Insertion ``clk``, SS, flat           --                  --                  399.1 to 492.3 ps   387.0 to 485.5 ps
Skew ``clk``, SS, flat                --                  --                  30.5 ps             33.4 ps
Spread with derates, SS, flat         --                  --                  93.2 ps             98.5 ps
Insertion ``ctl_clk``, SS, flat       --                  --                  402.8 to 475.3 ps   408.7 to 478.5 ps
Clock skew, sign-off, own registers   18.0 ps             23.2 ps             22.4 ps             29.3 ps
Static drop                           0.45%               0.45%               1.57%, 1.55%        1.57%, 1.55%
SLVT share                            2.0%                2.0%                6.5%                6.9%
Placed cells                          31,358              31,674, 300 spares  47,886              46,863, 350 spares
Logic cells (synthesized)             26,351              26,351              26,857              26,891
Die                                   13,852.9 um2        13,852.9 um2        140,024.0 um2       140,024.0 um2
Workload power                        48.87 mW            48.93 mW            401.68 mW           402.16 mW
====================================  ==================  ==================  ==================  ==================

The top's setup slack at SS fell from +41.6 to +19.7 ps. In both releases the
worst path runs from a slice's ``acc_data`` through the merge adders to a carry
register of the merge, and both reach the last adder at the same time
(1.4087 and 1.4086 ns). After it, the 1.0 path passes four hold buffers to
``own_carry[1]`` (169 ps), and the 1.1 path passes six and an AO331 to
``own_carry[0]`` (194 ps)::

     0.3229    0.6339 ^ u_slice4/acc_data[1] (kru_slice)
     0.0270    1.4086 v _41772_/CON (FAx1_ASAP7_75t_L)
     0.0310    1.4396 v hold18669/Y (BUFx2_ASAP7_75t_L)
     ...
     0.0239    1.6026 ^ hold20223/Y (BUFx2_ASAP7_75t_L)
               1.6027 ^ u_merge.g_column[0].u_column.own_carry[0]/D
                0.0197   slack (MET)

The hold buffers serve the short paths into the same register, which start at
the slices' outputs. The slices' views now carry the early derate, and the top
derates them again, so their outputs reach the top 9.75% early in hold repair
instead of 5%, which is the likely cause of the two extra buffers. Flat timing, which derates once, gives +39.6 ps on the same
layouts. The spread of ``clk`` with derates rose from 93.2 to 98.5 ps, of the
100 ps limit, because the slice's own tree, built again around the spares,
spreads its registers by 23.2 ps against 18.0 ps. The top's synthesized logic
cells rose by 34, the ID read logic that now reads the tie pairs instead of
constants. The spares draw only leakage, and the workload power rose by less
than 0.5 mW.

Also run on the same layouts: ``make read-views`` in the release build (PASS
at SS and FF, least margin +10.3 ps on ``st_data`` hold at FF), and in the
development build, whose routed DEFs are the same, ``make check-spares-bad``
and ``make check-view-margins-bad``, each failing as expected on its faulty
input. ``make equiv-top-bad`` fails as expected in CI. Not run: ``make views-bad`` and
``make read-views-bad``, whose inputs did not change.
