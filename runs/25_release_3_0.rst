Runs 25 and 26: release runs of the 900 MHz grade with the new slice tree
=========================================================================

Each run is one ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` from a
clean checkout with an empty build folder, in a folder where sign-off's lock
check applies (it compared the locked limits, testbench and cases, and
passed). A second clean checkout of the same commit built the layouts again at
``THREADS=8`` beside each, for the base hashes and the metal-change trial.

Run 25 (``89464b2``)
--------------------

Run 25 is the first release run with the slice tree and levelling of run 24.
Both levels gave SIGNOFF PASS, and 21 of the 22 project checks passed: the
clock spread with derates, which run 23 missed at SS, passed at 90.2 ps.

::

    SIGNOFF PASS kru_slice_900: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top_900: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    project check clock-insertion SS: PASS, clk_SS_max_ps 470.5;
        clk_SS_skew_ps 31.2 (spread with derates 90.2 ps)
    project check clock-insertion FF: PASS, clk_FF_max_ps 318.6;
        clk_FF_skew_ps 34.4 (spread with derates 72.2 ps)
    project check response-ports: FAIL, FF s_axil_bresp[1] slew 53.3 ps
        against 51.3 ps at s_axil_awready
    project checks: FAIL, 1 of 22 failed

The second checkout built the routed top again, and ``make eco-base`` found it
equal by hash to ``eco/base_3_0.sha256`` of ``89464b2``, so the base of
``89464b2`` came out byte-identical for the third time. ``make eco-trial`` on
that build then passed every step: ``eco-base`` and its bad case, the change
stage (revision bit 0 moved to its tie-high, one net routed on M2 to M4),
``eco-layers`` (two nets differ, on M1, V1 and M2) and its bad case, the
equivalence of the patched RTL, and sign-off's frozen, routing, DRC, LVS,
equivalence and RTL checks (``eco-signoff``).

The response slew
-----------------

``s_axil_bresp[1]``'s last buffer, a BUFx12f at (133.1, 259.7) um at the top
of channel 0, drives 11.2 fF of wire and the 10 fF of the port's load to the
pin at x = 192.9 um. The driver's own slew is 10 to 12 ps, and the wire's
resistance makes the rest: 52.6 ps at the pin at FF. The route ran 50.8 um on
M4 along the strip between the top row of slices and the north edge, which is
2.70 um high (0.54 um of core above the slices and the 2.16 um margin). Some
140 north nets leave the channels there, over slices whose outlines block M1
to M6, so the strip's M4 and M6 tracks are shared by all of them.

One routed trial of the top (not a release run, layout not kept) placed the
top row of slices one 2.16 um step lower, which makes the strip 4.86 um high
and the row gap 9.18 um, and changed nothing else. The router then took the
net 58.4 um on M6, with 7.2 fF of wire:

==============================  ==================  ==================
Figure                          Run 25              Trial, top row
                                                    one step lower
==============================  ==================  ==================
``s_axil_bresp[1]``, FF         53.3 ps             35.2 ps
``s_axil_rresp[1]``, FF         42.2 ps             39.6 ps
Worst other output, FF          51.3 ps             46.7 ps
``s_axil_bresp[1]``, SS         61.6 ps             43.0 ps
Worst other output, SS          75.0 ps             71.2 ps
Top setup, hold after routing   +37.9, +11.7 ps     +33.9, +11.6 ps
Top cells after routing         48,826              46,779
``check-spares``                passed              passed
==============================  ==================  ==================

The setup and hold figures of the table are the flow's own, on its
extraction. ``f920752`` made the change, and run 26 is its release run.

Run 26 (``f920752``)
--------------------

Run 26 is the release run of release 3.0: the layouts of run 25 with the top
row of slices one step lower. Both levels gave SIGNOFF PASS, and all 22
project checks passed, on the same layouts.

::

    SIGNOFF PASS kru_slice_900: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top_900: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    project check response-ports: PASS, FF s_axil_bresp[1] 35.2 ps,
        s_axil_rresp[1] 39.6 ps against 46.7 ps at s_axil_awready;
        SS 43.0 and 61.4 ps against 71.2 ps at s_axil_rdata[22]
    project check clock-insertion SS: PASS, clk_SS_max_ps 523.4;
        clk_SS_skew_ps 23.7 (spread with derates 88.9 ps)
    project check clock-insertion FF: PASS, clk_FF_max_ps 344.1;
        clk_FF_skew_ps 32.0 (spread with derates 72.0 ps)
    project check flat-timing SS: PASS, setup_worst_SS_ps 34.73
    project check flat-timing FF: PASS, hold_worst_FF_ps 11.06
    project check view-margins: PASS, worst optimism +0.1 ps at the
        slice, +0.2 ps at the top
    project checks: PASS, 22 of 22 passed

Sign-off's record check wrote 16 figures of the slice and 17 of the top into
``runs/signoff.csv``. The slice is that of run 25, byte for byte. A second
clean checkout of ``f920752`` built both levels at ``THREADS=8`` with
``make gds-top``, and its routed DEFs equal those of run 26 and of the routed
trial (built at ``THREADS=4``) by hash; their hashes are the base in
``eco/base_3_0.sha256`` (``26be823``). ``make eco-trial THREADS=6`` on that
checkout, which rebuilt the base once more and found it equal to the hashes,
passed every step: ``eco-base`` and its bad case, the change stage,
``eco-layers`` (the two nets of revision bit 0 differ, on M1, V1 and M2) and
its bad case, the equivalence of the patched RTL, and sign-off's frozen,
routing, DRC, LVS, equivalence and RTL checks.

Release 2.0 (run 16) beside release 3.0 (run 26):

=========================================  ====================  ====================
Figure                                     Release 2.0, run 16   Release 3.0, run 26
=========================================  ====================  ====================
Period                                     1.25 ns               1.111 ns
Setup SS, slice and top, func              +60.1, +40.6 ps       +64.9, +35.4 ps
Setup FF, slice and top, func              +560.9, +258.8 ps     +132.2, +220.2 ps
Setup SS, top, shift                       +318.0 ps             +393.5 ps
Hold FF, slice and top                     +10.7, +10.0 ps       +11.1, +10.8 ps
Flat setup SS, hold FF                     +45.9, +10.0 ps       +34.7, +11.1 ps
Failing endpoints at 1.111 ns, flat SS     2,147 (run 17)        0
``clk`` insertion at SS                    438.1 to 534.8 ps     434.6 to 523.4 ps
``clk`` skew, spread with derates, SS      25.3, 96.7 ps         23.7, 88.9 ps
``clk`` skew, spread with derates, FF      25.2, 67.5 ps         32.0, 72.0 ps
``ctl_clk`` insertion at SS                452.8 to 528.2 ps     449.1 to 517.2 ps
``ctl_clk`` skew, SS                       7.7 ps                2.1 ps
``ctl_clk`` spread with derates, SS, FF    75.4, 46.0 ps         68.1, 42.2 ps
Static drop, slice and top                 0.45%, 1.57%          0.53%, 1.75%
Hold buffers, slice and top                3,657, 11,293         2,799, 7,112
Tree buffers, slice and top                122, 328              144, 242
Repeaters, slice and top                   1,294, 11,467         1,370, 11,127
Spares, slice and top                      300, 446              300, 446
SLVT share, slice and top                  2.0%, 6.6%            3.6%, 7.3%
Placed cells, slice and top                31,674, 50,506        31,507, 46,779
Die, slice and top                         13,852.9, 140,024.0   the same
                                           um2
Wire, slice and top                        173,398, 503,533 um   172,195, 509,058 um
Workload power, slice and top              48.9, 402.3 mW        55.0, 452.8 mW
=========================================  ====================  ====================

Hold buffers, tree buffers and repeaters are counted by the names that the
repair and the tree give them (``hold``, ``clkbuf``, and the ``rebuffer``,
``load_slew``, ``input`` and ``output`` buffers), in each level's routed
netlist; the tree buffers of the slice include the eight BUFx12f of its
macros. The top holds 37% fewer hold buffers than release 2.0, because hold is
repaired after the tree and on extracted wires after routing, and no longer on
the estimates of global routing (design plan, section Hold buffers). The
static drop stays under the grade's shares of 0.6% and 2.4%, and the power
is 12.6% above release 2.0's, against 12.5% for the clock alone.

Run 25 beside run 26, the figures that the lower top row moved:

=========================================  ====================  ====================
Figure                                     Run 25                Run 26
=========================================  ====================  ====================
Setup SS, top, func and shift              +33.2, +284.0 ps      +35.4, +393.5 ps
Hold FF, top                               +11.7 ps              +10.8 ps
Flat setup SS, hold FF                     +25.8, +5.2 ps        +34.7, +11.1 ps
``clk`` insertion at SS, mean              380.3 to 470.5,       434.6 to 523.4,
                                           424.7 ps              476.7 ps
``clk`` skew, spread with derates, SS      31.2, 90.2 ps         23.7, 88.9 ps
Hold buffers, top                          8,363                 7,112
Placed cells, top                          48,826                46,779
Wire, top                                  512,993 um            509,058 um
Static drop, top                           1.77%                 1.75%
Response slew at FF, against the others    53.3 against 51.3 ps  35.2 against 46.7 ps
=========================================  ====================  ====================

The top's tree came out 52 ps longer in run 26 (mean arrival 476.7 ps
against 424.7 ps at SS), within the 600 ps cap, with less skew (23.7 ps).
Already at the tree stage its arrivals ran from 343.4 to 524.8 ps against
263.5 to 450.6 ps. The tree builder placed its root buffer
(``clkbuf_0_clk``, BUFx16f) at (75.1, 23.2) um, 73 um from the ``clk`` pin,
where in run 25 it stood at the pin, at (2.3, 12.4) um; the wire to it alone
takes 9 ps at FF, and the levels below it differ. Why the lower top row of
slices moved the root was not traced. The insertion check holds the cap, the
skew and the spread, and the port budgets count from the mean arrival that
the integration notes give.
