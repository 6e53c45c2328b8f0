Run 24: the slice's tree and the levelling of the slice pins
============================================================

Run 23 missed the clock spread with derates at SS, 108.5 ps against 100 ps.
Trials on its layouts and on builds of ``aff8bbe`` at ``THREADS=4`` found the
causes in the slice's own tree and in the delay buffers of the slice pins.
They are not release runs, and none of their layouts is kept.

The slice's tree
----------------

Timed alone at SS from its clock pin, run 23's routed slice spread its sinks
from 133.7 ps (the slice control's leaf) to 198.2 ps (a macro of bank 1), 64.5
ps with derates and 34.5 ps without. The clock path to the latest macro and to
an operand register of the same bank read:

::

    clkbuf_0_clk/Y      (BUFx16f)  8 loads  33.8 fF  slew  38.1  57.1 ps
    clkbuf_2_4__f_clk/Y (BUFx4)    9 loads  26.8 fF  slew  91.1 134.9 ps
    clkbuf_macro_0/Y    (BUFx6f)   1 load   25.3 fF  slew  58.3 ... macro clk
    clkbuf_leaf_20_clk/Y (BUFx12f) 47 loads 23.7 fF  slew  32.9 ... registers

The middle level of BUFx4 buffers drove 5 to 9 leaves each, at 50 to 78 ps
of delay depending on their load, and each macro's BUFx6f on 25 fF came about
12 ps behind the leaf beside it. Three trials of the tree stage on run 23's
placed slice, each routed:

==================================================  =========  =========  ==========  ==============
Setting                                             Spread ps  Skew ps    Latest ps   Routed setup
==================================================  =========  =========  ==========  ==============
Run 23 (BUFx4 to BUFx12f, slew 60, BUFx6f macros)   64.5       34.5       198.2       +50.6 ps
BUFx12f on the macros                               --         --         --          tree only
BUFx8, BUFx12f, slew 60, BUFx12f on the macros      44.3       18.3       188.7       +48.5 ps
BUFx8, BUFx12f, slew 50, BUFx12f on the macros      42.5       14.8       193.9       +57.2 ps
==================================================  =========  =========  ==========  ==============

The last became the slice's setting (``aff8bbe``, ``6a31e1a``). It applies to
the slice alone, because the top's tree took about 540 ps instead of 475 ps
to the slice pins with the same change (trials stopped after the tree).

The slice pins
--------------

With the new slice, the top built at ``aff8bbe`` but for the levelling margin
of 6 ps spread ``clk`` over 105.1 ps. The top's own registers spread from
380.6 to 461.2 ps with derates, and the eight slices from 382.0 to 485.7 ps,
but slice 2 ended 22 ps after the others. The levelling had aimed each slice
6 ps after the top's latest register and put delay buffers beside the pins of
slices 2 and 7. Slice 2's pin is fed from a buffer in the channel at
(267, 85) um, 118 um of wire from its delay buffer at (322, 22) um, and that
wire took 62 ps routed against 38 ps estimated at the tree stage. The trim,
which only swaps thresholds, could not take it back.

==============================================  ==========  =================  =================  ==================
Levelling                                       Spread ps   Flat setup SS ps   Flat hold FF ps    Response slew FF
==============================================  ==========  =================  =================  ==================
Margin +6 ps, delay buffers where 3 ps early    105.1       --                 --                 51.2 against 51.8
Margin +6 ps, no delay buffers                  90.8        **-1.75**          +4.4               57.0 against 59.0
Margin -3 ps, delay buffers where 3 ps early    90.4        +26.9              +5.9               **53.3** against
                                                                                                  51.3
==============================================  ==========  =================  =================  ==================

With the slices' own spread now about 75 ps with derates, under the top's own
82 ps, the slices stand inside the top's span, and aimed 3 ps before the top's
latest register none of the eight needed a delay buffer. At the tree stage
they stood within 2.1 ps of each other. The run without delay buffers at
+6 ps failed flat setup on ``ld_data[217]`` into the load band of column 3.

The response port
-----------------

``s_axil_bresp[1]``'s pin is 56.4 um from the nearest channel, farther than
any other AXI4-Lite output (``s_axil_awready`` 50.5 um), and no cell can
stand nearer, because the slices of the top row reach the core's edge. Its
slew is the wire's. In run 23 the router took 32 um of that wire on M2. The
hook of ``6a31e1a`` keeps every north output on M4 and above, which took the
slew from 61.6 to 53.3 ps at FF and the worst other output from 53.7 to 51.3
ps. Keeping the two response nets on M6 and M7 alone gave 55.5 ps, and on M6
and M7 at twice the width 53.2 ps at FF and 73.0 ps at SS, both worse, so
neither is used. The check's outcome therefore rests on a few ps between the
farthest pin and the next.

Run 25 failed ``check-response-ports`` on that margin (53.3 against 51.3 ps at
FF), and run 26, with the top row of slices one step lower, passed it (record
of runs 25 and 26).
