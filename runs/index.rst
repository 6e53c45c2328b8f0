Runs
====

Each row is one run of the flow or of the sign-off command, with the commit it
was made from. The setup and hold columns give the worst slack, setup at the
SS corner with 5% OCV and 40 ps of uncertainty, and hold at the same corner
unless the row says otherwise. Runs
before the clock tree use ideal clocks, so their hold figures show only where
hold repair will be needed. A dash means that the stage did not produce the
figure.

====  =======  ========  ==================  =========  ========  ===========  ========  =====  ==================  ===========================
Run   Commit   Level     Stage reached       Setup ns   TNS ns    Hold ns      Overflow  DRC    Area (um2)          Record
====  =======  ========  ==================  =========  ========  ===========  ========  =====  ==================  ===========================
01    e1fd3a2  slice     detailed placement  0.000      0.000     -0.013       --        --     13,720 die, 53.2%   :doc:`01_trial_placement`
01    e1fd3a2  top       detailed placement  0.000      0.000     -0.007       --        --     139,225 die         :doc:`01_trial_placement`
02    0546128  slice     routed, GDS         +0.079     0.000     +0.011 FF    0         0      13,853 die, 56%     :doc:`02_routed_both_levels`
02    0546128  top       routed, GDS         +0.037     0.000     +0.010 FF    0         0      140,024 die         :doc:`02_routed_both_levels`
03    ca043d1  slice     sign-off, PASS      +0.086     0.000     +0.011 FF    0         0      13,853 die, 56%     :doc:`03_slice_signoff`
04    ca043d1  top       sign-off, FAIL      +0.039     0.000     +0.008 FF    0         0      140,024 die         :doc:`04_top_signoff_first`
05    4ca050c  top       power, IR, DRC      +0.096     0.000     +0.012 FF    0         0      140,024 die         :doc:`05_top_ir_drop`
06    8b8ce54  slice     make signoff, PASS  +0.086     0.000     +0.011 FF    0         0      13,853 die, 56%     :doc:`06_make_signoff_clean`
06    8b8ce54  top       make signoff, FAIL  +0.079     0.000     +0.010 FF    0         0      140,024 die         :doc:`06_make_signoff_clean`
07    6822d12  both      flat timing         +0.085     0.000     +0.011 FF    --        --     --                  :doc:`07_flat_timing_final`
08    6c13131  slice     make signoff, PASS  +0.064     0.000     +0.011 FF    0         0      13,853 die, 56%     :doc:`08_closing_run`
08    6c13131  top       make signoff, FAIL  +0.042     0.000     +0.011 FF    0         0      140,024 die         :doc:`08_closing_run`
08    6c13131  both      project checks      +0.045     0.000     +0.010 FF    --        --     --                  :doc:`08_closing_run`
09    a20b619  slice     make signoff, PASS  +0.064     0.000     +0.011 FF    0         0      13,853 die, 56%     :doc:`09_release_signoff`
09    a20b619  top       make signoff, PASS  +0.042     0.000     +0.011 FF    0         0      140,024 die         :doc:`09_release_signoff`
09    a20b619  both      project checks      +0.045     0.000     +0.010 FF    --        --     --                  :doc:`09_release_signoff`
10    c479a65  slice     make signoff, PASS  +0.060     0.000     +0.011 FF    0         0      13,853 die          :doc:`10_trial_spares_views`
10    c479a65  top       stopped in DRC      --         --        --           0         --     140,024 die         :doc:`10_trial_spares_views`
11    17daf08  slice     make signoff, PASS  +0.060     0.000     +0.011 FF    0         0      13,853 die          :doc:`11_release_1_1`
11    17daf08  top       make signoff, PASS  +0.020     0.000     +0.010 FF    0         0      140,024 die         :doc:`11_release_1_1`
11    17daf08  both      project checks      +0.040     0.000     +0.010 FF    --        --     --                  :doc:`11_release_1_1`
12    e6b2d8f  slice     make signoff, PASS  +0.060     0.000     +0.011 FF    0         0      13,853 die          :doc:`12_stricter_checks`
12    e6b2d8f  top       make signoff, PASS  +0.020     0.000     +0.010 FF    0         0      140,024 die         :doc:`12_stricter_checks`
12    e6b2d8f  both      project checks      +0.040     0.000     +0.010 FF    --        --     --                  :doc:`12_stricter_checks`
13    716dea2  slice     make signoff, PASS  +0.060     0.000     +0.011 FF    0         0      13,853 die          :doc:`13_release_1_2`
13    716dea2  top 1.2   make signoff, PASS  +0.020     0.000     +0.010 FF    0         0      140,024 die         :doc:`13_release_1_2`
13    716dea2  both      project checks      +0.040     0.000     +0.010 FF    --        --     --                  :doc:`13_release_1_2`
14    2c597fd  slice     make signoff, PASS  +0.060     0.000     +0.011 FF    0         0      13,853 die          :doc:`14_release_2_0`
14    2c597fd  top       make signoff, PASS  +0.065     0.000     +0.010 FF    0         0      140,024 die         :doc:`14_release_2_0`
14    2c597fd  both      project checks,     +0.049     0.000     +0.010 FF    --        --     --                  :doc:`14_release_2_0`
                         1 of 22 FAIL
15    7a82439  slice     make signoff, PASS  +0.060     0.000     +0.011 FF    0         0      13,853 die          :doc:`15_release_2_0_signoff`
15    7a82439  top       make signoff, PASS  +0.041     0.000     +0.010 FF    0         0      140,024 die         :doc:`15_release_2_0_signoff`
15    7a82439  both      project checks,     +0.046     0.000     +0.010 FF    --        --     --                  :doc:`15_release_2_0_signoff`
                         1 of 22 FAIL
16    d3be179  slice     make signoff, PASS  +0.060     0.000     +0.011 FF    0         0      13,853 die          :doc:`15_release_2_0_signoff`
16    d3be179  top       make signoff, PASS  +0.041     0.000     +0.010 FF    0         0      140,024 die         :doc:`15_release_2_0_signoff`
16    d3be179  both      project checks,     +0.046     0.000     +0.010 FF    --        --     --                  :doc:`15_release_2_0_signoff`
                         22 of 22 PASS
17    d3be179  slice     run 16 at 1.111 ns  -0.089     --        +0.011 FF    --        --     13,853 die          :doc:`17_grade_900`
17    d3be179  top       run 16 at 1.111 ns  -0.099     --        +0.010 FF    --        --     140,024 die         :doc:`17_grade_900`
17    d3be179  both      flat at 1.111 ns    -0.093     --        +0.010 FF    --        --     --                  :doc:`17_grade_900`
18    trial    both      routed, 1.111 ns    -0.095     -1.453    +0.012 FF    0         0      140,024 die         :doc:`17_grade_900`
19    trial    both      routed, 1.111 ns    +0.023     0.000     +0.010 FF    0         0      140,024 die         :doc:`17_grade_900`
20    trial    both      routed, 1.111 ns    +0.054     0.000     +0.008 FF    0         0      140,024 die         :doc:`17_grade_900`
21    476b171  slice     make signoff, PASS  +0.054     0.000     +0.011 FF    0         0      13,853 die          :doc:`21_release_3_0`
21    476b171  top       make signoff, PASS  +0.050     0.000     +0.011 FF    0         0      140,024 die         :doc:`21_release_3_0`
21    476b171  both      project checks,     +0.046     0.000     +0.006 FF    --        --     --                  :doc:`21_release_3_0`
                         3 of 22 FAIL
23    09a4938  slice     make signoff, PASS  +0.071     0.000     +0.011 FF    0         0      13,853 die          :doc:`21_release_3_0`
23    09a4938  top       make signoff, PASS  +0.057     0.000     +0.010 FF    0         0      140,024 die         :doc:`21_release_3_0`
23    09a4938  both      project checks,     +0.062     0.000     +0.001 FF    --        --     --                  :doc:`21_release_3_0`
                         2 of 22 FAIL
24    aff8bbe  slice     routed trials       +0.057     0.000     +0.011 FF    0         --     13,853 die          :doc:`24_slice_tree`
24    aff8bbe  both      flat trials         +0.027     0.000     +0.006 FF    0         --     140,024 die         :doc:`24_slice_tree`
25    89464b2  slice     make signoff, PASS  +0.065     0.000     +0.011 FF    0         0      13,853 die          :doc:`25_release_3_0`
25    89464b2  top       make signoff, PASS  +0.033     0.000     +0.012 FF    0         0      140,024 die         :doc:`25_release_3_0`
25    89464b2  both      project checks,     +0.026     0.000     +0.005 FF    --        --     --                  :doc:`25_release_3_0`
                         1 of 22 FAIL
26    f920752  slice     make signoff, PASS  +0.065     0.000     +0.011 FF    0         0      13,853 die          :doc:`25_release_3_0`
26    f920752  top       make signoff, PASS  +0.035     0.000     +0.011 FF    0         0      140,024 die         :doc:`25_release_3_0`
26    f920752  both      project checks,     +0.035     0.000     +0.011 FF    --        --     --                  :doc:`25_release_3_0`
                         22 of 22 PASS
27    efde72a  both      make signoff, PASS  +0.035     0.000     +0.011 FF    0         0      140,024 die         :doc:`27_release_3_1`
                         22 of 22 PASS
28    52ff552  top       routed only         -0.012     -0.056    +0.005 FF    0         0      140,024 die         :doc:`27_release_3_1`
29    c4d0524  both      sign-off, FAIL      +0.010     0.000     --           0         --     140,024 die         :doc:`27_release_3_1`
30    eca5909  slice     make signoff, PASS  +0.077     0.000     +0.011 FF    0         0      13,853 die          :doc:`27_release_3_1`
30    eca5909  top       make signoff, PASS  +0.033     0.000     +0.000 FF    0         0      140,024 die         :doc:`27_release_3_1`
30    eca5909  both      project checks,     +0.040     0.000     -0.002 FF    --        --     --                  :doc:`27_release_3_1`
                         6 of 27 FAIL
31    a84ef45  top       make signoff, PASS  +0.013     0.000     +0.007 FF    0         0      140,024 die         :doc:`27_release_3_1`
31    a84ef45  both      project checks,     +0.021     0.000     +0.007 FF    --        --     --                  :doc:`27_release_3_1`
                         4 of 27 FAIL
32    7b8d4fb  slice     make signoff, PASS  +0.077     0.000     +0.011 FF    0         0      13,853 die          :doc:`27_release_3_1`
32    7b8d4fb  top       make signoff, PASS  +0.013     0.000     +0.007 FF    0         0      140,024 die         :doc:`27_release_3_1`
32    7b8d4fb  both      project checks,     +0.021     0.000     +0.007 FF    --        --     --                  :doc:`27_release_3_1`
                         2 of 27 FAIL
33    7b8d4fb  top       routed trial        -0.262     -118.011  -0.120 FF    0         7,713  140,024 die         :doc:`27_release_3_1`
34    5e37c35  slice     make signoff, PASS  +0.077     0.000     +0.011 FF    0         0      13,853 die          :doc:`34_release_3_2`
34    5e37c35  top       make signoff, PASS  +0.013     0.000     +0.007 FF    0         0      140,024 die         :doc:`34_release_3_2`
34    5e37c35  both      project checks,     +0.021     0.000     +0.007 FF    --        --     --                  :doc:`34_release_3_2`
                         2 of 27 FAIL
35    trial    top       routed trial        +0.018     0.000     +0.010 FF    0         0      140,024 die         :doc:`34_release_3_2`
36    91e511d  top       sign-off, FAIL      +0.077     0.000     +0.009 FF    0         0      140,024 die         :doc:`34_release_3_2`
37    trial    top       routed trial        +0.035     0.000     +0.009 FF    0         0      140,024 die         :doc:`34_release_3_2`
38    trial    top       routed trial        +0.078     0.000     +0.010 FF    0         0      140,024 die         :doc:`34_release_3_2`
39    trial    top       routed trial        +0.009     0.000     +0.009 FF    0         0      140,024 die         :doc:`34_release_3_2`
40    trial    top       routed trial        +0.065     0.000     +0.009 FF    0         0      140,024 die         :doc:`34_release_3_2`
41    da6df17  slice     make signoff, PASS  +0.077     0.000     +0.011 FF    0         0      13,853 die          :doc:`34_release_3_2`
41    da6df17  top       make signoff, PASS  +0.077     0.000     +0.009 FF    0         0      140,024 die         :doc:`34_release_3_2`
41    da6df17  both      project checks,     +0.069     0.000     +0.011 FF    --        --     --                  :doc:`34_release_3_2`
                         27 of 27 PASS
42    5de4bf8  slice     make signoff, PASS  +0.077     0.000     +0.011 FF    0         0      13,853 die          :doc:`34_release_3_2`
42    5de4bf8  top       make signoff, PASS  +0.077     0.000     +0.009 FF    0         0      140,024 die         :doc:`34_release_3_2`
42    5de4bf8  both      project checks,     +0.069     0.000     +0.011 FF    --        --     --                  :doc:`34_release_3_2`
                         27 of 27 PASS
43    trial    top       routed trial        +0.042     0.000     +0.010 FF    --        --      140,024 die         :doc:`43_release_3_3`
44    trial    top       routed trial        +0.055     0.000     +0.006 FF    --        --      140,024 die         :doc:`43_release_3_3`
45    trial    top       routed trial        +0.018     0.000     +0.010 FF    --        --      140,024 die         :doc:`43_release_3_3`
46    trial    top       routed trial        +0.071     0.000     +0.005 FF    --        --      140,024 die         :doc:`43_release_3_3`
47    trial    top       routed trial        +0.052     0.000     +0.007 FF    --        --      140,024 die         :doc:`43_release_3_3`
48    trial    top       routed trial        +0.028     0.000     +0.009 FF    0         0      140,024 die         :doc:`43_release_3_3`
49    trial    top       routed trial        +0.028     0.000     +0.009 FF    0         0      140,024 die         :doc:`43_release_3_3`
50    trial    top       routed trial        +0.028     0.000     +0.008 FF    0         0      140,024 die         :doc:`43_release_3_3`
51    d4c3dca  slice     make signoff, PASS  +0.077     0.000     +0.011 FF    0         0      13,853 die          :doc:`43_release_3_3`
51    d4c3dca  top       make signoff, PASS  +0.030     0.000     +0.008 FF    0         0      140,024 die         :doc:`43_release_3_3`
51    d4c3dca  both      project checks,     +0.031     0.000     +0.008 FF    --        --     --                  :doc:`43_release_3_3`
                         26 of 27 PASS
52    f6e1559  slice     make signoff, PASS  +0.077     0.000     +0.011 FF    0         0      13,853 die          :doc:`43_release_3_3`
52    f6e1559  top       make signoff, PASS  +0.030     0.000     +0.008 FF    0         0      140,024 die         :doc:`43_release_3_3`
52    f6e1559  both      project checks,     +0.031     0.000     +0.008 FF    --        --     --                  :doc:`43_release_3_3`
                         27 of 27 PASS
====  =======  ========  ==================  =========  ========  ===========  ========  =====  ==================  ===========================
