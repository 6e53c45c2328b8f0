Run 03: whole sign-off of the slice
===================================

Commit ``ca043d1``, ``signoff run signoff/kru_slice.toml -j 8 --record`` on the
routed slice of run 02, 16 minutes.

The slice passes every check of the sign-off command at every mode and corner.
The run also wrote the slice's row of runs/signoff.csv, against which later
runs are compared.

::

    PASS  slack        36 of 36 items passed, 173 s
    PASS  clocks       10 of 10 items passed, 511 s
    PASS  drc          3 of 3 items passed, 854 s
    PASS  lvs          7 of 7 items passed, 213 s
    PASS  ir           2 of 2 items passed, 913 s
    PASS  gatesim      24 of 24 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 947 s
    SIGNOFF PASS kru_slice: 27 passed; not applicable: frozen, antenna,
        rebuilt, levels, goals, faults, record

=============================  ==========================  ======================
Figure                         Value                       Limit
=============================  ==========================  ======================
Setup slack, SS                +0.086 ns                   0
Hold slack, FF                 +0.011 ns                   0
Clock latency, mean, SS        162 ps                      see the top
Clock skew                     23 ps                       100 ps
Clock-pin slew, TT             42 ps                       60 ps
Port skew                      13 ps                       30 ps
Static IR drop                 0.39% (2.75 mV)             0.5%
Power in the workload          49.0 mW, 38.3 mW of macros  --
Router and DRC markers         0 and 0                     0
Synthesized cells              26,356                      52,000
Placed cells                   31,058                      --
Utilization                    55.6%                       --
Lines and branches covered     100% and 100%               90%
Mutants caught                 93% of 30, 95% of 20        85%, 70%
=============================  ==========================  ======================

The macro power follows the specification's 2.5 mW for each of the eight
macros plus their switching. The figures rest on the macro's typical-only
timing view for its own arcs, derated by 10%, so the read path's slack is an
estimate.

Earlier failures of the same check
----------------------------------

A first whole run on the routed slice failed on 95 ports without a buffer,
and on the testbench, gate simulation, coverage and mutants. The port buffers
came from the flow and were fixed there (run 02). The other failures came from
the RTL and the testbench of that time: the short-DOT latency measurement,
fixed in the specification and the testbench, and a gathered element that the
mutation harness's reader of the RTL dropped, fixed in the lane (commit
``5ffdac1``).
