Run 01: trial netlist, both levels placed
=========================================

Commit ``e1fd3a2``, ``make place-top count-cells synth-slice-lanes1
check-floorplan THREADS=4`` from a clean checkout, 2 minutes 7 seconds.

This run answers whether the full-size RTL, synthesized with LVT and SLVT
cells and scan-ready flip-flops, places on the planned floorplan at 1.25 ns.
Both levels place with no setup violation at the SS corner, with ideal clocks,
scan flip-flops, clock gates, 5% OCV and 40 ps of uncertainty.

Synthesis
---------

==============================  =======  ==========  =====  =============
Netlist                         Cells    Flip-flops  SLVT   Cell area um2
==============================  =======  ==========  =====  =============
``kru_slice``, ``LANES`` = 2    25,460   4,927       4.6%   3,620
``kru_slice``, ``LANES`` = 1    17,817   3,578       3.9%   2,520
``kru_top``, slices as blocks   26,909   7,023       1.5%   3,967
==============================  =======  ==========  =====  =============

The slice lies within 2% of its estimate of 26,000 cells. The top's own logic
is almost twice its estimate of 14,000, because nearly every one of its
flip-flops loads under an enable and takes a multiplexer. The plan, section
Sizing, corrects the estimate and the band. No logic was added or removed.

Placement
---------

=====================  ====================  ====================
Figure                 ``kru_slice``         ``kru_top``
=====================  ====================  ====================
Die                    123.336 x 111.240 um  528.336 x 263.520 um
Aspect                 0.90                  2.00
Utilization            53.2% of the core     band at 40% at start
Channels, row gap      --                    10.152 um, 11.880 um
Worst setup slack      +0.089 ns             +0.122 ns
WNS, TNS               0, 0                  0, 0
Worst hold slack       -0.013 ns             -0.007 ns
Scan chains            4                     16
Flip-flops per chain   1,231 to 1,232        438 to 439, and two slice chains
=====================  ====================  ====================

The slice's worst setup paths end on the accumulator's deferred-carry
registers, the one-cycle segment update. The top's end on the stream bands'
beat counters. The floorplan and scan check passes on the floorplan, the
global placement and the detailed placement of the slice and on the placed top.

AXI4-Lite outputs after a control reset
---------------------------------------

Finding R20 of the review table asks for the timing of the ``s_axil_``
outputs behind the control domain's port gate. On the placed top, the worst
path runs from the port gate flip-flop ``u_control_reset.port_open``, clocked
by ``ctl_clk``, through its buffers and the output gate to ``s_axil_rvalid``.

::

    Startpoint: u_control_reset.port_open$_DFF_PN0_ (clocked by ctl_clk)
    Endpoint: s_axil_rvalid (output port clocked by ctl_clk)
             496.9   data arrival time
            1335.0   data required time (2.5 ns - 40 ps - 1.125 ns)
             838.1   slack (MET)

Launched from a ``clk`` edge between two ``ctl_clk`` edges, as in the plan
before the review, the same path would have had 1.25 ns less and missed by
about 0.41 ns.

Not checked in this run
-----------------------

The clock trees are not built, so hold is not repaired and the insertion
delay is not measured. The top is timed against an abstract of the placed
slice, so its paths into and out of the slices are estimates. Routing,
parasitic extraction and the fast corner were not run.
