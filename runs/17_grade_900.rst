Runs 17 to 20: release 2.0 at 900 MHz and the trials of the grade
=================================================================

Run 17 times release 2.0's routed layouts of run 16 (commit ``d3be179``) at
the 900 MHz grade without changing them: ``make grade-paths`` with
``GRADE_BUILD`` on run 16's build folder, ``clk`` at 1.111 ns, ``ctl_clk`` at
2.222 ns and the grade's port budgets, each level and corner in a session of
its own on the sign-off's parasitics of run 16. Runs 18 to 20 are trial
layouts of the grade from the working tree, built with ``make route-top
THREADS=8`` into folders of their own. They decided the fixes of release 3.0
and were not signed off.

Release 2.0 at 900 MHz (run 17)
-------------------------------

Setup fails at SS at every level, and hold meets at FF everywhere. Each
endpoint counts once, in the group of its worst path.

======  =========================  ==========  =========  =========
Level   Group, SS setup            Worst ps    Failing    Hold FF ps
======  =========================  ==========  =========  =========
slice   lane multiplier and FMA    -73.2       167        +11.0
slice   product aligner            -89.4       9          +11.9
slice   segment update             -71.4       85         +11.9
slice   read path                  +702.0      0          +200.6
slice   slice control              +105.6      0          +10.7
top     level crossings            -98.5       60         +53.8
top     merge                      -30.8       5          +11.9
top     carry resolution           -14.5       1          +11.9
top     load spine                 +2.1        0          +10.9
top     store spine                +19.6       0          +10.0
top     finisher                   +52.2       0          +12.0
top     return queue               +9.6        0          +10.4
top     AXI4-Lite                  +351.2      0          +12.9
top     command decode             +67.2       0          +12.0
flat    all groups                 -93.1       2,147      +10.0
======  =========================  ==========  =========  =========

The top is timed as sign-off reads it, with the slice's timing views. The
flat session links every slice's routed netlist, so each slice group fails
there eight times over. Hold at SS (+28.3 ps at the slice, +23.3 ps at the
top) and setup at FF (+195.1 ps flat) pass.

The worst path of each failing group, read stage by stage (launch and capture
are the clock arrivals with derates, CRPR the pessimism that the common clock
path returns):

==========================  ======  =======  =====  ==========================  ======
Group                       Launch  Capture  CRPR   Cells                       Wires
==========================  ======  =======  =====  ==========================  ======
Lane multiplier and FMA     165.8   135.2    14.3   1,109.9 ps in 41 stages     3.7
Product aligner             165.5   136.6    14.3   1,114.4 ps in 36 stages     9.4
Segment update              164.8   138.8    8.5    1,096.5 ps in 37 stages     13.3
Top level crossing          360.5   453.5    21.5   1,239.3 ps in 29 stages,    31.0
                                                    328 of them in the view
Top merge                   521.3   450.5    51.2   1,044.0 ps in 31 stages     15.6
Top carry resolution        521.3   456.9    66.5   1,058.6 ps in 31 stages     6.8
==========================  ======  =======  =====  ==========================  ======

::

    slice product aligner, from u_lane0.u_math.u_align.negative_3 to
    u_align.signed_product_4[47]: INV, 2 buffers, then AO21, AO32, AND2,
    AND3, NAND2, 14 OR2 and OR3 gates and a NOR/NAND tail, XOR2 at 1,296 ps
    slice segment update, from u_lane0.u_math.dot_tag[3] to u_acc.live_carry[8]:
    fan-out buffers to 34 loads, then 16 FAx1 carry stages, 1,285 ps
    top level crossing, from u_slice5/acc_data[6] to
    u_merge.g_column[1].u_column.out_data[43]: 150 um of buffered wire, then
    the column adder

The slice's failures are logic depth and nothing else: the wires are under
14 ps and the skew is mostly the derate on the tree, which the pessimism
removal partly returns. Each is one operator of the RTL (the negation, the
multiplier's and the FMA's adders, the segment sum) that synthesis built as a
ripple chain, because at 1.25 ns its estimate met the clock with 0 ps to spare
and it trades spare time for area. The top's crossings are the slices'
collection registers driving the column adders of the merge through up to
150 um of wire in the same cycle. 55 of the 60 end in the merge and 4 at the
store band's count of owed beats, from ``wr_pending``.

Resynthesis alone (run 18)
--------------------------

Run 18 synthesizes both levels at 1.111 ns and changes nothing else but the
fixed outlines. Synthesis then reports the slice met with 4 ps to spare by its
layout estimate (27,205 cells against 26,364), and the slice routed at
+35.8 ps at SS on the flow's figures, with every slice group passing. The
product aligner's negation is still a chain of 33 gates, built that way
because it meets.

The top failed by 94.8 ps, on paths that run 16 did not show:

::

    grade-paths: top SS setup store_spine worst -23.5 ps, 66 failing endpoints
    grade-paths: top SS setup level_crossing worst -94.8 ps, 8 failing endpoints
    grade-paths: flat SS setup slice_control worst -87.2 ps, 89 failing endpoints
    grade-paths: flat SS setup level_crossing worst -66.1 ps, 273 failing endpoints

The crossings are the ready and valid round trips: a slice's ``ld_ready``
register, the AND of all eight in the band, and ``ld_valid`` into every
slice. Flat, the trip from ``u_slice7`` to ``u_slice4`` spent 137 ps inside
the launching slice, 378 ps in the top and 368 ps inside the capturing slice,
where ``ld_valid`` drove the enables of 80 capture registers through weak
buffers, and three hold buffers (73 ps) followed the enable multiplexer. The
slice's 28% input budget had left that path 760 ps.

The store spine's failures run from the ``st_ready`` port to the skid
buffer's count. The capturing registers stood 76 ps before the mean clock
arrival from which the input delay counts: the slices' clock pins could not be
levelled, and the slices ended 20 to 30 ps after the top's registers. The
levelling aimed every pin 6 ps after the top's latest register and then put a
delay buffer of at least 20 ps beside every pin. Five slices missed the aim by
20 to 28 ps, and the clock spread with derates reached 125.6 ps.

::

    block clocks: slices' registers aimed at 455.1 ps, the top's latest register at 458.8 ps, margin 6 ps
    block clocks: slices' registers from 464.3 to 483.0 ps
    clock trim: clk registers from 365.7 to 491.3 ps, a span of 125.6 ps with derates

The fixes (design plan, section Release 3.0 speed grade) are the landing
registers of the merge, the capture of the load beat and the operation on the
slice's own ready, budgets of 60% and 80% of the period on the four round-trip
ports of the slice, and a delay buffer only beside a pin that its leaf leaves
more than 3 ps early.

With the fixes (run 19)
-----------------------

Run 19 adds those fixes. Every group passes at SS and FF at every level, on
the flow's extraction:

======  ===================  ==============  ============  =============
Level   SS setup, worst ps   Worst group     FF hold ps    FF setup ps
======  ===================  ==============  ============  =============
slice   +57.0                slice control   +11.3         +108.5
top     +23.4                store spine     +10.2         +212.1
flat    +30.3                store spine     +10.2         +209.8
======  ===================  ==============  ============  =============

::

    block clocks: slices' registers aimed at 489.9 ps, the top's latest register at 492.2 ps, margin 6 ps
    block clocks: slices' registers from 496.8 to 499.0 ps
    clock trim: clk registers from 383.5 to 478.5 ps, a span of 95.1 ps with derates

Four of the eight pins kept their leaf alone. The top holds 11,085 hold
buffers, about as many as release 2.0, because the repair at global routing
still ran.

Hold repaired on extracted wires (run 20)
-----------------------------------------

Run 20 drops the hold repair at global routing and keeps the rest of run 19
(commit ``476b171`` holds both). The top's hold buffers fall from 11,085 to
8,828, of which the routed repair inserted 3,438, and setup gains the time that
the surplus buffers took:

======  ==============  ===============  ============  =============
Level   SS setup ps     SS hold ps       FF hold ps    FF setup ps
======  ==============  ===============  ============  =============
slice   +55.8           +26.7            +11.1         +108.8
top     +54.3           +31.2            +10.6         +209.5
flat    +53.5           +26.7            +8.3          +203.5
======  ==============  ===============  ============  =============

::

    clock trim: clk registers from 365.8 to 459.3 ps, a span of 93.6 ps with derates

With four pins on their leaf alone, seven buffers above the pins are shared,
and the routed trim tried 128 mixes of them: the route stage took 1,378 s
against 219 s in run 19, at six threads against eight.

Not checked in these runs: sign-off, the view margins, the spares check and
the project checks, which belong to the release run.
