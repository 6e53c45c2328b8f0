Runs 43 to 51: release 3.3, long DOTs on time and illegal DOTs spaced
=====================================================================

Release 3.2 started a DOT of more than 128 elements four cycles late behind
four or more DOTs of 64 elements or fewer, and let a legal DOT behind three
illegal raw DOTs return 52 cycles after its last read. Runs 43 to 51 lay out
the mended top and take it to sign-off. The slice is release 3.2's.

The two faults
--------------

In simulation of runs of one to six DOTs of 1, 16 and 64 elements before a
DOT of 129 or 4,096, and of DOTs of length 0 before DOTs of 1 to 4,096, in
both forms, the long DOT's first beat came 260 cycles (or 16) after the one
before it behind four or more short DOTs, where one short DOT ahead gave 256
(or 12). At its issue, three cycles before its first read, the four DOTs
ahead held all four form records and, in the raw form, 34 of the 40 slots.
Every DOT that has issued writes all of its beats whatever ``ret_ready``
does, so the slots of all issued DOTs must fit in the queue at once, and
taking a long DOT's slots later than its issue would lose beats once
``ret_ready`` falls. 44 slots and five records put every gap back, and 43
slots still lost a frame.

An illegal DOT was discarded as soon as the queue had room for its beats,
which were ready at once. The legal DOT behind it read at once and waited
behind every error beat. The illegal DOT now issues to the slices as a DOT of
length 0 with ``keep`` set, takes a record and its slots, and the queue writes
its error beats when the finisher fills them.

::

    check-cases: latency of illegal_between PASS, worst latency 31 cycles at
        command 5 (DOT FP64 of 64) over 36 DOTs, limit 48
    check-cases-bad: latency of illegal_between FAIL, worst latency 52 cycles
        at command 9 (DOT FP64 of 64) over 36 DOTs, limit 48
        (illegal_dot_discard.patch, release 3.2's queue and command unit)
    check-cases-bad: long_after_short.fp64_gaps failed as it must (four records)
    check-cases-bad: long_after_short.raw_gaps failed as it must (40 slots)

Runs 43 to 50: trial layouts of the top
---------------------------------------

Every trial is ``make route-top`` on a working tree, checked with the
floorplan check's band figure and the clock insertion check at SS.

=====  ========  ==================================  ======  ============  ===============================
Run    Commit    Change                              Band    Spread, SS    Latest ``clk`` register, note
=====  ========  ==================================  ======  ============  ===============================
43     d0c869d   44 slots, five records, hold 10 ps  65.4%   91.4 ps       the queue's port register
44     d0c869d   as 43, hold 5 ps, both levels,      63.4%   98.6 ps       a register of ``u_slice1``
                 4 threads
45     cc9170a   slots filled in ring order,         65.3%   90.8 ps       a slot of the queue
                 hold 10 ps
46     cc9170a   as 45, hold 5 ps, both levels       61.7%   120.3 ps      ``u_slice3`` and ``u_slice7``
                                                                           at 500 ps
47     cc9170a   as 45, hold 6 ps, both levels,      63.3%   106.1 ps      a register of ``u_slice4``
                 6 threads
48     cc9170a   as 45, hold 8 ps, both levels,      62.8%   90.5 ps       a register of ``u_slice7``
                 6 threads
49     cc9170a   as 48 at 8 threads                  62.8%   90.5 ps       the same routed DEFs as 48
50     cc9170a   hold 8 ps in the top, 10 ps in the  64.4%   86.7 ps       a slot of the queue
                 slice
=====  ========  ==================================  ======  ============  ===============================

The first layout with the mended queue (run 43) held the top's own cells at
7,380.2 um2, 65.4% of the band, over the placement density of 65%. The
queue's reserve pointer, its run masks shifted over twice its width and its
per-slot kind and ready bits were no longer needed once every slot is filled
by the finisher in ring order, and without them the top synthesizes to
4,658.7 um2 against 4,757.7 um2 (release 3.2, 40 slots: 4,651.7 um2). The
band still came to 65.3% (run 45), because the top now held 13,102 hold
buffers (1,060.7 um2) against 10,582 (830.8 um2) in run 42, spread over the
queue's data, the load and store bands and the merge, where the tree of run
45 put their registers later than those launching into them.

::

    check-floorplan: band 2.16 to 23.92 um, 7374.6 um2 of the top's own cells
        ... utilization 0.653 (65.3%)
    check-floorplan: FAIL band utilization 0.653 is over 0.65

Hold is repaired after the tree to a margin over the 10 ps of uncertainty.
The flow's margin of 10 ps was room for sign-off's extraction, which gave
1.7 ps less hold than the flow's in run 42, and for the levels timed flat,
which gave 1.1 ps more. A margin of 5 ps (run 46) took the band to 61.7%,
but there the east clock branch's shared buffer drove 264 um of routed wire
to the leaves of ``u_slice3`` and ``u_slice7``, against 197 um in run 44, and
those slices' registers came 35 ps after the others, beyond what the routed
trim of their buffers' thresholds could take back:

::

    clock trim: u_slice3 registers from 412.4 to 497.7 ps behind BUFx3_ASAP7_75t_SL
    clock trim: u_slice7 registers from 414.2 to 499.9 ps behind BUFx16f_ASAP7_75t_SL
    clock-insertion: FAIL clk spread with derates at SS is 120.3 ps, over the 100 ps limit

The spread of runs 44, 46 and 47 followed no trend in the margin. The east
branch's routes moved with the hold buffers' placement, and these runs, like
runs 48 and 49, gave the slice the smaller margin too, so the slice was laid
out again and the top read other slice views. Run 50 keeps 10 ps for the
slice, which then rebuilds to release 3.2's routed DEF (``98bf5bc5``), and
8 ps for the top, which leaves sign-off's hold above zero with the
differences of run 42. It met both checks, and it is the layout that the
release run rebuilds. Runs 48 and 49 show that the thread count did not
change the routed DEFs of either level. The margin of 8 ps was taken because
it met both checks in run 48, not from a model of the spread, which these
runs do not give.

Run 51: the first release run
-----------------------------

Run 51 is one ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` from a clean
checkout of ``d4c3dca`` with an empty build folder, in a folder where
sign-off's lock check applies. It rebuilt run 50's routed DEFs byte for byte
(top ``d17dab6d``, slice ``98bf5bc5``), and both levels gave SIGNOFF PASS,
but one project check of 27 failed:

::

    project check units-2-0-rtl: FAIL in 56 s, exit 2, ... equiv-units-2-0:
        FAIL kru_status default: the netlist of release 2.0 is not proved
        equal to the RTL of head

``kru_status`` now takes the record's legal bit, so its RTL is no longer
release 2.0's. The proof's list keeps the 13 units whose RTL is unchanged,
and its bad case moves to ``kru_merge_pair`` with a copy that drops the upper
bit of its own carry (``f6e1559``). Nothing of the layout changed.

Run 52: the release run
-----------------------

Run 52 is the same command from a clean checkout of ``f6e1559`` with an empty
build folder, in a folder where the lock check applies (it passed). It took
70 minutes on eight threads. Its routed DEFs equal run 51's and run 50's
byte for byte, and their hashes are ``eco/base_3_3.sha256``.

::

    SIGNOFF PASS kru_slice_900: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top_900: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    project check floorplan kru_top: PASS ... utilization 0.644 (64.4%)
    project check clock-insertion SS: PASS, clk_SS_max_ps 455.0;
        clk_SS_skew_ps 25.3 (spread with derates 86.6 ps)
    project check units-2-0-rtl: PASS ... 13 units equal release 2.0
    project check cases: PASS ... latency of illegal_between PASS, worst
        latency 31 cycles
    project checks: PASS, 27 of 27 passed

The top's mutation check drew a survivor that release 3.2's draw did not
hold, the clock of one slot's data gate inverted; the review table gives why
no port shows it. The top's setup slack at SS fell from +77.0 to +30.0 ps,
on the path from the ``st_ready`` port to the store band's port register of
column 3, at the band's east end, and its hold slack at FF is the 8.3 ps that the
smaller margin leaves.

==================================  ===============  ===============
Figure                              Run 42 (3.2)     Run 52 (3.3)
==================================  ===============  ===============
Long DOT behind four DOTs of 64     260 cycles       256 cycles
elements, gap of first beats
Latency behind three illegal DOTs   52 cycles        31 cycles
(from the SRAM read stage)
Return queue slots and records      40 and 4         44 and 5
Top synthesis, cells                28,889           28,792
Top registers                       9,177            9,307
Hold buffers in the top             10,582           11,848
Band at the start, placed, routed   46.9%, 51.8%,    46.9%, 52.7%,
                                    63.4%            64.4%
Top cell area, routed               7,523.0 um2      7,620.7 um2
Setup at SS, slice / top / flat     +77.0 / +77.0 /  +77.0 / +30.0 /
                                    +68.6 ps         +31.1 ps
Hold at FF, slice / top / flat      +11.0 / +9.5 /   +11.0 / +8.3 /
                                    +10.6 ps         +8.3 ps
``clk`` at SS, min to max, skew     381.8 to 470.6,  368.4 to 455.0,
                                    27.4 ps          25.3 ps
Spread with derates, SS             88.8 ps          86.6 ps
Power in the workload               453.1 mW         452.9 mW
Mutants caught, top                 90%, 100%        90%, 100%
==================================  ===============  ===============

Not run: a metal-change trial on the 3.3 base. The locked testbench's
latency recipe still chains over illegal DOTs, so the case
``illegal_between`` plays under a test that measures no latency there.
