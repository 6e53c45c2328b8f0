Run 08: make signoff with every project check
=============================================

Commit ``6c13131``, ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a
fresh checkout with an empty build folder, 74 minutes in all: the flow 6, the
slice's sign-off 16, the top's 48 (DRC most of it) and the project checks 5.
The run records its figures in ``runs/signoff.csv``.

Since run 06 the top's stream handshakes moved under the middle channel, the
slice clock pins were levelled, the top's logic was held in the band, the
shift mode came to time ``scan_en``, the macro's setup and hold times took the
10% derate, and ``make signoff`` gained every project check on the routed
layouts. The RTL is the frozen one of ``8b8ce54``.

::

    SIGNOFF PASS kru_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    FAIL  crossings    4 of 5 items passed
        fail unlisted/shift: 8 crossings with no [[crossing]] entry:
        ctl_rst_n (asynchronous) to u_control_reset.port_open (clk),
        rst_n (asynchronous) to u_core_reset.port_open[1] (clk)
    SIGNOFF FAIL kru_top (not signed off): 28 passed; failed: crossings;
        not applicable: frozen, antenna, rebuilt, faults, record

    project check routed-files: PASS, 7 of 7 files
    project check slvt-share kru_slice: PASS, slvt_pct 2.0
    project check slvt-share kru_top: PASS, slvt_pct 6.5
    project check withdrawn-macros: PASS, kru_top: 64 instances of
        fakeram7_128x64 through its blocks
    project check floorplan kru_slice: PASS, 4 of 4 chains hold 4927 of 4927
    project check floorplan kru_top: PASS, 16 of 16 chains hold 7018 of 7018
    project check scan-shift kru_slice: PASS, 4 chains, 4927 flip-flops,
        2099 buffers and inverters, 4 of 4 shifted as traced
    project check scan-shift kru_top: PASS, 16 chains, 46434 flip-flops,
        22 lockup latches, 21620 buffers and inverters, 16 of 16 shifted
    project check reset-x rtl: PASS, 0 unknown, 0 open in reset
    project check reset-x routed: PASS, 0 unknown, 0 open in reset
    project check flat-timing SS: PASS, setup +45.40 ps, hold +27.24 ps
    project check flat-timing FF: PASS, setup +243.16 ps, hold +10.41 ps
    project check flat-timing TT: PASS, setup +176.25 ps, hold +17.72 ps
    project check clock-insertion SS: PASS, clk 492.3 ps, skew 30.5 ps
    project check clock-insertion FF: PASS, clk 318.2 ps, skew 36.4 ps
    project checks: FAIL, 1 of 17 failed

The one failure is of the configuration. With ``scan_en`` timed in the shift
mode, the crossing check finds the resets' paths to the synchronizers and
port gates in that mode too, and the reset scheme named only ``func``. They
are the same paths, so the scheme now names both modes (commit ``f4cf624``),
and ``signoff run signoff/kru_top.toml --only crossings`` on this layout then
passes 5 of 5. Nothing else of the run depends on that entry, so its figures
stand for the layout, and run 09 repeats the whole run.

=========================================  ===============  ===============
Figure                                     Run 06           Run 08
=========================================  ===============  ===============
Slice setup, SS                            +0.086 ns        +0.064 ns
Slice hold, FF                             +0.011 ns        +0.011 ns
Top setup, SS                              +0.079 ns        +0.042 ns
Top hold, FF                               +0.010 ns        +0.011 ns
Flat setup, SS (run 07 for run 06)         +0.085 ns        +0.045 ns
Flat hold, FF (run 07 for run 06)          +0.011 ns        +0.010 ns
Static drop, slice                         0.39%            0.45%
Static drop, top, VDD and VSS              4.17% VDD        1.57%, 1.55%
Power in the workload                      402.8 mW         401.7 mW
``clk`` spread with derates, SS            110.2 ps (07)    93.2 ps
``clk`` skew, SS                           46.8 ps (07)     30.5 ps
Cells above the band, not buffers or ties  222 (06d4950)    0
Reset exceptions, endpoints recorded       1,182 (04)       32
SRAM read cycles, measured                 not measured     1
=========================================  ===============  ===============

The setup slack of both levels is smaller than in run 06. In the slice the
worst path moved to the alignment stage's product register after the new
synthesis and placement (+47.5 ps at route, +64.1 ps at sign-off). In the top
it is the collection bus from a top-row slice into the merge tree's column
adder, where the slice clocks now arrive up to 15 ps after the band's, once
the eight pins are levelled on the latest. Both remain positive at every
corner in both modes.

Not run here: ``make views`` and ``make read-views``, which were run on the
same layout in the working build and are quoted in the integration notes.
