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
       row gap included, are plain and at most 12 um wide.
     - ``make check-floorplan-top`` measures the channels between the slices
       and the band's utilization. ``make ci-flow`` runs the floorplan check on
       the slice only, so the top is not covered there yet.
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
     - Covered only by the reference model's self-test, which starts a chain
       16 terms below the limit. No testbench run passes 2^21 terms, which
       takes 512 DOTs of 4,096 elements.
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
