Runs 27 to 31: release 3.1, the faults of release 3.0 mended
============================================================

Release 3.0 held four faults that its checks did not see: DOTs right behind an
update returned wrong sums and then hung, back-to-back raw DOTs waited for
return room, a reset assertion reached internal state part way through a
cycle, and two checks had been eased (the slice's starting utilization window
and the shift mode across the levels). Runs 27 to 31 take the mended RTL and
checks to a signed-off layout. Every run is ``make signoff THREADS=8`` unless
the row says otherwise.

Run 27 (``efde72a``): release 3.0 as it stood
---------------------------------------------

A clean build of release 3.0 gave the routed DEFs of ``eco/base_3_0.sha256``
again, byte for byte, SIGNOFF PASS at both levels and 22 of 22 project checks.
It is the base for the figures before. On its layouts the new checks gave:

* ``make check-cases``: ``dot_after_update`` failed at its 30th DOT
  (``expected 42eb858be18b0667 got 42eb85e3b54a4266``) and then hung with 792
  of 802 return beats, ``raw_workload`` returned its raw DOTs 284 cycles apart
  (14.42 elements per cycle), and ``raw_short_dots`` measured 153 cycles of
  latency against 48.
* ``make check-reset-gates`` on its synthesized top: 3 of 6 port gates reach
  logic, 39 pins in the AXI4-Lite block, 120 behind the command and return
  ports and 549 in the load and store bands.
* ``make flat-shift``, which is new, found the shift mode met across the
  levels: setup +393.0 ps at SS, hold +30.5 ps at SS, +11.1 ps at FF and
  +19.4 ps at TT, with 39,416 paths from the top's ``scan_en`` into the eight
  slices and 64 chain links between the levels, every one checked.
* The floorplan check with the restored window passed the slice's start of
  52.7% and failed the two bad cases at 48.0% and 58.0%.

Run 28 (``52ff552``): the first layout of the mended RTL
--------------------------------------------------------

The first layout (``make route-top``, not a release run) carried the work
count, the 64-slot queue with its clock-gated slots and the clocked port gates.
The band started at 55.9% (6,365.6 um2 of the top's own cells, against 40% in
3.0) and stood at 61.4% after placement, under the placement density of 65%.
The slice met timing (+64.9 ps setup, +11.2 ps hold). The top missed setup at
SS by 17.8 ps before the post-route repair and by 12.3 ps after it, on three
bits of the store band's count of beats still to leave:

::

    604.38 1092.54 v input external delay
      4.46 1097.00 v st_ready (in)
     ... four buffers, the AND with the clocked port gate ...
    remap8995/Y (OA21x2) ... remap9096/Y (AOI21x1)   13-bit subtraction
    1482.08 ^ u_store_band.owed[12]$_DFF_P_/D
    -17.79   slack (VIOLATED)

``st_ready`` arrives at 54.4% of the period, and the longer band put four
buffers between its pin and the count. Both bands now form the count with and
without the transfer and let the transfer select one.

Run 29 (``c4d0524``): sign-off of the mended layout
---------------------------------------------------

The rebuilt top met setup at the tree (+65.8 ps) and after routing (+9.6 ps).
Sign-off failed three items, and the run was stopped before the top's DRC and
the project checks:

::

    kru_slice_900  FAIL electrical  port_buffers: 1 ports meet logic with no
                   buffer or pad between: scan_en
    kru_slice_900  FAIL record      wire_length_um: 1.6818e+05, recorded as
                   1.722e+05
    kru_top_900    FAIL crossings   reset/rst_n: ctl_rst_n to
                   u_control_reset.port_armed: stage 1 of 2 must feed one
                   flip-flop of its own clock and nothing else, and feeds
                   u_control_reset.port_clocked, u_control_reset.port_open
    kru_top_900    FAIL clocks      slew/func/TT: 60.98 ps (at most 60),
                   u_ret_queue.g_slot[61].data[30]$_DFF_P_/CLK; 1 of 11314
                   pins over

* Repair at placement had moved the slice's OR of ``scan_en`` and
  ``test_mode`` onto the port net. The flow now puts a buffer back in front of
  each input port's logic after setup repair at placement and after hold
  repair at the tree.
* The clocked copies sampled the first port gate, which the crossing check
  takes as a synchronizer's first stage that must feed one flip-flop alone.
  Each copy now samples a cleared first stage of its own.
* A leaf of slot 61's gated clock reached a flip-flop 66 um from its BUFx8,
  because a slot's 64 flip-flops spread from x = 150 to 211 um along the band,
  and the tree's aim of 60 ps left no margin for the limit of 60 ps at TT.
  The top's tree now aims at 55 ps.
* The record check compares with release 3.0's figures, which the release run
  records anew.

Run 30 (``eca5909``)
--------------------

The first clean release run of the mended design, with both fixes of run 29
but the tree's aim of 60 ps. Both levels gave SIGNOFF PASS (setup +77.0 ps in
the slice and +32.6 ps at the top at SS, hold +11.0 and +0.3 ps at FF), the
crossing and port buffer checks passed, and the clock slew at TT stayed under
60 ps. Six of the 27 project checks failed:

::

    floorplan kru_top  FAIL band utilization 0.751 is over 0.65
    view-margins       FAIL kru_top: 11 arcs more optimistic than the layout
                       by over 1 ps (scan_in[9], +1.72 ps at 160 ps of slew),
                       132 arcs unmatched (rst_n and ctl_rst_n, early)
    flat-timing FF     FAIL hold_worst_FF_ps -1.58
    flat-shift SS, FF, TT  FAIL data endpoint _56827_/SN behind
                       u_slice0/op_ready has no setup check, and 60 more
    clock-insertion SS FAIL clk spread with derates at SS is 117.1 ps

* ``_56827_`` is a full adder whose sum output drives nothing. The shift
  crossing check now counts an output without a net apart, as an open output.
* The unmatched arcs are hold arcs of the reset inputs in the top's timing
  views, which the writer kept because the hold exception ended at inner pins.
  The exception names the reset pins alone again (run 32).
* The earliest and latest ``clk`` registers were both the return queue's,
  400.1 and 517.2 ps at SS, behind its 64 slot gates.
* The band held 8,490.4 um2 of the top's own cells on 11,354.1 um2.

Run 31 (``a84ef45``)
--------------------

The same as run 30 with the top's tree aimed at 55 ps. Both levels gave
SIGNOFF PASS, with setup +13.5 ps and hold +6.8 ps at the top. Flat timing
and the shift crossing passed at every corner, and four project checks
failed: the band (0.796, with more tree and repair cells than run 30), the
clock spread (119.2 ps), the top's view margins on the 132 reset hold arcs,
and ``read-views``, which read a hold margin of -0.3 ps at ``rst_n`` at FF from
the same arcs. Its routed DEFs are those of run 32, byte for byte.

Run 32 (``7b8d4fb``): the release run
-------------------------------------

Run 32 is one ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` from a clean
checkout of ``7b8d4fb`` with an empty build folder, in a folder where
sign-off's lock check applies (it passed). It took 64 minutes beside run 33
and CI.

::

    SIGNOFF PASS kru_slice_900: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top_900: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    project check floorplan kru_top: FAIL, band 2.16 to 23.92 um, 8991.3 um2
        of the top's own cells ... utilization 0.796 (79.6%); FAIL band
        utilization 0.796 is over 0.65
    project check clock-insertion SS: FAIL, clk_SS_max_ps 549.3;
        clk_SS_skew_ps 49.9 (spread with derates 119.2 ps)
    project check flat-shift SS: PASS, setup_worst_SS_ps 397.65;
        hold_worst_SS_ps 14.41; crossing scan_enable SS: 8 of 8 pins timed,
        39416 setup and 39416 hold paths ... 0 endpoints unchecked
    project check cases: PASS, FIGURE elements_per_cycle 16;
        FIGURE dot_latency_cycles 29
    project check reset-gates: PASS 9 port gates reach 11 output ports and 3
        clocked copies, and no other register, macro or slice
    project checks: FAIL, 2 of 27 failed

The two misses stand in ``signoff/pending``. The routed DEFs equal run 31's,
so two clean builds gave the same layouts, and their hashes are
``eco/base_3_1.sha256``. ``make exceptions`` finds 28 endpoints of the reset
bound in each mode, all of them ends that the bound names, and none of the
hold exception.

==================================  ===============  ===============
Figure                              Run 26 (3.0)     Run 32 (3.1)
==================================  ===============  ===============
Setup at SS, slice / top / flat     +64.9 / +35.4 /  +77.0 / +13.5 /
                                    +34.7 ps         +20.8 ps
Hold at FF, slice / top / flat      +11.1 / +10.8 /  +11.0 / +6.8 /
                                    +11.1 ps         +6.7 ps
Shift, flat across the levels       not timed        setup +397.7 ps,
                                                     hold +6.7 ps
``clk`` at SS, min to max, skew     434.6 to 523.4,  430.1 to 549.3,
                                    23.7 ps          49.9 ps
Spread with derates, SS             88.9 ps          119.2 ps
Top synthesis, cells                27,305           34,145
Top registers                       7,598            11,296
Band utilization, routed            53.4%            79.6%
Top placed cells                    46,771           67,211
Top wire                            509,058 um       658,968 um
Power                               452.8 mW         453.4 mW
Static drop, slice / top            0.53% / 1.75%    0.58% / 1.75%
SLVT share, slice / top             3.6% / 7.3%      7.3% / 9.0%
Raw DOTs of 4,096, beats apart      284 cycles       256 cycles
Raw DOTs of 16, beats apart         32 cycles        10 cycles
Update-then-DOT pairs               wrong sums,      exact sums
                                    then a hang
Port gates reaching logic           3 of 6           0 of 9
Project checks                      22 of 22         25 of 27
==================================  ===============  ===============

Run 33: a denser band and bounded leaves (trial)
------------------------------------------------

A trial on ``7b8d4fb`` (not a release run, settings not kept) placed the top
at a density of 0.82, which the floorplan check then held the band to, and
bounded each leaf cluster of its tree to 30 um. The tree stage met setup
(+36.1 ps), but the router left 7,713 violations in its first repair round
and undid the rounds that followed:

::

    [INFO RCX-0911] Round 1 kept: setup slack -261.561, total -118320.123,
        hold slack -119.981, pins at or over limits 2.
    [INFO RCX-0953] The route left 7713 more violation(s).

The denser band crowds the stream spine and the queue's read select, so the
band cannot take its cells at a higher density. The run was stopped. Closing
the two misses needs a taller band, and the die with it, which moves every
north pin in the chip floorplan.
