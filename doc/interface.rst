Bharal-KRU interface specification
==================================

Bharal-KRU computes exact FP32 dot products and FP32 vector updates on a tile of
four vectors held in on-chip SRAM. It receives commands from the solver
sequencer, takes and gives vector data on two 512-bit streams, returns dot
products as FP64 scalars, and has a small AXI4-Lite register block for
identification, control and status. This document specifies everything that is
seen at the ports and registers. A testbench can be written from it alone.

The unit is built as one top level, ``kru_top``, that holds eight copies of the
hardened partition ``kru_slice``. The partition's own ports are given at the end
of this document, because the slice is delivered and timed on its own.

Clocks and resets
-----------------

``clk`` is the core clock, 900 MHz (1.111 ns) in release 3.0 and 800 MHz
(1.25 ns) in release 2.0 and earlier. The control clock ``ctl_clk`` (450 MHz
and 400 MHz) is made inside the unit by dividing ``clk`` by two, so it is
synchronous to ``clk`` and its rising edges fall on every other rising edge of
``clk``. The output ``ctl_clk_en`` is high in exactly the ``clk`` cycles that
end on a rising edge of ``ctl_clk``. A master on ``clk`` that talks to the
AXI4-Lite port must use ``ctl_clk_en`` as its clock enable: it changes the
``s_axil_`` inputs and samples the ``s_axil_`` outputs only at the end of a
cycle in which ``ctl_clk_en`` is high.

There are two asynchronous, active-low resets.

=============  ========================================================================
Reset          Effect
=============  ========================================================================
``rst_n``      Core domain: command unit, streams, lanes, accumulators, return queue,
               sticky flags and counters.
``ctl_rst_n``  Control domain: the AXI4-Lite interface and the ``CONTROL`` register.
=============  ========================================================================

Each reset must be held low for at least four ``clk`` cycles. Assertion and
release are both synchronized to ``clk`` inside the unit, so a domain enters
and leaves reset on one clock edge. The domain's ports, however, close as soon
as the reset input falls: every ready and valid output of the domain is forced
low by a flip-flop with an asynchronous clear, and opens again only in the
cycle in which the domain's logic leaves reset. No port therefore accepts or
offers a transfer while the logic behind it is in reset. In the ``clk`` cycle
in which a reset input falls, the unit may still take the transfer that a
valid source offers, although the ready output falls during that cycle.
Likewise a beat that a valid output offers in that cycle may count as sent
with ``ready`` high, although the valid output falls. No transfer takes place
in a later cycle. The core domain leaves reset four or five ``clk`` cycles
after its reset input rises, and the control domain five to seven, on a rising
edge of ``ctl_clk``.

While only ``rst_n`` is low:

* ``cmd_ready``, ``ld_ready``, ``st_valid`` and ``ret_valid`` are low.
* Commands in flight are abandoned, queued return beats are dropped, the
  running dot-product sums are cleared and the ``keep`` chain ends.
* The tile contents are kept. A command that was writing a vector when the
  reset was asserted stops at a word boundary. Every bank word then holds
  either its contents from before that command or its contents after it.
* ``FLAGS``, ``CMD_COUNT``, ``DOT_COUNT`` and ``ERROR_COUNT`` read as zero.
* The AXI4-Lite port keeps answering, and ``STATUS.CORE_RESET`` reads 1.
* ``ctl_clk`` and ``ctl_clk_en`` keep their phase.

While only ``ctl_rst_n`` is low:

* Every AXI4-Lite ready and valid output is low. A transaction in flight is
  abandoned and the master must issue it again after the reset.
* ``CONTROL`` returns to its reset value. The core carries on with its
  commands and streams.
* ``ctl_clk`` and ``ctl_clk_en`` keep their phase.

While both resets are low, the clock divider is reset and ``ctl_clk`` follows
``clk``, so that both domains see clock edges during reset. ``ctl_clk_en`` is
then high in every cycle. The divider runs again as soon as either reset has
been released: ``ctl_clk_en`` is first low in the third ``clk`` cycle after the
one in which that reset input rises, or the fourth when its first synchronizer
stage misses the edge. A reset of either domain alone never moves the phase of
``ctl_clk``.

Ports
-----

All ports other than ``ctl_rst_n`` and the ``s_axil_`` group belong to ``clk``.
The ``s_axil_`` group belongs to ``ctl_clk``. Every output is driven from a
register, and no path runs from an input port to an output port without one.

=====================  =====  =====  ===================================================
Port                   Dir    Width  Description
=====================  =====  =====  ===================================================
``clk``                in     1      core clock
``rst_n``              in     1      core reset, asynchronous, active low
``ctl_rst_n``          in     1      control reset, asynchronous, active low
``ctl_clk_en``         out    1      high in the ``clk`` cycle that ends on a ``ctl_clk`` edge
``cmd_data``           in     64     command, see Commands
``cmd_valid``          in     1      command valid
``cmd_ready``          out    1      command accepted when both are high
``ld_data``            in     512    load stream beat (16 FP32 elements)
``ld_valid``           in     1
``ld_ready``           out    1
``st_data``            out    512    store stream beat (16 FP32 elements)
``st_valid``           out    1
``st_ready``           in     1
``ret_data``           out    64     scalar return beat
``ret_valid``          out    1
``ret_ready``          in     1
``s_axil_awaddr``      in     12     AXI4-Lite write address
``s_axil_awvalid``     in     1
``s_axil_awready``     out    1
``s_axil_wdata``       in     32
``s_axil_wstrb``       in     4
``s_axil_wvalid``      in     1
``s_axil_wready``      out    1
``s_axil_bresp``       out    2      OKAY (0) or SLVERR (2), see Registers
``s_axil_bvalid``      out    1
``s_axil_bready``      in     1
``s_axil_araddr``      in     12     AXI4-Lite read address
``s_axil_arvalid``     in     1
``s_axil_arready``     out    1
``s_axil_rdata``       out    32
``s_axil_rresp``       out    2      OKAY (0) or SLVERR (2), see Registers
``s_axil_rvalid``      out    1
``s_axil_rready``      in     1
``test_mode``          in     1      0 in functional operation
``scan_en``            in     1      0 in functional operation
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ===================================================

Every valid/ready interface follows the usual rules. A transfer happens at the
end of a cycle in which both valid and ready are high. A source that raises
valid keeps valid high and its data stable until the transfer. A sink may raise
or lower ready at any time, and ready may wait for valid.

Data layout
-----------

The tile holds four vectors of 4,096 FP32 elements each.

======  ======  =====================================
Vector  Number  Use in the solver
======  ======  =====================================
``x``   0       solution
``r``   1       residual
``p``   2       search direction
``q``   3       the product A*p
======  ======  =====================================

On both streams, beat ``b`` of a transfer carries elements ``16b`` to
``16b+15``, and element ``16b+k`` lies in bits ``[32k+31:32k]``. Inside the
unit, element ``e`` is held by slice ``(e >> 1) & 7``, lane ``e & 1``, at local
index ``e >> 4``. This placement is invisible at the ports, except that the
operations below run at 16 elements per cycle.

Commands
--------

A command is one 64-bit beat on ``cmd_data``.

=========  =========  ============================================================
Bits       Field      Meaning
=========  =========  ============================================================
[63:60]    opcode     1 LOAD, 2 STORE, 3 DOT, 4 AXPY, 5 XPAY; every other value is illegal
[59:58]    dst        LOAD and STORE: the vector. DOT: vector a. AXPY, XPAY: vector y
[57:56]    src        DOT: vector b. AXPY, XPAY: vector x. Ignored otherwise
[55]       keep       DOT only: start from the running sum of the previous DOT
[54]       raw        DOT only: return the resolved segments instead of an FP64
[53:45]    reserved   ignored
[44:32]    length     number of elements, 0 to 4,096
[31:0]     scalar     AXPY and XPAY: the FP32 scalar s. Ignored otherwise
=========  =========  ============================================================

A command operates on elements ``0`` to ``length-1`` of its vectors. Elements
at and beyond the length are never changed.

===========  =======================================================================
Operation    Effect
===========  =======================================================================
LOAD v       ``v[i]`` = element ``i`` of the next ``ceil(length/16)`` load beats
STORE v      sends ``v[i]`` on ``ceil(length/16)`` store beats; elements of the last
             beat at or beyond the length are sent as zero
DOT a, b     returns the exact sum of ``a[i]*b[i]``, rounded once to FP64, or its raw form
AXPY y, x    ``y[i] = fma(s, x[i], y[i])``
XPAY y, x    ``y[i] = fma(s, y[i], x[i])``, used for ``p = r + beta*p``
===========  =======================================================================

A command is illegal when its opcode is not listed above, when its length is
greater than 4,096, or when ``keep`` or ``raw`` is set on a command other than
DOT. Every illegal command is accepted, sets ``FLAGS.ERROR`` and increments
``ERROR_COUNT``. An illegal DOT returns exactly the beats of its form (see
Scalar return) with an error value. Any other illegal command then has no
effect: it takes no load beat, sends no store beat, changes no vector and does
not touch the running sum.

A command of length 0 is legal. A LOAD or STORE of length 0 takes or sends no
beat, an AXPY or XPAY of length 0 changes nothing, and a DOT of length 0
returns zero, or the running sum with ``keep``.

Ordering
~~~~~~~~

Commands take effect in the order in which they are accepted, and every command
sees the results of every earlier command, exactly as if each command ran alone
after the one before it had finished. In particular:

* A command that reads or writes vector ``v`` waits until every earlier write of
  ``v`` has reached the bank. An AXPY into ``x`` followed by a LOAD of ``x``
  therefore leaves the loaded data in ``x``, at any length.
* A LOAD takes the load beats in order. The beats of consecutive LOADs follow
  each other with no separator, and a LOAD takes no beat of the next one.
* STORE beats leave in command order. Return beats leave in DOT order.
* The store stream and the scalar return are separate ports, and the order
  between a store beat and a return beat is free.

``ld_ready`` is high only while an accepted LOAD still has beats to take and the
unit has room for them. ``cmd_ready`` falls while the unit cannot take the next
command, for example while a LOAD waits for its beats or ``CONTROL.PAUSE`` is
set. A command that needs load beats that never arrive waits for ever, and
every later command waits behind it.

Back-pressure on the store stream (``st_ready`` low) stops only the STORE that
is sending and the commands behind it. Dot-product arithmetic, collection and
the scalar return, and AXPY and XPAY writes of earlier commands carry on while
``st_ready`` is low, so a consumer that waits for a scalar before it drains the
store stream never deadlocks. Back-pressure on the return port stops the first DOT that finds no room
for its beats and every command behind it, but no command ahead of it.

Dot products
------------

A DOT computes ``sum(a[i]*b[i])`` for ``i`` below the length with no rounding of
the products or of the sum. Every finite product of two FP32 values, subnormals
included, is added exactly into a 576-bit two's-complement accumulator whose
least significant bit weighs ``2^-298``. The result is then rounded once to
FP64, round to nearest, ties to even. The sum of the finite products always
lies within the normal FP64 range or is zero, so the rounding raises no
overflow or underflow. An exact sum of zero returns ``+0``, whatever the signs
of the products, including a sum of negative zeros.

Special values never enter the accumulator. They are tracked by three sticky
flags that are kept beside it.

=================  ================================================================
Flag               Set by an element product that is
=================  ================================================================
``nan``            a NaN operand, or infinity times zero
``pos_inf``        plus infinity (infinity times a nonzero value, positive result)
``neg_inf``        minus infinity
=================  ================================================================

If ``nan`` is set, or both ``pos_inf`` and ``neg_inf`` are set, the DOT returns
the canonical FP64 NaN ``0x7FF8000000000000``. Otherwise, if one infinity flag
is set, it returns that infinity (``0x7FF0000000000000`` or
``0xFFF0000000000000``). Otherwise it returns the rounded exact sum.

With ``keep`` set, the DOT starts from the running sum and flags left by the
previous legal DOT instead of zero, so a vector spread over several DOTs, or
several tiles, is still summed exactly. The first DOT without ``keep`` starts a
new chain. The chain counts its terms (the lengths of its DOTs). The
accumulator has 21 bits of headroom above the largest product, so when a chain
has more than 2^21 terms the sum is no longer guaranteed exact, and the result
is the rounded value of the accumulator modulo ``2^576``.
The DOT that takes the chain past 2^21 terms sets ``FLAGS.DOT_OVERFLOW``, and
the ``overflow`` bit is set in the raw flag beat of that DOT and of every later
DOT of the chain. Later DOTs of the chain do not set ``FLAGS.DOT_OVERFLOW``
again, so a flag cleared in the middle of the chain stays clear. An illegal DOT
neither ends nor extends a chain.

Scalar return
~~~~~~~~~~~~~

Every DOT returns exactly as many beats as its form has, in DOT order, legal or
not.

=====  ======  ========================================================================
Form   Beats   Content
=====  ======  ========================================================================
FP64   1       the rounded result, or an error value
raw    10      beats 0 to 8: segments 0 to 8 of the exact 576-bit two's-complement sum,
               least significant first, carries resolved; beat 9: the flag word
=====  ======  ========================================================================

The flag word is ``{59'b0, error, overflow, neg_inf, pos_inf, nan}``, so bit 0
is ``nan`` and bit 4 is ``error``. An illegal DOT returns ``0x7FF8000000000000``
in the FP64 form, and nine zero segments and the flag word ``0x11`` in the raw
form. The exact value of a raw result is ``S * 2^-298``, where ``S`` is the
signed 576-bit integer made of the nine segments. Results from several units
can therefore be added outside as integers.

A DOT starts only when the return path has room for all of its beats, and its
latency bound (see Performance) holds while ``ret_ready`` is high.

Vector updates
--------------

AXPY and XPAY compute a fused multiply-add on each element with a single
rounding as IEEE 754 binary32 ``fusedMultiplyAdd``: round to nearest, ties to
even, with subnormal inputs and results kept. A NaN result is always the
canonical quiet NaN ``0x7FC00000``. An exact zero result has the sign that IEEE
754 gives for round to nearest. The flags of every element below the length are
collected into four sticky bits of ``FLAGS``.

==============  ==========================================================================
Flag            Set when an element
==============  ==========================================================================
FMA_INVALID     multiplies infinity by zero (even when the addend is a quiet NaN), adds
                infinities of opposite signs, or has a signaling NaN operand
FMA_OVERFLOW    rounds to infinity from finite operands
FMA_UNDERFLOW   is tiny and inexact. Tiny means that the exact result, rounded to 24
                significant bits with an unbounded exponent, is nonzero and below
                ``2^-126`` in magnitude (IEEE 754 tininess after rounding)
FMA_INEXACT     is not exact after rounding
==============  ==========================================================================

Registers
---------

The AXI4-Lite port has a 12-bit byte address and 32-bit data. Registers are
word aligned, and address bits [1:0] are ignored. The port takes one write and
one read at a time: a write completes with its B response before the next write
address is accepted, and a read completes with its R beat before the next read
address is accepted. Write address and write data may arrive in either order or
together. ``s_axil_wstrb`` selects the bytes that a write changes.

Every access to a listed offset completes with OKAY (``2'b00``), a write to a
read-only register included, which is ignored. An access to a word offset that
the table does not list (0x01C to 0xFFC) completes with SLVERR (``2'b10``) on
``s_axil_bresp`` or ``s_axil_rresp``. Such a read returns zero data, and such a
write is ignored. The response of an unlisted offset takes the same handshakes
and cycles as that of a listed one, and does not depend on ``s_axil_wstrb``.
A response is meaningful only while its valid is high. Both responses read OKAY
while a control reset holds the port closed, and from the end of that reset
until the first response.
Release 1.1 and earlier answer OKAY to every access.

======  ===============  ======  ==========  ================================================
Offset  Name             Access  Reset       Content
======  ===============  ======  ==========  ================================================
0x000   ``ID``           RO      0x4B525570  identification, see below
0x004   ``CONTROL``      RW      0           bit 0 PAUSE: while 1, ``cmd_ready`` is low
0x008   ``STATUS``       RO      --          bit 0 CORE_RESET, bit 1 BUSY, bit 2 PAUSED
0x00C   ``FLAGS``        RW1C    0           sticky flags, see below
0x010   ``CMD_COUNT``    RO      0           commands accepted, legal or not, modulo 2^32
0x014   ``DOT_COUNT``    RO      0           DOTs, legal or not, whose last beat has left, modulo 2^32
0x018   ``ERROR_COUNT``  RO      0           illegal commands accepted, modulo 2^32
======  ===============  ======  ==========  ================================================

Bits that the tables do not list read as 0, and writes to them are ignored.

``ID`` identifies the unit and the revision of its layout.

=====  ==============  ========  ==========================================
Bits   Field           Value     Content
=====  ==============  ========  ==========================================
31:8   UNIT            0x4B5255  unit code, ``KRU`` in ASCII
7:4    BASE_REVISION   7         revision of the base layers
3:0    METAL_REVISION  0         revision of the metal layers on that base
=====  ==============  ========  ==========================================

A release that changes any base layer (the cells and their placement) raises
BASE_REVISION by one and sets METAL_REVISION to 0. A release that changes only
metal layers keeps BASE_REVISION and raises METAL_REVISION by one. Each bit of
METAL_REVISION is set by metal alone, so its value is the one that the metal
masks of the released chip give. Release 3.3, with the start of long DOTs and
the spacing of illegal DOTs mended on a new base, reads ``0x4B525570``.
Earlier releases read the values below.

=======  ==============  ===============================================
Release  ``ID``          Layout
=======  ==============  ===============================================
1.0      ``0x4B525501``  first base, before the revision byte was split
1.1      ``0x4B525520``  base revision 2
1.2      ``0x4B525521``  metal revision 1 on the base of release 1.1
2.0      ``0x4B525530``  base revision 3, with the responses of release 1.2
3.0      ``0x4B525540``  base revision 4, the 900 MHz grade
3.1      ``0x4B525550``  base revision 5, the faults of 3.0 mended
3.2      ``0x4B525560``  base revision 6, the return queue mended
=======  ==============  ===============================================

``STATUS.CORE_RESET`` is 1 while the core domain is in reset. ``STATUS.BUSY`` is
1 while an accepted command has not finished or a return beat waits to leave.
``STATUS.PAUSED`` is 1 when ``CONTROL.PAUSE`` is 1 and ``STATUS.BUSY`` is 0.

=====  ================  =============================================================
Bit    FLAGS bit         Set when
=====  ================  =============================================================
0      ERROR             an illegal command is accepted
1      DOT_NAN           a legal DOT's result is NaN, in either form (``nan`` set, or both infinities)
2      DOT_INF           a legal DOT's result is an infinity, in either form
3      DOT_OVERFLOW      a DOT takes its ``keep`` chain past 2^21 terms
4      FMA_INVALID       see Vector updates
5      FMA_OVERFLOW
6      FMA_UNDERFLOW
7      FMA_INEXACT
=====  ================  =============================================================

``FLAGS`` and the three counters belong to the core domain. They are kept on
``clk``, so no one-cycle event is missed, and are cleared only by ``rst_n``. A
write of 1 to a ``FLAGS`` bit clears it. When an event sets a bit in the same
cycle in which a write clears it, the bit stays set.

A read returns the values that the registers hold in the ``clk`` cycle before
``s_axil_rvalid`` rises. A command handshake on ``cmd_`` shows in
``CMD_COUNT``, ``ERROR_COUNT``, ``FLAGS.ERROR`` and ``STATUS.BUSY`` two ``clk``
cycles later, and the handshake of a DOT's last return beat in ``DOT_COUNT``
one cycle later. ``DOT_NAN``, ``DOT_INF`` and ``DOT_OVERFLOW`` are set before
the DOT's last return beat leaves, and the FMA flags of an update before
``STATUS.BUSY`` reads 0 after it.

``CONTROL`` belongs to the control domain and returns to zero with
``ctl_rst_n``. Setting PAUSE stops new commands from being accepted. Commands
already accepted finish. A write of ``CONTROL`` acts on ``cmd_ready`` from the
``clk`` cycle after the first one in which its ``s_axil_bvalid`` is high.

A read and a write of the same register that are in flight at the same time may
be ordered either way: the read returns the value from before or from after the
write.

Performance
-----------

The unit processes one element per lane per cycle, 16 elements per cycle in
all, and keeps that rate over back-to-back commands of one kind whose lengths
are multiples of 64, except DOTs of 128 elements or fewer (see below) and a
command that must wait for an earlier write of one of its vectors. The slice
partition section lists the sequences that cost a frame. Over a run of ``K``
back-to-back DOTs of 4,096 elements with ``ret_ready`` high, the first return
beats of two DOTs of the same form leave exactly 256 cycles apart. A raw DOT's
first beat leaves eight cycles earlier than an FP64 result would, because it
passes the rounding stages.

The latency of a DOT is counted from the cycle in which its last element is
read from the SRAM to the cycle in which its first return beat is on
``ret_data`` with ``ret_valid`` high, and it is at most 48 ``clk`` cycles with
``ret_ready`` high. Release 3.0 registers each slice's sum in the top before
the first adder, so its results leave one cycle later than those of release
2.0, within the same bound. Each slice sends a DOT's sum to the top in ten
cycles, so short DOTs follow each other at most once every ten cycles.

An illegal DOT runs in the slices as a DOT of length 0, so its beats leave no
sooner than those of a DOT of length 0 in its place would, and the DOT after
it waits for it as for a DOT of length 0. A DOT's last element read is the
SRAM read stage (see the STORE stages below) of the second word of its last
frame. A DOT of length 0 takes one frame and reads nothing, and the cycle in
which a DOT of one element would read its last element in that frame takes
the place of its last element read. With ``ret_ready`` high, the last element
reads of two DOTs in a row are at least the cycles below apart.

========================  ========================  ==========================
DOT before                DOT after                 Cycles between last reads
========================  ========================  ==========================
1 to 64 elements          1 to 64 elements          10
65 elements or more       1 to 64 elements          12
1 element or more         65 to 128 elements        12
1 element or more         ``L`` over 128 elements   ``4*ceil(L/64)``
1 element or more         length 0, or illegal      15
length 0, or illegal      length 0, or illegal      10
length 0, or illegal      1 to 128 elements         8
length 0, or illegal      ``L`` over 128 elements   ``4*ceil(L/64)``
========================  ========================  ==========================

At the ports the read of the last element is not seen, so a testbench measures
an upper bound of the latency over a run of DOTs that begins while no command
is in flight and contains no other command. Every illegal DOT of the run is
taken as a DOT of length 0. For the DOT of length ``L`` accepted in cycle
``t_acc``, the last element read takes place no earlier than
``t_acc + 4*ceil(L/64) - 2``, with ``ceil(L/64)`` taken as 1 for a DOT of
length 0, and no earlier than the cycles of the table above after the last
element read of the DOT before it in the run. The bound is counted from the
later of these two cycles.

A STORE shows the SRAM read latency at the ports. On an idle unit (no command
in flight, the store stream empty, ``st_ready`` high and ``CONTROL.PAUSE``
clear), a STORE of 1 to 16 elements accepted in cycle ``t`` puts its beat on
``st_data`` with ``st_valid`` high in cycle ``t + 11``, through the stages
below. Only the SRAM read depends on the macro, and it takes one cycle: the
macros sample the address at the end of cycle ``t + 6``, and their output
passes the depth select into the operand register at the end of cycle
``t + 7``. A testbench takes the SRAM read cycles as the measured latency less
the ten cycles of the other stages.

==========  ================================================================
Cycle       Stage of a one-beat STORE on an idle unit
==========  ================================================================
``t``       command handshake on ``cmd_``
``t + 1``   decode and command queue
``t + 2``   issue into the operation register
``t + 3``   operation broadcast to the slices
``t + 4``   slice start
``t + 5``   frame issue and bank request
``t + 6``   bank access register drives the macros' address and enables
``t + 7``   SRAM read: macro output, depth select, operand register
``t + 8``   element select into the slice's store register
``t + 9``   slice to the top's skid buffer
``t + 10``  skid buffer to the port register
``t + 11``  ``st_valid`` high with the beat
==========  ================================================================

Test
----

``test_mode`` and ``scan_en`` are 0 in functional operation. With
``test_mode`` high, the clock divider's gate is held open and every clock gate
is enabled, so every flip-flop is clocked by ``clk``. The last stage of each
reset synchronizer is a scan flip-flop, so the chains control the
synchronized resets, and the resets behave in test mode as in functional
operation. With ``scan_en`` also high, the sixteen scan chains shift
from ``scan_in`` to ``scan_out`` at up to 100 MHz. The chains and their lengths
are listed in the integration notes.

Slice partition
---------------

``kru_slice`` holds two lanes, their eight SRAM macros and one superaccumulator.
The eight slices run in lockstep on one broadcast operation. Every output of
the slice is driven from a register.

====================  =====  =====  =============================================================
Port                  Dir    Width  Description
====================  =====  =====  =============================================================
``clk``               in     1      core clock
``rst_n``             in     1      core reset from the top's synchronizer, synchronous, active low
``test_mode``         in     1
``scan_en``           in     1
``scan_in``           in     4
``scan_out``          out    4
``slice_index``       in     3      the slice's number ``s``, tied at the top
``op_valid``          in     1      start of an operation, one cycle
``op_code``           in     3      0 LOAD, 1 STORE, 2 DOT, 3 AXPY, 4 XPAY
``op_dst``            in     2      as the command's dst
``op_src``            in     2      as the command's src
``op_keep``           in     1      DOT: continue the running sum
``op_length``         in     13     0 to 4,096
``op_scalar``         in     32     AXPY, XPAY: the scalar
``op_ready``          out    1      the slice takes ``op_valid`` in this cycle
``op_hold``           in     1      freeze STORE reads and every store stage
``wr_pending``        out    4      bit ``v``: a write of vector ``v`` has not reached the bank
``ld_data``           in     64     the slice's two elements of a load beat, lane 0 in [31:0]
``ld_valid``          in     1
``ld_ready``          out    1
``st_data``           out    64     the slice's two elements of a store beat, lane 0 in [31:0]
``st_valid``          out    1
``acc_valid``         out    1      nine consecutive cycles for each DOT
``acc_data``          out    64     segment ``k`` of the collected sum, segment 0 first
``acc_carry``         out    3      deferred carry out of segment ``k``
``acc_flags``         out    3      ``{neg_inf, pos_inf, nan}`` with the ninth beat
``fma_flags``         out    4      ``{inexact, underflow, overflow, invalid}`` of this cycle's FMA results
====================  =====  =====  =============================================================

The slice takes an operation in a cycle in which ``op_valid`` and ``op_ready``
are both high. It may take the next operation while the previous one is still
running, and starts it as the table below gives, with ``op_hold`` low and
``LANES`` = 2. The distance is counted from the first read of the previous
operation's last frame to the first read of the next operation, or from a
LOAD's last beat and to a LOAD's first beat. One frame, 4 cycles, is a start
without a gap. A sequence costs more where the bank slots of the two
operations would collide: a word that the previous operation ends inside needs
a frame for its read-modify-write, a LOAD waits until no FMA word is left to
write, and a DOT, AXPY or XPAY waits for the store buffers to drain.

==============================  ==========================  ==========================================
Previous operation              Next operation              Distance in cycles
==============================  ==========================  ==========================================
AXPY or XPAY, length a          AXPY or XPAY                4
multiple of 64
AXPY or XPAY, other length      AXPY or XPAY                8
AXPY or XPAY                    DOT                         4
AXPY or XPAY                    LOAD                        20, once the last FMA word is written
DOT                             AXPY, XPAY or LOAD          4
DOT of 1 element or more        DOT of 129 elements or      4
                                more
DOT of 1 element or more        DOT of 65 to 128 elements   8
DOT of 1 element or more        DOT of 1 to 64 elements     10 after a DOT of 64 elements or fewer,
                                                            else 12
DOT of 1 element or more        DOT of length 0             15
DOT of length 0                 DOT of 65 elements or more  4
DOT of length 0                 DOT of 1 to 64 elements     8
DOT of length 0                 DOT of length 0             10
AXPY, XPAY or DOT               STORE                       4, or 8 when the STORE's first read fills
                                                            the second store buffer
STORE                           STORE or LOAD               4
STORE                           DOT, AXPY or XPAY           4 and the number of slots that the STORE's
                                                            last frame sends, 5 to 8
LOAD, length a multiple of 64   LOAD                        1, the beats continue
LOAD, other length              LOAD                        6 to 9
LOAD                            DOT or STORE                2 to 5
LOAD, length a multiple of 64   AXPY or XPAY                2 to 5
LOAD, other length              AXPY or XPAY                6 to 9
==============================  ==========================  ==========================================

The distances are those of two operations on an idle slice, and an
operation before the two can lengthen them. A LOAD, STORE, AXPY or XPAY of
length 0 is taken and dropped, and never starts. A DOT of length 0 takes one
frame and reads nothing, and its distance is counted to that frame's first
cycle.

A slice masks its own elements by the length, since its element ``i`` of
lane ``l`` is element ``16i + 2s + l`` of the vector.

``wr_pending[v]`` is high from the cycle after a LOAD, AXPY or XPAY with
``op_dst = v`` is taken until the cycle after its last word reaches the bank.
The top issues no operation that reads or writes ``v`` while ``wr_pending[v]``
is high or in the cycle after it has taken such an operation.

While ``op_hold`` is high, the slice issues no STORE read, and every store
stage, the ``st_valid`` and ``st_data`` outputs included, keeps its value.
Nothing else in the slice stops. The top takes a beat from every slice in each
cycle in which ``st_valid`` is high and ``op_hold`` is low.

For a LOAD the top presents a beat to every slice in the same cycle, and only
in a cycle in which every slice has ``ld_ready`` high. The slice takes the beat
in every cycle in which ``ld_valid`` and ``ld_ready`` are both high.

Each DOT leaves its collected sum on the ``acc_`` bus as nine beats in
consecutive cycles. The exact value that a slice contributes is
``sum_k (acc_data_k + acc_carry_k * 2^64) * 2^(64k)`` modulo ``2^576``, where
``acc_carry_8`` is always zero.
