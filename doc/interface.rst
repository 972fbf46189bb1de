Interface
=========

gadag-rdm is seen from outside through five interfaces: the soft-value input from
the demapper, the decoder read port, the decoder buffer handshake, an APB3 slave
and the clock, reset and test pins. This document gives what is seen at each
port and register, fully enough to verify the block from its ports alone.
The RTL takes ``LANES`` from 16 to 40, and the block is built with 32. The
cycle figures of this document hold for ``LANES`` = 32.

All core interfaces are sampled on the rising edge of ``clk``. A transfer on a
valid/ready pair takes place at a rising edge where both are high. Once a sender
raises a valid, it holds the valid and its fields until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.4 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``in_valid``
     - in
     - 1
     - a beat is offered
   * - ``in_ready``
     - out
     - 1
     - the block takes the beat
   * - ``in_lane_valid``
     - in
     - LANES
     - bit l marks lane l as holding a value
   * - ``in_soft``
     - in
     - 6*LANES
     - lane l at bits [6l+5:6l], two's complement
   * - ``dec_req_valid``
     - in
     - 1
     - read request
   * - ``dec_req_ready``
     - out
     - 1
     - the block takes the request
   * - ``dec_req_buf``
     - in
     - 2
     - buffer to read
   * - ``dec_req_row``
     - in
     - 7
     - row of 32 positions
   * - ``dec_rsp_valid``
     - out
     - 1
     - read data is returned
   * - ``dec_rsp_data``
     - out
     - 256
     - byte j at bits [8j+7:8j] is position 32*row+j
   * - ``dec_cb_valid``
     - out
     - 1
     - a code block is complete in a buffer
   * - ``dec_cb_ready``
     - in
     - 1
     - the decoder takes the announcement
   * - ``dec_cb_buf``
     - out
     - 2
     - buffer of the block
   * - ``dec_cb_tag``
     - out
     - 8
     - tag of the block's group
   * - ``dec_cb_index``
     - out
     - 4
     - index of the block in its group
   * - ``dec_cb_seq``
     - out
     - 8
     - sequence number of the announcement
   * - ``dec_free_valid``
     - in
     - 1
     - the decoder releases a buffer
   * - ``dec_free_buf``
     - in
     - 2
     - buffer released
   * - ``dec_free_seq``
     - in
     - 8
     - sequence number of the announcement being released
   * - ``dec_flush_valid``
     - out
     - 1
     - the block asks the decoder to drop every earlier announcement
   * - ``dec_flush_ready``
     - in
     - 1
     - the decoder has dropped them and sends no more frees for them
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB3 control
   * - ``paddr``
     - in
     - 12
     - byte address
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data
   * - ``pready``
     - out
     - 1
     - always high: no wait states
   * - ``pslverr``
     - out
     - 1
     - the write was refused
   * - ``scan_en``
     - in
     - 1
     - scan shift; low in functional operation
   * - ``test_mode``
     - in
     - 1
     - test mode; low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; low in the RTL, driven after chain stitching

Values, groups and blocks
-------------------------

Software describes one code-block group at a time. A group holds ``C`` code
blocks (1 to 16). Block r has the rate-matched length ``E_r``: the first
``Cs`` blocks take ``E_short`` and the rest take ``E_long`` (TS 38.212 section
5.4.2.1). Every ``E_r`` is a multiple of ``Qm`` and at least 256, and at most
65,528. Where the group uses both lengths, ``E_long - E_short`` is ``Nl*Qm``
with ``Nl`` from 0 to 4, the number of layers. A length that no block of the
group uses is ignored and may hold any value.

The input carries the values of each group in order. Within a beat, values are
taken from the valid lanes in rising lane order. A beat may hold any pattern of
valid lanes, none included. The values of a group number ``n = 0, 1, ... G-1``
with ``G`` the sum of the ``E_r``. Block r holds group indices ``S_r`` to
``S_r + E_r - 1``, and ``k = n - S_r`` is the index inside the block.

A beat never holds values of two groups. The demapper starts each group in a new
beat. A beat may hold values of two blocks of one group.

Each value ``v`` is processed as follows.

1. Descrambling. ``v`` is sign-extended to 8 bits. Where bit ``c(n)`` of the
   scrambling sequence is 1, the value is negated, so -32 becomes +32.
   ``c`` is the Gold sequence of TS 38.211 section 5.2.1 with ``Nc = 1600``
   and ``c_init`` from the group's descriptor, indexed by the group index n.
2. Bit de-interleaving (TS 38.212 section 5.4.2.2). Index k sits in row
   ``i = k mod Qm`` and column ``j = k div Qm`` of a ``Qm`` by ``E/Qm``
   matrix. Its rate-matching index is ``e = i*(E/Qm) + j``.
3. Bit selection (TS 38.212 section 5.4.2.1). The filler range is
   ``[fs, fs+F)`` with ``fs = K - 2*Zc - F``. Positions outside it, counted from
   0, have compact indices: ``q(p) = p`` for ``p < fs`` and ``q(p) = p - F``
   for ``p >= fs + F``. A position inside the range has ``q = fs``. With
   ``N' = Ncb - F``, value e goes to the position ``p`` whose compact index is
   ``(q(k0) + e) mod N'``. ``k0`` follows from the redundancy version by
   TS 38.212 table 5.4.2.1-2, with ``N = 66*Zc`` for base graph 1 and
   ``50*Zc`` for base graph 2.
4. Combining. Every position of the buffer starts at 0. Each value is added to
   its position, saturating to [-127, +127].

A block repeats positions when ``E > N'``. Without repetition every position
receives at most one value, so the buffer holds the descrambled value, and 0
at positions that no value reaches, including the filler range and positions
from ``Ncb`` to 4,095. With repetition the values that meet at one position are
added in an order that is free. Where ``P`` is the sum of the position's
positive values and ``M`` the sum of its negative ones, the result lies between
``sat(min(P, 127) + M)`` and ``sat(max(M, -127) + P)``, both included, with
``sat`` clipping to [-127, +127]. Where neither ``P > 127`` nor ``M < -127``,
the result is exactly ``P + M``.

Buffers and announcements
-------------------------

The codeword memory holds four buffers (0 to 3) of 4,096 positions. A buffer is
clean, writing, full, reading or clearing.

- A block takes the lowest buffer that is clean two cycles after its first
  value is accepted.
- While no buffer is clean, the input takes beats up to the first one that
  can reach the end of the open block, counting ``LANES`` values for each, and
  then holds ``in_ready`` low. ``in_ready`` is low at edge e when no buffer
  was clean after edge e-2 and one of the following holds: the beats accepted
  up to edge e-4 end exactly at the end of a block or of the group, or the
  open block has at most ``LANES*u`` values left after them. Here u counts the
  edges e-3 and e-2 that accepted a beat, and edge e-1 if ``in_ready`` was
  high for it. At full rate ``in_ready`` thus falls once 96 or fewer values of
  the block remain before the three beats in flight.
- Where the beat that reaches a block's end holds values past it, no buffer
  is clean, and the block is not the group's last, the block takes only its
  own values. The rest of the beat waits with ``in_ready`` low until a buffer
  is clean. It then enters at the edge at which ``in_ready`` would first have
  allowed a beat, as if accepted there, and the port can take its next beat
  one edge later.
- When the block's last write has committed, the buffer is full and the block
  is announced on ``dec_cb``. Announcements leave in the order of the blocks.
  ``dec_cb_valid`` rises on the edge on which the block's last write commits.
  Where a read-add-write was in one of the banks two cycles before that edge,
  it can rise one edge later. Where an earlier announcement is still waiting
  then, the block is shown from the edge that transfers the earlier one, and
  ``dec_cb_valid`` stays high.
- ``dec_cb_seq`` counts announcements from 0 after a core reset, modulo 256.
- The transfer on ``dec_cb`` moves the buffer to reading.
- A free is acted on only when ``dec_free_buf`` names a buffer in reading
  whose announcement carried ``dec_free_seq``. Any other free is ignored and
  counted in ``IGNORED``. This covers a free of a clean, writing, full or
  clearing buffer, a wrong sequence number, a second free, and every free before
  the flush transfer.
- A free that is acted on moves the buffer to clearing. The rows that the block
  wrote are set back to 0, and the buffer becomes clean again. Clearing uses
  bank cycles that no write claims.

Decoder reads
-------------

A read request names a buffer and a row. ``dec_rsp_valid`` rises exactly four
cycles after the edge that accepted the request: a request taken at edge t is
answered with ``dec_rsp_valid`` high after edge t+4. Responses come in request
order, one for each request, and the decoder can always take them.

Read data is defined for a request accepted while the buffer is full or
reading. The state up to the accepting edge decides, so a request taken on the
edge that takes the buffer's free still returns the block's data. A read of a
buffer in any other state returns data that is not specified, and has no effect.

``dec_req_ready`` is low while the core is in reset, during the clear that
follows it and until the flush transfer. With a block in repetition, it can also drop for single cycles: an
add whose read meets a decoder read on its bank waits, and when an add has
waited, ``dec_req_ready`` drops for one cycle so that no accepted request is at
the banks when the add takes the read port. Outside repetition blocks and reset,
``dec_req_ready`` is high.

Reset and flush
---------------

Each reset is sampled by its own clock and acts synchronously. ``rst_n`` must
stay low for at least four ``clk`` cycles and ``presetn`` for at least four
``pclk`` cycles, with both clocks running.

A core reset (``rst_n``) alone:

- voids every buffer and announcement, and clears all four buffers in full.
- drops the responses still in the read pipeline. A request accepted on the
  last ``clk`` edge before ``rst_n`` falls or on one of the three edges after
  it gets no response, and the decoder drops its outstanding reads with the
  flush.
- empties the descriptor queue on both sides, including entries written before
  the reset. The shadow and group registers keep their values.
- holds ``in_ready``, ``dec_req_ready`` and ``dec_cb_valid`` low, so that no
  beat or request is taken from the fourth ``clk`` edge after ``rst_n`` falls.
  The APB side can miss the reset for the accesses that complete on the first
  four ``pclk`` edges after ``rst_n`` falls. Such a read of ``STATUS`` can
  still show ready, and such a ``SEED`` write can be lost without
  ``pslverr``. Later ``SEED`` writes are refused with ``pslverr`` until the
  queue is empty on both sides, and a write taken after that is kept.
- raises ``dec_flush_valid`` once the reset ends. Until the flush transfer, no
  block is taken and no free is acted on. ``dec_req_ready`` rises on the 71st
  ``clk`` edge after ``rst_n`` rises, or on the second edge after the flush
  transfer where that is later. ``in_ready`` rises on the same edge if the
  next group's descriptor is queued and prepared by then (Throughput and
  latency), and otherwise once it is.
- restarts ``IGNORED`` at 0. Frees taken up to the third ``clk`` edge after
  ``rst_n`` rises are not counted.

An APB reset (``presetn``) alone:

- resets the registers from ``NCB`` to ``LENGTH`` to 0, and does not clear
  the core's ``IGNORED`` count.
- empties the descriptor queue on both sides. The group that the core is
  processing runs to its end, and its later blocks are announced as usual.
- refuses with ``pslverr`` every write that completes from the fourth
  ``pclk`` edge after ``presetn`` falls to the third edge after it rises, and
  then writes to ``SEED`` until the queue is empty on both sides. Writes on
  the first three edges after the fall are taken before the registers reset.

Neither reset needs the other. A short pulse of either is acted on in both
domains. ``STATUS.ready`` reads 1 once neither side is in reset or emptying the
queue.

APB registers
-------------

Writes take effect with zero wait states. ``paddr[1:0]`` is not decoded.
Reads of unmapped addresses return 0 and writes to them are ignored without an
error. Bits outside the fields read 0, and writes to them are ignored.
``pslverr`` is raised on a refused write to ``SEED`` and on every write while
the APB side is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 62

   * - address
     - name
     - bits
     - function
   * - 0x000
     - ``NCB``
     - [12:0]
     - circular buffer length Ncb, 1 to 4,096
   * - 0x004
     - ``KLEN``
     - [13:0]
     - K, code block length with fillers
   * - 0x008
     - ``LIFT``
     - [8:0], [16]
     - lifting size Zc; base graph (0 for graph 1, 1 for graph 2)
   * - 0x00C
     - ``FILLER``
     - [13:0]
     - number of filler bits F
   * - 0x010
     - ``MODRV``
     - [1:0], [9:8]
     - modulation order (0: Qm 2, 1: Qm 4, 2: Qm 6, 3: Qm 8); redundancy version
   * - 0x020
     - ``GROUP``
     - [7:0], [11:8], [20:16]
     - tag; C-1; Cs, number of blocks with ``E_short``
   * - 0x024
     - ``LENGTH``
     - [15:0], [31:16]
     - ``E_short``; ``E_long``
   * - 0x028
     - ``SEED``
     - [30:0]
     - ``c_init``; a write pushes the group's descriptor; reads 0
   * - 0x030
     - ``STATUS``
     - [2:0], [3], [4]
     - read only: descriptors pushed and not yet taken by the core; queue
       full, 1 exactly when [2:0] reads 4; ready
   * - 0x034
     - ``IGNORED``
     - [7:0]
     - read only: frees ignored since the last core reset, modulo 256

The registers from ``NCB`` to ``LENGTH`` read back what was written. A write to
``SEED`` copies them with ``c_init`` into the descriptor queue of four entries.
The push is refused with ``pslverr`` when the queue is full or either side is
in reset or emptying the queue. The core takes a descriptor when the group's
first value arrives, so ``in_ready`` is low at a group start while the queue is
empty. ``STATUS[2:0]`` is sampled across the clock boundary and lags the core
by a few ``pclk`` cycles. It reads 0 while the queue is being emptied.
``IGNORED`` changes 3 ``pclk`` edges after the first edge that samples the
core's new count, so 3 to 4 ``pclk`` cycles after the core. While the queue
is being emptied after either reset, it takes only a count that two
successive edges sample, so it can keep an earlier count of the core's, and
it follows the core again with this lag once the emptying ends. Across a core
reset it keeps the count from before the reset until a later count is taken.
Where the core holds the cleared count for three ``pclk`` cycles, it reads 0,
3 or 4 edges after the first edge that samples it. It never reads a count
that the core did not hold.

Descriptor fields must describe a legal group: ``Zc >= 1``, ``Ncb <= N``
(``66*Zc`` for base graph 1, ``50*Zc`` for base graph 2), ``Ncb - F >= 512``,
``fs >= 0``, ``fs + F <= Ncb``, ``E_r`` as above and ``Cs <= C``. ``S_r`` is
the sum of the lengths of the blocks before block r. After a group with other
fields, the behaviour of the block is not specified until the next core reset.

Throughput and latency
----------------------

The input takes ``LANES`` values a cycle while all of the following hold: the
block is not in repetition, a clean buffer is ready for each new block, the
next group's descriptor is queued and prepared at each group start, and no
earlier beat is held by the write schedule. The specification derives the
decoder turnover and APB rate that keep buffers clean and the queue ahead.
An APB reset alone can hold ``in_ready`` low on the two edges after the one
that takes a group's first beat, and does not lower it later in that group.
A group whose first beat has not been taken when the core side empties the
queue does not start.

Each queued group is prepared in queue order, one at a time, from the cycle
its descriptor reaches the core side of the queue, which is two or three
``clk`` edges after the ``SEED`` write. At an idle core the group's first beat
can then be accepted 14, 16, 22 or 20 cycles later for Qm 2, 4, 6 or 8, and
22, 26, 38 or 34 cycles later where its blocks have two lengths. ``in_ready``
is low until then. A group that follows another starts without a gap when its
descriptor reached the core side at least these figures less one cycle before
the other group's last beat was accepted, or these figures where it arrived
behind another queued descriptor. Otherwise the gap is the shortfall.

A beat never carries values of a repetition block together with values of
another block. Where the open block or the next block of its group repeats,
the input stops behind the first beat that can reach the open block's end.
The front end takes that beat up to the end, and the rest of the beat follows
as a beat of its own two cycles later. A repetition block with fillers whose
shorter jump length J (``fs``, or ``N'`` less ``fs``) is below 16 is also taken
in parts of at most ``Qm*max(J, 1)`` values where that is below 32, so
that no row meets both jumps in one beat. Every beat of such a block is cut
into parts of that size, and the input takes no beat at the two edges after
each beat or part that it takes.

A repetition block is taken one beat at a time, and the hold starts from its
first value. Take the beat that holds that value entering at edge a, with no
value of an earlier repetition block still on its way to the banks. Beats may
then still be accepted at edges a+1 to a+4, and none is accepted at edges a+5
to a+10. After that, and from edge a on where an earlier repetition block
still had values on their way, at most one beat is accepted in any seven
consecutive cycles until the block's values have reached the banks. The parts
of a cut beat count as beats here. A block before a repetition block keeps the
full rate up to its last value where its beats carry ``LANES`` values, unless
an earlier repetition block still holds the input. Before a group whose first
block is taken in parts, the input can stop for up to two cycles ahead of the
last beat of the group before it, where that beat is not full. With fewer
values a beat, the input can stop for a few cycles at a time once 96 or fewer
of that block's values are left.

- Write latency. A value accepted at edge t is committed to the memory by edge
  t+14. The values past a block's end that wait for a clean buffer (Buffers
  and announcements) wait for a free, so no bound applies to them.
  ``write_latency_max`` is measured from the edge that accepts a block's
  last value to the edge at which ``dec_cb_valid`` rises for it, with the
  decoder taking every announcement at once, and is at most 14, or 15 where
  ``dec_cb_valid`` rises one edge after the last commit (Buffers and
  announcements).
- Read latency. ``read_latency_max`` is exactly 4.
- Throughput. ``values_per_kcycle`` is the number of values accepted per 1,000
  cycles while ``in_valid`` is held high in the sustained workload.

Test mode
---------

``scan_en`` and ``test_mode`` are low in functional operation. With
``test_mode`` high the reset synchronizers are bypassed and every clock gate is
held open during capture; ``scan_en`` holds them open during shift.
