Run 04: first whole sign-off of the top
=======================================

Commit ``ca043d1``, ``signoff run signoff/kru_top.toml -j 8 --record`` on the
routed top of run 02, with the slice's passing run 03, 31 minutes. The flat
timing and clock insertion scripts ran on the same layouts (``make
flat-timing check-insertion``).

Most checks pass: slack in every mode and corner, clocks, electrical rules,
routing, LVS, gate simulation, coverage, mutants and power. Five fail.

::

    FAIL  structure    3 of 6 items passed
          fail latch: 24 latches not listed under [[allow]]: scan_lockup_1 ...
          fail constant_output: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0] ...
          fail unread_input: 40 unread inputs: cmd_data[45] ...
    FAIL  crossings    2 of 3 items passed
          fail reset/rst_n: ctl_rst_n to u_control_reset.port_open: stage 1 of 2
          (u_control_reset.port_open) must feed one flip-flop of its own clock and
          nothing else, and feeds s_axil_arready, s_axil_awready ...
    FAIL  equiv        fail macros: 32 of 1048 macro inputs differ from the
          synthesised netlist: u_slice7/scan_in[1] ...
    FAIL  rtl          error registers: 22 of 7023 registers' next states are
          undecided, with differences elsewhere: u_merge.g_column[0] ...
    FAIL  ir           fail drop/VDD: 4.1701 % (at most 2.5), 29.2 mV at u_slice5
          fail drop/VSS: 3.8871 % (at most 2.5), 27.2 mV at u_slice0

The flat timing across both levels failed at SS by 53 ps, on paths from
``rst_n`` into the slices' accumulator registers, and the crossing check
listed ``rst_n`` reaching ordinary registers of the top.

Causes and fixes
----------------

* Structure: the lockup latches, the two response outputs that the
  specification holds at OKAY, and the command, address and write-data bits
  that the specification ignores are real. Each is now listed in the top's
  sign-off configuration with its reason.
* Crossings and flat timing: the test-mode bypass of the reset synchronizers
  put a path from the reset pins around the stages into the logic. After
  synthesis merged the bypass into other gates, the timer and the crossing
  check could no longer see it as blocked in the functional mode. The final
  stage is a scan flip-flop that the chains control, so the bypass was removed
  (commit ``8b8ce54``). The port gate, the only flip-flop that a reset input
  clears directly, fed the ports, while the crossing check wants such a
  flip-flop to feed only the next stage. The port gate is now the second of two
  cleared flip-flops, and the logic's reset passes a matching extra stage, so
  ports still open on the edge on which their logic leaves reset.
* Equivalence: scan stitching rewires the slices' scan inputs, which the RTL
  ties to zero. They are now listed as rewired with the top's scan ports. The
  undecided merge registers rest on random runs, which the rewired inputs had
  spoiled.
* Static drop: see run 05.

Clock insertion across both levels
----------------------------------

``make check-insertion`` traced 46,423 ``clk`` sinks, all 64 macro clock pins
among them, and 80 ``ctl_clk`` sinks in the flat design.

=================  ========  ========  =========  =========  =================
Clock, corner      Min ps    Max ps    Mean ps    Skew ps    Spread, derated
=================  ========  ========  =========  =========  =================
``clk``, SS        375.4     476.8     421.4      38.6       101.4
``ctl_clk``, SS    389.9     473.0     426.0      26.7       83.1
``clk``, FF        235.8     301.3     268.2      28.6       65.5
``ctl_clk``, FF    241.7     298.4     268.2      22.2       56.7
=================  ========  ========  =========  =========  =================

Both caps hold at both corners. The skew is the spread of the arrivals without
derates. The latest late arrival against the earliest early one, which counts
the 5% derates twice, spreads 101.4 ps at SS, so the first version of the
script, which judged that figure, failed. The script now judges the skew and
prints the derated spread beside it.

Flat timing
-----------

=======  ===============  =============  ================================
Corner   Worst setup ps   Worst hold ps  Setup across a slice boundary ps
=======  ===============  =============  ================================
SS       -53.2            +28.5          -53.2 (reset path)
FF       +233.0           +9.8           +346.5
TT       +166.6           +18.2          +268.4
=======  ===============  =============  ================================

Hold inside the slices is the same flat as alone, 11.0 ps at FF.
