Runs 15 and 16: release 2.0 signed off
======================================

Run 16 is the sign-off of release 2.0: commit ``d3be179``,
``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh checkout with an
empty build folder, started at 01:31 and done in 94 minutes. Both
levels gave SIGNOFF PASS and all 22 project checks passed, the clock spread
with derates at SS among them.

::

    SIGNOFF PASS kru_slice: 27 passed; not applicable: lock, frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top: 28 passed; not applicable: lock, frozen, antenna,
        rebuilt, faults, record
    pass slew/func/SS: 0 pins over; worst load_slew15836/A 0.1337 ns
        (at most 0.32)

    project check clock-insertion SS: PASS, clk_SS_max_ps 534.8;
        clk_SS_skew_ps 25.3; ctl_clk_SS_max_ps 528.2
        (clk_SS_spread_with_derates_ps 96.7)
    project check clock-insertion FF: PASS, clk_FF_max_ps 347.3;
        clk_FF_skew_ps 25.2 (clk_FF_spread_with_derates_ps 67.5)
    project check flat-timing SS: PASS, setup_worst_SS_ps 45.94;
        hold_worst_SS_ps 23.34
    project check flat-timing FF: PASS, setup_worst_FF_ps 258.45;
        hold_worst_FF_ps 10.00
    project check response-ports: PASS, SS s_axil_bresp[1] slew 48.9 ps,
        s_axil_rresp[1] 57.7 ps; worst slew of the other AXI4-Lite outputs
        75.7 ps at s_axil_rdata[28]
    project check view-margins: PASS, kru_top SS worst optimism +0.2 ps at
        s_axil_bresp[1], limit 1 ps
    project checks: PASS, 22 of 22

Run 15, the first clean run of the new trim at ``7a82439``, gave the same
layouts, SIGNOFF PASS of both levels and 21 of 22 project checks. The view
margin check failed twice on the top's views, which are now written from the
new extraction (below), and ``d3be179`` holds its two fixes. The lock check is
not applicable in a fresh checkout outside the working folder, as in every
clean run.

Clock spread
------------

Run 14 missed the spread with derates at SS by 3.5 ps. The flow had levelled
the slices on its own extraction, on which the design read 99.9 ps, but the
sign-off extracts with OpenROAD's extractor, and against it the routing tool's
extraction had put the clock arrivals 14 to 24 ps early, unevenly between
slices (flat, run 14's layout):

==========================  ====================  =====================
Sinks, SS                   Flow's extraction     Sign-off's extraction
==========================  ====================  =====================
Top registers               436.9 to 517.2 ps     459.1 to 540.9 ps
``u_slice3``                417.3 to 510.2 ps     437.4 to 531.5 ps
``u_slice5``                423.9 to 517.2 ps     437.6 to 531.4 ps
``u_slice6``                423.7 to 516.6 ps     444.7 to 538.9 ps
==========================  ====================  =====================

Each slice spreads its own registers by 93 to 95 ps with derates, so the
slices must stand within a few ps of each other and the top's registers inside
their span. A 7 ps error between slices is more than that leaves. Three
changes followed, each judged on the development build at the routed stage
with the flat measure on the sign-off's extraction:

* The route stage extracts the routed top and slice with OpenROAD's extractor,
  the kit's rules and via resistances (``flow/extract.tcl``). On run 14's top
  its parasitics equal the sign-off's net for net.
* The trim times the top flat with every slice's routed netlist instead of the
  slices' views, whose tree arcs give each slice about 5 ps more spread than
  its layout. It tries every mix of thresholds on each pin's own buffers and
  keeps the one with the smallest span, the top's registers included. On run
  14's layout the best mix still gave 104.4 ps, because the slices that had to
  be slower were already in LVT.
* The tree stage puts a delay buffer beside every slice clock pin, sizes it
  with the leaf in LVT or SLVT, and aims the slices 6 ps after the top's latest
  register, so that every pin has at least two buffers of its own. For the four
  pins with only two, the trim also tries the buffer above them, which each
  shares with a neighbour and some of the top's registers.

The trim's figure on each development layout, which the flat check then
measured alike:

=====================================================  ===========
Development layout                                     Span, SS
=====================================================  ===========
Run 14                                                 103.5 ps
Flat trim, margin 10 ps                                100.5 ps
Leaves in LVT or SLVT at the tree, margin 10 ps        101.2 ps
Delay buffer at every pin, margin 10 ps                103.9 ps
Delay buffer at every pin, margin 6 ps                 99.0 ps
The same, with the shared buffers above two-buffer     96.7 ps
pins
=====================================================  ===========

With a margin of 10 ps, slices 0 to 3 came out of routing later than slices 4
to 7 could follow even at their fastest mix, and a margin of 6 ps kept them
within reach. The trim put both shared buffers (``clkbuf_6_1__f_clk`` and
``clkbuf_6_4__f_clk``) in SLVT, which moved the top's latest registers from
534.7 to 525.9 ps and its earliest from 455.2 to 446.9 ps. The eight slices'
registers now start within 1.9 ps of each other at SS.

View margins
------------

The top's timing views are written from the top's ``final.spef``, which is
now the new extraction. In run 15 ``check-view-margins`` first stopped because
the routed repair drives ``s_axil_rvalid`` with a BUFx16f, whose load limit of
737.28 fF lay beyond the grid's last load of 368.64 fF. With that point added,
the top's input setup checks were up to 2.8 ps optimistic at a 160 ps slew
(``scan_in[13]``, 44 arcs over 1 ps). The writer's shortfall, from the bad
case on the same layout, grew at large slews, and the top's setup margins were
derived again by the rule of ``scripts/views.mk``:

======================  =====  =====  =====  =====  =====  ======
Input slew (ps)         5      10     20     40     80     160
======================  =====  =====  =====  =====  =====  ======
Shortfall, run 14       0.5    1.0    2.0    3.9    5.4    5.8
Shortfall, run 15       0.5    1.0    2.0    4.0    7.5    9.8
Setup margin (ps)       1.5    2.0    3.0    5.0    8.5    11.0
======================  =====  =====  =====  =====  =====  ======

The check then passed on run 15's layouts, and its three bad cases
(``check-view-margins-bad``, ``-slew-bad`` and ``-derate-bad``) still failed
as they must.

Base and its hashes
-------------------

The slice's inputs did not change, and its routed DEF is that of runs 13 and
14 (sha256 ``763e6028...``), so its sign-off figures equal theirs. The top
changed. Runs 15 and 16 and a second clean checkout of ``7a82439`` with an
empty build folder at ``THREADS=8`` gave the same routed DEFs of both levels,
and the development build did too. ``eco/base_2_0.sha256`` holds the hashes::

    763e602805367ccb213dcbff51df3cc54b1d6d0854263a1197c9ef5d6cb2801d  kru_slice/final/final.def
    1c8933cf840decd2fa6f4ba2cb5d9a4a5b2cf2b23271209e656c8c676a7eadb5  kru_top/final/final.def

Figures beside releases 1.2 and 2.0's first run
-----------------------------------------------

Release 1.2 is run 13. Flat figures time both levels together on the sign-off
parasitics.

=================================  =================  =================  =================
Figure                             Run 13 (1.2)       Run 14             Run 16 (2.0)
=================================  =================  =================  =================
Setup, SS, ``func``, top           +0.0197 ns         +0.0654 ns         +0.0406 ns
Setup, FF, ``func``, top           +0.2416 ns         +0.2605 ns         +0.2588 ns
Setup, SS, ``shift``, top          +0.4439 ns         +0.3881 ns         +0.3180 ns
Setup, FF, ``shift``, top          +0.7728 ns         +0.7232 ns         +0.6866 ns
Hold, FF, both modes, top          +0.0102 ns         +0.0100 ns         +0.0100 ns
Hold, SS, both modes, top          +0.0306 ns         +0.0250 ns         +0.0233 ns
Slice setup SS, hold FF            +0.060, +0.011 ns  the same           the same
Hold buffers in the top            7,889              10,790             11,293
Clock tree buffers, top            223                320                320, and 8 delay
                                                                         buffers at the
                                                                         slice pins
Flat setup and hold, SS            +39.57, +28.33 ps  +49.38, +24.90 ps  +45.94, +23.34 ps
Flat setup and hold, FF            +233.23, +10.21    +267.34, +9.98 ps  +258.45, +10.00
                                   ps                                    ps
Insertion ``clk``, SS              387.0 to 485.5 ps  437.4 to 540.9 ps  438.1 to 534.8 ps
Skew and spread ``clk``, SS        33.4, 98.5 ps      34.2, 103.5 ps     25.3, 96.7 ps
Insertion ``ctl_clk``, SS          409.0 to 478.5 ps  465.3 to 540.5 ps  452.8 to 528.2 ps
Skew and spread ``ctl_clk``, SS    9.4, 69.5 ps       5.8, 75.1 ps       7.7, 75.4 ps
Insertion ``clk``, FF              244.4 to 316.3 ps  278.8 to 356.5 ps  279.8 to 347.3 ps
Skew and spread ``clk``, FF        33.6, 72.0 ps      34.9, 77.8 ps      25.2, 67.5 ps
Skew and spread ``ctl_clk``, FF    8.1, 44.2 ps       --, 46.6 ps        4.2, 46.0 ps
Worst slew, SS, limit 320 ps       311.0 ps           127.0 ps           133.7 ps
Response slew, SS                  311.0 ps (rresp)   55.3 ps (bresp),   48.9 ps (bresp),
                                                      43.0 ps (rresp)    57.7 ps (rresp)
Static drop, top and slice         1.57%, 0.45%       1.57%, 0.45%       1.57%, 0.45%
Placed cells, top                  46,863             49,881             50,506
Synthesized cells, top             26,862             26,903             26,903
Registers, top                     7,030              7,030              7,030
SLVT share, top                    --                 5.6%               6.6%
Spares, slice                      300 of 300 left    300 of 300 left    300 of 300 left
Spares, top                        325 of 350 left    446 of 446 left    446 of 446 left
Reach of buffers and ties, top     --                 22.0 um            22.0 um
Die, top                           140,024.0 um2      140,024.0 um2      140,024.0 um2
Wire length, top                   501,532 um         501,172 um         503,533 um
Workload power, top                402.16 mW          402.20 mW          402.33 mW
Workload power, slice              48.93 mW           48.93 mW           48.93 mW
=================================  =================  =================  =================

The slices' registers now end about 9 ps after the top's, where run 14's
ended 2 to 10 ps before them. The top's worst setup path at SS is now one from
``u_slice5`` into the merge (``u_merge.g_column[1].u_column.out_data[43]``), at
+40.6 ps against +65.4 ps on a load-stream input in run 14, and the routed
repair put in 503 more hold buffers. The skew of ``clk`` fell from 34.2 to
25.3 ps.

Trial metal change
------------------

``make eco-trial`` ran the steps of a metal change on the new base in the
development build, whose routed top equals that of run 16 by hash, with
``tests/cases/eco_trial`` as the change folder (revision bit 0 to the
tie-high of its pair, not released)::

    eco-base: PASS the rebuilt base equals the routed top of
        tests/cases/eco_trial/base.sha256, sha256 1c8933cf...
    eco-base-bad: PASS the comparison failed as expected
    eco: 1 nets to route on M2-M4, 1 instances with moved pins
    eco-layers: M1: 3 shapes removed, 3 added, on 2 nets; V1 3 and 3; M2 7
        and 7; V2 2 and 2; M3 3 and 3
    eco-layers-bad: PASS the check failed as expected
    equiv-top-eco_trial: Verdict: EQUIVALENT (the patched RTL's netlist)
    PASS  equiv   6 of 6    PASS  rtl     6 of 6    PASS  frozen  17 of 17
    PASS  routing 6 of 6    PASS  lvs     7 of 7    PASS  drc     3 of 3
    eco-signoff: PASS eco_trial, checks frozen,routing,drc,lvs,equiv,rtl

The proof of the patched RTL's netlist does not depend on the base, so that
stage kept its result from run 14's trial. The sign-off's equivalence check
proved the changed routed netlist on the new base.

What was not run
----------------

The metal-change trial ran in the development build, not in this run's folder.
The trim's margin of 6 ps and its shared buffers were chosen on this layout
alone, and the span leaves 3.3 ps at SS. The view-margin bad cases ran on run
15's layouts, which equal run 16's by hash.
