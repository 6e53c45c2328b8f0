Run 07: flat timing and clock insertion of the final layouts
============================================================

Commit ``6822d12``, ``make flat-timing check-insertion THREADS=4`` on the
routed top of run 05 with the routed slice of run 03, 5 minutes.

The flat timing reads both levels' netlists, links the top with every slice
as its netlist, and reads each slice's parasitics under its instance, one
corner a session. The reset path that failed in run 04 (-53 ps at SS) is gone
with the synchronizer change of commit ``8b8ce54``.

=======  ===============  =============  ====================================
Corner   Worst setup ps   Worst hold ps  Verdict
=======  ===============  =============  ====================================
SS       +85.1            +28.5          PASS
FF       +266.4           +11.0          PASS, worst hold inside a slice
TT       +208.3           +18.2          PASS
=======  ===============  =============  ====================================

The worst hold path across a slice boundary is +29.0 ps at FF, from a slice's
store register into the top's store band. Hold inside the slices is 10.97 ps
flat, as in the slice's own sign-off.

=================  ========  ========  =========  =========
Clock, corner      Min ps    Max ps    Mean ps    Skew ps
=================  ========  ========  =========  =========
``clk``, SS        379.5     489.7     427.5      46.8
``ctl_clk``, SS    401.9     480.4     439.1      17.5
``clk``, FF        233.8     312.2     269.2      40.0
``ctl_clk``, FF    256.6     313.8     284.0      16.4
=================  ========  ========  =========  =========

The maxima are the latest late arrivals with derates, against the caps of
600 ps and 700 ps. The 64 macro clock pins lie at 387.0 to 485.5 ps at SS.
Both checks pass.

The skew is the spread of the arrivals without derates. Counted as the latest
late arrival against the earliest early one, which applies the 5% derates
twice, ``clk`` spreads 110.2 ps at SS and 78.4 ps at FF, and ``ctl_clk``
78.5 ps and 57.3 ps. If the integration's skew budget is meant that way, the
``clk`` tree at SS misses it by about 10 ps.
