Bharal-KRU design plan
======================

Bharal-KRU is built as one top level, ``kru_top``, that holds eight copies of
the hardened partition ``kru_slice``. Each slice keeps a 512-element share of
the tile in eight ``fakeram7_128x64`` macros and runs two FP32 lanes that feed
one superaccumulator. The top buffers the load and store streams, decodes
commands, merges the eight partial sums, rounds the result and holds the
AXI4-Lite register block. Everything that is seen at the ports and registers
is specified in :doc:`interface`, and this document does not repeat it. The
faults found in an earlier form of this plan, and the runs that cover them, are
listed in :doc:`design_review`.

Partition
---------

The eight slices run in lockstep on one operation that the top broadcasts.

=============  ==============================  ==================================================
Level          Instances                       Contents
=============  ==============================  ==================================================
``kru_top``    one                             load buffer, store skid buffer, command unit,
                                               merge tree, finisher, return queue, flags and
                                               counters, AXI4-Lite block, clock divider, reset
                                               synchronizers
``kru_slice``  ``u_slice0`` to ``u_slice7``    slice control, two lanes with a bank of four
                                               macros each, superaccumulator, collection register
=============  ==============================  ==================================================

The throughput target is 16 elements per cycle, one element per lane per cycle.
Eight slices therefore need two lanes each, and ``LANES`` is fixed at 2. Lane 0
is ``u_lane0`` with bank ``u_bank0``, and lane 1 is ``g_lane1.u_lane1`` with
bank ``u_bank1``. The parameter also accepts 1. One lane then takes the
elements of both lanes as a single sequence, two local indices to a bank word,
and its words alternate between the two banks, so the slice runs at half rate.
That setting is synthesized only to record the size (see Sizing), and is not
built into the unit.

SRAM
----

Macro
~~~~~

The new SRAM release withdraws the 256-word single-port shapes, so only
``fakeram7_128x64`` serves as a tile macro. The platform set-up script removes
the withdrawn views from the run-time copy of the kit, and a project script
checks that no netlist instantiates one. The figures below are read from the
macro's LEF and Liberty views.

==================  ===============================================================
Item                Value
==================  ===============================================================
Size                16.72 x 21.60 um (361 um2)
Organization        128 words of 64 bits, one port, no write mask
Signal pins         ``clk``, ``ce_in``, ``we_in``, ``addr_in[6:0]``,
                    ``wd_in[63:0]``, ``rd_out[63:0]``, all on M4 along the left edge
Supply pins         ``VDD`` and ``VSS`` as M4 stripes across the macro
Clock to output     218 ps
Setup and hold      50 ps and 50 ps on each input
Timing view         typical only (0.7 V, 25 C)
==================  ===============================================================

Bank and address map
~~~~~~~~~~~~~~~~~~~~

Each frozen 256x128 bank becomes four 128x64 macros, two wide (``w0``, ``w1``)
and two deep (``d0``, ``d1``). A lane owns one bank. Capacity and the one-cycle
read stay as frozen.

=========  ====================================================  ==========
Scope      Capacity                                              Macros
=========  ====================================================  ==========
Lane       4 vectors x 256 elements x 32 bits = 4 KiB             4
Slice      two lanes, 8 KiB                                      8
Unit       4 vectors x 4,096 elements x 32 bits = 64 KiB         64 x 1 KiB
=========  ====================================================  ==========

A bank word is 128 bits and holds four consecutive local elements of one
vector. With ``i`` the local index of an element (see the interface
specification, section Data layout), the word address is
``{vector[1:0], i[7:2]}``, and it is split over the four macros as follows.

=========================  ====================================================
Address bits               Use
=========================  ====================================================
``vector[1]``              depth, macro ``u_ram_d0_*`` or ``u_ram_d1_*``
``{vector[0], i[7:2]}``    7-bit macro address
``i[1]``                   wide half, ``w0`` for elements ``4j`` and ``4j+1``,
                           ``w1`` for ``4j+2`` and ``4j+3``
``i[0]``                   element within the macro word, bits [31:0] when 0,
                           bits [63:32] when 1
=========================  ====================================================

Access frame
~~~~~~~~~~~~

Each bank runs a fixed frame of four slots with one word access per slot. The
slice control counts the slots with a 2-bit counter, and the bank's access
register passes each access to the macros one cycle later. A word access drives
both wide halves of one depth. Reads fill the bank's two 128-bit operand
registers, A and B, and writes come from the lane's write buffer.

==============  ===============  ===============  ===========  ===================
Operation       Slot 0           Slot 1           Slot 2       Slot 3
==============  ===============  ===============  ===========  ===================
LOAD v                                            write v      read v, last word
STORE v         read v into A
                or B
DOT a, b        read a into A    read b into B
AXPY y, x       read x into A    read y into B    write y      read y, last word
XPAY y, x       read y into A    read x into B    write y      read y, last word
==============  ===============  ===============  ===========  ===================

A STORE reads into A and B in turn, which serve as its two store buffers. A
lane takes one element per cycle, four per frame, so no operation stalls on the
single port. Reads and writes have slots of their own, so a command can start
its reads while the writes of the command before it are still in flight.

The macro has no write mask, so a word that holds elements at and beyond the
length must be read before it is written. Word ``j`` of the lane of slice ``s``
holds elements ``64j + 16p + 2s + l`` for ``p`` from 0 to 3, so only the last
word of a command whose length is not a multiple of 64 can hold such elements.
For a LOAD, AXPY or XPAY of such a length, the lane reads that word in slot 3,
takes the elements at and beyond the length from it into the write word, and
writes the word in the next slot 2. Every other word is written without a read.

LOAD words complete as their beats arrive, at any point of the frame. The
lane's write buffer holds one complete word until its slot 2, and a LOAD word
that completes while the buffer is still full waits in the lane's assembly
register until the buffer is free.

Start of an operation
~~~~~~~~~~~~~~~~~~~~~

The slice takes the next operation into a waiting register while the current
one runs. It starts it in the slot 3 that ends the current operation's last
frame, or at once when the slice is idle, with its first access three cycles
after ``op_valid``. A LOAD that follows a LOAD whose length is a multiple of 64
starts with the first LOAD's last beat. The following cases delay a start.

=========================================  ==================================================
Next operation                             Starts when
=========================================  ==================================================
DOT, AXPY or XPAY after a STORE            both store buffers have drained
LOAD, AXPY or XPAY after a LOAD, AXPY or   one frame later, after the merged last word
XPAY whose length is not a multiple of 64
LOAD after an AXPY or XPAY                 all FMA words have been written
DOT after a DOT                            the collection allows it (see Collection)
=========================================  ==================================================

``wr_pending[v]`` rises in the cycle after the slice takes a LOAD, AXPY or XPAY
of ``v`` with a length of 1 or more, and falls in the cycle after the macros
write its last word.

Read path
~~~~~~~~~

The bank registers the chip enables, write enable, address and depth select in
the cycle of the slot, and the macros take them at the next edge. In the
following cycle the macro output passes the depth mux and is captured in
operand register A or B, which loads under an enable. The operand registers
take no clock gate, because they sample the macro outputs, which change on the
same clock edge, and a gated clock would race them in simulation. Per lane the depth mux reduces 256 ``rd_out`` pins
from four macros to 128 bits, twice the pins of the frozen bank. The access
register likewise drives four macros instead of one.

The budget below uses the slow-corner Liberty of the cells and the macro's
typical view. It is an estimate, because the macro has no slow view.

==============================================================================  ======
Part of the read path (SS, 1.25 ns)                                             ps
==============================================================================  ======
Macro clock to ``rd_out``, 218 ps with the 10% derate for a typical-only view   240
25 um of M4 to the depth mux, and the mux (AO22x1, 5% derate)                   38
Operand register setup (SDFHx1)                                                 35
Clock skew between the macro and its operand register, one leaf branch          30
Setup uncertainty                                                               40
Total                                                                           383
==============================================================================  ======

This leaves about 0.85 ns of the 1.25 ns period. The depth select fans out to
128 mux inputs per lane through three buffer levels, which takes about 0.3 ns
in all. Each macro input also needs 50 ps of hold, so each input net will
take a short chain of hold buffers, and the rows between a macro stack and its
lane's datapath leave room for them.

As built, the read path closes with room to spare. ``make read-path`` times
every path through the macro outputs at SS on the parasitics of the slice's
sign-off run, with the macro derated by 10% for its typical-only view. The
figures are therefore estimates.

================================================================  ==========
Read path, slow corner (run 08 parasitics)                        ps
================================================================  ==========
Macro clock pin, after the slice's tree                           176
Macro clock to ``rd_out``, 10% derate                             240
Depth mux, two AO32x1 levels                                      140
Arrival at the operand register                                   556
Worst slack into an operand register (``u_bank0.operand_b``)      +786.4
Worst slack through any macro output (slot-3 merge into           +736.5
``u_lane0.write_word``)
================================================================  ==========

At 1.111 ns the paths through the macro outputs keep about 700 ps (+702.0 ps
on release 2.0's layout, run 17, and +705.7 ps on a trial layout of the grade,
run 19).

Datapath
--------

Lane
~~~~

The lane selects one element pair from the operand words in each cycle. For a
frame whose slot 0 falls in cycle ``S``, element ``k`` is selected in cycle
``S+4+k``. The next frame's A word lands in cycle ``S+7``, the cycle in which
element 3 of the current frame is selected, so a 32-bit register keeps A's
element 3 from the cycle before.

The selected elements pass an input register to the lane's arithmetic. One
24x24 multiplier, built from four 12x12 partial products in three stages,
serves both kinds of operation. For DOT it multiplies ``a`` by ``b``. The
alignment stage places the exact 48-bit product at bit ``ea + eb - 2`` of the
accumulator (effective exponents, 1 for subnormals), negates it when the sign
is set, and shifts it within its 64-bit segment. Its output is a 128-bit
two's-complement window, a segment index, a sign flag and the special-value
flags of the product. For AXPY and XPAY the multiplier forms ``s`` times A, and
the FMA adds B and rounds once. The FMA detects underflow with tininess after
rounding. Its results fill the 128-bit write buffer every four cycles.

=============  ===============================  ===================================================
Result         Cycles after the input register  Stages
=============  ===============================  ===================================================
DOT window     5                                multiplier 3, negation 1, shift 1
FMA result     7                                multiplier and addend alignment 3, addition 1,
                                                leading-zero count 1, normalization 1, rounding 1
=============  ===============================  ===================================================

Superaccumulator
~~~~~~~~~~~~~~~~

The slice holds one 576-bit accumulator of nine 64-bit segments. Each cycle,
each segment adds four operands: its value, one 64-bit word from each lane, and
the carry that the segment below left in the previous cycle. A lane's word is
the half of its window that falls in the segment, or all ones when the window
is negative and lies wholly below the segment, or zero. The low 64 bits stay,
and the two bits above them become the segment's deferred carry, which never
exceeds 3. The carry out of segment 8 is dropped, so the sum is kept modulo
``2^576``. The update is a single stage, estimated at about 0.65 ns at the slow
corner. The first update of a DOT without ``keep`` clears the segments through
the operand gates, and reset clears them the same way. Sign handling stays at
the input, as in the two's-complement accumulator of *Design-space exploration
for the Kulisch accumulator*, section 3.

Collection
~~~~~~~~~~

Let ``T`` be the cycle of a DOT's last update. At the end of cycle ``T+1`` the
slice copies the nine segments, their carries and the special-value flags into
the collection register, and the accumulator takes the next DOT's updates from
cycle ``T+1``. The copy stops carries from rippling while the segments are read
out. The slice sends segments 0 to 8 with their carries on the ``acc_`` bus in
cycles ``T+2`` to ``T+10``, with the flags on the ninth beat. The carries are
two bits wide inside the slice, so ``acc_carry[2]`` is always 0.

The slice starts a DOT only when its last update will come nine cycles or more
after that of the DOT before it, so that no copy lands during a collection, and
any wait falls before the DOT's reads. The slice's start rules then give the
spacing of back-to-back DOTs below, so two segment streams are always at least
one idle cycle apart.

====================  ======================================
DOT length            Spacing of back-to-back DOTs (cycles)
====================  ======================================
0 to 64               10
65 to 128             12
129 to 4,096          4 per 64 elements, without a gap
====================  ======================================

A DOT of up to 64 elements starts as soon as the lanes are idle, which gives 10
cycles. A DOT of 65 to 128 elements must wait for a slot 3, which costs two
cycles against the 10 of the bus. A DOT of length 0 makes its one update at the
start of its frame, so it starts only once the collection wait has run out.
One cycle sooner its segments would follow those of the DOT before it with no
idle cycle, and the finisher, which needs one between two raw DOTs, would lose
the earlier DOT's flag beat. A DOT of length 0 therefore comes 10 cycles after
a DOT of length 0 and 12 after a longer one.

Merge and finisher
~~~~~~~~~~~~~~~~~~

The merge tree lies along the band. Each column adds the segments of its two
slices, ``s`` and ``s+4``, the two halves of the band are then added, and the
last level sits at the center. Each of the three levels is one register stage.
Segments arrive least significant first, so each adder also adds the carries
out of the segment below, which it kept from the previous beat. The carry out
of segment 8 is dropped.

While the segments arrive, the finisher keeps, for each sign, the highest
segment that is not a sign extension, the segment below it and the sticky bit
of everything lower. After the last segment it takes the magnitude for the sign
of segment 8, counts leading zeros, normalizes, rounds once to FP64 and selects
NaN, infinity or zero where the flags or the sum call for it. A raw DOT passes
its nine segments through a delay of the same length, and its flag word follows
the ninth segment one cycle later. Two raw segment streams in a row therefore
need one idle cycle between them, which the spacing of the slices gives. The
finisher writes each beat into the return slot that its DOT reserved.

======================================  ==============================================
Finisher output                         Cycles after the last segment leaves the merge
======================================  ==============================================
FP64 result                             5
Raw segments, each                      5 after the segment
Raw flag word                           6
======================================  ==============================================

Command unit
~~~~~~~~~~~~

A command passes three registers on its way to the slices: the port register, a
four-entry queue and the operation register. When nothing waits ahead of it, a
command reaches ``op_valid`` three cycles after its transfer. ``cmd_ready``
comes from a register, and stays high only while the queue has room for the
command in the port register and for one more that may arrive in the same
cycle.

The head of the queue issues into the operation register when that register is
free or being taken, when no vector that the command touches is blocked, and,
for a DOT, when the return queue has room for all of its beats. A vector is
blocked while any slice raises ``wr_pending`` for it, or while the operation
register holds a write to it, because the slices raise ``wr_pending`` only in
the cycle after they take the operation. The operation register holds its
operation until every slice has ``op_ready`` high, and that cycle is the
``op_valid`` pulse. An illegal command leaves the queue without issuing,
except an illegal DOT, which issues as a DOT of length 0 with ``keep`` set,
so that its beats and the DOT behind it keep the spacing of a DOT of length 0
and the running sum stays as it was.

The load beats of a LOAD are owed to the load buffer when the command is
accepted, and the store beats of a STORE are counted when it issues. The
command unit also counts the terms of the ``keep`` chain at issue and marks the
DOT that passes 2^21 terms, and every later DOT of the chain, for the overflow
flag.

Return queue
~~~~~~~~~~~~

The return queue has 44 slots of 64 bits. Each DOT reserves its 1 or 10 slots
in command order when it issues, and holds each slot until its beat leaves. A
DOT waits in the slices' waiting slot until the collection register frees for
it, so it needs its slots only three cycles before its first read, and it
loses nothing if it issues no earlier than that. Its first beat leaves 26
cycles after its first read (raw). Every DOT that has issued writes all of
its beats whatever ``ret_ready`` does, so the slots of every issued DOT must
fit at once. A DOT of more than 128 elements reads four cycles after a DOT of
64 elements or fewer, with no collection wait to cover its issue, and behind
raw DOTs ten cycles apart it finds the four DOTs ahead holding up to 34
slots. It needs 10 more, so 44 slots start it on time behind any number of
DOTs, where 43 lose a frame. A DOT that finds no room waits in the command
queue.

Each DOT also takes one of five form records, which keep its form, its
overflow mark and whether it is legal from its issue until the finisher
writes its last beat, 34 cycles after the first read of its last frame. The
same long DOT finds the four DOTs ahead still holding their records, so it
needs the fifth. A DOT that finds no record free waits as for slots.

An illegal DOT runs in the slices as a DOT of length 0 with ``keep`` set, so
its sum passes the merge and the finisher where that of a DOT of length 0 in
its place would, and the DOT behind it reads after it. The queue then writes
the error beats in place of the finisher's beats, chosen from the record's
legal and raw bits, and the record keeps its sum out of ``FLAGS.DOT_NAN`` and
``FLAGS.DOT_INF``. Behind three illegal DOTs a legal DOT thus returns within
the latency bound (31 cycles from its last read in the case
``illegal_between``), where in release 3.2 it waited behind thirty error
beats that had left at once (52 cycles).

DOTs finish in the order in which they reserve, so the finisher fills the
slots in ring order, one beat a cycle. A fill pointer, a read pointer and a
count of filled beats replace any per-slot state but the beat's last flag.
Each slot's data is clocked in four groups of 16 bits, each behind a clock
gate that the fill opens, in place of an enable multiplexer on each of the
2,816 bits. A group's flip-flops lie together beside their read
multiplexers, so each gated clock is short and its flip-flops stand level
with the ungated leaves. The head slot leaves through the ``ret_`` port
register once it is filled, so the beats leave in DOT order. A beat reaches
``ret_data`` two cycles after it leaves the finisher. While ``ret_ready`` is
low the return path holds 45 beats, the port register's and the 44 slots'.

Dot-product latency
-------------------

The bound is 48 core cycles from the read of the last element to the first
return beat, with ``ret_ready`` high. The table counts the cycles of an
isolated DOT from ``L``, the cycle at whose end the macros read the last B
word, as planned and as built. The plan counted two cycles for a band register
stage that the RTL does not have and the first segment twice, and it had no
input register in front of the multiplier.

=======================================================================  ==========  ==========
Step                                                                     Planned     As built
=======================================================================  ==========  ==========
SRAM read into the operand register                                      1           1
Operand register to the selection of the last element                    4           4
Input register of the lane's arithmetic                                  0           1
Multiply                                                                 3           3
Negation and shift                                                       2           2
Segment update                                                           1           1
Copy to the collection register                                          1           1
Slice to band                                                            2           0
Remaining segments on the ``acc_`` bus                                   9           8
Landing register in the band (release 3.0)                               0           1
Merge tree, three levels                                                 3           3
Finisher                                                                 5           5
Return queue to the ``ret_`` pins                                        2           2
Total                                                                    33          32
=======================================================================  ==========  ==========

As built, the last update falls in cycle ``L+11``, the copy in ``L+12``, the
first ``acc_`` beat in ``L+13`` and the ninth in ``L+21``. Release 3.0 lands
each beat in the band one cycle later, and release 2.0 built 31 cycles. The testbench
measures an upper bound of the latency over runs of DOTs, as the interface
specification describes.

=================================  ==================
Figure                             Cycles
=================================  ==================
Bound                              48
As built                           32
Reserve                            16
Worst bound in the testbench       37
=================================  ==================

The interface specification, section Performance, takes the last read at the
SRAM read stage, the cycle after ``L``, so the same DOT counts 31 cycles
there. The case ``illegal_between`` measures that count with a probe of one
lane bank's reads beside the testbench (31 at most in run 52).

Testbench measurements
~~~~~~~~~~~~~~~~~~~~~~

The testbench prints four figures, which the sign-off's bench check reads
from the workload run on the RTL and holds to the specification's goals. The
values below are those of release 3.0. Every run from run 08 to run 16
printed the same but for ``dot_latency_cycles``, which was 36 before the
landing registers of release 3.0.

=======================  ========  ==========  ==============================================================
Figure                   Measured  Goal        Counted from and to
=======================  ========  ==========  ==============================================================
``tile_elements``        4,096     4,096 min   LOADs of all four vectors at 4,096 elements, each STOREd back
                                               and compared
``sram_read_cycles``     1         1 max       a one-beat STORE on an idle unit, command handshake to
                                               ``st_valid``, 11 cycles less the ten other stages of the
                                               interface specification's table
``dot_latency_cycles``   37        48 max      the bound on the last element read to the first return beat,
                                               the worst over the runs of DOTs
``elements_per_cycle``   16.0      16 min      back-to-back DOTs of 4,096 elements, from the spacing of
                                               their returns (256 cycles each)
=======================  ========  ==========  ==============================================================

Streams
-------

Load stream
~~~~~~~~~~~

The load port writes each beat into one of three 512-bit entries, which are
the port registers, and the band presents the oldest entry to the eight
slices, 128 bits under each column. ``ld_ready`` comes from a register. It
rises only for beats that accepted LOADs still owe, and only while the entries
have room for two more beats, because the register decides for the next cycle
while a transfer may still happen in the current one. The band passes the oldest
beat to the slices in a cycle in which every slice has ``ld_ready`` high, and
each slice registers its two elements as they arrive.

Store back-pressure
~~~~~~~~~~~~~~~~~~~

Back-pressure on the store stream stops only STORE reads and the store stream,
so a DOT, AXPY or XPAY in flight carries on. A beat from the slices goes into
one of three skid entries and from there into the ``st_data`` port register,
so in steady flow one beat waits in the skid buffer. The hold loop is built as
follows.

* ``st_ready`` drives only the port register's load enable and the skid
  buffer's read pointer and count, within its 0.68 ns input budget, so that
  the port register takes the next beat at the edge of a transfer.
* The hold register ``op_hold`` rises when the skid buffer's count, plus one
  for a beat that may still arrive, reaches three. This single register drives
  ``op_hold`` to all eight slices.
* While ``op_hold`` is high, the slices issue no STORE read, and their store
  stages, ``st_valid`` and ``st_data`` included, keep their contents. The slice
  uses ``op_hold`` in the cycle it arrives, without an input register.
* A STORE read that was issued before ``op_hold`` rose still completes into an
  operand register, because a later read in another slot changes the macro
  output. The register is free, because the slice issues a STORE read only when
  the store buffer that it fills is empty.

The table follows ``st_ready`` falling in cycle ``t`` and staying low, with one
beat waiting in the skid buffer before. The last column counts the beats in
the skid buffer after the edge that ends the cycle.

=========  ==============  =====================  ===========  ===============  ===========
Cycle      ``st_ready``    Port register          ``op_hold``  Slices           Skid beats
=========  ==============  =====================  ===========  ===============  ===========
``t``      0               holds at the edge      0            advance          2
``t+1``    0               holds                  0            advance          3
``t+2``    0               holds                  1            hold             3
=========  ==============  =====================  ===========  ===============  ===========

In cycle ``t+1`` the count has not dropped, so the count plus one reaches three
and ``op_hold`` rises at the edge that ends the cycle. The beats taken from the
slices at the edges that end cycles ``t`` and ``t+1`` join the one already
waiting, so at most three beats are buffered, four with the port register. The
two registers on the hold path, the count and ``op_hold``, each add one entry to
the one of steady flow. A further register on the hold path would add one more.

The slices use the operand registers as store buffers, so a DOT, AXPY or XPAY
behind a STORE starts only when both store buffers have drained. A held STORE
therefore stops the commands behind it, as the interface specification allows,
while the commands ahead of it finish.

Clocks
------

``clk`` has a 1.111 ns period in release 3.0 (1.25 ns before). ``ctl_clk``
has twice that period and is made from ``clk`` by a clock gate in the wrapper
``kru_clock_divider``, which passes every other ``clk`` pulse. Its high phase
is therefore one ``clk`` high phase, 0.556 ns. The gate's enable is a phase register that toggles in every cycle,
and ``ctl_clk_en`` is a copy of it. The gate is held open in test mode and
while both resets are asserted. Paths between the two clocks are synchronous
single-cycle paths with no exception.

The insertion delay must stay within 600 ps for ``clk`` and 700 ps for
``ctl_clk``, from the block clock pin to each flip-flop and macro clock pin,
with at most 100 ps of skew in each domain. Macro clock pins join the register
tree of their slice. The 600 ps are split between the levels as follows.

==========================================================================  ==========
Part (slow corner)                                                          ps
==========================================================================  ==========
Clock pin to the farthest slice clock pin (565 um), with the input buffer   260
Top tree to the slice clock pins, balanced to the farthest                  about 300
Slice tree, clock pin to flip-flops and macros                              about 250
Insertion at a slice flip-flop                                              about 550
Left for 5% OCV on 600 ps (30 ps) and the spread of the slice tree          50
==========================================================================  ==========

The first line assumes about 40 ps per 100 um for a BUFx12f trunk on M7 at the
slow corner. The top's tree runs from the west clock pin along the band to the
bottom row's clock pins, and up the west margin and along the row gap to the
top row's. The top delays the flip-flops in the band to about 550 ps, within the
100 ps skew of the slices' flip-flops. The divider's gate sits where ``clk`` arrives at about
450 ps, and the gate and the ``ctl_clk`` tree to the AXI4-Lite block add about
100 ps. The ``ctl_clk`` flip-flops then lie near 550 ps like the band's ``clk``
flip-flops, which keeps the skew between the two clocks small, well within the
700 ps cap.

As built, the slice's own tree is shorter than planned, 141 to 195 ps at SS,
because each lane's registers lie close to their macros.

Skew is measured per domain, across both levels, at one corner at a time. The
top's routed netlist is linked with every slice's routed netlist and
parasitics, so that each of the 46,426 ``clk`` sinks (every flip-flop and macro
clock pin of both levels) and each of the 82 ``ctl_clk`` sinks has its own
arrival. The caps hold against the latest late arrival with derates. The skew
limit is checked on the spread of the arrivals without derates, as the tree
builds it, because timing analysis applies the 5% OCV to each path on its own.
The spread with derates, the latest late arrival minus the earliest early one,
with every cell and net of each clock path derated once at its own level, is
reported beside the skew and held under 100 ps too, so that the skew target
holds whichever way it is counted.

Inside one slice that derated spread is about 94 ps at SS, so the eight
slices' registers must stand within a few ps of each other, and the top's own
registers must fall inside the span of the slices'. The tree builder left the
slice clock pins about 20 ps apart, which gave 110.2 ps (run 07). The tree
stage therefore puts a delay buffer beside each slice's clock pin and sizes it
with the leaf buffer that drives it, in either threshold. It levels the slices
on the arrival at their latest register, the pin's late arrival plus the
view's ``max_clock_tree_path`` at the pin's slew, because a weak leaf's slow
slew delays the slice's own tree by up to 8 ps. In release 2.0 it aimed every
slice 6 ps after the top's latest register (``CTS_BLOCK_MARGIN``), so that the
top's registers ended inside the slices' span.

The estimates of the tree stage miss the routed wires by a few ps a pin, so
the routed top is trimmed. Both levels are first extracted with OpenROAD's
extractor, the kit's rules and via resistances, which is what the sign-off
extracts. The routing tool's own extraction had placed the slices' clock
arrivals 14 to 21 ps early against it, unevenly between slices, which left
run 14 at 103.5 ps with 99.9 ps on the flow's figures. A flat session of the
top with every slice's routed netlist then tries every mix of thresholds on
the buffers that serve each slice's clock pin alone (two to three a pin), and
on the buffer above a pin with only two, which it shares with a neighbouring
slice and some of the top's registers. A threshold swap keeps the buffer's
footprint and wires. The trim keeps the mix with the smallest span from the
earliest early arrival to the latest late one, top included.

Until release 1.2 the levelling used the pin's arrival alone, and the slices'
pins stood within 9.5 ps after the trim, with ``clk`` spreading 98.5 ps at SS
(run 11). On the new tree of release 2.0 the same levelling gave 108.4 ps,
the levelling on the registers' arrival 103.5 ps (run 14), and the trim on the
sign-off's extraction the figures of run 16. The slice's own tree spreads its
registers by 23.2 ps at SS against 18.0 ps (the sign-off's clock skew of the
slice).

Release 3.0 changes both sides of that balance (run 24). The slice's tree
now takes BUFx8 and BUFx12f only, at a 50 ps slew aim, and each macro's
clock buffer is a BUFx12f, so a slice spreads its sinks over about 43 ps with
derates from its own pin, against 64.5 ps in run 23, and over about 75 ps
once the top's tree in front of it is derated too. That is less than the
top's own registers, about 82 ps, so the slices now stand inside the top's
span: the levelling aims each slice's latest register 3 ps before the top's
latest register (``CTS_BLOCK_MARGIN`` = -3), and no pin then needs a delay
buffer.

Resets
------

Each reset input is asserted asynchronously. It closes its domain's ports at
once, and the domain's logic enters and leaves reset on one clock edge. The
synchronizer, the final stage and the port gates of each domain sit in the
wrapper ``kru_reset_sync``, instances ``u_core_reset`` and ``u_control_reset``.

=================  ==========================================  ==========================================
Stage              Core domain (``rst_n``)                     Control domain (``ctl_rst_n``)
=================  ==========================================  ==========================================
Synchronizer       two stages on ``clk``                       two stages on ``clk``
Final stage        third stage on ``clk``                      third stage on ``ctl_clk``
Port gates         two on ``clk``, cleared asynchronously by   one on ``ctl_clk``, cleared
                   ``rst_n``                                   asynchronously by ``ctl_rst_n``
Ports gated        ``cmd_ready`` and ``ret_valid`` by one,     every ``s_axil_`` ready and valid
                   ``ld_ready`` and ``st_valid`` by the other
Clocked copies     two on ``clk``, one for each port gate      one on ``ctl_clk``
Logic              synchronous reset from the final stage      synchronous reset from the final stage
=================  ==========================================  ==========================================

Both the assertion and the release pass through the synchronizer before they
reach any flip-flop of the logic. An asynchronous assertion would reach the
synchronously reset flip-flops part way through a cycle, so some would enter
reset one cycle before others. A bank write could then be issued with half of
its controls reset and corrupt the tile that the core reset keeps. The port
gates are the only flip-flops of the design with an asynchronous clear. They
stand two in a row, as in any reset synchronizer, and both clear as soon as the
reset input falls. Each ready and valid output is its port register gated by
the second of them. The port gates and the logic's own third and final stages
take the output of the second stage, which is already free of metastability,
and run on the final stage's clock, so a port opens on the edge on which its
logic leaves reset. The final stage drives one buffered reset tree, timed as a
single-cycle path. There is no test-mode bypass, because the final stage is a
scan flip-flop that the chains control.

The port gates act on the output ports alone. A port block takes its transfers
by a clocked copy of its gate, a flip-flop without a clear that samples the
first port gate on the same clock as the second, so the copy opens on the same
edge as the port and closes on the first edge after the assertion. The logic
may therefore take the transfer of the cycle in which the reset falls, whose
beat a valid source still holds, and takes none in a later cycle, so it never
takes a beat twice. Had the blocks enabled their registers by the gated ready
or valid outputs, as up to release 3.0, the assertion would reach them part
way through a cycle, and one edge could take a load beat into the write slot
and not into the count. The copy samples a signal that changes without
reference to ``clk``, as a synchronizer's first stage does. An assertion within
its capture window can leave it metastable or high one cycle longer, and a
held beat may then be taken twice. ``make check-reset-gates`` holds the
synthesized top to this scheme: each port gate reaches only output ports, the
flip-flops of its own synchronizer and its clocked copy.

The control domain's final stage and port gate run on ``ctl_clk``. A release
launched from a ``clk`` edge between two ``ctl_clk`` edges would leave only
85 ps (1.25 - 1.125 - 0.04 ns) for the gated ``s_axil_`` outputs against their
output budget. Launched from ``ctl_clk``, it has the full 2.5 ns period.

The table counts ``clk`` edges after the reset input changes.

=========================  ==========================================  ==========================================
Event                      Core domain                                 Control domain
=========================  ==========================================  ==========================================
Assertion, ports closed    at once                                     at once
Assertion, logic in reset  4 or 5                                      4 to 7, on a ``ctl_clk`` edge
Release, logic and ports   4 or 5, on the same edge                    5 to 7, on the same ``ctl_clk`` edge
=========================  ==========================================  ==========================================

A reset must be held low for at least four ``clk`` cycles. The first stage can
lose one cycle to metastability, which leaves at least three cycles of reset
at the second stage. Three ``clk`` cycles always contain a ``ctl_clk`` edge,
so the control domain's final stage also sees the reset. ``clk`` must run while
a reset is asserted. The divider's phase register has no reset. It is forced
high while the second stages of both domains are asserted, so ``ctl_clk``
follows ``clk``, and a reset of one domain alone does not move the phase of
``ctl_clk``.

Timing split between the levels
-------------------------------

The slice ports meet the band without a register stage in between. The table
lists what each group of ports meets in the band.

===============================  ==================================================================
Slice ports                      In the band
===============================  ==================================================================
``op_code`` to ``op_scalar``     the command unit's operation register, one copy for all slices
``op_valid``, ``op_ready``       an AND of the eight ``op_ready`` outputs with the operation
                                 register's pending flag, which is ``op_valid``
``wr_pending``                   an OR over the slices into the scoreboard, then the issue decision
``op_hold``                      the hold register of the store skid buffer, one copy for all slices
``ld_data``                      the oldest of the three load entries under the column
``ld_valid``, ``ld_ready``       an AND of the eight ``ld_ready`` outputs with the load buffer's
                                 count, which is ``ld_valid``
``st_data``, ``st_valid``        the skid entries under the column and the skid buffer's count
``acc_`` group                   the column adder of the merge tree and its register
``fma_flags``                    an OR over the slices into ``FLAGS``
===============================  ==================================================================

The budgets at the slice pins are derived for a band register under the
slice's column with one gate level in front of it. The longest connection is
from the band to a top-row slice, about 120 um across the bottom-row slice and
the row gap, plus up to 25 um along the band, so about 150 um on M7. The
budgets are derived for 1.25 ns with 40 ps of setup uncertainty and 5% OCV, and
allow the full 100 ps of skew between the top's flip-flops and the slice's.

============================================================  =========  ==========
Part (slow corner)                                            Input ps   Output ps
============================================================  =========  ==========
Skew between the top's and the slice's flip-flops             100        100
Band register clock to output (SDFHx1)                        113
150 um of M7 with one BUFx4                                   77         77
Band register setup (SDFHx1)                                             37
5% OCV on the cell and wire delays                            10         6
Needed outside the slice                                      300        220
Budget set at the slice pins                                  350        450
============================================================  =========  ==========

The slice keeps 1.25 - 0.35 - 0.04 = 0.86 ns from an input pin to its first
register and 0.76 ns from its last register to an output pin. Release 3.0
keeps the same shares of the period, 28% and 36%, and gives the ready and
valid round trips budgets of their own (section Release 3.0 speed grade). Each slice
output comes from a register. Most inputs reach a register through its load
enable. ``op_valid`` and ``ld_valid`` form those enables, and ``op_hold`` stops
the store stages directly.

Only ``ld_data`` and ``st_data`` fit these budgets, since they meet a band
register under their own column. The other groups need more time outside the
slice than the budgets give. ``op_valid`` and ``ld_valid`` go out to the AND in
the band and back to all eight slices in the same cycle. The operation register
and ``op_hold`` each drive all eight slices from one register. ``wr_pending``,
``st_valid``, ``acc_flags`` and ``fma_flags`` are gathered from all eight
slices, and ``acc_data`` passes the column adder before its register. The
top's timing is checked with the slice's timing views, so these paths are timed
from register to register across both levels, and they must close there. The minimum delays are 0 at both levels,
and hold is repaired at the level that owns the path.

Timing exceptions
-----------------

Both levels are timed in two modes, ``func`` and ``shift``, from one SDC each,
which picks its mode from ``SIGNOFF_MODE``. The layout stages use a third
mode, ``layout``, that leaves the test controls free so that hold repair also
covers the shift paths. No exception covers a path between two registers of the
functional logic. The endpoint counts come from the sign-off run's record of
what each exception covers, and ``make exceptions`` lists the endpoints by unit.

======  ============================================  ========================================  ===============
Mode    Command                                       Reason                                    Endpoints
======  ============================================  ========================================  ===============
func    ``set_case_analysis 0`` on ``scan_en`` and    the functional mode times no path         none removed
        ``test_mode`` (both levels)                   through the scan muxes, reset bypasses    from a path
                                                      and clock gates
shift   ``set_case_analysis 1`` on ``test_mode``      test mode holds every clock gate and the  none removed
        (both levels)                                 divider open, and ``scan_en`` stays a     from a path
                                                      timed input
both    ``set_max_delay 1111 -ignore_clock_latency    asynchronous reset inputs, asserted at    11 in each mode
        -from {rst_n ctl_rst_n} -to`` the             once and released through the
        synchronizers' first stages, the port gates,  synchronizers, get a one-cycle bound
        their clocked copies and the gated outputs
        (top)
both    ``set_false_path -hold -from {rst_n           the same, with no hold check, because     as above
        ctl_rst_n}`` (top)                            assertion is asynchronous; every path
                                                      from the pins ends where the bound does
layout  ``set_false_path -setup -from scan_en``       the scan enable's setup belongs to the    layout stages
        (both levels)                                 shift mode's 10 ns, and its hold is       only
                                                      repaired
layout  ``set_false_path -from test_mode``            test mode never changes while the unit    layout stages
        (both levels)                                 is clocked                                only
all     ``set_timing_derate -cell_delay 1.0`` early   the slice's timing views already carry    none removed;
        and late on ``u_slice0`` to ``u_slice7``,     the 5% of its own layout, so the view     the slices'
        only where they are leaf instances of the     arcs take no second derate. Flat          clock-to-output
        ``kru_slice`` view (top)                      sessions link the slices' netlists, and   arcs lose the
                                                      there the instances are hierarchical and  second 5%
                                                      take nothing. Sign-off reads it under
                                                      ``depth_derates``
======  ============================================  ========================================  ===============

The generated clock ``ctl_clk`` is defined on the divider's clock-gate output,
an inner pin, in both modes. Every path that the reset exceptions cover starts
at ``rst_n`` or ``ctl_rst_n`` and ends at a pin that the command names: the
data pins of the two synchronizers' first stages, the clear pins of the port
gates, and, through the clear arcs, the data pins of the second port gates and
of the clocked copies and the gated ready and valid outputs. The sign-off run
records 11 endpoints for each of the two reset exceptions in each mode (run
32), 44 in all: the nine clear pins of the port gates and of the copies' first
stages, and the data pins of the two synchronizers' first stages. ``make
exceptions`` follows the paths through the clear arcs and finds 28 endpoints
in each mode for the bound, all of them ends that the command names: the
eleven gated outputs, the nine clear pins, the data pins of the two first
stages, of the three second port gates and of the three copies. No
register of the logic lies behind the port gates, which ``make
check-reset-gates`` also shows on the synthesized netlist.

Floorplan
---------

Cell area
~~~~~~~~~

The synthesis flow leaves out the ASAP7 ``xp`` sizes, and the flip-flops
become scan flip-flops after the floorplan. Average cell areas follow from
the platform LEFs (site 0.054 x 0.27 um).

==================================  =====================  ============
Cell (LVT)                          Size (um)              Area (um2)
==================================  =====================  ============
SDFHx1, scan flip-flop              1.350 x 0.27           0.365
NAND2x1, NOR2x1, AND2x2, AO21x1     0.324 x 0.27           0.087
INVx1                               0.162 x 0.27           0.044
BUFx2                               0.270 x 0.27           0.073
AO22x1                              0.486 x 0.27           0.131
XOR2x1                              0.648 x 0.27           0.175
FAx1                                0.756 x 0.27           0.204
==================================  =====================  ============

Small gates, inverters and buffers make up most of a netlist, so the logic
cells average about 0.09 um2. With about 15% of the cells scan flip-flops, the
average is 0.15 x 0.365 + 0.85 x 0.09 = 0.131 um2 per cell.

Slice
~~~~~

The floorplan script sizes the core from the synthesized netlist, with every
flip-flop counted at its scan twin's size, so the outline follows the netlist.

=====================================  ==============================================
Item                                   Value
=====================================  ==============================================
Cells, synthesized (scan sizes)        4,048 um2
Macros                                 8 x 16.72 x 21.60 um = 2,889 um2
Core at 52% utilization                (4,048 + 2,889) / 0.52 = 13,341 um2
Core aspect, height over width         0.90, which makes the top 2 to 1 (see below)
Core                                   121.770 x 109.620 um, in whole sites and rows
Outline, 1.08 um margin                123.930 x 111.780 um
=====================================  ==============================================

Lane 0's four macros are stacked along the west edge of the core and mirrored
(MY), and lane 1's along the east edge in R0, so that the pins of all eight
macros face the core. Each stack ends at the north edge. Its macros stand
2.16 um apart, because the lowest pins of a macro lie 0.048 um above its edge
and a wire into one of them would break the spacing to the obstruction of an
abutting macro below. The stack is 92.9 um tall, which leaves about 16 um of
rows below it. The two depths of one wide half
stand next to each other (``d1_w1``, ``d0_w1``, ``d1_w0``, ``d0_w0`` from the
north), so that each depth mux sits between its two macros. Each lane's
datapath lies beside its macros, and the accumulator and the slice control sit
at the middle of the south edge. All 281 signal pins are on the south edge.

Top
~~~

The slices stand in two rows of four, all in R0 with their pin edge to the
south. Slice ``s`` stands in column ``s & 3``, in the bottom row for ``s < 4``.
The channels between slices and the row gap are plain and 10 um wide, within
the 12 um limit, and hold only repeaters, clock buffers and the tie cells
beside the slice pins that they hold constant. All of the top's logic lies in
a band along the south edge, below the bottom row. A soft blockage covers the
channels and the row gap, and global placement runs without the rows under
it, so that the top's own cells are placed in the band. Repair and the clock
tree then use those rows for their buffers.

The band's height follows from the top's register count. The counts below are
taken from the RTL.

=============================================================================  =============
Registers                                                                      Flip-flops
=============================================================================  =============
Load buffer, three entries of 512 bits, pointers and owed beats                1,558
Store skid buffer, three entries and port register of 512 bits, control        2,071
Command unit, port register, four-entry queue, operation register, keep chain  365
Merge tree, four column and two half adders and the center                     516
Finisher, segment tracking, four stages, raw delay and output                  1,032
Return queue, 44 slots of 65 bits, five DOT forms, pointers and port register  2,978
Flags, three counters and the busy level                                       105
AXI4-Lite block                                                                78
Reset synchronizers, port gates, their clocked copies and clock divider        17
Total                                                                          8,720
=============================================================================  =============

The first synthesis of ``kru_top`` counts 26,909 cells, of which 7,023 are
flip-flops (see Sizing). The band is sized from their area, with each
flip-flop at its scan twin's size, at the 40% utilization that the floorplan
script uses, rounded up to whole steps of 2.16 um, where rows and M4 tracks
meet.

==================================================================  ==========================
Item                                                                Value
==================================================================  ==========================
Cells in all, flip-flops at scan size                               4,479 um2
Band at 40%, over the core width of 524.0 um                        21.4 um
Band, rounded up to 2.16 um steps                                   21.6 um, 11,319 um2
Band utilization at the start                                       40%
==================================================================  ==========================

Releases 3.1 to 3.3 keep this band and release 2.0's outline, because a
taller band would make the die taller and move every north pin in the chip
floorplan. The floorplan check holds the band to the placement density of 65%
at every stage. Release 3.3 synthesizes the top to 9,307 flip-flops, the 582
landing and capture registers of release 3.0 and the 2,978 of the return
queue among them, and its own cells come to 5,336.2 um2 at the floorplan,
46.9% of the band, 52.7% after placement and 64.4% after routing (run 52).
Release 3.1's queue of 64 slots had filled the band to 79.6%, and release
3.2's of 40 slots to 63.4%.

The core is inset 2.16 um from the die, and the band spans its full width.
The column pitch is the slice width plus a channel of about 10 um, and the row
pitch the slice height plus a gap of at most 12 um, both rounded to the grid
of rows and M4 tracks. The slice's aspect of 0.90 was chosen so that the die
comes out at 2 to 1.

=====================================  ==============================================
Item                                   Value
=====================================  ==============================================
Column pitch                           134.352 um, a channel of 10.422 um
Row pitch                              123.120 um, a row gap of 11.340 um (9.180 um
                                       from release 3.0, see Outlines)
Band                                   21.60 um at 40% of the top's cell area
Die                                    531.360 x 263.520 um, 2.02 to 1, 0.140 mm2
=====================================  ==============================================

=========  =============================================================  =======
Edge       Ports                                                          Pins
=========  =============================================================  =======
South      ``ld_data`` and ``st_data`` under their column (column ``c``:   1,028
           bits [64c+63:64c] and [64c+319:64c+256]), and ``ld_valid``,
           ``ld_ready``, ``st_valid``, ``st_ready`` under the channel
           between columns 1 and 2
West       ``cmd_``, ``ret_``, ``clk``, ``rst_n``, beside the band         134
North      ``s_axil_``, ``ctl_rst_n``, ``ctl_clk_en``, ``test_mode``,      142
           ``scan_en``, ``scan_in``, ``scan_out``
=========  =============================================================  =======

The four stream handshakes lie under the channel between columns 1 and 2.
``ld_valid`` and ``st_ready`` enable every bit of the load and store port
registers, and ``ld_ready`` and ``st_valid`` come from the buffers' counts,
whose registers serve all four columns, so the middle of the band is where the
farthest bit is nearest, half the band (about 265 um) away. The command unit
lies at the west end of the band, beside the ``cmd_`` and ``ret_`` pins. The top
row's nets leave its pins into the row gap and cross the bottom-row slice on M7
to the band. The north ports reach the band on M7 over both rows.

Power
-----

The slice has rails on M1 and M2, straps on M5 and M6, M5 straps over its
macros to join their M4 stripes, and its supply pins on M6. The top has M7
straps over each slice that join its M6 pins, M8 straps at a 5.4 um pitch and
M9 straps at an 8 um pitch. The unit is fed by flip-chip bumps on a 40 um pitch
for each rail, the rails half a pitch apart. The M9 straps are aligned with the
bumps, so every 16 um pad holds two straps of its net, 4 um either side of its
centre, and sign-off feeds each bump over both of those strap segments. Each
macro counts 2.5 mW.

=================================================================  ==============
Item                                                               Value
=================================================================  ==============
Macro power per slice, 8 x 2.5 mW                                  20 mW
Slice power in the workload, macros included (run 03)              49.0 mW
Over the slice outline (0.01385 mm2)                               3.5 W/mm2
Current density at 0.7 V                                           5.0 A/mm2
Current per bump and rail, 40 x 40 um                              8.1 mA
=================================================================  ==============

The static drop limit of 3% per rail (21 mV at 0.7 V) is shared as 0.5% in
the slice (3.5 mV) and 2.5% in the top (17.5 mV), because most of the drop
lies in the top's mesh. The slice's own grid drops 0.39% (run 03). In the top,
sign-off draws each slice's current at the middle of its M6 pins, so the
current flows sideways across the slice on M6 and M8. With M8 at a 21.6 um
pitch and bumps that often held no strap of their net, the top dropped 4.17%
on VDD (run 04). Dense M8 straps and M9 straps aligned with the bumps brought
it to 1.57% on VDD and 1.56% on VSS (run 05).

Routing layers and threshold voltages
-------------------------------------

==========  =======================  =============
Level       Signal and clock         Supply
==========  =======================  =============
Slice       M1 to M6                 M1, M2, M5, M6
Top         M1 to M7                 M7 to M9
==========  =======================  =============

The flow reads the LVT and SLVT libraries. Synthesis maps flip-flops and
the clock tree is built in LVT, and repair may move a cell to SLVT where a path
needs it, flip-flops and clock gates included (a few dozen at each level). The
levelling and the trim of the slice clock pins put some of their own buffers
in SLVT on purpose. SLVT cells may make up at most 32% of the cells of each level, and a
project script counts their share in each routed netlist. LVT is not limited.

Test
----

Every functional flip-flop is a scan flip-flop, except the first two stages of
each reset synchronizer, and the port gates and the first stages of their
clocked copies, which have an asynchronous clear. The RTL ties the scan ports of both
levels, and the chains are stitched after global placement. Each slice has four
chains and the top sixteen. Top chain ``i`` runs through a sixteenth of the
top's flip-flops and then through chains ``2(i & 1)`` and ``2(i & 1) + 1`` of
slice ``i >> 1``. A lockup latch (DLLx1) sits wherever a chain crosses between
the levels or between ``clk`` and ``ctl_clk``, and the ``ctl_clk`` flip-flops
close their chain behind one. Clock gates are the wrapper ``kru_clock_gate``
around the ASAP7 ICG cell, whose test-enable pin takes ``scan_en`` or
``test_mode``, so that ``test_mode`` high holds every gate open, as the
interface specification, section Test, requires. The gates serve each lane,
the accumulator, the merge tree and finisher, each 16 data bits of each of the
return queue's 44 slots, the AXI4-Lite block and the control clock. The chains shift at 100 MHz, with the
scan ports' budgets at 40% of the 10 ns period. The spare flip-flops (see ECO
provisions) are on no chain until a metal change uses them, and the checks of
the chains count the unused ones apart.

ECO provisions
--------------

Both levels carry spare cells and the top carries a metal-programmable
revision, so that a fix found after the base layers are frozen can be made by a
change of the metal layers alone.

Spare cells
~~~~~~~~~~~

A stage of its own, after detailed placement and before the clock tree, puts
the spare cells in as groups. The stage places each group as a cluster at its
grid point, legalizes it with the rest of the placement, and fixes every spare
in place, so that the clock tree, repair, routing and fill work round them.
Every group holds the same 25 cells, all LVT, because LVT is the flow's main
threshold and a spare must be fast enough for any path of the level.

===========  ==================  =====  ================================================
Type         Cell                Count  Use
===========  ==================  =====  ================================================
``inv``      INVx2               3      inversion, and the select of a multiplexer
``buf``      BUFx4               2      buffering a moved or lengthened net
``nand2``    NAND2x1             2      inverting gates
``nor2``     NOR2x1              2
``and2``     AND2x2              2      non-inverting gates
``or2``      OR2x2               2
``aoi22``    AOI22x1             2      complex gates
``oai21``    OAI21x1             1
``mux``      AO22x1              2      multiplexer, with an ``inv`` on the select (the
                                        kit has no multiplexer cell)
``xor2``     XOR2x1              1      exclusive-OR and its complement
``xnor2``    XNOR2x1             1
``dff``      SDFHx1              2      a register, the flow's own scan flip-flop
``tie``      TIELOx1             3      the ties of the other 22 cells' inputs
===========  ==================  =====  ================================================

Each spare is named ``spare_gNN_TYPE_K``, where ``NN`` numbers the group within
its level, so that an ECO script and the sign-off's check of what stays frozen
can find the spares by that prefix. Every input of a spare is tied low through
one of the group's own tie cells, on nets named ``spare_gNN_low_K``, and no
input floats. Outputs have no net, so a spare loads nothing and switches
nothing. The flip-flops' D, SI, SE and CLK pins are tied low as well, so they
are on no scan chain and their clock pin is held at 0. The spares take no part
in the level's function, timing or scan, and the checks of the chains leave
them out by their prefix.

The groups stand on a grid found from the floorplan. In the slice, the core is
divided into tiles of at most 40 um a side, 4 by 3 tiles of 30.4 x 36.5 um on
the slice outline, and each tile's group stands at its centre. The centres of
the outer columns fall on the macro stacks, so those groups move 5.5 um toward
the core, out of the macros' keep-outs, and stand beside the lanes' datapaths.
The inner columns stand in the middle of the slice, and their lowest groups
over the superaccumulator at the south edge. In the top, the 14 groups stand in
one row along the middle of the logic band, 37.7 um apart, and none stands in
a channel or the row gap, which stay plain. A tile of 40 um puts every point of
it within 28.3 um of its centre. The moved groups and the spread of each
cluster (at most 3.7 um from its centre) eat into the remaining 1.7 um only at
the edges of the slice, where the macros hold no logic cells, so every logic
cell of a level lies within 30 um of a group that holds every type. The
project's spare check measures it on the routed layouts, and requires 12
groups in the slice and 14 in the top.

Logic cells here are the placed standard cells other than spares, fill, tap
cells, tie cells and buffers, as the sign-off counts them. The spares must
make up 0.5% to 2% of a level's logic cells. The buffers are left out because
the top's channels and row gap hold only repeaters, clock buffers and ties, and
stay plain, with no spare group. Those cells lie up to 249 um from a spare
buffer of the band (3,382 of the top's 19,501 buffers and ties lie beyond
30 um, run 11), so a metal change on a net in a channel takes its spare from
the band and routes to it. In the slice every buffer lies within 23.2 um of a
spare buffer.

=====================================  ==============  ==============
Figure (run 11)                        Slice           Top
=====================================  ==============  ==============
Groups                                 12              14
Spare cells                            300             350
Logic cells                            26,744          26,974
Share of the level's logic cells       1.12%           1.30%
Largest distance to a spare of a type  23.5 um         22.4 um
Largest distance to a whole group      24.3 um         23.2 um
=====================================  ==============  ==============

Release 1.2 uses 25 of the top's spares and none of the slice's, so 325 and
300 are left (run 13). The spare check's distances count every spare where the
spare stage placed it, used ones included, and it reads the used spares from
the change file (see Release 1.2 metal change).

Metal revision
~~~~~~~~~~~~~~

The low four bits of ``ID`` (the interface specification, section Registers)
hold the metal revision. Each bit comes from the wrapper ``kru_metal_bit``,
which holds a TIEHIx1 (``u_high``) and a TIELOx1 (``u_low``). The RTL connects
one of them, by the bit of its ``METAL_REVISION``, to the register's read
multiplexer, and the other stays unloaded. Synthesis keeps both cells and the
connected net (a ``keep`` attribute on each), so the bit is not folded into the
multiplexer. The spare stage places each pair side by side in one row next to
the multiplexer and fixes both. The four pairs are
``u_axil_regs.u_metal_revision_0`` to ``_3``. This release connects every
``u_low``, so the field reads 0.

Using a spare
~~~~~~~~~~~~~

A later metal-only change must leave every cell, fill cell and tap where it is,
and change only wires and vias from M1 up. It takes the nearest spare of the
type that it needs, moves that spare's inputs from the tie net to the nets of
the fix, connects its output, and routes the touched nets again. Inputs that
the fix does not use stay on the tie net. A spare flip-flop that becomes a
register gets its clock pin from the leaf net of the registers that it works
with, and joins the scan chain that runs through them by metal: SE moves to
their scan-enable net, and the flip-flop is put between two neighbours of the
chain, so full scan stands. The change raises
``METAL_REVISION`` in the RTL patch, and moves the net of each bit that changes
from one cell of its pair to the other, which are a few microns of M1 and M2.
Its sign-off configuration then holds the base layers, the placement and the
ports frozen, and the equivalence checks prove the netlist against the patched
RTL, the revision bits included.

Release 1.2 metal change
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 answers an AXI4-Lite access to an unlisted offset with SLVERR (the
interface specification, section Registers). It is made on the routed top of
release 1.1 by metal alone, and the slice is not touched. The RTL change adds
two registers to ``kru_axil_regs``, ``write_error`` and ``read_error``, and sets
``METAL_REVISION`` to 1. Each register loads its response's next valid state
ANDed with an unlisted word, so it reads OKAY while no response waits and
after a control reset. The word is held while the response waits, because no
new address is taken then. The change file ``eco/release_1_2/change.tsv`` is
written by hand from the base layout. It names every pin that moves and the net
it moves to, and the stage ``make eco-top`` applies it to the base database.

The decode of an unlisted word (``word > 6``) takes the inverted address bits
straight from the ``write_word`` and ``read_word`` flip-flops' QN outputs:
``word[9:4]`` zero from two AND2, two NAND2 and a NOR2, and ``word[3:0]``
below 7 from an OR2 and an AO22. The write side sits in group g06, next to the
``write_word`` flip-flops and the channel that leads to the north pins. The
read side decodes in group g03, next to ``read_word``, and its result is
buffered 112 um along the band to g06, where both registers stand, so that the
paths to the pins start in one place. Every distance below runs from the
spare's centre to the farthest pin of its nets.

=====================  =========  ======  ==============================================  ==========
Spare                  Type       Group   Use                                             Distance
=====================  =========  ======  ==============================================  ==========
``spare_g06_and2_0``   AND2x2     g06     write ``word[9]`` and ``word[8]`` zero          12.3 um
``spare_g06_and2_1``   AND2x2     g06     write ``word[7]`` and ``word[6]`` zero          14.6 um
``spare_g06_nand2_0``  NAND2x1    g06     write ``word[9:6]`` not zero                    0.8 um
``spare_g06_nand2_1``  NAND2x1    g06     write ``word[5:4]`` not zero                    15.2 um
``spare_g06_nor2_0``   NOR2x1     g06     write ``word[9:4]`` zero                        2.1 um
``spare_g06_or2_0``    OR2x2      g06     write ``word[1:0]`` not 3                       16.7 um
``spare_g06_mux_0``    AO22x1     g06     write ``word[3:0]`` below 7                     10.9 um
``spare_g06_inv_0``    INVx2      g06     ``bvalid`` next state inverted                  16.1 um
``spare_g06_aoi22_0``  AOI22x1    g06     ``write_error`` next state                      2.1 um
``spare_g06_dff_0``    SDFHx1     g06     ``write_error``                                 16.6 um
``spare_g06_nor2_1``   NOR2x1     g06     ``write_error`` while the port is open          18.8 um
``spare_g06_buf_0``    BUFx4      g06     drives ``s_axil_bresp[1]``'s port buffer        269.3 um
``spare_g03_and2_0``   AND2x2     g03     read ``word[9]`` and ``word[8]`` zero           11.9 um
``spare_g03_and2_1``   AND2x2     g03     read ``word[7]`` and ``word[6]`` zero           14.4 um
``spare_g03_nand2_0``  NAND2x1    g03     read ``word[9:6]`` not zero                     1.6 um
``spare_g03_nand2_1``  NAND2x1    g03     read ``word[5:4]`` not zero                     14.4 um
``spare_g03_nor2_0``   NOR2x1     g03     read ``word[9:4]`` zero                         4.2 um
``spare_g03_or2_0``    OR2x2      g03     read ``word[1:0]`` not 3                        16.8 um
``spare_g03_mux_0``    AO22x1     g03     read ``word[3:0]`` below 7                      14.3 um
``spare_g03_aoi22_0``  AOI22x1    g03     read word unlisted                              4.2 um
``spare_g03_buf_0``    BUFx4      g03     drives it along the band to g06                 112.3 um
``spare_g06_mux_1``    AO22x1     g06     ``read_error`` next state                       112.3 um
``spare_g06_dff_1``    SDFHx1     g06     ``read_error``                                  16.3 um
``spare_g06_aoi22_1``  AOI22x1    g06     ``read_error`` while the port is open           17.0 um
``spare_g06_buf_1``    BUFx4      g06     drives ``s_axil_rresp[1]``'s port buffer        268.6 um
=====================  =========  ======  ==============================================  ==========

The change uses 25 of the top's 350 spares, 16 of group g06 and 9 of g03, and
leaves 325. Both registers are clocked from ``clknet_leaf_5__08229_``, the leaf
of the gated AXI4-Lite clock (``ctl_clk`` behind ``u_axil_regs.u_gate``) that
already clocks ten of the block's registers, ``rvalid`` and ``bvalid`` among
them, so they add two sinks to it and no clock buffer. Their SE pins take the scan
enable net of ``rvalid`` and ``bvalid``. Top chain 4 ran from ``rvalid``
straight to ``bvalid``. The change puts ``write_error`` and then
``read_error`` between the two, so the chain grows from 2,901 to 2,903
flip-flops, stays inverting as before (two more QN stages), and every
functional flip-flop stays on a chain.

Each response bit is the register's QN NORed with the QN of the control
domain's port gate (``u_control_reset.port_open``), so it is 0 while a control
reset holds the port closed, as the valids are. A first version without that
gate left both bits unknown for a cycle after power-on reset in the four-state
reset check, because the registers see their reset only on a ``ctl_clk`` edge.
The bit then passes a spare BUFx4 in g06 and runs about 250 um north up the
channel between the slice columns 1 and 2 (x = 265 um) to the port buffer that
drove it from a tie cell in release 1.1 (``load_slew12239`` for
``s_axil_bresp[1]``, ``load_slew12243`` for ``s_axil_rresp[1]``, both at the
north edge). The tie cells stay in place with their outputs free. The paths
keep about 1 ns of setup slack against the 1.125 ns output budget, so the
buffer and the long wire cost nothing that matters. The slew at the far end of
the wire does, because with M5 held the channel's vertical run lies on M3,
whose resistance is twice that of M5. The flow's own estimate at the slow
corner was 290 ps and 318 ps at the two port buffers' inputs against the
cells' 320 ps limit, and a trial with M5 opened to these two nets brought it
to 228 and 271 ps. Sign-off's extraction, which decides, gave 311 ps on M3 and
302 ps with M5 for ``s_axil_rresp[1]``, the worse of the two (trials before
run 13, in its record), so the route
allows M5 to be held, and every net of the change routes on M2 to M4. Double
the width on M3 would have lowered the slew further, but the router drew such
wires at the normal width. The sign-off of run 13 gives 311.0 ps at SS, the
worst slew of the top.

Revision bit 0 moves its two loads from ``u_metal_revision_0.u_low`` to
``u_metal_revision_0.u_high`` a few microns away, so ``ID`` reads
``0x4B525521``. ``u_low`` keeps its place with a free output.

The stage routes 56 nets: the 25 nets of the change, the 20 QN nets of
``write_word`` and ``read_word``, the D nets of ``bvalid`` and ``rvalid``, the
QN nets of ``rvalid`` and of the port gate, the leaf clock net, the scan enable
net, the high tie net of revision bit 0, and four tie nets of the spare groups
that lost loads. A net that only gains pins keeps its wires, and the router
goes on from them. Only the nets that lost a pin (``rvalid``'s QN and the four
tie nets) are routed anew. With every touched net routed anew, the router had
moved three untouched neighbours out of its way, one of them onto M5. Four nets
that lost their last load are removed: the tie nets of the two port buffers,
the low tie net of revision bit 0 and ``spare_g06_low_2``, which held only the
two flip-flops' pins. ``make eco-layers`` compares the base and changed DEFs,
and fails if any other net differs or a net changes above its layers. The
masks that the change touches are M1 to M4 and V1 to V3. V4, M5 and every
layer above them stay as they are, as do the cells, fill, taps, pins, outline
and the clock tree but for its two new sinks (the top's sign-off
configuration holds them in its frozen table).

Release 2.0 base
----------------

Release 2.0 is a new base: every mask of the top is made again, and
``BASE_REVISION`` becomes 3 with ``METAL_REVISION`` 0, so ``ID`` reads
``0x4B525530``. Its function is that of release 1.2 but for ``ID``. The slice's
RTL, constraints and flow do not change, so its layout is rebuilt exactly as in
run 13, and its routed DEF must equal that of run 13 by hash. The targets,
limits and outlines of release 1.x hold.

Sources
~~~~~~~

The change of release 1.2 moves from its patches into the sources. The two
registers ``write_error`` and ``read_error`` of ``kru_axil_regs`` are written as
RTL, as in the release 1.2 patch: each loads its response's next valid state
ANDed with an unlisted word (``word > 6``), and each response bit 1 is the
register ANDed with the control domain's port gate, as ``s_axil_bvalid`` and
``s_axil_rvalid`` are. Bit 0 of both responses stays 0, and only those two bits
stay in the structure check's list of constant outputs. The 1.2 tests of the
model, the testbench and the reset bench move into their own files.

Every expectation that a new base or a metal change moves (``ID`` and its
fields) is read by the testbench and the reset bench from one committed file in
``tests/cases/``, which both design descriptions list as bench data. The file
holds the one 32-bit word, and the benches take its fields from it, so the
file cannot disagree with itself. A bench whose file is missing or holds no
valid word fails at time zero, and bad cases show a missing file, an
unreadable one and a wrong word failing. The slice's design description lists
the file too, because the slice's bench is the top testbench. A later metal
release changes that file in its patch, and never the test code. Coverage and
mutants are drawn again over the new RTL at both levels, and a survivor gets
a better test. The 1.2 tests that move are the unlisted offsets at both ends
and inside the hole, back-to-back accesses, address and data in either order,
``wstrb``, control resets in flight, a second address offered while a response
waits, and OKAY while the port is closed.

The 2.0 RTL is proved equal to the RTL of record of release 1.2, which is the
top's sources at the release 1.2 commit with the release 1.2 RTL patch
applied, both taken from the repository: the release 1.2 files are read from
the repository's history at commit ``716dea2``, and the proof fails with a
message that says so when that history is absent. For the proof both sides take the
2.0 values of ``BASE_REVISION`` and ``METAL_REVISION``, and nothing else of
either side is changed. The slices are black boxes on both sides, since the
slice's RTL does not change. ``make signoff`` runs the proof and fails if it
does not pass, and its bad case (a copy of the 2.0 RTL whose write response
sets bit 0 instead of bit 1) must fail. At the head of the repository the
release 1.2 patches are no longer applied, and its sign-off configuration,
design description and change settings are removed. Release 1.2 is built from
its own commit.

Each variation once
~~~~~~~~~~~~~~~~~~~

Every timing view of a hardened level carries the 5% OCV of that level's own
layout: its clock-to-output and clock-path arcs are scaled by 1.05 late and
0.95 early, and its setup and hold checks come from the derated paths inside
the level. In release 1.x the top's SDC also derated the slice instances by 5%,
so their arcs counted the variation twice, and the doubled early derate of the
slices' clock-to-output arcs asked for hold buffers at the top.

Release 2.0 keeps the margins in the views and stops the second derate. The
top's SDC derates its own cells and nets by 5% as before, and sets the cell
derate of the eight slice instances (``u_slice0`` to ``u_slice7``) to 1.0, early
and late. No other instance takes a derate under 5%, and the top's nets keep
theirs. Sign-off reads the instance derates under ``depth_derates``, with a
reason that names the margins in the views and ``make check-view-margins``,
which compares the views with the flat layout. The other scheme, views without
margins and a derated instance, was not chosen for three reasons. A view that
is read alone stays right, which is what the chip needs of the top's own views.
The top view's setup margins, which make up for what the view writer leaves out
of its input checks, are times that must not be scaled by an instance derate.
And the slice's views stay those of run 13. The integration notes ask the chip
to set the cell derate of the ``kru_top`` instance to 1.0 in the same way.

The flat sessions (flat timing, the clock spread and the flat side of
``make check-view-margins``) link the slices' routed netlists under the top,
where an instance derate would reach the slices' own cells. The SDC therefore
sets the instance derate only where ``u_slice0`` is a leaf instance of the
``kru_slice`` view, and each flat session reports the derate of one slice leaf
cell and fails unless it is 1.05 late and 0.95 early. The exception table gets
a row for the instance derate.

``make check-view-margins`` then carries the whole weight of the slice's
variation at the top, so it covers the operating points that the top's layout
presents. It reads the largest input slew at every slice input pin and the
largest load on every slice output pin from the routed top at each corner,
compares at committed slew and load points, and fails if the routed top
presents a slew or load above the last of them. A bad case raises one slice
input's slew above the last point. It compares the views'
minimum pulse width and minimum period on the clock pin with the flat layout
too. Its bad case, the writer's views without margins, still fails.

Without the second derate the top's tree is built and trimmed again, as in
release 1.x, so that the eight slice clock pins arrive within a few ps of each
other. The spread with derates is the latest late arrival minus the earliest
early one over every sink of both levels, with every cell and net of each
clock path derated once, late or early, at its own level. It is not set by
the instance derate, because the flat check times the slices' own cells, and
it stays under 100 ps at SS and FF. The Clocks section's wording of it is
corrected to this.

The runs record gives, beside run 13: setup and hold at SS and FF in both
modes, the number of hold buffers in the top, the flat figures, insertion,
skew and spread of both clocks.

Response path
~~~~~~~~~~~~~

``write_error`` and ``read_error`` are ordinary flip-flops of the AXI4-Lite
block, placed by the flow beside ``bvalid`` and ``rvalid`` in the band, on the
gated AXI4-Lite clock and on a scan chain. Their AND gates with the port gate
and the port buffers of ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` are placed
and buffered by the flow like every other AXI4-Lite output, so their nets reach
the north pins with the flow's repeaters on M7. Their slew must be at most
the worst slew of the other AXI4-Lite outputs of the same run, and is reported
beside it. Their output budget of 1.125 ns must be met at SS and FF.

Spare pool and channel spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.2 logic is now ordinary cells, so every group of both levels is whole
again: 12 groups of 25 in the slice and 14 in the band, 300 and 350 spares.

The channels and the row gap get spares of their own, because a metal change
on a channel net must not take its spare from the band. A channel spare is one
BUFx4 and one INVx2, with their inputs tied low through one TIELOx1, so the
channels stay plain (buffers, inverters and ties only). They stand on the
centre line of each of the three channels between the slice columns, from the
band to the north edge, and of the row gap, at most 40 um apart along the line
and 20 um from each end. A point of a 10.4 um channel then lies within
sqrt(20^2 + 5.2^2) = 20.7 um of a channel spare, and legalization moves a spare
by at most 2 um, so every channel repeater and tie lies within 30 um of a spare
buffer (20.8 um in the row gap of 11.34 um, 20.5 um in that of 9.18 um of
release 3.0). A channel of 237.6 um takes six
sites and the row gap of 527.04 um fourteen, so the top gets 32 channel sites
and 96 cells, named ``spare_cNN_TYPE_K`` so that they are not counted as band
groups. With them the spares are about 1.65% of the top's logic cells, within
the 2% limit. The 2.16 um strip between the band and the bottom row lies
within reach of the band groups, and the 0.54 um above the top row holds no
row of cells (in release 3.0 two rows stand above the top row's keep-out, see
Outlines). The channel spares are put in by the top's spare stage alone,
so the slice's flow inputs do not change. The spare check counts the channel spares, checks that each stands in
a channel or the row gap, and measures the reach of every buffer and tie of the
level to its nearest spare buffer. Its bad cases include a channel repeater out
of reach. The four revision pairs connect ``u_low``, so ``METAL_REVISION``
reads 0.

Masks and base reference
~~~~~~~~~~~~~~~~~~~~~~~~

Every mask of the top changes, because the cells and their placement change.
The slice's layout is the one of run 13. Two clean builds at the same thread
count (``THREADS=8``, as in run 13) must give byte-identical routed DEFs of
both levels, and the hashes of those DEFs are committed as the reference of
the 2.0 base. The final netlists of both levels are proved against the 2.0
RTL. The metal-change
stage, its change file, ``make eco-base``, ``make eco-layers`` and the frozen
sign-off configuration take a change's folder, which names its base hash,
instead of the release 1.2 folder alone. A trial change that flips revision bit
0 on the 2.0 base, kept with its frozen configuration in ``tests/cases/`` and
never released, shows them working from a target of its own, with sign-off's
checks run by ``--only`` into an output folder of their own and recorded in
the runs record: the base held to its hash, the stage, the layer check, the proof of
the changed netlist against the trial's patched RTL, and sign-off's frozen,
routing, DRC and LVS checks.

Release 3.0 speed grade
-----------------------

Release 3.0 is a faster part for the same socket: the function, the ports, the
outlines, the pins and the layer use of release 2.0, closed at 900 MHz
(``clk`` 1.111 ns, ``ctl_clk`` 2.222 ns). ``ID`` reads ``0x4B525540``
(``BASE_REVISION`` 4, ``METAL_REVISION`` 0). Every target of 2.0 holds but for
two that the grade moves: the static drop is shared 0.6% to the slice and 2.4%
to the top, because the slice's own drop grows with its current, and the
slice's outline is fixed, so its starting utilization follows from the
netlist instead of setting the outline.

Port budgets keep 2.0's split of each period between the unit and its
neighbours, as shares of the period.

================================  =========  ===========  ===============
Interface                         Share      800 MHz      900 MHz
================================  =========  ===========  ===============
Load stream in, ``st_ready``      54.4%      680 ps       604.4 ps
Store stream out, ``ld_ready``    50%        625 ps       555.5 ps
Command in, return out            40%        500 ps       444.4 ps
AXI4-Lite, of the ``ctl_clk``     45%        1,125 ps     999.9 ps
period
Other functional ports            40%        500 ps       444.4 ps
Every port in the shift mode      40% of     4,000 ps     4,000 ps
                                  10 ns
Reset inputs to the               one        1,250 ps     1,111 ps
synchronizers                     period
================================  =========  ===========  ===============

Release 2.0 at 900 MHz
~~~~~~~~~~~~~~~~~~~~~~

Run 16's routed layouts, timed unchanged at 1.111 ns with the grade's budgets
(``make grade-paths``, run 17), miss setup at SS at both levels and
meet hold at FF everywhere. Each endpoint is counted once, in the group of its
worst path.

=====================================  ==========  ==========  ===============================================
Group (SS setup)                       Worst ps    Failing     Worst path, stage by stage
=====================================  ==========  ==========  ===============================================
Slice lane multiplier and FMA          -73.2       167         41 cells, 1,110 ps; wires 4 ps; skew 31 ps,
                                                               14 ps of it returned as CRPR
Slice product aligner                  -89.4       9           36 cells, 1,114 ps; wires 9 ps; skew 29 ps
Slice segment update                   -71.4       85          37 cells, 1,097 ps; wires 13 ps; skew 26 ps
Slice read path, slice control         +702.0,     0           3 and 22 cells
                                       +105.6
Top level crossings (views)            -98.5       60          slice ``acc_data`` to the column adder: 31
                                                               stages, 328 ps of them in the view, wires 31 ps
Top merge, carry resolution            -30.8,      5, 1        column to half adder, 31 cells, 1,044 ps;
                                       -14.5                   skew 71 ps, 51 ps returned as CRPR
Load and store spines, finisher,       +2.1 to     0           the spines' worst paths start at input
                                                               ports, 604.4 ps after the registers' mean
                                                               clock
return queue, AXI4-Lite, command       +351.2
decode
=====================================  ==========  ==========  ===============================================

The slice's three failing groups are carry chains: the product's negation,
the multiplier's final adders and the FMA's alignment adder, and the segment
adders, each a row of about 35 full adders or OR gates with almost no wire.
The RTL writes each of them as one operator, and synthesis builds each
operator to the clock that it is given: at 1.25 ns it built ripple chains,
because its estimate met the clock with no time to spare and it trades spare
time for area. The failing crossings of the top are the slices' collection
registers driving the column adders of the merge through up to 150 um of wire
in one cycle, and four paths from ``wr_pending`` into the store band's count of
owed beats.

Causes and fixes
~~~~~~~~~~~~~~~~

=====================================  ===================================  ======================================
Group                                  Cause                                Fix
=====================================  ===================================  ======================================
Lane multiplier and FMA, product       carry chains built for 1.25 ns       synthesis at the grade's period, which
aligner, segment update                                                     builds carry networks where time is
                                                                            short; no RTL change
Crossings into the merge               150 um of wire and a 66-bit adder    a landing register for each slice's
                                       in one cycle                         ``acc_`` beat in the band under its
                                                                            column; one cycle more on the return
Merge, carry resolution, and           carry chains built for 1.25 ns       synthesis at the grade's period
``wr_pending`` into the count of
owed store beats
Ready and valid round trips            the band ANDs all eight slices'      the slice takes the load beat and the
(``ld_ready`` to ``ld_valid``,         ready outputs in the same cycle;     operation whenever its own ready is
``op_ready`` to ``op_valid``)          a resynthesized slice let its        high, so ``ld_valid`` and
                                       valid inputs fan out to every        ``op_valid`` skip the capture
                                       capture enable                       registers; tighter budgets on these
                                                                            four ports
=====================================  ===================================  ======================================

The round trips did not fail on run 16's layouts but failed by 95 ps on the
first routed trial of the grade (run 18). There the capturing slice spent
368 ps from its ``ld_valid`` pin to a capture register: ``ld_valid`` drove the
enables of 80 capture registers through weak buffers that the 28% budget
allowed, and three hold buffers followed the enable. With the capture on the
slice's own ready, the late input no longer reaches the capture registers,
only the valid flag, the beat count and the start of a LOAD that follows a
LOAD.

The fixes that rest on synthesis at the grade's period are measured on the
trial layouts: resynthesized alone, the slice routed with every slice group
passing (run 18, +35.8 ps at SS on the flow's figures), and with all the fixes
the merge ends at +65.9 ps, the carry resolution at +74.6 ps and the level
crossings, ``wr_pending`` among them, at +116.1 ps (run 19).

The landing stage registers every part of a slice's beat in one cycle: the
valid, the 64 data bits, the carry and the flags. The merge counts its beats,
finds the first and the last and gathers the flags from the landed copy alone,
so the flags of segment 8 stay with segment 8. The registers load in every
cycle without an enable, so they take no hold multiplexer (the top's
synthesis counts 27,484 cells against its ceiling of 28,000), and they sit on
the merge's gated clock, whose enable is the count of legal DOTs between issue
and their last finisher beat and does not depend on the beats. Under the
bottom-row slices the landing registers stand close to the slice pins, so
hold repair pads them at FF.

The capture on the slice's own ready rests on one rule: a capture register is
loaded again only after its contents have been used. With ``LANES`` = 2 the
lane takes the load beat in the one cycle in which ``load_in_valid`` is high,
as it did in release 2.0, and the operation waits in its registers only while
``wait_valid`` is high, when ``op_ready`` is low. With ``LANES`` = 1 the
slice's ready stays low in the cycle after a transfer, as before, so the beat
is held for its second half. Both ready registers still see ``ld_valid`` and
``op_valid``, and no interlock changes. The capture registers are in
``kru_slice_ctrl``. A mutant that restores the old enable is equal at every
port and would survive, and is listed with that reason if the draw finds it.

A pipeline stage goes only where no port sees it. The landing registers add
one cycle to the dot-product return, which the testbench measures as 37 of the
48 cycles allowed (36 in release 2.0). The STORE latency of 11 cycles and the
port openings after reset do not move. The slice's registers and its
interlocks do not change, and the two capture enables change only what a
capture register holds while its valid flag is low, which nothing reads.
Every unit whose RTL is unchanged is proved equal to release 2.0's unit
(``make equiv-units-2-0``), both sides with the 3.0 revision constants of
``kru_axil_regs``, and the locked testbench, coverage and mutants at both
levels carry the proof of function for ``kru_merge`` and ``kru_slice_ctrl``.

Slice port budgets
~~~~~~~~~~~~~~~~~~

The parts outside the slice are those of the timing split between the levels,
and they do not scale with the period. At 1.111 ns the band needs 300 ps in
front of a slice input and 220 ps after a slice output, and 28% and 36% of the
period (311 and 400 ps) still cover them, so the slice keeps 2.0's shares.

Every budget counts from the mean clock arrival at the slice's registers, so
what it leaves in the slice is the clock-to-output and the path to the pin, or
the path from the pin and the setup time. The ready and valid round trips are
timed from register to register across both levels and need budgets of their
own. Stage by stage, the worst trip of run 18 ran from ``u_slice7``'s
``ld_ready`` register to a capture register of ``u_slice4``:

================================================================  ==========
Part of the trip (SS, with derates)                               ps
================================================================  ==========
Period less the setup uncertainty                                 1,071
Skew and derates between the two slices' registers, after the     50
common part of the tree
Pin to pin in the top, wire, buffers and the AND of eight, on     470
the longest trip (378 on the trip of run 18)
Left for both slices' own parts                                   551
Launching slice, clock to output and path to the pin              182
Capturing slice, pin to register and setup                        349
================================================================  ==========

============================================  =========  ==========  ===================
Ports                                         Input      Output      Left in the slice
============================================  =========  ==========  ===================
Every other port                              28%        36%         760 ps in, 671 ps
                                                                     out
``ld_valid``, ``op_valid``                    65%                    349 ps
``ld_ready``, ``op_ready``                               80%         182 ps
============================================  =========  ==========  ===================

Clock plan
~~~~~~~~~~

The insertion cap of 600 ps and the skew limit of 100 ps are absolute, so the
structure of the tree stays that of release 2.0: the slice's own tree of 140
to 200 ps, the top's tree to the slice pins and to its own registers, and the
spread with derates under 100 ps at SS and FF. At 900 MHz the 5% derates on a
500 ps tree cost a path about 50 ps of its 1,111 ps, less the common part that
the pessimism removal returns. On the grade's netlists the tree came out about
55 ps shorter than in release 2.0 (``clk`` registers from 383.5 to 478.5 ps at
SS, run 19, against 438.1 to 534.8 ps), with no setting changed.

On the trial layout the top's own registers ended 20 to 30 ps before the
slices' registers, and the levelling could not close the gap, because it put
a delay buffer of at least 20 ps beside every slice pin, even where the top's
registers already stood earlier than the slices. The levelling now adds the
delay buffer only to a pin that its leaf buffer leaves more than 3 ps early
(``CTS_BLOCK_TOLERANCE``) against the levelling's aim, and sizes a delay
buffer and the leaf together to the aim where it goes in. The routed trim
mixes the thresholds of the one or two buffers that each pin then owns. In
run 19 four pins kept their leaf alone, and the eight stood within 2.2 ps of
each other at the tree stage.

Hold buffers
~~~~~~~~~~~~

The top's hold buffers rose from 7,889 in release 1.1 to 11,293 in release
2.0, all of them in the band and all but 17 on ``clk`` to ``clk`` paths. None
sits on a slice pin, and the slice clock trim, the slices' margin over the
top's registers and ``ctl_clk`` ask for none. Timed flat with every hold
buffer set to zero delay, the routed top of release 2.0 needs about 4,300 of
them, against 3,500 in release 1.1:

==============================================  ============  ============
Short of hold at FF, with the buffers at zero   Release 1.1   Release 2.0
==============================================  ============  ============
``ld_data`` into the load entries               by 32.8 ps    by 39.7 ps
Scan links between registers on other leaves    2,019 links   2,597 links
Slice outputs into the merge                    none          2, by 4 to 6
                                                              ps
==============================================  ============  ============

The port paths are short by the OCV on the insertion delay and the hold
uncertainty, because an input delay shares no clock path with its capturing
register: 5% early and late on a 313 ps tree at FF is about 31 ps, and 10 ps
of uncertainty come on top. The scan links grew with the
number of leaves of the tree (290 against 179).

Counting a chain of buffers once where several endpoints share it, that is
about 4,300 buffers. The rest were added by the hold repair at global routing,
which times the clock on estimates. There the east branch of the top's tree (the finisher, the
merge and band columns 2 and 3) stood 46 ps behind the west branch, where
the port's reference register sits, against 11 ps once the routed design is
extracted. That repair inserted 4,878 buffers (2,306 in release 1.1), and with
every buffer of the route stage at zero delay, 6,402 with the 1,524 of the
routed repair, the routed release 2.0 still meets hold at every endpoint but
one scan link (0.16 ps short at SS). Release
3.0 therefore repairs hold after the tree and after detailed routing, on
extracted wires, and no longer at global routing. The shorter tree of the
grade also lowers the OCV that the port paths need.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock at the same activity per cycle, and the
leakage does not change. Release 2.0 drew 402.33 mW in the workload at
800 MHz (48.93 mW a slice, run 16), so the grade is expected at about 450 mW,
55 mW a slice, or a little more: the faster carry networks, the landing
registers and the capture registers add cells, although the landing and
capture registers change state only when their inputs do. The static drop
scales with the current: 0.45% in the slice and 1.57% in the top at 800 MHz
(run 16) become about 0.51% and 1.77%, against 0.6% and 2.4%.
The macros count 2.8125 mW each, 2.5 mW scaled with the clock.

Latency at the ports
~~~~~~~~~~~~~~~~~~~~

====================================================  =============  =============
Latency                                               Release 2.0    Release 3.0
====================================================  =============  =============
One-beat STORE, command to ``st_valid``               11 cycles      11 cycles
Core ports open after a reset's release               4 or 5 cycles  4 or 5 cycles
AXI4-Lite port opens after a reset's release          5 to 7 cycles  5 to 7 cycles
Dot product, bound measured by the testbench          36 of 48       37 of 48
Dot product, as built (see Dot-product latency)       31             32
====================================================  =============  =============

Outlines
~~~~~~~~

The outlines of release 2.0 are fixed numbers in the floorplan: the slice's
core is 121.770 x 109.620 um in a 123.930 x 111.780 um die, and the top keeps
its 21.60 um band and its 531.360 x 263.520 um die. The 900 MHz slice netlist
starts at 52.5% of that core against 2.0's 52%. The floorplan check takes the
die and core from these numbers and holds the slice's starting utilization
between 50% and the placement density of 65%.

The pins keep release 2.0's places as well as its edges and layers. The pin
placer follows each netlist, and the first release run of the grade (run 21)
moved 1,235 of the top's 1,304 signal pins by up to 112 um along their edges.
``flow/pins/`` holds the pin tables of release 2.0's routed DEFs, written by
``scripts/pin_table.py`` with the DEFs' hashes in their headers, and both
floorplans place every pin from them after the regions that first chose
them.

The top row of slices stands one 2.16 um step lower than in release 2.0, so
that the row gap is 9.180 um instead of 11.340 um and the strip between the
top row and the north edge is 4.86 um high instead of 2.70 um (the 2.16 um
core margin included). Cells reach the north edge only in the channels, so
each north output runs from its last buffer in a channel up to 60 um along
that strip, beside the other north ports' wires, some 140 nets, over slices
whose outlines block M1 to M6. In run 25 the router took ``s_axil_bresp[1]``
51 um on M4 there, and its slew at FF (53.3 ps) came over that of every other
AXI4-Lite output (51.3 ps). With the wider strip the same net runs 58 um on
M6 at 35.2 ps (run 26). The row gap stays a plain channel, well under 12 um,
and its spares stay on its centre line. The two rows of cells that the lower
slices leave above their keep-out lie under the channels' soft blockage like
the rest of the channels, so only repair may put buffers there, and the spare
check holds each such buffer within 30 um of a spare buffer as everywhere
else.

Release 3.1 faults mended
-------------------------

Release 3.1 keeps the grade, ports, pins, outlines and layer use of release
3.0 and mends four faults of its function. ``ID`` reads ``0x4B525550``
(``BASE_REVISION`` 5, ``METAL_REVISION`` 0), because every cell of the top
and the slice's control move.

=====================================  ===================================================  ===========================
Fault of release 3.0                   Mend                                                 Section
=====================================  ===================================================  ===========================
A DOT right behind an AXPY or XPAY     the lane counts its DOT and FMA completions of a     Superaccumulator,
completes with the update's last       cycle in two bits, so the slice's work count and     Lane
FMA element, and the one-bit count     the gated clocks that it holds follow every element
lost one: wrong sums, then a hang
Raw DOTs wait for return room, 284     return slots held from issue to departure, 64 in     Return queue
cycles apart at 4,096 elements and     3.1, 40 with four form records and a clock gate
32 at 16                               on each 16 data bits in 3.2, 44 and five in 3.3
A raw DOT of length 0 right behind     a DOT of length 0 starts once the collection wait    Collection
another raw DOT loses the earlier      has run out
DOT's flag beat (found with the 64
slots)
A reset assertion reaches the          each port block takes its transfers by a clocked     Resets, Timing exceptions
logic through the gated ready and      copy of its port gate, and the setup bound of the
valid outputs part way through a       resets ends at the synchronizers, port gates,
cycle                                  copies and gated outputs
=====================================  ===================================================  ===========================

Two checks that release 3.0 had eased are whole again: the floorplan check
holds the slice's starting utilization to 50% to 54%, and the shift mode is
timed flat across both levels at SS, FF and TT. Three cases that the locked
testbench plays outside the design description (``make check-cases``) show
each of the first three faults, and ``make check-reset-gates`` the fourth.

The layout keeps 3.0's outlines. In the first layouts of 3.1 the store
band's count of beats still to leave missed setup behind ``st_ready`` (run
28), which now only selects between two counts formed ahead. Release 3.2
changes the return queue alone (see Return queue and Floorplan), and ``ID``
reads ``0x4B525560`` (``BASE_REVISION`` 6), because the top's cells move.
Release 3.3 changes the command unit and the return queue (see Command unit
and Return queue) and the top's hold margin (see Flow settings), and ``ID``
reads ``0x4B525570`` (``BASE_REVISION`` 7). Two more cases,
``long_after_short`` and ``illegal_between``, show its two faults: the first
by the gaps of first beats, the second by the true latency, which a probe of
one lane bank's SRAM reads beside the testbench gives, and by the gaps
against DOTs of length 0.

Flow settings
-------------

The settings below are those of the Makefile that the sizes above do not
already fix.

=================================  ======================  ========================================================
Setting                            Value                   Reason
=================================  ======================  ========================================================
Placement density                  0.65                    above the slice's 52% start and the band's 40%, so the
                                                           placer spreads cells without crowding the rows that
                                                           repair fills later
Keep-out round each macro          2.0 um                  room for the five or so hold buffers that each
                                                           macro input takes, outside the macro's pin edge
Core margin                        1.08 um slice,          four and eight rows, on the grid of rows and M4 tracks
                                   2.16 um top
Hold margin in repair              10 ps slice, 8 ps top   room for the difference between the flow's extraction
                                                           and sign-off's (1.7 ps in run 42), and for the levels
                                                           timed flat; at 10 ps the top's hold buffers held the
                                                           band at 65.3% after routing (run 45)
Clock tree skew and slew bounds    30 ps; 55 ps top,       the slew limit of 60 ps at the clock pins at TT, less
                                   50 ps slice             a margin for leaves whose sinks spread along the band
                                                           (61.0 ps at a 60 ps aim on a gated slot of release
                                                           3.1, run 29); 30 ps of skew in each level leaves
                                                           the two levels within the 100 ps limit with derates
                                                           counted twice; the slice's sharper edge evens out its
                                                           middle level
Clock tree buffers                 top BUFx4, BUFx8,       LVT; the root drives the whole tree from the pin; the
                                   BUFx12f; slice BUFx8,   slice leaves out BUFx4, whose slew reached 91 ps on its
                                   BUFx12f; root BUFx16f   middle level
Macro clock buffer                 BUFx12f, 3 um from the  a macro's clock pin (25 fF) loads its leaf like some
                                   macro's pin             forty register pins, and a BUFx12f drives it as fast
                                                           as a leaf drives its registers
Slice clock pin leaves             BUFx3 to BUFx16f, and   each slice's latest register is aimed 3 ps before the
                                   BUFx2 to BUFx4 for      top's latest register on the tree stage's estimates,
                                   delay, LVT or SLVT,     and the routed trim, timed flat on the sign-off's
                                   -3 ps margin            extraction, mixes the thresholds of each pin's own
                                                           buffers
North output wires                 M4 to M7                the outputs' wires run up to 60 um along the margin
                                                           above the top row of slices, where M2 slowed them
Top row of slices                  one 2.16 um step below  a 4.86 um strip along the north edge for the north
                                   the core's top rows     ports' wires, and a row gap of 9.18 um
Fill                               plain fillers only      the decap cells' metal can break spacing to the wires
                                                           once routing is done
Spare group pitch                  40 um at most           every point of a tile within 28.3 um of its group, under
                                                           the 30 um reach
Timing view margins                1.05 late, 0.95 early,  the constraints' 5% derates, which the view writer leaves
                                   top setup 1.5 to 11 ps  out of the delay arcs, and the setup time that it leaves
                                                           out of the top's input checks
=================================  ======================  ========================================================

Sizing
------

The first synthesis counts the slice's cells at ``LANES`` = 2 and 1, and the
top's cells with the slices as black boxes. ``LANES`` stays at 2 whatever the
count, because 16 elements per cycle need two lanes in each slice. If a count
is far from its estimate, the estimate and the sizes derived from it are
corrected here, and no logic is added or removed to meet it.

===================================  ======================  ==================================
Level                                Planned cells           First synthesis (run 01)
===================================  ======================  ==================================
``kru_slice``, ``LANES`` = 2         26,000                  25,460, of which 4,927 flip-flops
``kru_slice``, ``LANES`` = 1         not estimated           17,817, of which 3,578 flip-flops
``kru_top``, slices as black boxes   14,000                  26,909, of which 7,023 flip-flops
===================================  ======================  ==================================

The slice's count lies within 2% of its estimate. The top's estimate of 14,000
cells was low. It allowed about one logic cell for each flip-flop, and the RTL
needs about 2.8. About 6,800 of the top's 7,000 flip-flops load under an
enable, and the library has no flip-flop with an enable, so each of them takes
a hold multiplexer. The band also reads its buffers through wide selects,
three entries of 512 bits in each of the load and store buffers and sixteen
slots of 64 bits in the return queue. The merge tree's seven adders and the
finisher's 129-bit normalizing shift and rounding add the rest. The band and
the die follow the new count (see Floorplan), which stays within the top's
sign-off limit of 28,000 cells. The unit is therefore 8 x 25,460 + 26,909 =
230,589 cells and 64 macros at synthesis.

Release 3.3 synthesizes the slice to 27,093 cells and the top to 28,792, of
which 9,307 are flip-flops (run 52). The return queue of 44 slots holds 2,978
flip-flops, with a clock gate on each 16 data bits of a slot, where enable
multiplexers would add a cell to each of the 2,816 data bits. The specification plans
28,000 cells for the top and lets synthesis reach 1.5 times that, 42,000
logic cells with buffers and ties aside.

RTL freeze
----------

The RTL is frozen at commit ``8b8ce54``. A later change to ``rtl/`` needs a
reason from a sign-off report, a review finding or a failing test, and its
commit names it. The outlines below follow from the 52% starting utilization
of the slice and from the 2 to 1 top with plain channels of at most 12 um, and
are the ones that the layouts of runs 02 to 04 use.

==============  ==========================  ==========================
Level           Die (um)                    Core (um)
==============  ==========================  ==========================
``kru_slice``   123.930 x 111.780           121.770 x 109.620
``kru_top``     531.360 x 263.520           527.040 x 259.200
==============  ==========================  ==========================
