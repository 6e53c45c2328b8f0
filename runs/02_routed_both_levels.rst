Run 02: clock trees, routing and GDS of both levels
===================================================

Commit ``0546128``, ``make gds-slice abstract-slice gds-top THREADS=8``. Every
stage after synthesis takes about 6.5 minutes in all.

This run takes both levels from the placed trial netlist through the clock
trees, timing repair, routing, fill and GDS, and writes the slice's views for
the top from the routed, extracted slice, one corner a session. Setup is the
worst over the SS and FF corners, which is SS. Hold is at FF. Global routing
reported no overflow at either level.

=========================  =====  ===============  ==========  ============  =======  ==============
Stage                      Time   WNS / TNS (ps)   Hold (ps)   Router DRC    Cells    Utilization
=========================  =====  ===============  ==========  ============  =======  ==============
slice synthesis            7 s    --               --          --            26,364   --
slice placement            8 s    0 / 0 (+89)      --          --            --       53%
slice tree and repair      16 s   +69.7 / 0        +7.2        --            29,811   55%
slice routing and fill     28 s   +79.1 / 0        +11.0       0             31,066   56%
top synthesis              7 s    --               --          --            26,917   --
top placement              13 s   0 / 0 (+33)      --          --            --       85% with slices
top tree and repair        34 s   -76.0 / -166.7   +9.2        --            37,008   --
top routing and fill       75 s   +37.3 / 0        +10.1       0             47,757   86% with slices
=========================  =====  ===============  ==========  ============  =======  ==============

Clock trees
-----------

The first slice tree put the eight macro clock pins straight on register
leaves, and their leaf nets reached 300 ps of slew, because each macro pin
loads about as much as 40 flip-flops. The macros' clock pins are now taken
off before the tree is built, and each macro gets a buffer of its own, hung on
the net that feeds the nearest register leaf buffer. Clock wires are modelled
on M5, and the tree's skew is bounded at 30 ps.

=====================  ===============  ===============
Insertion delay        SS               FF
=====================  ===============  ===============
Slice, own tree        141 to 195 ps    82 to 117 ps
Top, ``clk``           358 to 468 ps    --
Top, ``ctl_clk``       369 to 480 ps    --
=====================  ===============  ===============

The top's figures run from its clock pin to every flip-flop and macro clock
pin, through the slices' internal latency. They lie within the 600 ps and
700 ps caps. The spread with derates is 95 to 97 ps, within the 100 ps skew
limit but with little margin.

Failures on the way
-------------------

* The top's tree stage showed -76 ps on the path from ``rst_n`` to the
  slices' ``rst_n`` pins, whose maximum delay counts after the reference
  pin's latency of about 470 ps. Repair after routing closed it (+37 ps).
* A first whole sign-off of the slice failed 95 ports for having no buffer.
  Ports are now buffered before placement repair.
* Six spacing markers lay at the lowest pins of stacked macros, which sit
  0.048 um above the macro's edge, next to the M4 obstruction of the macro
  below. The stack now leaves 2.16 um between macros, which makes it 92.9 um
  tall.
* The routed top's scan chains failed the floorplan check's trace, because
  hold buffers sit between their flip-flops. The trace now follows up to 64
  buffers.

Not checked in this run
-----------------------

The insertion figures of the top come from the layout tool's reports, not
from the flat timing of both levels. The top's static drop and power were not
judged here.
