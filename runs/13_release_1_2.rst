Run 13: release 1.2, the metal change on the base of release 1.1
=================================================================

Commit ``716dea2``, ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a
fresh checkout with an empty build folder, started at 04:31 and done in 89
minutes. The run rebuilt the slice and the top of release 1.1 from their
committed RTL and flow, proved the rebuilt top's routed DEF equal to that of
run 12, made the change of release 1.2 on it, and signed off the slice and the
changed top. The slice's routed DEF is again that of runs 11 and 12.

::

    eco-base: PASS the rebuilt base equals run 12's routed top, sha256
        22fbe7f16fe2e3c4ac950997cc59daac2297f347fdac099afe69b9d048e8a049
    eco: 93 edits from eco/release_1_2/change.tsv
    eco: 56 nets to route on M2-M4, 31 instances with moved pins

    SIGNOFF PASS kru_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF PASS kru_top_eco: 30 passed; not applicable: antenna, rebuilt,
        faults, record

    PASS  frozen       18 of 18 items passed
            note: clock_tree: frozen.except allows 2 changes
    pass slew/func/SS: 0 pins over; worst load_slew12243/A 0.311 ns
        (at most 0.32)

    project check eco-layers: PASS, M1: 81 shapes removed, 104 added, on
        60 nets; V1: 81 removed, 104 added, on 60 nets; M2: 239 removed, 494
        added, on 60 nets; V2: 52 removed, 205 added, on 54 nets; M3: 100
        removed, 567 added, on 54 nets; V3: 3 removed, 157 added, on 26 nets;
        M4: 6 removed, 239 added, on 26 nets
    project check spares: PASS, kru_top spares used 25 (group 03: 9,
        group 06: 16), left 325 of 350; metal revision 1 from the tie pairs
        (bits 3 to 0: 0001), METAL_REVISION 1 in the patched RTL
    project check scan-shift kru_top: PASS, 16 chains, 46436 flip-flops,
        20 lockup latches, 16 of 16 shifted as traced, 26 spare flip-flops of
        the top and 24 of each slice apart
    project checks: PASS, 21 of 21 passed

The frozen table holds the base layers (every cell and fill cell in its
place), the placement, pins, pin order, outline, ports and the clock tree but
for its two new sinks, and the wires and vias of V4, M5 and every layer above.
Its figures give 0 cells added, moved or resized, 4 removed and 60 nets
rerouted. The four are the tie cells that the change left with no net (the
two port buffers' ties, ``u_metal_revision_0.u_low`` and ``spare_g06_tie_2``).
They stand in their places, as the base layers and placement show, and the
written netlist keeps them with no connection. The 60 nets are the 56 that the
stage routed and the 4 that it removed, the same count as ``eco-layers``. The
masks that change are M1 to M4 and V1 to V3.

Figures beside release 1.1 (run 12, whose figures equal those of run 11).
Flat figures time both levels together on the sign-off parasitics. The new
registers are ``spare_g06_dff_0`` (``write_error``) and ``spare_g06_dff_1``
(``read_error``). Their output paths end at ``s_axil_bresp[1]`` and
``s_axil_rresp[1]`` against the AXI4-Lite output budget of 1.125 ns.

=======================================  =====================  =====================
Figure                                   Top, 1.1 (run 12)      Top, 1.2 (run 13)
=======================================  =====================  =====================
Setup, SS, ``func``                      +0.0197 ns             +0.0197 ns
Setup, FF, ``func``                      +0.2416 ns             +0.2417 ns
Setup, SS, ``shift``                     +0.4439 ns             +0.4441 ns
Setup, FF, ``shift``                     +0.7728 ns             +0.7729 ns
Hold, FF, both modes                     +0.0102 ns             +0.0102 ns
Hold, SS, both modes                     +0.0306 ns             +0.0306 ns
Flat setup and hold, SS                  +39.57, +28.33 ps      +39.58, +28.33 ps
Flat setup and hold, FF                  +233.23, +10.21 ps     +233.43, +10.21 ps
``write_error``: setup in, SS            --                     +731.9 ps
``write_error``: hold in, FF             --                     +28.4 ps
``write_error``: to ``s_axil_bresp[1]``  tie cell               +1034.0 ps at SS
``write_error``: shift hold out, FF      --                     +15.5 ps
``read_error``: setup in, SS             --                     +671.8 ps
``read_error``: hold in, FF              --                     +50.8 ps
``read_error``: to ``s_axil_rresp[1]``   tie cell               +985.2 ps at SS
``read_error``: shift hold out, FF       --                     +24.9 ps
Response hold at the port, read views    --                     +195.4 ps at SS
Worst slew, SS, limit 320 ps             142.7 ps               311.0 ps (``load_slew12243/A``)
Insertion ``clk``, SS                    387.0 to 485.5 ps      387.0 to 485.5 ps
Skew and spread ``clk``, SS              33.4, 98.5 ps          33.4, 98.5 ps
Insertion ``ctl_clk``, SS                408.7 to 478.5 ps      409.0 to 478.5 ps
Skew and spread ``ctl_clk``, SS          9.8, 69.8 ps           9.4, 69.5 ps
Insertion ``clk``, FF                    244.4 to 316.3 ps      244.4 to 316.3 ps
Insertion ``ctl_clk``, FF                253.2 to 297.3 ps      253.2 to 297.3 ps
Static drop                              1.57% VDD, 1.55% VSS   1.57% VDD, 1.55% VSS
Placed cells                             46,863                 46,863
Logic cells (synthesized)                26,891                 26,862
Registers                                7,028                  7,030
Spares used and left                     0 and 350              25 and 325
Die                                      140,024.0 um2          140,024.0 um2
Wire length                              500,524 um             501,532 um
Workload power                           402.16 mW              402.16 mW
=======================================  =====================  =====================

The synthesized cells of the 1.2 RTL are the sign-off's reference for the
equivalence check; the layout keeps the 1.1 cells and uses spares, so its
placed cells do not change. The worst slew of the top moved to the
``s_axil_rresp[1]`` net, which climbs about 250 um of the channel on M3 with
M5 held.

How the change reached this form
--------------------------------

The change was tried on copies of the base in the development build before
this run, and each trial decided something.

* The first version drove the response bits straight from the new registers.
  ``make check-reset-x`` then found ``s_axil_bresp[1]`` and ``s_axil_rresp[1]``
  unknown in the first cycle after the power-on reset, in every scenario
  (``cycle 7 unknown: ... bresp,rresp x0x0``), because the registers see their
  reset only on a ``ctl_clk`` edge. The RTL now gates each bit with the port's
  open state, a spare NOR2 or AOI22 on the port gate's QN (review table, R41).
* Routed on M2 to M4 with every touched net's wires destroyed, the flow's
  estimate of the far-end slew at the slow corner was 290 and 318 ps at the
  two port buffers. Double-width wires changed nothing, since the router drew
  them at the normal width. With M5 opened to the two response nets the
  estimate was 228 and 271 ps, and a sign-off run of that layout gave 301.9 ps
  at ``load_slew12243/A``. The sign-off's electrical check of the same change
  routed on M2 to M4 alone gave 311.0 ps, within the 320 ps limit, so M5 is
  held (R42).
* With every touched net's wires destroyed, the router moved three untouched
  neighbours out of its way, ``_06898_``, ``_11216_`` and ``net14586``, the last
  onto M5 and V4. The stage now keeps the wires of nets that only gain pins,
  and only the five nets that lost a pin are routed anew. ``eco-layers`` finds
  no other net changed (R43).

Also run, in the development build, whose routed DEFs of both levels are byte
for byte those of this run: ``eco-base-bad``, ``eco-layers-bad``,
``check-spares-bad``, ``check-reset-x-bad``, ``check-reset-x-routed-bad``,
``check-view-margins-bad`` and ``read-views-bad``, each failing as expected on
its faulty input. The first attempt to run them in the release build was
stopped, because a different thread count made make start the flow again
there. It rewrote a few intermediate files of the slice and a top view writer's
output after this run's checks had read them, and no result of this record
comes from them. CI (``.ci/run`` with an empty home) passed in clean clones.
Not run: ``make views-bad``, whose input did not change, and ``make
read-path``, whose slice did not change (its figure stays that of run 11).
