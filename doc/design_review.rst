Bharal-KRU design review
========================

The table lists the faults found in the plan, each with its failing case, its
severity, the fix now in :doc:`plan`, and the test or run that covers it.
Testbench runs are named by their ``+test=`` plusarg. Flow checks are named by
their make target or by the ``signoff`` check. Where nothing covers a fault
yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - ``rst_n`` falls just after an edge. ``cmd_ready`` is reset
       synchronously, so the port completes one or two more handshakes after
       the reset is asserted, and the command, load beat or AXI4-Lite write is
       lost.
     - serious
     - Each ready and valid output is gated by a port gate, the second of two
       flip-flops that the reset input clears asynchronously.
     - ``reset_core``, with ``rst_n`` asserted just before an edge during a
       LOAD, DOTs and an AXPY, and just after an edge during a STORE, and the
       waiting command required in the first open cycle. ``reset_ctl``, with
       ``ctl_rst_n`` asserted while every AXI4-Lite valid is held high, and the
       first handshake required 2 to 9 cycles after the release. Every run
       checks that each port stays closed while its reset is low.
   * - R2
     - The toggle register of the ``ctl_clk`` divider has no reset that works
       for one domain alone. Held by ``rst_n`` it stops ``ctl_clk`` or runs it
       at 800 MHz, held by ``ctl_rst_n`` the control flip-flops see no edge,
       and without a reset it starts unknown.
     - serious
     - The toggle register has no reset. It is forced high while both
       synchronized resets are asserted, which holds the gate open. A reset of
       one domain alone leaves the phase unchanged.
     - Every run checks ``ctl_clk_en`` in each cycle, high while both resets
       are low and alternating otherwise, and checks for unknown control
       outputs from the sixth cycle. ``reset_core`` reads AXI4-Lite registers
       during a core reset, and ``reset_ctl`` resets the control domain alone
       and both domains together. The check for unknown outputs has an effect
       only in a four-state simulation.
   * - R3
     - Collection reads segment ``k`` one cycle after segment ``k-1`` while
       deferred carries still ripple, so a carry is counted twice. A DOT of
       length 2 that sums to zero returned about 2^214.
     - serious
     - The slice copies segments, carries and flags into a collection
       register in the cycle after the last update, and collects from it.
     - ``specials``, with cancelling DOTs of length 2 and 3 and a DOT whose
       products carry across segments. ``short_dots``, with DOTs of 16 and 64
       elements every ten cycles. ``random`` with seeds 1 and 2. All against
       the model.
   * - R4
     - The two-entry skid buffer is shallower than the ``st_ready`` hold loop.
       With ``st_ready`` low for three cycles a store beat is dropped.
     - serious
     - ``op_hold`` freezes the slices' store stages. The skid buffer has three
       entries behind the port register, one for the beat that waits in steady
       flow and one for each register on the hold path, as derived in the
       plan's section Store back-pressure.
     - ``random`` with seeds 1 and 2, with ``st_ready`` held low for 1, 2, 3
       and 8 cycles during STOREs (the run fails unless each is applied) and
       for 1 to 30 cycles, ``st_ready`` low in 15% of other cycles, and
       ``ld_valid`` gaps in 25% of cycles. Every store beat is checked against
       the model.
   * - R5
     - Back-to-back DOTs wait for the previous collection after their reads.
       Throughput falls to 15.5 elements per cycle at 4,096 elements, and a
       run of short DOTs reaches 50 cycles of latency.
     - serious
     - The collection register frees the accumulator at once. A DOT starts
       only when its last update comes nine cycles or more after that of the
       DOT before it, so any wait falls before its reads.
     - ``workload``, which requires the returns of back-to-back DOTs of 4,096
       elements 256 cycles apart and reports ``elements_per_cycle``.
       ``short_dots``, which reports ``dot_latency_cycles`` over runs of 24
       DOTs of 16 and of 64 elements.
   * - R6
     - With one 128-bit read register per lane, the second operand word of a
       DOT or AXPY overwrites the first before its four elements are used.
     - serious
     - Two 128-bit operand registers per lane after the depth mux.
     - ``workload`` and ``lengths``, with DOT, AXPY and XPAY on distinct
       vectors at full rate against the model.
   * - R7
     - AXPY into ``x`` then LOAD of ``x`` with length 64. The LOAD reads
       nothing, so the scoreboard lets it start, and a late AXPY write lands
       over the loaded data.
     - serious
     - A command that reads or writes a vector waits while any slice reports
       a pending write to it, or while the operation register holds a write to
       it.
     - ``hazards``, with AXPY then LOAD of one vector at lengths 16 and 64, the
       reverse order, and a LOAD of 16 elements behind an AXPY of 4,096, each
       followed by a STORE.
   * - R8
     - The 14 um band between the slice rows holds all of the top's logic, so
       it is a channel wider than 12 um and not plain.
     - serious
     - The top's logic moves to a band at the south edge. All channels, the
       row gap included, are plain and at most 12 um wide. Global placement
       of the top runs without the rows under the channels, which only repair
       and the clock tree use afterwards.
     - The floorplan check of ``make signoff`` on the routed top measures the
       channels and the row gap and fails on any cell above the band other
       than a buffer, inverter or tie cell. ``check-floorplan-bad`` shows it
       failing on a flip-flop in the row gap. ``make ci-flow`` runs the
       floorplan check on the slice only.
   * - R9
     - The stream width per column was doubled (256 instead of 128 bits per
       stream), and the top's area was put at 2,100 um2 against about
       4,000 um2 of mostly flip-flops.
     - serious
     - Widths corrected. The top's area, the band and the die follow from the
       top's register count in the RTL, about 7,000 flip-flops, and its first
       synthesis, about 24,500 cells.
     - ``make count-cells`` for the top's cells. The floorplan script sizes the
       band from the synthesized area, and ``make check-floorplan-top`` checks
       its utilization.
   * - R10
     - An illegal DOT with ``raw`` returns one beat where the consumer expects
       ten, so every later return is misframed.
     - serious
     - Every DOT reserves the return slots of its form when it issues, legal
       or not. The slots of an illegal DOT are filled at once, with the
       canonical NaN, or with nine zero segments and a flag beat with NaN and
       error set.
     - ``illegal``, with illegal DOTs of both forms between legal DOTs and
       inside a ``keep`` chain. ``axil``, with fourteen illegal DOTs of both
       forms in a row. ``random`` with seeds 1 and 2, in which 8% of the
       commands are illegal.
   * - R11
     - The sizing rule picks ``LANES`` = 1 when the count at 2 is high, which
       halves throughput to 8 elements per cycle.
     - serious
     - ``LANES`` is 2. A count off the estimate corrects the estimate.
     - ``make synth-slice`` and ``make synth-slice-lanes1``, with the counts
       in the plan's section Sizing.
   * - R12
     - At 1.65 to 3.3 W/mm2 under the slices, a 2.0% share of the drop
       budget for the top fails with one feed point per bump.
     - serious
     - Split changed to 0.5% in the slice and 2.5% in the top. Bumps on a
       40 um pitch per rail, each modelled as a strap segment.
     - ``signoff`` check ir at both levels, with the bump model as the power
       sources.
   * - R13
     - One-cycle core events set flags and counters on ``ctl_clk``, which
       samples every other core edge, so half of them are missed.
     - minor
     - Flags and counters stay on ``clk`` and are read as levels. AXI4-Lite
       actions are levels or write-one-to-clear.
     - ``axil``, with an illegal command on each phase of ``ctl_clk_en``, nine
       illegal commands and fourteen illegal DOTs in a row, each followed by
       reads of the counters, and a ``FLAGS`` clear swept across an event over
       24 cycles. Every case run also checks ``FLAGS`` and the
       three counters at its end.
   * - R14
     - A ``keep`` chain of more than 2^21 full-scale terms wraps without a
       flag.
     - minor
     - Sticky overflow flag once a chain passes 2^21 terms.
     - ``specials``, which plays ``keep_overflow``: 512 DOTs of 4,096
       full-scale products with ``keep`` (2^21 terms, ``FLAGS.DOT_OVERFLOW``
       still clear), then one more term, which sets the flag and the raw
       overflow bit and wraps the sum, an illegal DOT inside the chain, and a
       DOT without ``keep`` that ends it, all against the model. Every run
       checks each raw overflow bit against the testbench's count of chain
       terms. The model's self-test also clears the flag in the middle of a
       chain.
   * - R15
     - A sum of negative zeros only has no stated sign.
     - minor
     - An exact zero returns +0.
     - ``specials``, with a DOT of negative zeros.
   * - R16
     - The segment update adds five operands (accumulator, two windows, sign
       extension, carry), not three.
     - minor
     - Wording corrected. Each segment adds its value, one word from each
       lane and the deferred carry, where a lane's word is its window part or
       the sign extension of a negative window below the segment. The update
       is estimated at about 0.65 ns at the slow corner with OCV.
     - ``signoff`` timing of ``kru_slice`` at the slow corner.
   * - R17
     - An asynchronous reset assertion reaches flip-flops with a synchronous
       reset part way through a cycle, so some enter reset one cycle before
       others. A bank write can then be issued with half of its controls
       reset, which corrupts the tile that the core reset keeps.
     - serious
     - Assertion and release both pass through the synchronizer before any
       flip-flop of the logic, and there is no test-mode bypass around them.
       The port gates close at once through their own pair of asynchronously
       cleared flip-flops. A reset is held for at least four ``clk`` cycles.
     - ``reset_core``, with core resets during a LOAD, a STORE, DOTs and an
       AXPY, each followed by STOREs or DOTs of the kept tile against the
       testbench's tile model, which accepts either the old or the new word of
       the vector being written.
   * - R18
     - A LOAD whose length ends inside a bank word writes the whole word, and
       overwrites the elements past its length.
     - serious
     - The last word of a LOAD, AXPY or XPAY whose length is not a multiple of
       64 is read in slot 3 and merged before it is written, so the elements at
       and beyond the length keep their values.
     - ``partial_load``, with LOADs of 16, 1, 17 and 33 elements over known
       data, each followed by a STORE of the whole vector. ``lengths``, with
       LOADs, AXPYs and XPAYs at every length below 80, each followed by a
       STORE of 80 elements.
   * - R19
     - Store back-pressure stops all slice stages, so a DOT in flight stops
       or loses data. A consumer that waits for the scalar before it drains
       the store stream deadlocks.
     - serious
     - The hold stops only STORE reads and the slices' store stages. DOT, AXPY
       and XPAY commands ahead of the STORE carry on.
     - ``random`` with seeds 1 and 2, in which ``st_ready`` stays low on a
       STORE until all return beats of the DOTs accepted before it have been
       taken. The run fails if this never happens.
   * - R20
     - The control domain's synchronized reset is launched on ``clk``. Between
       two ``ctl_clk`` edges its release gates the AXI4-Lite outputs with only
       85 ps left against their 1.125 ns output budget.
     - serious
     - The control domain's final reset stage and port gate are clocked by
       ``ctl_clk``, so the release has the full 2.5 ns period.
     - ``signoff`` timing of the ``s_axil_`` outputs, and ``reset_ctl``, which
       checks the first AXI4-Lite handshake after each control reset.
   * - R21
     - The two operand registers hold a matching pair for three of the four
       elements only. The next frame's A word arrives while the fourth pair is
       still in use.
     - serious
     - A 32-bit register per lane keeps A's fourth element for that cycle.
     - ``workload`` and ``lengths`` at full rate against the model.
       ``workload`` requires its back-to-back returns 256 cycles apart, which
       is 16.0 elements per cycle.
   * - R22
     - The shift mode holds ``scan_en`` at 1, so its change between shift and
       capture is never timed, and the slice alone misses hold on it by 32 ps
       at FF once it is.
     - serious
     - The shift mode times ``scan_en`` as an input with the shift budgets,
       and the layout mode keeps its hold checks, so that the flow repairs
       them.
     - ``signoff`` timing of both levels in the ``shift`` mode.
   * - R23
     - The hand-off constraints are the layout mode's, with a false path from
       the test controls that no sign-off mode has, and no shift mode.
     - serious
     - ``make views`` writes the ``func`` and ``shift`` constraints of each
       level from a session in that mode.
     - ``make views`` and its check, and ``views-bad``.
   * - R24
     - The channels and the row gap of the routed top hold 65 flip-flops and
       157 gates, mostly of the AXI4-Lite block, because global placement does
       not read a soft blockage (reopens R8).
     - serious
     - As R8.
     - As R8.
   * - R25
     - The plan holds the ``clk`` spread with derates under 100 ps, but the
       insertion check only prints it, and it was 110 ps at SS.
     - minor
     - The top levels the eight slice clock pins, and the check fails on
       the spread with derates as on the skew.
     - ``check-insertion`` at SS and FF in ``make signoff``.
   * - R26
     - The macro's typical-only view gets its 10% derate on delays only, not
       on its setup and hold times.
     - minor
     - Its setup and hold times are derated by 10% too.
     - ``signoff`` timing of ``kru_slice``.
   * - R27
     - The reset exceptions name only their start points, so they reach
       every register behind the cleared synchronizer and port-gate
       flip-flops, far more endpoints than the synchronizers.
     - minor
     - None needed: every covered path starts at a reset pin and runs through
       a clear arc, and none joins two registers. The plan lists the
       endpoints by unit.
     - ``make exceptions``, and the sign-off's record of what each exception
       covers.
   * - R28
     - The Liberty views of both levels carry the 5% derates on their setup
       and hold arcs but not on their clock-to-output arcs, so timing against
       a view is about 15 ps optimistic at SS on outputs (on the 1.0 layouts,
       21.4 ps on the slice's ``acc_valid`` and 46.4 ps on the top's
       ``scan_out[0]``).
     - minor
     - Fixed in release 1.1. A flow step scales every clock-to-output and
       clock-tree-path arc by 1.05 late and 0.95 early, and gives the top's
       setup and recovery checks the margin that their writer left out (R32).
       The integration notes no longer ask for a derate of the instance. The
       top still derates the slice instances by 5%, so their arcs count the
       variation twice there, which costs about 15 ps of setup at SS.
     - ``check-view-margins`` at SS, FF and TT in ``make signoff``, and
       ``check-view-margins-bad`` on the writer's views.
   * - R29
     - The specification can be read as setting ``FLAGS.DOT_OVERFLOW`` on
       every DOT of an overflowed chain, as the model did, while the RTL sets
       it once.
     - minor
     - Only the DOT that passes 2^21 terms sets it, in the specification and
       the model.
     - The model's self-test.
   * - R30
     - Some scripts find objects by name patterns rather than by query: the
       divider's gate (``u_clock_divider*``), the synchronizer stages that the
       scan swap and the floorplan check leave out (``*first_stage*``,
       ``*second_stage*``), and a macro's lane, from its instance name.
     - minor
     - None yet. A rename would move both sides of each pair alike, so the
       checks would still pass. Listed as a weakness.
     - Not covered.
   * - R31
     - The floorplan check measures the top's utilization over the whole free
       core, not over the band, does not check that each stream bit lies
       under its column, and the macro check counts the macros without
       requiring 64.
     - minor
     - The check requires eight ``fakeram7_128x64`` in the slice and eight
       ``kru_slice`` blocks, ``u_slice0`` to ``u_slice7``, in the top. Each
       ``ld_data`` and ``st_data`` pin must lie under its column, within half
       the narrowest channel of the column's slices. The top's cells wholly
       below the keep-out of the lowest slices must fill at most the flow's
       placement density (0.65) of the band's free sites. On the 1.1 layouts
       the band stands at 0.441 after placement and 0.521 routed, and every
       stream pin lies within its slices. The 2 um strip between the band's
       edge and the slices counts toward neither the band's figure nor the
       cells above it (9 logic cells in the channels' mouths, routed).
     - ``check-floorplan-top`` and ``check-floorplan-bad``, whose top case
       lacks ``u_slice7``, puts two stream pins under the wrong columns and
       fills its band to 0.731, and whose slice case holds one macro.
   * - R32
     - The view margin check timed one point, 20 ps of input slew and 10 fF
       of load, so a view could be optimistic elsewhere. On a development
       layout the slice's early outputs at SS read up to 8.4 ps optimistic at
       46 fF (``st_data[59]``: view 386.99 ps, flat with derates 378.61 ps).
     - serious
     - The check times every port at input slews of 5 to 160 ps and loads of
       0.17 to 92 fF (369 fF at the top). On the 1.1 layouts every output of
       both levels lies within 0.1 ps of the flat layout at every point, and
       the 8.4 ps case did not recur. The grid found the top's input setup
       checks short by 0.5 to 5.8 ps, growing with the input slew, so their
       margin is now a table of 1.5 to 7 ps against that slew.
     - ``check-view-margins`` at SS, FF and TT over the grid, and
       ``check-view-margins-bad``, which needs the writer's views to fail on
       outputs and the top's views on setup.
   * - R33
     - The integration notes still told the chip team to derate the unit's
       instance, in Reading the views, against the new views' margins.
     - serious
     - The section now says that every arc carries the margins and that the
       instance takes no derate. The margins table comes from the 1.1 views.
     - Reading of the notes, and ``make read-views`` on the 1.1 views.
   * - R34
     - A logic input moved onto a spare tie net (``_44883_/A`` onto
       ``spare_g00_low_0``) passed the spare check, which read only the
       spares' drivers.
     - minor
     - Each tie net may reach only inputs of its own group's spares.
     - ``check-spares-bad``, whose slice copy ties a logic input to a spare
       net.
   * - R35
     - The top's channels and row gap hold 3,382 buffers and ties beyond
       30 um of a spare buffer, up to 249 um (``_47830_``), so a metal change
       on a channel net has no spare near it.
     - minor
     - None in the layout, because the channels stay plain and the rule
       counts logic cells as the sign-off does, buffers and ties aside. The
       plan gives the reason, and the check prints the figure. Listed as a
       weakness.
     - ``check-spares`` prints the buffers and ties beyond 30 um.
   * - R36
     - The check took each type's nearest spare apart, so two half groups
       could pass a cell that no whole group serves.
     - minor
     - The check also measures the nearest group that holds every type.
     - ``check-spares`` (24.3 um slice, 23.2 um top) and
       ``check-spares-bad``.
   * - R37
     - With every metal bit at 0, the four tie-low cells are alike, so a
       netlist that read bit 1 from the pair of bit 2 would pass both
       equivalence checks, and a later metal change would flip the wrong bit.
     - minor
     - The check follows each connected tie through the read logic and
       requires its own ``read_data`` bit alone.
     - ``check-spares``, and ``check-spares-bad``, whose top copy moves the
       readers of bit 1 to the tie of bit 2.
   * - R38
     - The plan and notes gave the revision pairs' place and the views'
       margins loosely (x of 129 to 133 um, no word of the top's 3 ps of
       setup margin or of the 1 ps limit), and R28 quoted figures without
       their layout.
     - minor
     - Corrected from the run 10 layouts and the check's lines.
     - Reading of the documents.
   * - R39
     - The spare check knew no expected group count, so the loss of the last
       group showed only through the distance rule, and it passed a revision
       tie that was no longer fixed in place.
     - minor
     - The check requires 12 groups in the slice and 14 in the top, numbered
       without a gap, and both ties of every revision pair FIXED.
     - ``check-spares``, and ``check-spares-bad``, whose copies lose one
       group at each level and release the open tie of revision bit 3.
   * - R40
     - The view margin check compared the SS and FF views only, so the
       typical views that the hand-off also carries could be optimistic
       unseen.
     - minor
     - The check compares the TT views as well. Every arc of both levels lies
       within 0.2 ps of the flat layout at TT, and the writer's TT views
       fail as at the other corners.
     - ``check-view-margins`` and ``check-view-margins-bad`` at TT.
   * - R41
     - Release 1.2, first version: the two response registers take their
       reset only on a ``ctl_clk`` edge, and their outputs were not gated, so
       ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` were unknown in the first
       cycle after a power-on reset.
     - serious
     - Each response bit is ANDed with the port's open state, as every ready
       and valid is, by a spare NOR2 or AOI22 on the port gate's QN. The
       interface specification says that both responses read OKAY while the
       port is closed.
     - ``check-reset-x`` and ``check-reset-x-routed``; the ``axil`` run checks
       both responses on every cycle of a closed port, and fails on an RTL copy
       without the gate.
   * - R42
     - Release 1.2: with M5 held, the response nets climb the channel on M3,
       and the flow's estimate of their far-end slew at the slow corner was
       318 ps against the 320 ps limit. A route with M5 opened to the two nets
       was tried, which would have changed M5 and V4.
     - serious
     - Decided on sign-off's extraction, which gave 311 ps on M3 and 302 ps
       with M5 at ``load_slew12243/A``: M5 stays held and every net routes on
       M2 to M4. The 9 ps of margin is listed as a weakness.
     - Sign-off's electrical check, on both routes and in run 13.
   * - R43
     - Release 1.2: with every touched net routed anew, the router moved three
       untouched neighbours out of its way, ``net14586`` onto M5 and V4, which
       the frozen table of that route (V5 and up) did not see.
     - serious
     - A net that only gains pins keeps its wires, so only the nets that lost
       a pin are routed anew, and no neighbour moves.
     - ``make eco-layers`` (a project check) fails on any net that differs
       without being routed or removed by the change, or above its layers;
       ``eco-layers-bad``.
   * - R44
     - Release 1.2: the new registers are correct only because no address is
       taken while a response of its channel waits, and no test offered one,
       so ``awready`` without its ``bvalid`` term passed the testbench.
     - minor
     - Tests added. The RTL already holds the readies low.
     - ``axil``: eight cases that offer the next access while a listed or
       unlisted response waits; copies of the RTL whose ``awready`` or
       ``arready`` ignore the waiting response fail.
   * - R45
     - Release 1.2: the plan still described an earlier version of the change
       (inverters in place of the port-gated NOR2 and AOI22, 55 routed nets,
       11 sinks on the clock leaf), and some figures named no run.
     - minor
     - Corrected from the change file and the stage's log, with the run of
       each figure.
     - Reading of the documents.
   * - R46
     - Release 2.0 plan: the instance derate of 1.0 on the slices sits in the one top SDC that the flat sessions also read. There it would reach the slices' own cells, so the SS spread of run 11 (98.5 ps) would read about 16.8 ps less, and the view-margin bad case would compare two underived sides and pass.
     - serious
     - The instance derate applies only where the slices are leaf instances of their view, and every flat session reports one slice leaf cell's derate and fails unless it is 5%.
     - Flat timing, clock spread and view-margin sessions of run 14: a slice register at 1.0500 and 0.9500 in each. See R58.
   * - R47
     - Release 2.0 plan: the spare rule covered the channel and row-gap centre lines only, and the 2.70 um of core height that the band, rows and gap leave over was not placed, so a buffer there could lie 67 to 129 um from a spare.
     - serious
     - The plan places the 2.70 um (2.16 um between band and bottom row, within reach of the band groups, and 0.54 um above the top row, with no cell row). The spare check measures every buffer and tie wherever it stands.
     - ``check-spares`` of run 14: 0 of 22,464 buffers and ties of the top beyond 30 um, the farthest 22.0 um. ``check-spares-bad`` with a channel repeater 59.2 um from a spare buffer.
   * - R48
     - Release 2.0 plan: the channel spares had no count or prefix, and under ``spare_gNN_`` the check would see 46 groups against 14.
     - minor
     - 32 sites and 96 cells, named ``spare_cNN_``, 1.65% of the logic cells.
     - ``check-spares`` of run 14: 14 groups, 32 channel sites, 446 spares, 1.66%.
   * - R49
     - Release 2.0 plan: the view-margin check took its points beyond whatever the top presented, so its range rule could never fail.
     - minor
     - Committed points, a failure above the last one, and a bad case above it.
     - ``check-view-margins-slew-bad``, with a 400 ps slew on one slice input. Run 14: largest slew 108.1 ps at SS.
   * - R50
     - Release 2.0 plan: the slice's hash of run 13 was promised without a thread count, and the spare stage and bench data that change are shared with the slice.
     - minor
     - ``THREADS=8``; channel spares by the top's stage alone; the slice's bench is the top testbench and reads the file, which is no layout input.
     - Slice rebuilt at 8 threads from commit ``b208206``: routed DEF equal by hash to that of run 13, and again in run 14 and a second clean build.
   * - R51
     - Release 2.0 plan: the proof against release 1.2 needs that release's files, which are not in the head's tree.
     - minor
     - Read from the history at ``716dea2``, failing with a message where it is absent.
     - ``equiv-release-1-2`` and its bad case, in run 14's ``make signoff``.
   * - R52
     - Release 2.0 plan: the trial metal change had no place or run of its own, so it could be built by ``make signoff`` and overwrite the top's record.
     - minor
     - Trial and frozen configuration in ``tests/cases/``, its own target, ``--only`` with its own output folder.
     - ``make eco-trial`` on the base of run 14.
   * - R53
     - Release 2.0 plan: the ``ID`` file had no bad cases and could hold fields that disagree with its word.
     - minor
     - One word, fields taken from it; bad cases for a missing file, an unreadable one and a wrong word.
     - ``check-id-file-bad``, in CI.
   * - R54
     - Release 2.0 plan: the exception table had no row for the instance derate.
     - minor
     - A row with the reason and the eight instances.
     - Reading of the documents.
   * - R55
     - Release 2.0 plan: the response slew was held to 142.7 ps, the top's worst slew of release 1.1, not to the other ports of the same run.
     - minor
     - At most the worst slew of the other AXI4-Lite outputs of the same run, reported beside it.
     - ``check-response-ports`` of run 14: 55.3 and 43.0 ps against 74.8 ps at SS.
   * - R56
     - Release 2.0 plan: the section left out the hold-buffer count and the figures beside run 13, the response slew report, the draw of coverage and mutants over the new RTL, the list of 1.2 tests, the proof of the final netlists, and the contents of the integration notes and README.
     - minor
     - Added to the section, or to the documents it names.
     - Reading of the documents.
   * - R57
     - Release 2.0 plan: the Clocks section said that the spread with derates counts the derates twice, and the new section that each path takes its own.
     - minor
     - One definition: latest late arrival minus earliest early one, every cell and net of each path derated once at its own level.
     - Reading of the documents.
   * - R58
     - Release 2.0 sources: the first instance derate matched the slices by their cell name alone, and in a flat session the slices are hierarchical instances of that name, so the derate of 1.0 reached every slice cell (a slice register measured 1.0000 late).
     - serious
     - The constraints skip hierarchical instances. Every flat session measures one slice register's clock-to-output derate and fails unless it is 1.05 late and 0.95 early.
     - Flat sessions of run 14: 1.0500 and 0.9500. ``check-flat-derate-bad`` derates the hierarchical instance and fails.
   * - R59
     - Release 2.0 layout: with the new tree the top's registers arrived after every slice's, and a weak leaf's slow slew delayed its slice's own tree by up to 8 ps unseen by the pin trim, so the spread with derates reached 108.4 ps at SS.
     - serious
     - The slices are levelled on the arrival at their latest register (pin arrival and the view's tree arc at the pin's slew) and aimed no earlier than the top's latest register.
     - ``check-insertion`` of run 14: 99.9 ps on the flow's extraction, 103.5 ps on the sign-off's. Closed by R61.
   * - R60
     - Release 2.0 views: the top's view gave a minimum period on ``clk`` 9.3 ps below the flat layout's at FF, because the writer leaves the slices out of it.
     - minor
     - The top's views take the slice view's minimum period of the same corner as a floor.
     - ``check-view-margins`` of run 14, which now compares minimum period and pulse widths.
   * - R61
     - Release 2.0 layout: the routing tool's extraction put the clock arrivals 14 to 24 ps early against the sign-off's, unevenly between slices, and the slices' views give each slice about 5 ps more spread than its layout, so a trim levelled on them left the spread with derates at 103.5 ps at SS on the sign-off's parasitics (run 14).
     - serious
     - The route stage extracts both levels with OpenROAD's extractor as the sign-off does, puts a delay buffer beside every slice clock pin, and trims the thresholds of each pin's own buffers, and of the shared buffer above a pin with two, timed flat with every slice's netlist.
     - ``check-insertion`` of run 16: 96.7 ps at SS and 67.5 ps at FF.
   * - R62
     - Release 3.0 plan: four failing crossings from ``wr_pending`` into the store band's count of owed beats had no fix, and a register on the OR would let a STORE issue under a LOAD whose slices had not yet raised ``wr_pending``.
     - serious
     - No register is added on the scoreboard path. The crossings were carry chains of the owed count built for 1.25 ns, and synthesis at the grade's period closes them.
     - Run 19: level crossings, ``wr_pending`` among them, at +116.1 ps at SS.
   * - R63
     - Release 3.0 plan: the ready output's budget seemed to leave 182 ps from the slice clock pin, less than the slice's tree and clock-to-output.
     - minor
     - The plan says that every budget counts from the mean clock arrival at the slice's registers, as the constraints set it.
     - Run 19: slice setup +57.0 ps at SS with the 80% output budget.
   * - R64
     - Release 3.0 plan: the round trip's budget left out the skew and derates between two slices' registers, so 470 ps outside and 600 ps inside overran the period.
     - serious
     - The trip is tabled stage by stage with 50 ps for skew and derates, and the valid inputs take 65% of the period (349 ps left) in place of 60%.
     - Run 19 before the change: level crossings +116.1 ps. The release run.
   * - R65
     - Release 3.0 plan: capturing on the slice's own ready could overwrite a beat still in use (``LANES`` = 1, or a word that waits for the write buffer).
     - serious
     - None needed in the RTL: the ready registers still see ``ld_valid`` and ``op_valid``, the lane takes a beat in its valid cycle, and with ``LANES`` = 1 ready stays low for the second half. The plan states the rule.
     - ``workload``, ``lengths``, ``partial_load``, ``hazards`` and the random runs. ``LANES`` = 1 is synthesized for its size only and is not simulated.
   * - R66
     - Release 3.0 plan: landing only the data under each column would leave the flags of segment 8 one cycle early, and a beat count or gate enable taken from the slice pins would close before segment 8.
     - serious
     - Valid, data, carry and flags land in one stage, the merge counts beats and gathers flags from the landed copy, and the gate enable does not depend on the beats.
     - ``specials``, ``short_dots`` and the random runs against the model.
   * - R67
     - Release 3.0 plan: a delay buffer of at least 20 ps beside a pin 4 ps early would set that slice 16 ps late and push the spread with derates over 100 ps.
     - serious
     - The delay buffer is sized together with the leaf to the aim, which brings a pin within a few ps however early it was. The plan gives the levelling's figure.
     - Run 19: the eight pins within 2.2 ps at the tree stage, spread with derates 95.1 ps. ``check-insertion`` of the release run.
   * - R68
     - Release 3.0 plan: the merge's fix cited a clock plan that does not touch its path, and the section both kept the tree in ps and shortened it.
     - minor
     - The merge rests on synthesis at the grade's period with its figure, and the tree's length is given as measured.
     - Run 19: merge +65.9 ps, carry resolution +74.6 ps.
   * - R69
     - Release 3.0 plan: the landing registers under the bottom-row slices have no logic in front and become hold-critical at FF, and hold repaired on the flow's extraction can miss the sign-off's.
     - minor
     - Hold is repaired on the extraction that the sign-off uses, after detailed routing, with a 10 ps margin, and the flat sessions time it.
     - Flat timing and sign-off of the release run.
   * - R70
     - Release 3.0 plan: some 560 landing flip-flops with hold multiplexers would take the top over its 28,000-cell ceiling.
     - minor
     - The landing registers load in every cycle and take no multiplexer.
     - Synthesis of run 19: 27,484 cells.
   * - R71
     - Release 3.0 plan: the equivalence claims missed the changed revision constant, and a mutant restoring the old capture enable cannot be killed.
     - minor
     - Both sides of the unit proofs take the 3.0 revision constants. The mutant is listed with its reason if drawn.
     - ``equiv-units-2-0`` and its bad case.
   * - R72
     - Release 3.0 plan: budgets rounded (556 and 1,000 ps), OCV on the port paths stated as 40 ps without the uncertainty, hold buffer counts that did not add up, the 2.0 power and drop figures without their run, and the counting clock of the port openings unnamed.
     - minor
     - Budgets to 0.1 ps, 31 ps of OCV and 10 ps of uncertainty, the counts reconciled, run 16 named, ``clk`` cycles.
     - Reading of the documents.
   * - R73
     - Release 3.0 layout: the pin placer follows each netlist, so the grade's first release run kept the edges and layers of release 2.0's pins but moved 1,235 of the top's 1,304 signal pins by up to 112 um, and the part no longer dropped into 2.0's place.
     - serious
     - Both floorplans place every pin from the pin tables of release 2.0's routed DEFs in ``flow/pins/``.
     - Run 21 found it. The release run after ``09a4938``.
   * - R74
     - Release 3.0 layout: ``s_axil_bresp[1]`` reached 40.9 ps of slew at FF against 39.0 ps for the worst other AXI4-Lite output, because its last buffer stands 55 um from its pin.
     - minor
     - No cell can stand nearer the pin, because the top row of slices reaches the core's edge, so the wire is the fix. The north outputs' wires are kept on M4 and above, where M2 had slowed them (61.6 to 53.3 ps at FF on run 24's trial), and the top row of slices stands one 2.16 um step lower, so that the strip along the north edge, where some 140 north nets run over the slices' blocked M1 to M6, is 4.86 um high instead of 2.70 um. The net then runs on M6 at 35.2 ps (routed trial after run 25).
     - ``check-response-ports`` of runs 21, 23 and 25 failed at FF (53.3 against 51.3 ps in run 25); run 26 with the lower top row.
   * - R75
     - Release 3.0 views: the slice's ``ld_ready``, now driven by a strong buffer for its round-trip budget, takes up to 368.64 fF, beyond the view margin check's slice grid of 92.16 fF.
     - minor
     - The slice's grid reaches 368.64 fF.
     - ``check-view-margins`` of run 21 failed on it, and passed with the new grid on the same layouts.
   * - R76
     - Release 3.0 checks: the floorplan check counted the slice's memories with one pattern over the whole routed slice DEF (47 MB) and did not end in 23 minutes.
     - minor
     - The COMPONENTS section is read line by line (2 s).
     - Run 21; ``check-floorplan-bad`` still fails on the memory total.
   * - R77
     - Release 3.0 layout: with 2.0's pins the slice's tree put BUFx4 buffers on its middle level (slew up to 91 ps) and a BUFx6f on each macro's 25 fF clock pin, 12 ps behind the leaves, so each slice spread its registers over 64.5 ps with derates and ``clk`` over 108.5 ps flat.
     - serious
     - The slice's tree takes BUFx8 and BUFx12f only, at a 50 ps slew aim, with a BUFx12f on each macro: 42.5 ps in the slice.
     - Run 24; ``check-insertion`` of the release run.
   * - R78
     - Release 3.0 layout: aimed 6 ps after the top's latest register, two slice pins took delay buffers whose routed wire came 24 ps slower than the tree stage's estimate, and the trim, which only swaps thresholds, left slice 2 22 ps late (105.1 ps).
     - serious
     - The slices, whose own spread now lies under the top's, are aimed 3 ps before the top's latest register, and none needs a delay buffer.
     - Run 24; ``check-insertion`` of the release run.
   * - R79
     - Release 3.0: a DOT issued right behind an AXPY or XPAY of other vectors. The lane's DOT path is 5 cycles deep and its FMA path 7, so a DOT element issued two cycles after an FMA element completes in the same cycle, and the one-bit completion signal counts both as one. The slice's 6-bit work count gains two for each such DOT and wraps at the 30th, stopping the gated lane and accumulator clocks with products in flight: that DOT returns the previous sum added in, and with DOTs of length 0 the 62nd never returns.
     - serious
     - The lane counts its completions of the cycle in two bits, and the work count subtracts both. No other counter of the RTL takes two events of one side in a cycle.
     - ``make check-cases``, case ``dot_after_update`` (172 update-then-DOT pairs, both forms and length 0); ``make check-cases-bad`` fails it on the one-bit count.
   * - R80
     - Release 3.0: back-to-back raw DOTs. Each reserves 10 of the return queue's 16 slots at issue, so the second issues only when four beats of the first have left: two DOTs of 4,096 elements return 284 cycles apart (14.4 elements per cycle) and raw DOTs of 16 elements 32 apart, against 256 and 10.
     - serious
     - The return queue holds each slot from its DOT's issue until its beat leaves, and has 40 slots: a DOT waits in the slices' waiting slot until the collection register frees, so it needs its slots only three cycles before its first read, when a run of raw DOTs of 64 elements holds 28 (release 3.2; release 3.1 had 64).
     - ``make check-cases``, cases ``raw_workload`` (256-cycle spacing) and ``raw_short_dots`` (latency at the 10-cycle spacing); ``make check-cases-bad`` fails both on 16 slots and ``raw_short_dots`` on 36.
   * - R81
     - Release 3.1 before its release run: with raw DOTs back to back, a raw DOT of length 0 right after another raw DOT puts its nine segments on the merge with no idle cycle after those of the DOT before it, the finisher loses the earlier DOT's flag beat, and the unit hangs.
     - serious
     - A DOT of length 0 starts only once the collection wait has run out, 10 cycles after a DOT of length 0 and 12 after a longer one.
     - ``make check-cases``, case ``raw_short_dots`` (raw DOTs of length 0 behind raw DOTs of 0 to 64 elements); ``make check-cases-bad`` fails it on the old bound.
   * - R82
     - Release 3.0: a reset falls late in a cycle in which a load beat transfers. The port gate clears at once, and the load band, command unit, store band, return queue and AXI4-Lite block took their transfer enables from the gated outputs, so one edge could take the beat into the write slot and not the count, and a bank word could be written with neither its old nor its new contents.
     - serious
     - Each block takes its transfers by a clocked copy of its port gate, which opens with the port and closes on the first edge after the assertion. The reset exceptions end at the synchronizers, the port gates, the copies and the gated outputs.
     - ``make check-reset-gates`` on the synthesized top, and ``check-reset-gates-bad`` on the RTL without the copies; sign-off's crossing and exception checks.
   * - R83
     - Release 3.0: the floorplan check accepted a slice starting utilization from 50% up to the placement density of 65%, so a start far from the specification's 52% passed.
     - minor
     - The window at the floorplan stage is 50% to 54% again, and the later stages keep their bounds.
     - ``make check-floorplan-bad``, with slices starting at 48.0% and 58.0%.
   * - R84
     - Release 3.0: the shift mode was timed at each level alone, and the slices' views are written in the functional mode, so the paths from the top's ``scan_en`` to the slices' ``scan_en`` pins and the chain links between the levels ended at slice pins without a check.
     - serious
     - The shift mode is timed flat on both levels' netlists and parasitics, setup and hold at SS, FF and TT, in ``make signoff``.
     - Project checks ``flat-shift SS``, ``FF`` and ``TT``; ``make check-flat-shift-bad`` with a late, an untimed and a held ``scan_en``.
   * - R85
     - Release 3.1 before its release run: the store band's count of beats still to leave took ``st_ready`` through the clocked port gate and a 13-bit subtraction, and missed setup by 17.8 ps at SS in the first layout with the larger band.
     - minor
     - Both load and store bands form the count with and without the transfer and let the transfer select one.
     - The release run's setup at SS.
   * - R86
     - Release 3.1 before its release run: repair moved the slice's OR of ``scan_en`` and ``test_mode`` onto the ``scan_en`` port net, and sign-off's port buffer check failed; the clocked copies shared the cleared first stage with the port gate, which sign-off's crossing check does not accept as a synchronizer.
     - minor
     - A buffer is put back in front of each input port's logic after repair at placement and at the tree. Each copy has a cleared first stage of its own.
     - The release run's electrical and crossing checks.
   * - R87
     - Release 3.1: the band keeps release 2.0's height and outline, and the 64-slot return queue and its repair fill it to 79.6% after routing, over the placement density of 65% to which the floorplan check holds it.
     - minor
     - Release 3.2: the queue has 40 slots and four form records, as many as a run of DOTs of one length needs when each issues three cycles before its first read (R80, R89), against 64 of each. The band starts at 46.9% and holds 63.4% after routing. Release 3.3 has 44 slots without per-slot kind and ready bits and repairs the top's hold to 8 ps over its uncertainty, and holds 64.4% (R91).
     - Project check ``floorplan kru_top`` (runs 42 and 52).
   * - R88
     - Release 3.1: the return queue's 64 gated slot trees hold the latest ``clk`` registers, and the spread with derates reaches 119.2 ps at SS, over the project's limit of 100 ps, while the skew without derates is 49.9 ps.
     - minor
     - Release 3.2: each slot's data is clocked in four groups of 16 bits, each behind a gate of its own, whose flip-flops lie together beside their read multiplexers, and the queue has 40 slots. The spread with derates is 88.8 ps at SS.
     - Project check ``clock-insertion SS`` (run 42).
   * - R89
     - Release 3.2: the queue keeps four form records (form, overflow mark, first slot) of legal DOTs from issue to the last written beat. A DOT that issued with all four held would overwrite the oldest record before the finisher had placed its beats.
     - serious
     - A DOT issues only while a record is free, as it does only while its slots are free. From release 3.3 every DOT, legal or not, takes one of five records, and a DOT that issues on time finds at most four held.
     - The twelve bench runs: with the wait taken out, six of them hang (trial on the RTL of release 3.2); case ``long_after_short``, which fails with four records (``make check-cases-bad``).
   * - R90
     - Release 3.2: with 40 slots the queue's pointers no longer wrap on their own, and a raw DOT's ten slots can run from slot 39 over to slot 0.
     - serious
     - The pointers wrap at the queue's size, and the used slots are counted, with a reservation and a departure in one cycle. From release 3.3 the finisher fills the 44 slots in ring order behind a fill pointer, and a count of filled beats replaces the per-slot ready bits.
     - Cases ``raw_short_dots`` and ``raw_workload`` and the bench runs, whose raw DOTs cross the end of the queue many times; ``make check-cases-bad`` (16 and 36 slots).
   * - R91
     - Release 3.2: a DOT of more than 128 elements reads four cycles after a DOT of 64 elements, with no collection wait to cover its issue. Behind four DOTs of 64 elements it finds up to 34 of the 40 slots and all four records held, and starts up to four cycles later than the slice's table gives (reproduced in simulation; release 3.1 started it on time).
     - minor
     - Release 3.3: 44 slots and five records, the slots of every issued DOT fitting at once (R95), and a queue without per-slot kind and ready bits, so that the band holds 64.4% after routing (runs 50 and 52).
     - Case ``long_after_short``: the gap of a DOT of 129 or 4,096 behind one to six DOTs of 1, 16 and 64 elements, and of raw DOTs of 100, 129 and 4,096 behind raw DOTs of length 0, equals the gap behind one DOT; it fails with four records and with 40 slots (``make check-cases-bad``).
   * - R92
     - Release 3.1 and 3.2: an FP64 DOT, three illegal raw DOTs and an FP64 DOT of 64 elements, back to back. The 30 error beats are ready at once and leave after the first result, so the last DOT's beat leaves 58 cycles after its last read, over the bound of 48.
     - minor
     - Release 3.3: an illegal DOT issues to the slices as a DOT of length 0 with ``keep`` set, so the running sum stays, and its slots take the error beats when the finisher fills them. The record's legal bit keeps it out of ``FLAGS.DOT_NAN`` and ``FLAGS.DOT_INF``, and it does not count in the chain.
     - Case ``illegal_between``: the true latency from the last SRAM read, taken by a probe of one lane bank, is 31 cycles at most (52 on the fault patch of release 3.2's queue), and the gaps equal those of the same runs with DOTs of length 0 (``make check-cases``, ``make check-cases-bad``).
   * - R93
     - Release 3.2: a raw DOT of 64 elements, an AXPY of other vectors and a raw DOT of 64 elements. By the slice's table the second DOT could start nine cycles after the first, with no idle cycle between their segments, and the finisher would lose the first DOT's flag beat.
     - serious
     - Not a fault: the collection wait holds the second DOT, and every beat returns.
     - Simulation trial of 48 such triples (DOTs of 1 to 128 elements, AXPY and XPAY of 1 to 128): every beat returned with the expected value.
   * - R94
     - Release 3.2 and 3.3: the queue's 6-bit read pointer reads past the last slot (39, and 43 from release 3.3) only in states that no run from reset reaches, where the RTL gives x. CI's proof of the top took that x as an adversary and gave no answer within its hour.
     - minor
     - The top's proof takes an x of the RTL as a value that synthesis may choose; the slice and unit proofs keep x as an adversary.
     - ``make equiv-top`` passes in seconds and ``make equiv-top-bad`` fails on the wrong revision bit.
   * - R95
     - Release 3.3: a DOT of 4,096 elements takes its ten raw slots only once its beats near, behind four raw DOTs of 64 elements holding 34 of 40 slots, and ``ret_ready`` falls after its issue. Every DOT that has issued writes all of its beats, so 44 beats meet 40 slots and four are lost.
     - serious
     - Slots are taken at issue, and the queue holds the slots of every issued DOT at once: 34 held and 10 needed give 44.
     - Case ``long_after_short`` (gaps); the bench runs ``random``, whose ``ret_ready`` falls for up to 70 cycles (no case fills all 44 slots).
   * - R96
     - Release 3.3 specification: DOTs of 128 and 64 elements in turn. The table of last reads gave 10 cycles for a DOT of 1 to 64 elements behind any DOT, where the slice starts it 12 after a DOT of more than 64, so the recipe's bound drifted 2 cycles a pair and passed 48 at the twelfth DOT with a true latency of 32.
     - serious
     - The row is split: 10 behind a DOT of 1 to 64 elements, 12 behind one of 65 or more.
     - Worked case of the review; the locked testbench keeps 10 for every DOT up to 64 elements after any DOT (listed in the README).
   * - R97
     - Release 3.3 specification: the rows with a DOT of length 0 did not follow from the slice table when its frame stands for its last read (13, 10 and ``4*ceil(L/64) + 2`` by the table, against 12, 11 and ``+ 3``).
     - minor
     - A DOT of length 0 takes the cycle in which a one-element DOT would read in its frame, and its rows are then the slice table's distances: 15, 10, 8 and ``4*ceil(L/64)``.
     - Worked case of the review; case ``illegal_between`` checks the true latency and the gaps.
   * - R98
     - Release 3.3 plan and specification: the plan put an illegal DOT's sum ten cycles after the DOT before it (12 behind a DOT of one element or more), and the recipe's first clause read an illegal DOT's length literally (8,191 gives ``t_acc + 510``).
     - minor
     - The plan says that the sum passes where a DOT of length 0 in its place would, and the recipe takes every illegal DOT of a run as a DOT of length 0, with one frame for a DOT of length 0.
     - Review of the documents.
   * - R99
     - Release 3.3: an illegal DOT now waits for earlier writes of the vectors that its fields name, and for a free record, as a DOT of length 0 does.
     - minor
     - None needed: only its timing changes, as that of a DOT of length 0 in its place, which the specification gives.
     - Bench run ``illegal`` and case ``illegal_between``.

Mutants that no port shows
--------------------------

The mutation check draws its mutants afresh from the RTL of each level. The
survivors of the last draw are listed here with the reason that no sequence at
the ports shows them, and the check that covers their function on the
netlist. The design is unchanged by them.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Mutant
     - Why no port shows it
     - Covered by
   * - ``u_dot_gate.enable`` with ``~core_reset_n`` held at 1 (top), and the
       accumulator gate's ``collect_busy`` with ``acc_valid`` held at 1
       (slice)
     - Each gate closes only while its blocks are idle. Every valid register
       of the merge tree, finisher or superaccumulator is then low and every
       data register loads only under a valid or a load, so an extra clock
       edge reloads the values already held. Only power changes.
     - Equivalence of the netlists with the RTL, gate enables included.
   * - Lane 1's clock gate with its test enable's ``test_mode`` term
       inverted or held at 1
     - In functional operation the lane clock then runs in every cycle.
       Outside the lane's enable, every lane register loads under an enable or
       is a pipeline register whose valid is low, and the RTL ties
       ``scan_out`` low. Capture in test mode with ``scan_en`` low would show
       the inverted term, and no check drives that case.
     - The scan shift check, with ``test_mode`` and ``scan_en`` high, for the
       term held at 0. Capture in test mode is not checked.
   * - Lane 1's clock-gate test enable held at 0 (slice)
     - The test enable is 0 in functional operation, and the chains are not in
       the RTL.
     - The scan shift check on the routed netlists, in which lane 1's
       flip-flops would stop shifting.
   * - The clock of one return-queue data gate inverted at its cell (top,
       release 3.3's draw: slot 37, the fourth 16 bits)
     - The gate then opens on the falling edge, and its flip-flops take the
       slot's data half a cycle early. The fill data and the fill enable are
       registered on the rising edge and hold for the whole cycle, so the
       slot holds the same beat, and only the timing of that half cycle
       changes, which RTL simulation does not model.
     - Equivalence of the netlists with the RTL, and sign-off's timing of the
       gated clocks.
   * - ``result_taken`` of the AXI4-Lite block with ``s_axil_rvalid`` held at 1
     - It differs only while ``rvalid`` is high and the port gate is closed,
       in the two or three cycles between ``ctl_rst_n`` falling and the
       synchronized reset. The port gate holds ``s_axil_rvalid`` low then,
       and from release 1.2 also ``s_axil_rresp``, whose register follows the
       changed next state of ``rvalid``, and the reset clears the read state
       before the port opens.
     - ``reset_ctl``, with control resets during reads.
