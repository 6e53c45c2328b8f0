Run 06: make signoff from a clean checkout
==========================================

Commit ``8b8ce54``, ``make signoff THREADS=8`` in a fresh checkout with an
empty build folder, started at 12:01 and through both sign-off runs by 13:20,
about 80 minutes, of which the flow took about 8, the slice's sign-off 16 and
the top's 55. The top's DRC alone took 42 minutes. The project's own checks on
the layouts (SLVT share, withdrawn macros, floorplan and scan rules) followed.

The run rebuilt both levels from the committed files, with the reset
synchronizer of commit ``8b8ce54`` and the grid of run 02.

::

    SIGNOFF PASS kru_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults
    PASS  levels       1 of 1 items passed
    PASS  drc          3 of 3 items passed
    ERROR equiv        error run: [[inserted]] ports: u_slice*/scan_in* matches
          no port of the final netlist
    ERROR rtl          (the same)
    FAIL  ir           fail drop/VDD: 4.1703 % (at most 2.5), 29.2 mV at u_slice5
    ERROR record       runs/signoff.csv has no row for kru_top
    SIGNOFF FAIL kru_top (not signed off): 26 passed; failed: equiv, rtl, ir, record

Against run 04, the reset change cleared the structure and crossing
failures, and the top's ``levels`` check passed on the slice's run of the same
checkout.

=========================  ===============  ===============
Figure                     Slice            Top
=========================  ===============  ===============
Setup slack, SS            +0.086 ns        +0.079 ns
Hold slack, FF             +0.011 ns        +0.010 ns
Power in the workload      49.0 mW          402.8 mW
Synthesized cells          26,356           26,879
Static drop                0.39%            4.17% VDD
=========================  ===============  ===============

Causes of the top's failures: the configuration named the slices' scan inputs
as rewired ports, which only a port of the top can be. They are now held low in
the comparisons instead, and equivalence and the RTL check then pass on the
same layout (``--only equiv,rtl``). The static drop was fixed in run 05. The
checkout's figure file had no row for the top, which run 04 wrote afterwards.
A whole run of the top on the final layout is still to be made.
