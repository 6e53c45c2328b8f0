Run 10: first make signoff with spares, revision pairs and view margins
=======================================================================

Commit ``c479a65``, ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a
fresh checkout with an empty build folder. It was the first whole run with the
spare stage, the metal revision bits and the view margins, and it was stopped
during the top's DRC, after 22 minutes of the top's sign-off, once a review of
the new checks had found them too weak (review table, R32 to R37).

The slice signed off, and every check of the top that had finished passed::

    SIGNOFF PASS kru_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    kru_top: PASS  structure, design, placement, parasitics, electrical,
        slack, corners, bench, crossings, equiv, rtl, grid, coverage,
        power, gatesim, macros, routing, lvs, exceptions, constrained,
        clocks, sdc, ir
    kru_top: not reached: drc, mutants, goals

The review changed only checks, documents and the margins of the top's
hand-off views, none of which feeds the layouts. A development build of the
same flow inputs gave the top's sign-off slack of the run that followed
(+19.7 ps setup at SS, +10.2 ps hold at FF), and run 11 repeated the whole
``make signoff`` from a clean checkout of the corrected commit.

=================================  ============  ============
Figure at route (flow's own)       Slice         Top
=================================  ============  ============
Setup, SS, run 09                  +47.5 ps      +23.4 ps
Setup, SS, run 10                  +43.6 ps      +18.1 ps
Hold, FF, run 09                   +11.2 ps      +12.2 ps
Hold, FF, run 10                   +11.2 ps      +11.3 ps
=================================  ============  ============

Not reached in this run: the top's DRC, mutants and goals, and every project
check.
