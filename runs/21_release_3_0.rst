Runs 21 to 23: release runs of the 900 MHz grade
=================================================

Each run is one ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` from a
clean checkout with an empty build folder, in a folder where sign-off's lock
check applies (it compared the locked limits, testbench and cases, and
passed). A second clean checkout of the same commit built the layouts again
with ``make gds-top THREADS=8`` beside each, for the base hashes.

Run 21 (``476b171``)
--------------------

Both levels gave SIGNOFF PASS, and 19 of the 22 project checks passed. The
second build gave byte-identical routed DEFs of both levels.

::

    SIGNOFF PASS kru_slice_900: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top_900: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    project check floorplan kru_top: FAIL in 1415 s, exit 143
    project check response-ports: FAIL in 7 s, exit 2
    project check view-margins: FAIL in 244 s, exit 2
    project checks: FAIL, 3 of 22 failed

* The top's floorplan check counted the slice's memories with one pattern over
  the 47 MB routed slice DEF and had not ended after 23 minutes, when it was
  stopped. ``745db91`` reads the section line by line, in 2 s (R76).
* The view margin check stopped at every corner of the slice: ``ld_ready``,
  now driven by a BUFx12f for its round-trip budget, takes up to 368.64 fF,
  beyond the grid's 92.16 fF. ``98e83e7`` extends the slice's grid, and the
  check then passed on the same layouts, the worst optimism +0.1 ps at the
  slice and +0.2 ps at the top (R75).
* ``s_axil_bresp[1]`` has a slew of 40.9 ps at FF against 39.0 ps for
  ``s_axil_rdata[26]``, the worst of the other AXI4-Lite outputs (48.0 against
  78.9 ps at SS). Its last buffer, a BUFx12f, stands at x = 131.8 um and its
  pin at x = 186.6 um, 55 um along the north edge. A port buffer at the pin
  changes the routed base, so the miss stands in ``signoff/pending`` (R74).
* The pin placer had followed the new netlists: 1,235 of the top's 1,304
  signal pins and 278 of the slice's 281 moved along their edges, by up to
  112 um, although edges and layers held. ``09a4938`` places every pin from
  the tables of release 2.0's routed DEFs (R73).

Run 22 (``745db91``) was stopped during routing, when the view grid's fault
was found, and run 21's layouts and checks stand for it.

Run 23 (``09a4938``)
--------------------

Run 23 is the first run with release 2.0's pins: every signal pin of both
levels stands at 2.0's place, edge and layer. Both levels gave SIGNOFF PASS,
and 20 of the 22 project checks passed. The second clean build gave
byte-identical routed DEFs of both levels, whose hashes are the base in
``eco/base_3_0.sha256``. The metal-change trial then ran on that second build
(``make eco-trial THREADS=8``) and passed every step: ``eco-base`` and its bad
case, the change stage, ``eco-layers`` (only the two nets of revision bit 0
differ, on M1 and M2) and its bad case, the equivalence of the patched RTL,
and sign-off's frozen, routing, DRC, LVS and equivalence checks.

::

    SIGNOFF PASS kru_slice_900: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top_900: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    project check clock-insertion SS: FAIL, clk_SS_max_ps 516.3;
        clk_SS_skew_ps 41.6 (clk_SS_spread_with_derates_ps 108.5)
    project check response-ports: FAIL, FF s_axil_bresp[1] slew 61.6 ps
        against 53.7 ps at s_axil_rvalid
    project checks: FAIL, 2 of 22 failed

The pins changed the slice's placement, and its own tree came out with
41 ps of skew (sign-off's figure 21.8 ps on the registers alone) against
29 ps in run 21. Each slice spreads its registers by about 102 ps with
derates, so the levels cannot stand within 100 ps however the slice pins are
levelled: the trim's best was 108.5 ps, against 85.8 ps in run 21. The
response slew is the miss of run 21 on a new layout. Both stand in
``signoff/pending``.

Release 2.0 (run 16) beside run 23:

=========================================  ====================  ====================
Figure                                     Release 2.0, run 16   Run 23
=========================================  ====================  ====================
Period                                     1.25 ns               1.111 ns
Setup SS, slice and top, func              +60.1, +40.6 ps       +70.6, +57.4 ps
Setup FF, slice and top, func              +560.9, +258.8 ps     +133.0, +217.3 ps
Setup SS, top, shift                       +318.0 ps             +417.0 ps
Hold FF, slice and top                     +10.7, +10.0 ps       +11.1, +10.2 ps
Flat setup SS, hold FF                     +45.9, +10.0 ps       +61.9, +0.8 ps
Failing endpoints at 1.111 ns, flat SS     2,147 (run 17)        0
``clk`` insertion at SS                    438.1 to 534.8 ps     407.8 to 516.3 ps
``clk`` skew, spread with derates, SS      25.3, 96.7 ps         41.6, 108.5 ps
``clk`` spread with derates, FF            67.5 ps               71.4 ps
``ctl_clk`` spread with derates, SS, FF    75.4, 46.0 ps         67.2, 42.2 ps
Static drop, slice and top                 0.45%, 1.57%          0.47%, 1.76%
Hold buffers, slice and top                3,657, 11,293         3,117, 8,107
Tree buffers, slice and top                122, 328              139, 273
Repeaters, slice and top                   1,294, 11,467         1,366, 11,446
Spares, slice and top                      300, 446              300, 446
SLVT share, slice and top                  2.0%, 6.6%            3.6%, 6.2%
Placed cells, slice and top                31,674, 50,506        31,812, 47,860
Die, slice and top                         13,852.9, 140,024.0   the same
                                           um2
Wire, slice and top                        173,398, 503,533 um   173,269, 512,473 um
Workload power, slice and top              48.9, 402.3 mW        54.9, 451.9 mW
=========================================  ====================  ====================

Hold buffers, tree buffers and repeaters are counted by the names that the
repair and the tree give them (``hold``, ``clkbuf``, and the ``rebuffer``,
``load_slew``, ``input`` and ``output`` buffers), in each level's routed
netlist. The hold buffers of the top fell by 28%, because hold is no longer
repaired on the estimates of global routing.

Not run: the release of 3.0, which waits for the two open checks.
