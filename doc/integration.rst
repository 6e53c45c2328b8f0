Bharal-KRU integration notes
============================

Bharal-KRU is delivered as one hardened block, ``kru_top``, with its eight
``kru_slice`` partitions and 64 ``fakeram7_128x64`` macros inside. You place it
as a single macro, 531.4 x 263.5 um, connect its signal ports as
:doc:`interface` specifies, feed its supplies from bumps, and balance its clock
with the neighboring sparse-matrix unit. The sizes and budgets below are
derived in :doc:`plan`.

Hand-off views
--------------

``make views`` writes the views of the signed-off layout to
``build/views/kru_top/``.

===========  ============================================  ================================================
View         Files                                         Note
===========  ============================================  ================================================
Layout       ``kru_top.gds``                               slices and macros merged in
Abstract     ``kru_top.lef``                               pins and obstructions, M1 to M9
Timing       ``kru_top_slow.lib``                          SS, 0.63 V, 100 C
Timing       ``kru_top_fast.lib``                          FF, 0.77 V, 0 C
Timing       ``kru_top_typical.lib``                       TT, 0.7 V, 25 C
Netlist      ``kru_top.v``, ``kru_slice.v``                the top with ``u_slice0`` to ``u_slice7``
Parasitics   ``kru_top.spef``, ``kru_slice.spef``          the slice's for each ``u_slice`` instance
Constraints  ``kru_top.sdc``                               modes ``func`` and ``shift``
===========  ============================================  ================================================

Each Liberty view is written in a session with its corner alone, so the fast
view carries the fast clock-to-output and hold at your level is timed
correctly. The macros have a typical view only, and their timing inside the
views is derated from it, so figures that rest on the macros are estimates.
For flat timing of the unit, read both netlists and annotate
``kru_slice.spef`` on each slice instance.

Clocks
------

``clk`` is the only clock input, 800 MHz. The control clock ``ctl_clk``
(400 MHz) is made inside the unit, and the ``s_axil_`` ports belong to it. The
output ``ctl_clk_en`` is high in the ``clk`` cycles that end on a rising edge
of ``ctl_clk``. Drive the AXI4-Lite port from a master on ``clk`` that uses
``ctl_clk_en`` as its clock enable, as the interface specification, section
Clocks and resets, describes. Your paths to and from the ``s_axil_`` ports are
then two-cycle paths of ``clk``, and their budgets below are of the 2.5 ns
period.
``ctl_clk_en`` keeps its phase through a reset of either domain alone.

Insertion delay
~~~~~~~~~~~~~~~

=========================================================  ==============  ================
Item                                                       ``clk``         ``ctl_clk``
=========================================================  ==============  ================
Cap, clock pin to every flip-flop and macro clock pin      600 ps          700 ps
Skew within the domain                                     at most 100 ps  at most 100 ps
Planned latency                                            about 550 ps    about 550 ps
Latency at SS, mean (range), run 04                        421 (375-477)   426 (390-473)
=========================================================  ==============  ================

Balance the sparse-matrix unit's clock tree to the same latency. The port
budgets count from the mean clock arrival at the unit's registers, so your
registers on these paths should be clocked within the skew of that arrival.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low and may be asserted at any time, without reference to ``clk``.
The requirements on your reset logic are:

* Hold each reset low for at least four ``clk`` cycles.
* Keep ``clk`` running while a reset is asserted, because the unit
  synchronizes both the assertion and the release.
* Release at any time. The core domain leaves reset four or five ``clk``
  cycles later, and the control domain four to seven cycles later, on a
  ``ctl_clk`` edge. The ports of each domain open on the edge on which its
  logic leaves reset.

The ports of a domain close as soon as its reset input falls. The tile
contents survive a core reset, and the effect of each reset alone is given in
the interface specification, section Clocks and resets. Inside the unit the
path from each reset pin to its synchronizer is bounded at 1.25 ns.

Port timing
-----------

The budgets below are the time that your side of each path may take. For an
input it runs from the clock edge to the pin, and for an output from the pin
to your register, setup included. All minimum delays are 0. Uncertainty is
40 ps for setup and 10 ps for hold, and derates are 5% early and late.

========================================================================  ===========  ========  =========
Ports                                                                     Clock        Input ns  Output ns
========================================================================  ===========  ========  =========
``ld_``, ``st_``                                                          ``clk``      0.68      0.625
``cmd_``, ``ret_``                                                        ``clk``      0.5       0.5
``s_axil_``                                                               ``ctl_clk``  1.125     1.125
``ctl_clk_en``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``     ``clk``      0.5       0.5
Every port in the shift mode, ``clk`` at 10 ns                            ``clk``      4.0       4.0
========================================================================  ===========  ========  =========

The unit is timed with a BUFx4_ASAP7_75t_L driving each input and 10 fF on
each output, and each output comes from a register.

Power
-----

``VDD`` and ``VSS`` are the only supplies. Their pins are the M9 straps of the
unit's mesh on M8 and M9. Feed each rail from flip-chip bumps on a 40 um pitch
over the whole unit. Sign-off models each bump as a strap segment under its
pad, and a coarser pitch breaks the drop budget.

==========================================================  ==================
Item                                                        Value
==========================================================  ==================
Static drop, from the bumps to any cell or macro            at most 3% per rail
Share inside a slice                                        0.5%
Share in the top's mesh                                     2.5%
Macros, 64 x 2.5 mW                                         160 mW
Planned power density under the slices                      3.2 W/mm2
Power in the sustained workload                             see runs/
==========================================================  ==================

The unit uses all metal layers up to M9, so route nothing over it.

Scan
----

With ``test_mode`` high, every flip-flop is clocked by ``clk``, and the
chains control the synchronized resets through the synchronizers' last
stages. With ``scan_en`` also high, the sixteen chains
shift from ``scan_in`` to ``scan_out`` at up to 100 MHz. Both inputs must be
0 in functional operation. Each chain starts with a share of the top's
flip-flops and passes through two chains of one slice. Lockup latches sit at
each crossing between the levels and between ``clk`` and ``ctl_clk``, so all
chains shift on one clock.

=============  ==========  ===================  ===============================
Chain          Slice       Slice chains         Flip-flops (scan shift check)
=============  ==========  ===================  ===============================
0              0           0, 1                 2,901
1              0           2, 3                 2,903
2              1           0, 1                 2,901
3              1           2, 3                 2,903
4              2           0, 1                 2,901
5              2           2, 3                 2,903
6              3           0, 1                 2,901
7              3           2, 3                 2,903
8              4           0, 1                 2,901
9              4           2, 3                 2,903
10             5           0, 1                 2,901
11             5           2, 3                 2,903
12             6           0, 1                 2,901
13             6           2, 3                 2,903
14             7           0, 1                 2,901
15             7           2, 3                 2,903
=============  ==========  ===================  ===============================

SRAM release
------------

The unit is built on the SRAM release that withdraws the 256-word single-port
macros. It instantiates only ``fakeram7_128x64``, 64 times, and no withdrawn
256-word macro. A project script reads the netlists of both levels, reports
the number of tile macros, and fails on any withdrawn macro.
