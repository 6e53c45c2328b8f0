Run 14: release 2.0, the new base
=================================

Commit ``2c597fd``, ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a
fresh checkout with an empty build folder, started at 20:14 and done in 96
minutes, while the trial metal change and a second clean build ran beside it.
Both levels gave SIGNOFF PASS, and 21 of the 22 project checks passed. The
clock spread with derates at SS failed at 103.5 ps against 100 ps, so release
2.0 is not signed off, and the miss stands in ``signoff/pending``.

::

    SIGNOFF PASS kru_slice: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, faults, record
    PASS  sdc          22 of 22 items passed
    pass slew/func/SS: 0 pins over; worst load_slew7236/A 0.127 ns
        (at most 0.32)

    project check release-1-2-rtl: PASS, both sides take BASE_REVISION 3 and
        METAL_REVISION 0; the RTL equals release 1.2 but for the revision
        constants
    project check response-ports: PASS, SS s_axil_bresp[1] slew 55.3 ps,
        s_axil_rresp[1] 43.0 ps; worst slew of the other AXI4-Lite outputs
        74.8 ps at s_axil_rdata[25]
    project check spares: PASS, kru_top groups 14, channel sites 32,
        spares 446, share 1.66%; buffers and ties: 0 of 22464 lie farther
        than 30.0 um from a spare buffer, the farthest 22.0 um
    project check clock-insertion SS: FAIL, clk spread with derates at SS is
        103.5 ps, over the 100 ps limit
    project checks: FAIL, 1 of 22 failed

The lock check is not applicable in a fresh checkout outside the working
folder, as in every clean run.

Base and its hashes
-------------------

The slice's inputs did not change, and its routed DEF is that of run 13
(sha256 ``763e6028...``), so its sign-off figures equal those of run 13 and
``runs/signoff.csv`` keeps its rows. A second clean checkout of the same
commit with an empty build folder and ``THREADS=8`` gave the same routed DEFs
of both levels, and the development build at the same inputs did too.
``eco/base_2_0.sha256`` holds the hashes, and ``make check-base`` compares a
build with them.

::

    763e602805367ccb213dcbff51df3cc54b1d6d0854263a1197c9ef5d6cb2801d  kru_slice/final/final.def
    195160b0e6f4cd52f98451f62b2302e49a81708e8deb62238ef1e1d76c106278  kru_top/final/final.def

Figures beside release 1.2
--------------------------

Release 1.2 is run 13. Its top keeps the cells of the base of release 1.1;
the hold-buffer count of that base comes from a rebuild at ``716dea2`` whose
routed DEF equals run 12's by hash. Flat figures time both levels together on
the sign-off parasitics.

=======================================  =====================  =====================
Figure                                   Run 13 (1.2)           Run 14 (2.0)
=======================================  =====================  =====================
Setup, SS, ``func``, top                 +0.0197 ns             +0.0654 ns
Setup, FF, ``func``, top                 +0.2416 ns             +0.2605 ns
Setup, SS, ``shift``, top                +0.4439 ns             +0.3881 ns
Setup, FF, ``shift``, top                +0.7728 ns             +0.7232 ns
Hold, FF, both modes, top                +0.0102 ns             +0.0100 ns
Hold, SS, both modes, top                +0.0306 ns             +0.0250 ns
Slice setup SS, hold FF                  +0.060, +0.011 ns      the same
Hold buffers inserted in the top         7,889                  10,790
Flat setup and hold, SS                  +39.57, +28.33 ps      +49.38, +24.90 ps
Flat setup and hold, FF                  +233.23, +10.21 ps     +267.34, +9.98 ps
Insertion ``clk``, SS                    387.0 to 485.5 ps      437.4 to 540.9 ps
Skew and spread ``clk``, SS              33.4, 98.5 ps          34.2, **103.5 ps**
Insertion ``ctl_clk``, SS                409.0 to 478.5 ps      465.3 to 540.5 ps
Skew and spread ``ctl_clk``, SS          9.4, 69.5 ps           5.8, 75.1 ps
Insertion ``clk``, FF                    244.4 to 316.3 ps      278.8 to 356.5 ps
Skew and spread ``clk``, FF              33.6, 72.0 ps          34.9, 77.8 ps
Spread ``ctl_clk``, FF                   --                     46.6 ps
Worst slew, SS, limit 320 ps             311.0 ps               127.0 ps
Response slew, SS                        311.0 ps (rresp)       55.3 ps (bresp), 43.0 ps (rresp)
Static drop, top                         1.57% VDD              1.57%
Static drop, slice                       0.45%                  0.45%
Placed cells, top                        46,863                 49,881
Synthesized cells, top                   26,862                 26,903
Registers, top                           7,030                  7,030
Spares, slice                            300 of 300 left        300 of 300 left
Spares, top                              325 of 350 left        446 of 446 left (350 in
                                                                14 groups, 96 at 32
                                                                channel sites)
Die, top                                 140,024.0 um2          140,024.0 um2
Wire length, top                         501,532 um             501,172 um
Workload power, top                      402.16 mW              402.20 mW
Workload power, slice                    48.93 mW               48.93 mW
=======================================  =====================  =====================

The instance derate that the top no longer adds shows in the flat setup at SS
(+9.8 ps) and in the top's own setup, but not in the hold-buffer count. At
global routing on the development layouts the new constraints left 898
endpoints under the hold margin against 1,193 with the old ones on the same
RTL, yet the routed repair inserted more buffers on the new tree and
placement than on the base of 1.1. Every clock is later by about 50 ps than in
run 13, because the tree builder made 320 buffers of smaller fanout where the
base of 1.1 had 223, and the slices now wait for the top's registers.

Clock spread
------------

On the first layout of 2.0 the tree trim left the slices' clock pins within
4.4 ps, and the spread with derates was 108.4 ps at SS on the flow's own
extraction. Two causes showed in the flat arrivals at each slice's registers.
Weak leaves (BUFx3 and BUFx4) gave their slices a slower slew and delayed
their own trees by up to 8 ps, which a trim on the pin's arrival does not
see, and the top's latest registers arrived 8 ps after every slice's. The
levelling now adds the view's ``max_clock_tree_path`` at the pin's slew to
each pin's arrival, and aims the slices no earlier than the top's latest
register. On the flow's extraction that gave 99.9 ps, with the eight slices'
registers within 7.1 ps after the trim and their estimates within 2 ps of
the flat figures.

The sign-off's extraction at SS (maximum RC) moved the top's own registers
later than the slices':

==========================  ==============  ==============
Sinks                       Earliest early  Latest late
==========================  ==============  ==============
Top registers               459.1 ps        540.9 ps
``u_slice0`` to ``_5``      437.4 ps        533.5 ps
``u_slice6``                444.7 ps        538.9 ps
``u_slice7``                440.5 ps        534.3 ps
==========================  ==============  ==============

Each slice spreads its own registers by about 94 ps with derates, so the top's
registers must end no later than the slices' latest. The next step is to aim
the slices at the top's latest register on the sign-off's extraction, or with
the difference between the two extractions as a margin, and to trim them by
more than threshold where that falls short.

Trial metal change
------------------

``make eco-trial`` ran the steps of a metal change on the 2.0 base in the
development build, whose routed top equals that of this run by hash, with
``tests/cases/eco_trial`` as the change folder. The change moves the two
readers of revision bit 0 to the tie-high of its pair, so ``ID`` would read
``0x4B525531``. It is not released.

::

    eco-base: PASS the rebuilt base equals the routed top of
        tests/cases/eco_trial/base.sha256, sha256 195160b0...
    eco-base-bad: PASS the comparison failed as expected
    eco: moved 2 loads from u_axil_regs.u_metal_revision_0.low to
        u_axil_regs.u_metal_revision_0.high
    eco: 1 nets to route on M2-M4, 1 instances with moved pins
    eco-layers: M1: 3 shapes removed, 3 added, on 2 nets; V1 3 and 3; M2 8
        and 8; V2 2 and 2; M3 3 and 3
    eco-layers-bad: PASS the check failed as expected
    equiv-top-eco_trial: Verdict: EQUIVALENT (the patched RTL's netlist)
    PASS  equiv   6 of 6    PASS  rtl     6 of 6    PASS  frozen  17 of 17
    PASS  routing 6 of 6    PASS  lvs     7 of 7    PASS  drc     3 of 3
    eco-signoff: PASS eco_trial, checks frozen,routing,drc,lvs,equiv,rtl

The frozen check counted 0 cells added, moved or resized, 1 removed (the
tie-low left with no net) and 2 nets rerouted.

Bad cases
---------

Each new check was seen to fail on its bad input on the layouts of this run
(the development build, equal by hash): ``check-view-margins-bad``,
``check-view-margins-slew-bad`` (a 400 ps slew on ``u_slice5/ld_data[3]``),
``check-view-margins-derate-bad``, ``check-flat-derate-bad`` (a derate of 1.0
on the hierarchical ``u_slice0``, measured 1.0000), ``check-response-ports-bad``
(400 fF on ``s_axil_rresp[1]``), ``check-spares-bad`` (with a removed channel
site and a channel repeater 59.2 um from a spare buffer),
``equiv-release-1-2-bad`` (the write response on bit 0, inside ``make
signoff``) and ``check-id-file-bad`` (in CI).

What was not run
----------------

The metal-change trial ran in the development build, not in this run's
folder. No release uses a spare, so the spare check's comparison with a change
file ran only in its bad case.
