Run 09: make signoff of the release, both levels signed off
============================================================

Commit ``a20b619``, ``make signoff THREADS=8`` in a fresh checkout with an
empty build folder, 72 minutes in all. The commit holds the crossing entry of
``f4cf624`` and the figures that run 08 recorded, and its flow inputs equal
run 08's apart from a comment in the top's constraints.

::

    SIGNOFF PASS kru_slice: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
    SIGNOFF PASS kru_top: 30 passed; not applicable: frozen, antenna,
        rebuilt, faults

    project check signoff kru_slice: PASS in 938 s, exit 0
    project check signoff kru_top: PASS in 2729 s, exit 0
    project check routed-files: PASS, 7 of 7 files
    project check slvt-share kru_slice: PASS, slvt_pct 2.0
    project check slvt-share kru_top: PASS, slvt_pct 6.5
    project check withdrawn-macros: PASS, kru_top: 64 instances of
        fakeram7_128x64 through its blocks
    project check floorplan kru_slice: PASS, 4 of 4 chains hold 4927 of 4927
    project check floorplan kru_top: PASS, 16 of 16 chains hold 7018 of 7018
    project check scan-shift kru_slice: PASS, 4 of 4 shifted as traced
    project check scan-shift kru_top: PASS, 16 of 16 shifted as traced
    project check reset-x rtl: PASS, 0 unknown, 0 open in reset
    project check reset-x routed: PASS, 0 unknown, 0 open in reset
    project check flat-timing SS: PASS, setup +45.40 ps, hold +27.24 ps
    project check flat-timing FF: PASS, setup +243.16 ps, hold +10.41 ps
    project check flat-timing TT: PASS, setup +176.25 ps, hold +17.72 ps
    project check clock-insertion SS: PASS, clk 492.3 ps, skew 30.5 ps
    project check clock-insertion FF: PASS, clk 318.2 ps, skew 36.4 ps
    project checks: PASS, 17 of 17 passed

The routed DEFs of both levels are byte for byte those of run 08, which came
from another clean checkout, and the GDS files differ only in the date of
their headers. Every figure of the sign-off reports equals run 08's, and the
record check holds them to the figures that run 08 wrote into
``runs/signoff.csv``.

=================================  ============  ============
Figure                             Slice         Top
=================================  ============  ============
Setup, SS, ``func``                +0.064 ns     +0.042 ns
Setup, SS, ``shift``               +5.306 ns     +0.505 ns
Hold, FF, both modes               +0.011 ns     +0.011 ns
Power in the workload              48.9 mW       401.7 mW
Static drop                        0.45%         1.57%
Die                                13,852.9 um2  140,024.0 um2
Mutants caught, all and control    93%, 95%      93%, 95%
Exceptions, excepted endpoints     3, 0          5, 32
=================================  ============  ============

The one-cycle SRAM read was also shown failing once. ``make
check-sram-read-bad`` builds the testbench on a copy of the RTL with one more
register in the read data and in the store control that waits for it::

    one-beat STORE after reset: STORE accepted in cycle 58, st_valid high in
        cycle 70, latency 12 cycles
    ERROR one-beat STORE latency is 12 cycles, expected 11
    FIGURE sram_read_cycles 2
    BENCH FAIL: 25 errors in test workload
    check-sram-read-bad: PASS the testbench failed and measured two read cycles

Not run here: ``make views`` and ``make read-views``, which ran on the same
layout in the working build (run 08's layout) and are quoted in the
integration notes.
