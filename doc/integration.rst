Bharal-KRU integration notes
============================

Bharal-KRU is delivered as one hardened block, ``kru_top``, 531.36 x 263.52 um,
with its eight ``kru_slice`` partitions and 64 ``fakeram7_128x64`` macros
inside. You place it as a single macro, connect its ports as the interface
specification describes, feed its supplies from bumps, and balance its clock
with the rest of the chip. The sizes and budgets below are derived in the
design plan.

Hand-off views
--------------

``make views`` builds both levels where needed, writes the views of the routed
layouts into ``build/views/kru_top/`` and ``build/views/kru_slice/``, and
checks them. The check fails on a missing or empty file, on a timing view of
another cell or corner, on an abstract whose macro, outline or pins differ
from the netlist, on a GDS without the slices, and on constraints whose
clocks, case analysis, port budgets or reset exceptions are not those of
their mode, or whose port drivers name one corner's library.
``make views-bad`` shows it failing on a copy whose shift constraints are the
functional ones, whose slice drivers name the slow library and whose slice
abstract is missing.

===========  =========================================  =====================================================
View         Files                                      Content
===========  =========================================  =====================================================
Layout       ``kru_top.gds``                            the slices merged in, the macro cell empty
Abstract     ``kru_top.lef``                            signal pins on M4 and M5, supplies on M9,
                                                        obstructions over the whole outline from M1 to M9
Timing       ``kru_top_slow.lib``                       SS, 0.63 V, 100 C
Timing       ``kru_top_fast.lib``                       FF, 0.77 V, 0 C
Timing       ``kru_top_typical.lib``                    TT, 0.70 V, 25 C
Netlist      ``kru_top.v``, ``kru_slice.v``             routed, the top with ``u_slice0`` to ``u_slice7``
Parasitics   ``kru_top.spef``, ``kru_slice.spef``       routed, the slice's for each ``u_slice`` instance
Constraints  ``kru_top_func.sdc``                       functional mode, ``clk`` at 1.111 ns
Constraints  ``kru_top_shift.sdc``                      shift mode, ``clk`` at 10 ns
===========  =========================================  =====================================================

``build/views/kru_slice/`` holds the same views of the slice. Its abstract and
timing views are the ones that the top was built and signed off against.

Each timing view is written in a session with its corner alone, in the
functional mode and without input drivers, so that the fast view carries the
fast clock-to-output and no driver delay is counted into the arcs. Each
constraint file is written by the timer in a session of its own mode, so it
holds that mode's clocks, case analysis, budgets and exceptions as sign-off
reads them, with propagated clocks, a BUFx4_ASAP7_75t_L driver on each input
and 10 fF on each output. The drivers name no library, so that a session of
any corner finds its own buffer. Its port delays count from one register of the unit
(``-reference_pin``), the one nearest the mean clock arrival.

Every timing view carries the on-chip variation of the unit's own sign-off.
Its clock-to-output and clock-tree-path arcs are scaled by 1.05 on the late
side and 0.95 on the early side, and its setup and hold checks were written
with the same 5% derates. The top's setup and recovery checks carry 1.5 to
11 ps more, growing with the input slew, which their writer left out. Timing a
path against a view is therefore no more optimistic than timing it flat on the
routed layout with the derates, within the check's limit of 1 ps. The first
lines of each view say that the margins are in. Do not derate the
``kru_top`` instance again: leave it out of any ``set_timing_derate`` on cells,
or give it ``-cell_delay 1.0`` of its own. Derating it counts the variation
twice, which costs about 5% of each arc (some 45 ps on the unit's outputs at
SS). Derate your own cells and nets as usual. ``make check-view-margins``
compares every arc of both levels' views with the routed layout timed flat at
SS, FF and TT, at input slews of 5 to 160 ps and output loads of 0.17 to 92 fF
(737 fF at the top), and fails where a view is more optimistic by more than
1 ps. It also reads the largest slew and load that the routed top gives every
slice pin, which must lie within those points, and compares the minimum
period and pulse widths on the clock.

The kit has no layout of the macro, so its cell in the GDS is empty. Merge the
SRAM release's layout into it, or keep it as a black box, as sign-off does.
For flat timing, read both netlists and annotate ``kru_slice.spef`` on each
slice instance.

Clocks
------

``clk`` is the only clock input, 900 MHz. Its pin is on the west edge, on M4
at y = 12.59 um, between the ``cmd_`` and ``ret_`` pins. The timing views give
its load, transition limit, minimum period and pulse widths at each corner,
and ``make read-views`` prints them for SS and FF.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the arrival of each clock at every flip-flop and macro clock
pin of both levels, timed flat. Minimum and maximum are the earliest early
and latest late arrivals with the 5% derates, against the caps of 600 ps for
``clk`` and 700 ps for ``ctl_clk``. Mean and skew are those of the arrivals
without derates, and the skew limit is 100 ps. The project also holds the
spread of the latest late arrival against the earliest early one under 100
ps.

===============  ========  ========  =========  ========  ======================
Clock, corner    Min ps    Max ps    Mean ps    Skew ps   Spread with derates ps
===============  ========  ========  =========  ========  ======================
``clk``, SS      368.4     455.0     408.1      25.3      86.6
``ctl_clk``, SS  375.3     440.2     406.0      7.2       64.9
``clk``, FF      239.5     311.2     273.1      33.2      71.7
``ctl_clk``, FF  243.2     283.6     262.5      4.9       40.4
===============  ========  ========  =========  ========  ======================

The figures come from run 52 (``make signoff`` from a clean checkout of
release 3.3), which times the flat design on the sign-off run's parasitics of
both levels. The 64 macro clock pins lie at 372.9 to 447.0 ps at SS. The
latest registers are the slices' operand registers, and at FF the earliest
are the return queue's. Release 3.2's table (run 42, mean 421.4 ps at SS) is
in that release's commit.

The flat insertion check measures SS and FF only, so the typical corner has no
row. Balance the registers that talk to the unit to the mean of the same
corner, because the port budgets count from that arrival. Take the target
from this table. The clock-tree path that the timing views give on ``clk``
(``min_clock_tree_path``, ``max_clock_tree_path``) is only a range, counted
from an undriven clock pin.

Control clock and the AXI4-Lite master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control clock ``ctl_clk`` (450 MHz) is made inside the unit by a clock
gate that passes every other ``clk`` pulse, and has no pin. The ``s_axil_``
ports belong to it. The output ``ctl_clk_en``, a copy of the divider's phase
register, is high in the ``clk`` cycles that end on a rising edge of
``ctl_clk``. It is an ordinary ``clk`` output with a 0.444 ns budget.

Drive the AXI4-Lite port from a master on ``clk`` that uses ``ctl_clk_en`` as
its clock enable. It changes the ``s_axil_`` inputs and samples the
``s_axil_`` outputs only at the end of a cycle in which ``ctl_clk_en`` is
high, as the interface specification, section Clocks and resets, requires.
Your paths to and from these ports are then two-cycle paths of ``clk``, and
their budgets are of the 2.222 ns period. They count from the mean arrival of
``ctl_clk``, which lies 2.1 ps before that of ``clk`` at SS (run 52).

A reset of either domain alone never moves the phase of ``ctl_clk``. While
both resets are low, ``ctl_clk`` follows ``clk`` and ``ctl_clk_en`` is high in
every cycle.

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low and may be asserted at any time, without reference to ``clk``.

* Hold each reset low for at least four ``clk`` cycles.
* Keep ``clk`` running while a reset is low, because the unit synchronizes
  both the assertion and the release.
* Release at any time. The core domain leaves reset four or five ``clk``
  cycles later, and the control domain five to seven cycles later, on a
  ``ctl_clk`` edge. The ports of each domain open on the edge on which its
  logic leaves reset.

The ready and valid outputs of a domain go low as soon as its reset input
falls, because each is gated by a flip-flop with an asynchronous clear. No
port therefore accepts or offers a transfer while the logic behind it is in
reset.

=============  ==================================================  =========================================
Reset alone    Ports held low                                      Effect
=============  ==================================================  =========================================
``rst_n``      ``cmd_ready``, ``ld_ready``, ``st_valid``,          commands in flight and queued return
               ``ret_valid``                                       beats are dropped, the sums and the
                                                                   ``keep`` chain end, the tile contents are
                                                                   kept, ``FLAGS`` and the counters read 0,
                                                                   the AXI4-Lite port keeps answering
``ctl_rst_n``  ``s_axil_awready``, ``s_axil_wready``,              a transaction in flight is abandoned,
               ``s_axil_bvalid``, ``s_axil_arready``,              ``CONTROL`` returns to 0, the core
               ``s_axil_rvalid``                                   carries on
=============  ==================================================  =========================================

The interface specification, section Clocks and resets, gives the full
effect of each reset.

Port timing
-----------

The budgets below are the time that your side of each path may take. For an
input it runs from the clock edge to the pin, and for an output from the pin
to your register, setup included. Each is the share of its clock's period that
release 2.0 gave the chip at 800 MHz, so a chip that met the 800 MHz part's
budgets by a fixed delay must check them again at 900 MHz. All minimum delays
are 0. The unit's side
allows for 40 ps of setup and 10 ps of hold uncertainty, and for 5% derates
early and late.

==================================================  ===========  ==============  ==============
Ports                                               Clock        Input ns        Output ns
==================================================  ===========  ==============  ==============
``ld_``, ``st_``                                    ``clk``      0.604 (54.4%)   0.556 (50%)
``cmd_``, ``ret_``                                  ``clk``      0.444 (40%)     0.444 (40%)
``s_axil_``                                         ``ctl_clk``  1.000 (45%)     1.000 (45%)
``scan_in``, ``scan_out``, ``ctl_clk_en``           ``clk``      0.444 (40%)     0.444 (40%)
``scan_en``, ``test_mode``                          ``clk``      0.444 (40%)     --
Every port in the shift mode, ``clk`` at 10 ns      ``clk``      4.0             4.0
==================================================  ===========  ==============  ==============

``test_mode`` is held constant in both modes, 0 in the functional one and 1
in the shift one. ``scan_en`` is held at 0 in the functional mode and is a
timed input of the shift mode, with the shift budget of 4.0 ns, so its change
between shift and capture reaches every scan enable within the 10 ns shift
clock.

Exceptions to carry
~~~~~~~~~~~~~~~~~~~

===============================  ==========================  ==================================================
Exception                        Ports                       What you set
===============================  ==========================  ==================================================
Two-cycle control paths          ``s_axil_*``                ``set_multicycle_path -setup 2`` and ``-hold 1``
                                                             on the paths from and to the ports
Asynchronous resets              ``rst_n``, ``ctl_rst_n``    ``set_false_path`` to both pins. The unit bounds
                                                             each path from a reset pin at one ``clk`` period
                                                             from the clock edge, with the pin's input delay
                                                             at the mean clock arrival, and checks no hold
Test controls                    ``scan_en``, ``test_mode``  ``set_case_analysis 0`` on both in functional
                                                             timing, and on ``test_mode`` 1 in shift timing,
                                                             where ``scan_en`` is timed
Shift mode                       every port                  ``clk`` at 10 ns, budgets of 4.0 ns
No derate of the unit            the ``kru_top`` instance    none, or ``set_timing_derate -cell_delay 1.0`` on
                                                             the instance, because its views carry the 5%
                                                             (see Hand-off views)
===============================  ==========================  ==================================================

Paths between ``clk`` and ``ctl_clk`` inside the unit are synchronous
single-cycle paths and need no exception.

Power
-----

``VDD`` and ``VSS`` are the only supplies, at 0.7 V. Their pins are the M9
straps of the unit's mesh, 66 for each rail, 1.6 um wide and 8 um apart, with
the two rails 4 um apart. Feed each rail from flip-chip bumps on a 40 um
pitch over the whole unit, the two rails half a pitch apart in both
directions, so that every 16 um pad lands on two straps of its net. The drop
analysis of sign-off assumes exactly these bumps, with each bump feeding the
strap segments under its pad, and a coarser pitch breaks the drop budget. The
unit uses every metal layer up to M9, so route nothing over it.

====================================================  ==============================  =========
Item                                                  Value                           Source
====================================================  ==============================  =========
Power in the sustained workload, whole unit           452.9 mW                        run 52
Power of one slice, macros included                   55.1 mW, of which 43.0 mW       run 52
                                                      in the macros
Current in each rail                                  647 mA
VDD bumps, centres in the unit's frame                78, at (20 + 40i, 20 + 40j) um
VSS bumps, centres in the unit's frame                78, at (40 + 40i, 40 + 40j) um
Current per bump                                      about 8.3 mA
Static drop, bumps to any cell or macro               at most 3% per rail (21 mV)     limit
Share inside a slice, and reached                     0.6% (4.2 mV), 0.58% on VDD     run 52
                                                      and 0.34% on VSS
Share in the top's mesh, and reached                  2.4% (16.8 mV), 1.74% on VDD    run 52
                                                      and 1.75% on VSS
====================================================  ==============================  =========

Both bump indices count from 0, with ``i`` up to 12 and ``j`` up to 5. Of
the unit's 452.9 mW, 440.7 mW are drawn inside the eight slices. Release 3.2
drew 453.1 mW (run 42), release 3.1 453.4 mW (run 32), release 3.0 452.8 mW
with 0.53% and 1.75% of drop (run 26), and release 2.0 402.3 mW at 800 MHz
(run 16).

Scan and test mode
------------------

With ``test_mode`` high, the divider's gate and every clock gate are held
open, so every flip-flop is clocked by ``clk`` and ``ctl_clk`` follows it.
The last stage of each reset synchronizer is a scan flip-flop, so the chains
control the synchronized resets. With ``scan_en`` also high, the sixteen
chains shift from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. Both
inputs must be 0 in functional operation.

Chain ``i`` runs through a sixteenth of the top's flip-flops and then through
chains ``2(i & 1)`` and ``2(i & 1) + 1`` of slice ``i >> 1``. A lockup latch
(DLLx1) sits wherever a chain crosses between the two levels or from ``clk``
to ``ctl_clk`` flip-flops, so that every chain shifts on one clock without a
hold race at the crossing. The scan flip-flop has only an inverted output, so
some chains invert. The first two stages of each reset synchronizer, the port
gates and the first stages of their clocked copies, thirteen flip-flops in all,
are on no chain.

The scan shift check traces and shifts every chain of the routed netlists
(run 52). Each top chain holds 3,043 to 3,045 flip-flops, 18 lockup latches in
all, and the buffers and inverters that the tree and hold repair put on it.

====================  ============  =====================  ==============
Chains                Flip-flops    Lockup latches         Output
====================  ============  =====================  ==============
0, 4, 12              3,043 each    1 each                 inverted
8                     3,043         2                      inverted
1, 5, 11, 13, 15      3,045 each    1 each                 inverted
9                     3,045         2                      inverted
2, 3, 6, 7, 10, 14    3,044 each    1 each                 as shifted in
====================  ============  =====================  ==============

Which chains invert follows the scan flip-flops' inverted outputs along each
routed chain, so it can change with every new base, as it did from release
2.0 to 3.0 and with each release since. Take it from the notes of the release that
you integrate.

ECO provisions
--------------

The unit is built so that a fix found after the base layers are frozen can be
made by a change of the metal layers alone, M1 and up. Both levels carry spare
cells, and ``ID`` carries a metal revision (interface specification, section
Registers). The design plan, section ECO provisions, gives the mix and the
grid.

=====================  ===========================================  =============================================
Provision              Where                                        Names
=====================  ===========================================  =============================================
Spare groups, slice    12 in each slice, on a 4 x 3 grid over the   ``spare_gNN_TYPE_K`` inside each ``u_slice``
                       core, beside the lanes and in the middle
Spare groups, top      14 in one row along the logic band at the    ``spare_gNN_TYPE_K``
                       south edge, 37.7 um apart
Channel spares         32 sites on the centre lines of the three    ``spare_cNN_buf_0``, ``spare_cNN_inv_0`` and
                       channels (6 each) and of the row gap (14),   ``spare_cNN_tie_0``, NN from 00 to 31
                       at most 40 um apart, each one BUFx4, one
                       INVx2 and one TIELOx1
Revision pairs         4 tie pairs in the band, near the            ``u_axil_regs.u_metal_revision_0`` to ``_3``,
                       AXI4-Lite block, lower left corners at       each with ``u_high`` and ``u_low``
                       x = 117.61 to 122.53 um, y = 17.28 to
                       18.09 um (run 52)
=====================  ===========================================  =============================================

Each group holds 25 LVT cells: inverters, buffers, NAND, NOR, AND, OR,
AOI22, OAI21, AO22 as a multiplexer, XOR, XNOR, two SDFHx1 flip-flops and
three tie-low cells. Every spare input is tied low by its group's ties, every
output is open, and the flip-flops' clock pins are tied low, so they are on no
chain. Every spare is fixed in place and the fill leaves their sites alone.
The spares draw only leakage.

A metal change inside the unit is made on the routed databases of the levels
that it touches. At chip level you take the new GDS, LEF and netlist of the
unit, whose cells and fill stand where they stood, so only the masks from M1
up change. To use a spare, a change moves its inputs from the tie net to the
fix's nets, connects its output, and routes the touched nets again. A spare
flip-flop gets its clock from the nearest leaf of the clock tree. The change
also raises ``METAL_REVISION`` by moving the net of each changed bit from one
tie of its pair to the other, a few microns of M1 and M2, so that software can
tell the chips apart. A change of a slice is made in every ``u_slice``
instance, because the eight are one block.

Release 3.3
-----------

Release 3.3 is release 3.2 with the start of long DOTs and the spacing of
illegal DOTs mended, on a new base of the top. Both levels passed sign-off
and all 27 project checks in run 52. It keeps 3.2's outline, pins, pin
edges, layer use, clocks and port budgets, so it drops into the same place of
the chip floorplan. The insertion, power, scan and margin tables above are
3.3's.

=================  ==================================================================================
Item               What changes for the chip
=================  ==================================================================================
Function           a DOT of more than 128 elements behind short DOTs starts at the slice table's
                   distance again, and an illegal DOT returns its error beats where a DOT of length 0
                   in its place would, so the DOT behind it keeps the latency bound (interface
                   specification, section Performance)
``ID``             reads ``0x4B525570`` (base revision 7, metal revision 0)
Masks              every layer of the top is made again; the slice is that of 3.1 and 3.2
Clock              the mean arrival of ``clk`` is 408.1 ps at SS and 273.1 ps at FF, against 421.4 and
                   265.4 ps in 3.2, so balance your registers to the new mean
Power and drop     452.9 mW in the workload, and 0.58% and 1.75% of drop, as in 3.2
Scan               the same sixteen chains, each of 3,043 to 3,045 flip-flops, with other inverting
                   chains (see Scan and test mode)
Views              new views of the top, written from the 3.3 layout
=================  ==================================================================================

A later metal change of release 3.3 starts from the routed DEFs whose hashes
``eco/base_3_3.sha256`` holds, which two clean builds gave (runs 51 and 52).
Build the base at ``THREADS=8``; runs 48 and 49 gave the same routed DEFs at
six and eight threads. No metal-change trial has run on this base.

Release 3.2
-----------

Release 3.2 is release 3.1 with a smaller return queue of 40 slots and four
form records, on a new base of the top, signed off in run 42 with ``ID``
``0x4B525560``. Its long DOTs behind four or more short DOTs started up to
four cycles late, and a legal DOT behind illegal DOTs could return after the
latency bound, which release 3.3 mends. Its base hashes are
``eco/base_3_2.sha256``, at commit ``5de4bf8``.

Release 3.1
-----------

Release 3.1 is release 3.0 with the faults of its function mended, on a new
base. Both levels passed sign-off in run 32, and two of its project checks
stayed open: the band's utilization after routing and the spread of ``clk``
with derates at SS, which release 3.2 closes. It keeps 3.0's outline, pins,
pin edges, layer use, clocks and port budgets, so it drops into the same
place of the chip floorplan.

=================  ==================================================================================
Item               What changes for the chip
=================  ==================================================================================
Function           a DOT right behind an AXPY or XPAY returns its exact sum, and back-to-back raw
                   DOTs keep the stated spacing (256 cycles at 4,096 elements, 10 at 64 or fewer)
Resets             the ports close at once as before. A transfer in the cycle in which a reset
                   input falls may be taken although the ready output falls in that cycle, and none
                   is taken later (interface specification, section Clocks and resets)
``ID``             reads ``0x4B525550`` (base revision 5, metal revision 0)
Masks              every layer of both levels is made again
Power and drop     453.4 mW in the workload (452.8 mW in 3.0), about 648 mA a rail; the static drop
                   reached 0.58% in the slice and 1.75% in the top, against 0.6% and 2.4%
Clock              the mean arrival of ``clk`` is 476.6 ps at SS and 299.7 ps at FF, against 476.7 and
                   302.8 ps in 3.0, and the latest registers, the return queue's, stand 549.3 ps
                   late at SS
Scan               the same sixteen chains, each of 3,168 to 3,170 flip-flops, and another set of
                   inverting chains (see Scan and test mode)
Views              new views of both levels, written from the 3.1 layouts
=================  ==================================================================================

A later metal change of release 3.1 starts from the routed DEFs whose hashes
``eco/base_3_1.sha256`` holds, which two clean builds gave (runs 31 and 32).
Build the base at ``THREADS=8``. No metal-change trial has run on this base.
The trial and the hashes of release 3.0 (``eco/base_3_0.sha256``,
``tests/cases/eco_trial``) run at commit ``efde72a`` and build 3.0's base.

Release 3.0
-----------

Release 3.0 is the 900 MHz speed grade of release 2.0, signed off in run 26.
The clock frequencies, port budgets, insertion, power, scan and margin tables
above are the grade's. It keeps 2.0's outline, pins, pin edges and layer use,
so it drops into the same place of the chip floorplan, and every handshake and
cycle count at the ports but one.

=================  ==================================================================================
Item               What changes for the chip
=================  ==================================================================================
Clocks             ``clk`` at 900 MHz (1.111 ns) and ``ctl_clk`` at 450 MHz, made inside as before
Port budgets       the same shares of the period as release 2.0 (see Port timing), so each budget in
                   ns is 11% shorter
Latency            a DOT returns one cycle later, within the bound of 48 cycles (37 in the testbench,
                   36 in release 2.0). The one-beat STORE takes 11 cycles, and the core ports open 4
                   or 5 and the AXI4-Lite port 5 to 7 ``clk`` cycles after a reset's release, as
                   before.
``ID``             reads ``0x4B525540`` (base revision 4, metal revision 0)
Masks              every layer of both levels is made again. The outline (531.36 x 263.52 um), the
                   pins and their layers, and the use of M8 and M9 for power stay those of 2.0.
Power and drop     452.8 mW in the workload (402.3 mW in 2.0), about 647 mA a rail; the static drop is
                   shared 0.6% to the slice and 2.4% to the top and reached 0.53% and 1.75%
Clock              the mean arrival of ``clk`` is 476.7 ps at SS and 302.8 ps at FF, against 481.1 and
                   312.0 ps in 2.0, so balance your registers to the insertion table above
Scan               the same sixteen chains, each of 2,937 to 2,939 flip-flops, and another set of
                   inverting chains (see Scan and test mode)
Views              new views of both levels, written from the 3.0 layouts
=================  ==================================================================================

A later metal change of release 3.0 starts from the routed DEFs whose hashes
``eco/base_3_0.sha256`` holds. Build the base at ``THREADS=8``, as the hashes
were taken.

Release 2.0
-----------

Release 2.0 is a new base: the function of release 1.2 written into the RTL,
with every mask of ``kru_top`` made again. The slice's layout, GDS, LEF and
timing views are those of release 1.2, built again from the same inputs and
equal to them by hash.

=================  ==================================================================================
Item               What changes for the chip
=================  ==================================================================================
Masks              every layer of ``kru_top``, base and metal. ``kru_slice`` is unchanged.
``ID``             reads ``0x4B525530`` (base revision 3, metal revision 0)
Ports              no change from release 1.2: the same pins, handshakes, cycles and responses, with
                   SLVERR on an unlisted offset. ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` now
                   come from flip-flops placed and buffered by the flow, like the other AXI4-Lite
                   outputs, and keep the budget of 1.125 ns.
Views              new GDS, LEF, netlist, parasitics, constraints and Liberty of ``kru_top``. The
                   Liberty views keep the 5% margins of release 1.1, and the top's minimum period
                   is now no lower than the slice's.
Derates            the top's own sign-off sets a cell derate of 1.0 on the eight slice instances,
                   whose views carry their margins, as you set it on the ``kru_top`` instance.
Spares             the 14 groups in the band are whole again, and 32 sites of one buffer, one
                   inverter and one tie stand in the channels and the row gap.
Clock              the mean arrival of ``clk`` is 481.1 ps at SS and 312.0 ps at FF, against 432.0 and
                   275.2 ps in 1.2, so balance your registers to the new insertion table. Each slice
                   clock pin has a delay buffer of its own, and the skew is 25.3 ps.
=================  ==================================================================================

A later metal change of release 2.0 starts from the routed DEFs whose hashes
``eco/base_2_0.sha256`` holds.

Release 1.2
-----------

Release 1.2 is the first such change. It reuses every base mask of release 1.1
and changes only wires and vias inside ``kru_top``. The slices, their GDS and
views, and the top's cells, fill, taps, pins and outline are those of 1.1.

=================  ==================================================================================
Item               What changes for the chip
=================  ==================================================================================
Masks              M1 to M4 and V1 to V3 of ``kru_top`` change. V4, M5 and every layer above them, and
                   every base layer, are those of release 1.1.
Ports              ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` now go high for SLVERR, on an access
                   to an unlisted offset (interface specification, section Registers). Bit 0 of both
                   stays 0. Every other port behaves as in 1.1, with the same handshakes and cycles.
``ID``             reads ``0x4B525521`` (metal revision 1, base revision 2)
Port timing        the two response bits keep the AXI4-Lite budget of 1.125 ns, now from a register
                   where 1.1 drove them from a tie cell
Scan               top chain 4 holds two more flip-flops, 2,903, with the same inversion
Views              new GDS, netlist, parasitics and Liberty of ``kru_top``; its LEF and the slice's views
                   are those of 1.1
=================  ==================================================================================

If your interconnect or firmware took every response of the unit as OKAY, it
now sees SLVERR for an access outside the register table. Such a read still
returns zero, and such a write is still ignored.

Estimates
---------

The macro has a typical timing view only, and the slice's constraints derate
its arcs by 10% in place of 5% at every corner. The following figures rest on
it and are therefore estimates:

* the read path from each macro into its operand register and the hold on
  the macro inputs, inside every slice, and the minimum period of the slow
  and fast views, which covers those paths,
* the clock loads of the 64 macro clock pins in the insertion table,
* the macros' share of the power.

No port arc of the views passes through a macro, because every port of the
unit meets a register of the top.

Reading the views
-----------------

``make read-views`` reads ``kru_top.lef`` and the slow and fast timing views
in OpenROAD around the unit alone, as you would. It wraps the unit in a
design with one port for each pin, propagates ``clk`` from the unit's pin,
puts your registers on virtual clocks at the mean arrival of the insertion
table, and gives each port group its budget, with BUFx4 drivers and 10 fF
loads. It fails if a pin lies on another edge than the floorplan's, if a
group misses its budget, or if an arc is missing. ``make read-views-bad``
shows it failing on an abstract whose clock pin has moved to the north edge.
``make port-margins`` times the same groups on the routed layout against the
unit's own constraints, with and without the derates.

================================  =======  =====  ======  ===============================
Pins                              Edge     Layer  Count   Along the edge (um)
================================  =======  =====  ======  ===============================
``ld_``, ``st_``                  south    M5     1,028   4.72 to 528.78
``cmd_``, ``ret_``                west     M4     132     2.22 to 23.72
``clk``, ``rst_n``                west     M4     2       12.68 and 23.15
``s_axil_``                       north    M5     106     153.80 to 529.16
``scan_``, ``test_mode``          north    M5     34      2.22 to 525.90
``ctl_clk_en``, ``ctl_rst_n``     north    M5     2       135.18 and 197.39
================================  =======  =====  ======  ===============================

Every pin lies on the edge that the floorplan gives its group, and both
supplies are on M9. The four stream handshakes (``ld_valid``, ``ld_ready``,
``st_valid``, ``st_ready``) lie at x = 260.46 to 260.75 um, under the channel
between slice columns 1 and 2, because they reach every bit of both streams.

The margins below are those of ``make read-views`` on the views and layout
of run 52, with your registers at the mean arrival of the insertion table
(408.1 ps for ``clk`` at SS and 273.1 ps at FF, 406.0 and 262.5 ps for
``ctl_clk``).

=======================================  ========  ===============  ===============
Ports                                    Budget    Setup margin     Hold margin
                                         ps        SS ps            FF ps
=======================================  ========  ===============  ===============
``ld_data``, ``ld_valid``                604.4     +74.1            +38.8
``st_ready``                             604.4     +52.5            +51.0
``st_data``, ``st_valid``                555.5     +197.9           +17.8
``ld_ready``                             555.5     +181.2           +103.2
``cmd_data``, ``cmd_valid``              444.4     +358.6           +49.2
``cmd_ready``                            444.4     +339.7           +73.2
``ret_ready``                            444.4     +114.4           +65.6
``ret_data``, ``ret_valid``              444.4     +139.2           +65.8
``s_axil_`` inputs                       999.9     +539.8           +122.2
``s_axil_`` outputs                      999.9     +599.9           +155.5
``ctl_clk_en``                           444.4     +198.8           +152.8
``scan_in``                              444.4     +155.9           +78.5
``scan_out``                             444.4     +68.1            +107.5
=======================================  ========  ===============  ===============

The reading shows the following, which you must allow for.

* Every arc of the timing views carries the unit's 5% derates (see Hand-off
  views), so the reading applies no derate to the unit's instance, and every
  group meets its budget at SS and FF. The slice's views, which the top was
  built and timed against, carry the same margins, and the top's own
  constraints set a derate of 1.0 on the slice instances, so each variation
  is counted once.
* Time the unit with a propagated clock. With an ideal clock, OpenSTA takes
  the unit's registers to the clock pin by the view's least clock-tree path,
  which is not the mean arrival that the budgets count from.
* ``scan_en`` and ``test_mode`` have no arcs, and the reset pins have a setup
  arc and no hold arc.
* The timing views are of the functional mode only. Time the shift mode with
  ``kru_top_shift.sdc``, flat from the netlists and parasitics.
* The fast view's clock-to-output lies well below the slow view's, so no
  corner was mixed into another when the views were written.

SRAM release
------------

The unit is built on the SRAM release that withdraws the 256-word
single-port macros. It instantiates only ``fakeram7_128x64``, 64 times, and a
project script fails on any netlist that holds a withdrawn macro.
