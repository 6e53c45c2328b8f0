Runs 34 to 42: release 3.2, the return queue's storage and clocking
===================================================================

Release 3.1 kept raw DOTs at their spacing with a return queue of 64 slots,
each behind one clock gate, and 64 records of the forms of DOTs in flight. It
missed two project checks: the band held the top's own cells at 79.6% after
routing against the placement density of 65%, and ``clk`` spread over 119.2 ps
with derates at SS against 100 ps. Runs 34 to 42 size the queue from the
slices' schedule, clock its data in short groups and take the result to
sign-off. Every run is at ``THREADS=8``.

Run 34 (``5e37c35``): release 3.1 as it stood
---------------------------------------------

A clean ``make signoff`` of release 3.1 gave the routed DEFs of
``eco/base_3_1.sha256`` again, byte for byte, SIGNOFF PASS at both levels, and
25 of 27 project checks, with the two misses of run 32:

::

    project check floorplan kru_top: FAIL ... band 2.16 to 23.92 um, 8991.3 um2
        of the top's own cells ... utilization 0.796
    project check clock-insertion SS: FAIL ... clk_SS_max_ps 549.3;
        clk_SS_skew_ps 49.9

Of the top's 9,349.5 um2 of cells after routing, 1,845.0 um2 were the queue's
and 1,442.2 um2 hold buffers, 641 um2 of them on the paths from the finisher
into the queue's data. Each slot's 64 flip-flops lay beside their read
multiplexers, spread over about 60 um of the band, so each of the 64 gated
clocks needed a tree of its own, and the queue held the earliest and the
latest ``clk`` registers.

In simulation, a DOT that reserves its slots early waits in the slices'
waiting slot until the collection register frees, so it needs its slots only
three cycles before its first read. In a run of raw DOTs of 64 elements, ten
cycles apart, the three DOTs ahead then hold 28 slots: with 38 slots every
bench run and case returned each DOT in the same cycle as with 64, and with
36 ``raw_short_dots`` measured 69 cycles of latency against 48. The form
records showed the same slack: four gave the same cycles, and without the
wait for a free record six of the twelve bench runs hung.

Run 35: 40 slots, data in groups of 16 bits (trial)
----------------------------------------------------

The first layout of the new queue (``make gds-top`` on the working tree, with
eight form records) gave a band of 64.0% after routing and a spread with
derates of 92.4 ps at SS, with the latest register in a slice. The top fell
from 34,145 to 29,044 cells at synthesis.

Run 36: the first record run of ``91e511d``
-------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` with 40 slots and four records built
the layout that releases 3.2 keeps: band 63.4%, spread 88.8 ps at SS, skew
27.4 ps, and the slice passed sign-off. The RTL of the working tree was
edited while the top's sign-off ran, so its rtl check compared the netlist
with other RTL and failed, and the run counts only for its layout and
records.

A review of the new sizing from the plan alone found that a DOT of more than
128 elements right behind four DOTs of 64 elements has no collection wait to
cover its issue and finds 34 slots and all four records held, so it starts
four cycles late, which simulation confirmed; 44 slots and five records start
it on time. The review also found that illegal raw DOTs ahead of a legal DOT
push its beat past the 48-cycle bound (58 cycles in simulation, as in release
3.1), and a possible lost flag beat behind an AXPY, which 48 simulated
triples did not show. Review table R91 to R93.

Runs 37 to 40: 44 slots and five records (trials)
-------------------------------------------------

=====  ==============================================  ==========  =================  ================
Run    Change on 44 slots and five records             Band        Spread, SS         Hold buffers
=====  ==============================================  ==========  =================  ================
37     as run 36                                       65.6%       118.4 ps           --
38     hold repaired only after routing                64.3%       93.1 ps            810.8 um2
39     data in groups of 32 bits                       67.0%       111.9 ps           --
40     slot gates on the DOT path's gated clock        67.1%       104.4 ps           1,098.3 um2
=====  ==============================================  ==========  =================  ================

Run 36 had 830.8 um2 of hold buffers. Repairing hold only after routing moved
none of them, so run 38's band is not a mend. Longer groups put a gated leaf
latest, and gating the slots from the DOT path's clock added hold buffers.
None of the four met both targets, so release 3.2 keeps 40 slots and four
records, and the interface specification gives the cost of the long DOT.

Run 41: the record run
----------------------

``make signoff SIGNOFF_RECORD=--record`` on the RTL of ``da6df17``, whose
netlist equals that of ``91e511d``, rebuilt nothing of run 36's layout (every
stage was up to date) and signed it off. Both levels gave SIGNOFF PASS and all
27 project checks passed; the records equal those that run 36 wrote.

::

    SIGNOFF PASS kru_top_900: 29 passed; not applicable: frozen, antenna,
        rebuilt, faults, record
    project check floorplan kru_top: PASS ... band 2.16 to 23.92 um, 7155.0 um2
        of the top's own cells ... utilization 0.634 (63.4%)
    project check clock-insertion SS: PASS, clk_SS_max_ps 470.6;
        clk_SS_skew_ps 27.4 (spread with derates 88.8 ps)
    project check cases: PASS, FIGURE elements_per_cycle 16;
        FIGURE dot_latency_cycles 29
    project checks: PASS, 27 of 27 passed

Run 42: the release run
-----------------------

Run 42 is one ``make signoff THREADS=8`` from a clean checkout of ``5de4bf8``
with an empty build folder, in a folder where sign-off's lock check applies
(it passed). It took 66 minutes beside CI. Its routed DEFs equal run 41's byte
for byte, and their hashes are ``eco/base_3_2.sha256``.

::

    SIGNOFF PASS kru_slice_900: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS kru_top_900: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults
    project check floorplan kru_top: PASS ... utilization 0.634 (63.4%)
    project check clock-insertion SS: PASS, clk_SS_max_ps 470.6;
        clk_SS_skew_ps 27.4
    project checks: PASS, 27 of 27 passed

CI's proof of the top's netlist against its RTL (``make equiv-top``) gave no
answer after 32 minutes of its hour beside run 42, where release 3.1's top
proved in 7 s. The queue's 6-bit pointers read past slot 39 only in states
that no run from reset reaches, where the RTL gives x, and with x taken as an
adversary the checker must first find that the pointers stay below 40. The
queue alone gave no answer with 40 slots and proved in 4 s with 64. The top's
proof now takes such an x as a value that synthesis may choose, and passes in
seconds; its bad case still fails. The slice and unit proofs are unchanged.

==================================  ===============  ===============
Figure                              Run 32 (3.1)     Run 42 (3.2)
==================================  ===============  ===============
Setup at SS, slice / top / flat     +77.0 / +13.5 /  +77.0 / +77.0 /
                                    +20.8 ps         +68.6 ps
Hold at FF, slice / top / flat      +11.0 / +6.8 /   +11.0 / +9.5 /
                                    +6.7 ps          +10.6 ps
``clk`` at SS, min to max, skew     430.1 to 549.3,  381.8 to 470.6,
                                    49.9 ps          27.4 ps
Spread with derates, SS             119.2 ps         88.8 ps
Top synthesis, cells                34,145           28,889
Top registers                       11,296           9,177
Return queue slots and records      64 and 64        40 and 4
Band at the start, routed           55.9%, 79.6%     46.9%, 63.4%
Top cell area, routed               9,349.5 um2      7,523.0 um2
Top placed cells                    67,211           53,205
Top wire                            658,968 um       571,632 um
Power                               453.4 mW         453.1 mW
Static drop, slice / top            0.58% / 1.75%    0.58% / 1.75%
SLVT share, slice / top             7.3% / 9.0%      7.3% / 7.8%
Raw DOTs of 4,096 and 16, apart     256 and 10       256 and 10
A DOT of 192 behind four of 64      on time          4 cycles late
Project checks                      25 of 27         27 of 27
==================================  ===============  ===============

Not run: the metal-change trial on the new base, and any case that plays a
DOT of more than 128 elements behind DOTs of 64 elements, which the locked
testbench cannot judge (its latency bound stays within 48 cycles there).
