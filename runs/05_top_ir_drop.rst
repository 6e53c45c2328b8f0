Run 05: static drop of the top
==============================

Commit ``4ca050c``, ``make gds-top bump-sources THREADS=8`` (5 minutes), then
``signoff run signoff/kru_top.toml --only power,ir -j 8`` (15 minutes) and
``--only drc`` (47 minutes).

Run 04 failed the top's static drop, 4.17% on VDD at ``u_slice5`` and 3.89%
on VSS at ``u_slice0``, against the top's share of 2.5%. The sign-off network,
solved again outside the command, shows where the worst VDD node's 29.4 mV
build up.

===================================  ===============  ==========
Part of the drop at ``u_slice5``     Before (mV)      After (mV)
===================================  ===============  ==========
M6 across the slice, its own pins    12.9             4.6
M8 mesh                              10.6             4.0
M9 mesh                              2.7              0.7
M7 straps over the slices            2.3              1.0
Vias V6, V7 and V8                   0.9              0.8
===================================  ===============  ==========

Sign-off draws each slice's current at the middle of its M6 pins, so the
current crosses the slice sideways, and the only sideways metal was the
slice's M6 pins and M8 straps at a 21.6 um pitch. The bump model was also too
weak: on that pitch a 16 um pad held at most one strap of its net, and often
none, so the bump at x = 60 um was fed on a strap 10 um away.

Fixes: M9 straps at an 8 um pitch, aligned so that every bump, still on the
40 um pitch, lands on two straps of its net; M8 straps at a 5.4 um pitch; and a
bump model that feeds every strap under a pad and fails when a pad holds none.
Halving the M7 straps over the slices to save routing gave 2.60%, so they stay.

::

    PASS  ir           2 of 2 items passed
          drop/VDD: 1.57 % (11.0 mV), drop/VSS: 1.56 % (10.9 mV)
    PASS  drc          3 of 3 items passed

===================  ===============  ===============
Figure               Run 04           Run 05
===================  ===============  ===============
Drop, VDD            4.17%            1.57%
Drop, VSS            3.89%            1.56%
Setup slack, SS      +0.039 ns        +0.096 ns
Hold slack, FF       +0.008 ns        +0.012 ns
Router markers       0                0
===================  ===============  ===============

Only power, IR drop and DRC were run on this layout, not the whole sign-off.
The setup and hold figures of run 05 come from the flow's report on the
routed top.
