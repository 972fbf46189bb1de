Units and internal interfaces
=============================

The core pipeline is split into units that meet at registered boundaries. This
note fixes their names, the cycle at which each boundary is reached and the
signals that cross it. Edge 0 is the ``clk`` edge that accepts a beat at the
input port. Every signal below is active high unless its name ends in ``_n``.
``core_reset`` and ``apb_reset`` are the synchronized resets, active high,
used synchronously in their own domains. The core reset synchronizer ends
in one flop for each group of loads (the branch enables, each group of eight
banks, the read port, buffer control, and the other units), so that each
copy drives a tree of its own.

Each core unit takes ``clk``, its branch of the clock tree behind a branch
gate, and ``clk_root`` where it has registers on the ungated root (the input
register and ``in_ready``, the decoder request register and
``dec_req_ready``). The write schedule also takes the front end's branch
(``clk_front``) for the registers that load a beat's control at edge 4. The
top computes each branch enable from the units' activity outputs
(``fe_busy``, ``ws_busy``, ``bank_busy``, ``rd_busy``) and forces every
enable on during ``core_reset``. The bank terms are registered, so each of
them rises a cycle before a bank edge is needed. ``ws_pending``, the beat at
edge 4, ``rq_valid``, ``clr_busy`` and ``init_active`` share one register,
each group of eight banks has a register of its own for its ``bank_busy``,
and the two are ORed into the group's enable. Only ``rq_valid``, the root
register that leads a read, also enters the enable directly.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - unit
   * - 0
     - input register, with each group of four lanes' empty-lane counts and
       gaps (ungated root)
     - ``rdm_front``
   * - 1
     - values packed within each group of four, group shifts (bits 3 and 4
       of groups 5 to 7 as two parts and a carry, added in stage 1 for the
       later compaction levels), beat count, running offset
     - ``rdm_front``
   * - 2
     - values in rank order with their Gold bit and block slot, block flags,
       row of lane 0
     - ``rdm_front``
   * - 3
     - descrambled values, lane flags, row of lane 0 and block fields (control
       to the schedule)
     - ``rdm_front``
   * - 4
     - lane values and beat flags (front-end output), the schedule's row state
       and the words decoded from the control
     - ``rdm_front``, ``rdm_write_sched``
   * - 5
     - values into the planes and merge into stream slots
     - ``rdm_write_sched``
   * - 6+w
     - bank write register, after w cycles of arbitration wait
     - ``rdm_bank``
   * - 7+w
     - macro write
     - ``rdm_bank``

The write latency is therefore 7 + w, and the schedule keeps w at 7 or less.

Front end to write schedule (edges 3 and 4)
-------------------------------------------

One beat a cycle at most. Lane fields are arrays over ``LANES``. A beat holds
values of at most two blocks, slot 0 for the earlier one and slot 1 for the
later one. From edge 2 on, lane m holds the m-th value of the beat (rank
order), so ``early_lane_valid`` and ``early_lane_slot`` are both thermometers,
with the valid lanes from lane 0 up and the slot 1 lanes above those of
slot 0.

The control of a beat comes from the front end's edge 3 registers, a cycle
before its values, so that the schedule can decode it into words at edge 4.

.. list-table:: Control at edge 3
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``early_valid``
     - 1
     - the fields below hold a beat
   * - ``early_lane_valid[l]``
     - 1
     - lane l holds a value
   * - ``early_lane_slot[l]``
     - 1
     - block slot of the value
   * - ``early_first_row``
     - 3
     - de-interleaver row i of lane 0
   * - ``early_blk_valid[s]``
     - 1
     - slot s holds values
   * - ``early_blk_buf[s]``
     - 2
     - buffer of the block
   * - ``early_qm``
     - 2
     - modulation code of the beat (0: Qm 2 .. 3: Qm 8)
   * - ``early_blk_rmw[s]``
     - 1
     - the block repeats positions (E > Ncb - F)
   * - ``early_blk_first[s]``
     - 1
     - the block's first value is in this beat

The values and the flags of the beat at edge 4 follow a cycle later. The
buffer control takes the flags as well.

.. list-table:: Values and flags at edge 4
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``beat_valid``
     - 1
     - ``early_valid`` of the cycle before
   * - ``lane_value[l]``
     - 8
     - descrambled value, two's complement
   * - ``blk_valid[s]``, ``blk_buf[s]``, ``blk_rmw[s]``, ``blk_first[s]``
     - 1, 2, 1, 1
     - the control fields of the cycle before
   * - ``blk_last[s]``
     - 1
     - the block's last value is in this beat

Block preparation also announces the next block ahead of its first beat.
``next_valid`` rises at least two cycles before that beat reaches edge 4 and
stays high until it does. With it come ``next_qm``, ``next_rmw``, ``next_len``
(E, 16 bits), ``next_ncb``, ``next_fs``, ``next_fcount``,
``next_row_start[i]`` (12 bits, the position of row i's first value, for
i < Qm) and ``next_last_pos`` (12 bits, the position of the block's last
value, index E-1). ``next_toggle`` flips at each load of these fields, so the
schedule can stop its clock once it has taken an announcement. The schedule
loads the announcement into its first stage at the edge the first beat
reaches edge 3 and decodes that beat from it in the next cycle, so the lead
of two cycles is needed in full.

The front end computes no position for a lane. The schedule finds each
value's position from the rank order, the row of lane 0 and its own row state
(write schedule note).

The write schedule asks the front end to hold with ``ws_hold``. ``in_ready``
is a register, so with ``ws_hold`` high in the cycle after edge c no beat is
accepted at edge c+2 or later while it stays high. The beats accepted at edges
c-3 to c+1 are already in flight and still reach the schedule. The front end
drives ``rmw_in_flight`` high while a beat in its stage 2 or stage 3 registers
holds a value of a repetition block, and the schedule starts its hold from it
(write schedule note).

Write schedule to banks (bank X, 0 to 31)
-----------------------------------------

The schedule drives each bank's write register through its 8:1 mux.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``wr_valid[X]``
     - 1
     - a word is granted; it is registered at the next edge
   * - ``wr_addr[X]``
     - 6
     - macro address {buffer, word div 32}
   * - ``wr_byte_en[X]``
     - 8
     - bytes to write
   * - ``wr_data[X]``
     - 64
     - byte b at [8b+7:8b]
   * - ``wr_rmw[X]``
     - 1
     - read, add and write
   * - ``wr_buf[X]``
     - 2
     - buffer of the word
   * - ``wr_ready[X]``
     - 1
     - from the bank: its write register can take a word this cycle

Word w of buffer b sits in bank ``(w + rot[b]) mod 32`` at address
``{b, w div 32}``. The schedule owns ``rot[b]`` (5 bits each) and sets it when a
block takes buffer b. It exports ``rot`` to the read port and the clear logic.

The schedule reports ``ws_pending[b]`` for each buffer: a block writing b has
values that have not yet reached edge 4, or b has a word in a stream slot or
granted and not yet in a bank write register. It also exports ``ws_busy`` for
clock gating.

Banks
-----

Each ``rdm_bank`` holds one ``rdm_sram`` (the 64x64 two-port macro), its write
register, the read address register and the read capture register. Its write
port takes the word in the write register first and a clear or reset-clear
write second. Its read port serves a decoder read first and the read of an add
second.

A plain word commits at the edge after it enters the write register, and
``wr_ready`` stays high for it. An add stays in the write register for its read
and its write. It reads the macro at the first edge at which no decoder read
holds the port, and writes the saturated sum at the edge after that read.
``wr_ready`` is low from the edge at which the add enters to the edge of its
read, so a bank takes at most one add every two cycles. The next add of the
bank reads after the sum is written and needs no forwarding, and a plain word
never waits behind an add. ``wr_ready`` comes from the bank's registers alone,
so the schedule can grant in the same cycle, and ``wr_valid`` is raised only
while ``wr_ready`` is high.

.. list-table:: An add that enters at edge e and meets d decoder reads (d is 4 at most)
   :header-rows: 1

   * - edge
     - bank
     - ``wr_ready`` after the edge
   * - e
     - the add enters the write register
     - low
   * - e+1 to e+d
     - a decoder read takes the read port, and ``bank_add_wait`` was high in
       the cycle before
     - low
   * - e+d+1
     - the add reads the macro
     - high
   * - e+d+2
     - the sum is written and the next word can enter
     - that of the next word

.. list-table:: Bank registers
   :header-rows: 1

   * - register
     - bits
     - loads
   * - write register (valid, address, byte enables, data)
     - 79
     - while ``wr_ready`` is high
   * - ``wr_ready`` and the flag of an add's write cycle
     - 2
     - every cycle
   * - read address register
     - 7
     - every cycle (the address is read only with the valid bit)
   * - read capture (two valid bits, data)
     - 66
     - the valid bits every cycle, the data after a decoder read
   * - clear (rotation, two state bits, pending addresses and a flag for none)
     - 24
     - every cycle
   * - reset-clear counter, with ``init_done`` as its top bit
     - 7
     - in the reset clear
   * - ``bank_add_seen``
     - 1
     - every cycle

The status outputs cross the die, so the top ORs or ANDs them over each
group of eight banks into a register on the root clock, and the read port and
buffer control see the four group registers a cycle late.

- ``bank_add_wait``: an add lost its read to a decoder read. It drops
  ``in_ready`` and, in the read port, ``dec_req_ready`` for one cycle.
- ``bank_hold[b]``: the add that lost its read is of buffer b. Such an add is
  the only word that stays in the write register and still does not commit
  at the edge after next.
- ``bank_add_seen``: a register, high when an add was in the write register
  or entered it in the cycle before. With it low in every bank, no bank writes
  an add at the edge after next.
- ``bank_busy``: for clock gating. It covers words, reads and clears in the
  bank, not a request in ``rq_select`` or a word in ``wr_valid``.
- Clearing: ``clr_active``, ``clr_buf``, ``clr_rows`` (128 bits, rows of 32
  positions that the block wrote) and ``clr_rot``; each bank raises
  ``clr_done`` when it has zeroed its words of those rows. ``init_active``
  makes every bank write zeros at all 64 addresses; each raises ``init_done``.
  ``clr_buf``, ``clr_rows`` and ``clr_rot`` hold while ``clr_active`` is high,
  ``clr_active`` is low for at least one cycle between two clears, and a clear
  never overlaps the reset clear. ``clr_done`` and ``init_done`` stay high
  until their request falls. ``clr_busy`` is high while a clear loads or is
  active. Each group of eight banks has its own copies of ``clr_active`` and
  ``init_active``. It also takes its own copy of ``clr_rows``, with the OR
  of the rows of each offset (row mod 8), in the first cycle of
  ``clr_active``, which is in time because the banks read the rows only in
  the second.

The write data passes a saturating adder on every write. Its carries come
from a three-level prefix tree, and a sum of exactly -128 is found from the
operands without carries. The read data enters the adder only in the write
cycle of an add, so a plain word or a clear adds to zero. No mux follows the
adder, because the path from the macro's read data to its write pins must
close beside the macro.

Read port
---------

``rdm_read_port`` holds the request register at the east edge (ungated root),
``dec_req_ready``, the response valid pipeline and the collection.

- Edge t: request register (``rq_valid``, ``rq_select``, ``rq_addr``).
  ``rq_select[X]`` is set for the four banks with ``(X - rot[buf] - 4*row)
  mod 32`` below 4 and ``rq_addr`` is ``{buf, row div 8}``, both formed from
  the request ports before the edge, so that the broadcast across the die is
  wire alone.
- Edge t+1: each bank with its ``rq_select`` bit set loads its read address
  register with ``rq_addr``.
- Edge t+2: macro read.
- Edge t+3: each bank's capture register (``rcap_valid``, ``rcap_data``).
- Edge t+4: output register. The four words of a row lie in four consecutive
  banks, and word k lies in the bank X with ``X mod 4 = (k + rot[buf]) mod 4``.
  The read port ORs the eight banks of each residue, gated by its own
  registered copy of the banks that capture the row (asserted equal to
  ``rcap_valid``), and rotates the four results by ``rot[buf] mod 4``.

A request accepted at edge t holds its banks' read ports in the cycle after
edge t+1. ``bank_add_wait`` reaches the read port a cycle late, so an add that
loses its read in cycle c-1 is seen in cycle c. ``dec_req_ready`` is then low
in cycle c+1 alone, edge c+2 accepts nothing and cycle c+3 is free at every
bank. Adds that wait in cycles c to c+2 take the same free cycle, so the waits
seen in cycles c+1 to c+3 raise no second drop. An add therefore waits at most
four cycles (c-1 to c+2). The front end drops ``in_ready`` from the same late
``bank_add_wait``.

Buffer control
--------------

``rdm_buffer_ctrl`` keeps the buffer states, the dirty-row maps, the
announcement queue, sequence numbers, the free check, the flush handshake and
the reset clear.

- To the front end: ``clean_valid``, ``clean_buf`` (lowest clean buffer) and
  ``run`` (not in reset, clear or flush). The clean flags and ``run`` are
  registers, and ``run`` rises a cycle after the flush transfer or the end of
  the reset clear. The front end pulses ``alloc`` with
  ``alloc_tag`` and ``alloc_index`` when a block's first beat reaches edge 2,
  and the buffer named by ``clean_buf`` in that cycle becomes writing.
- Dirty rows are taken from the announcement in the cycle in which ``alloc``
  pulses. The block's first beat is then at edge 2, so ``next_valid`` is
  already high and the announcement describes that block (asserted).
  ``next_row_start[0]`` is the position of the first value and
  ``next_last_pos`` that of the last. A block writes the compact indices from
  its first value's to its last value's, circularly, so the rows cleared
  after a free run from the row of the first position to the row of the last,
  past row 127 when the last position is below the first. Every row is
  cleared when ``blk_rmw`` is set in the block's first beat. Filler rows and
  rows past Ncb can be cleared as well, because no value reaches them.
- A writing buffer becomes full in the first cycle in which its block's last
  beat has passed edge 4, ``ws_pending[b]`` is low and every word of b in a
  bank write register commits at the next edge. Its announcement is queued
  then, so ``dec_cb_valid`` rises on the edge that commits the last write.
  The bank terms arrive a cycle late. With ``ws_pending[b]`` low in the cycle
  before, no word entered a bank at this edge, and the late ``bank_hold[b]``
  is exact. Words that entered at this edge are judged by the late
  ``bank_add_seen``, which is exact for a block without repetition and with
  no add in any bank two cycles before. In the remaining case, a block whose
  last word enters a bank while an add is near, the block is found full a
  cycle later and ``dec_cb_valid`` rises one edge after the last commit.
- The announcement fields follow the head of the order whenever no
  announcement is waiting, so their values while ``dec_cb_valid`` is low are
  those of the next block.

Descriptor queue
----------------

``rdm_apb`` (``pclk``) holds the APB registers, computes ``k0``, ``fs`` and the
other derived fields and pushes the descriptor into ``rdm_desc_queue``, an
asynchronous FIFO of four entries with Gray pointers. On the core side the
queue presents ``desc_valid`` (the head is there), ``desc_count`` (entries
held) and the fields of the entry ``desc_offset`` places past the head
(``desc_tag``, ``desc_blocks_m1``, ``desc_short_count``, ``desc_e_short``,
``desc_e_long``, ``desc_cinit``, ``desc_qm``, ``desc_ncb``, ``desc_k0``,
``desc_fs``, ``desc_fcount``). Block preparation drives ``desc_offset``, and
the queue shows that entry from the next edge on. ``desc_count`` is a
register, so it lags a push by one cycle. The front end pulses ``desc_pop``
when a group starts.
Either reset empties both sides through a request and acknowledge handshake
across the boundary, so a short reset of one domain is never missed by the
other.

``rdm_apb`` forms ``prdata`` and ``pslverr`` in the setup phase of a transfer
and drives them from registers in the access phase, so no port reaches them
through logic. A write refused in the setup phase changes no register and
pushes nothing.

Block preparation
-----------------

``rdm_block_prep`` in the front end keeps one record for each queue entry,
four in all. A record holds the row starts, the last position and the
repetition flag of each length that the group uses. One walk fills the
records in queue order, and it starts on the first entry without a record as
soon as that entry is queued. The head needs only ``desc_valid``. A later
entry needs ``desc_count`` to show it and the head's fields to be held, which
they are again a cycle after each group start. The walk's length depends on
Qm and on whether the group has two lengths, and the specification
(Descriptor rate) gives the time from a descriptor's arrival to its group's
first beat.

- ``next_ready``: the head has a finished record. A group starts only then.
- ``desc_offset``: the entry to show next, counted from the head. It is the
  number of finished records while the head's fields are held, else 0.
- Every record is voided whenever the queue shows no head, as after either
  reset, and the walk starts again from the new head.
- ``next_pass_limit``: the values of a repetition block in one beat of the
  head's group, ``Qm*max(J, 1)`` with J the shorter jump length, where the
  group has fillers, J is below 16 and the product is below 32, and 32
  otherwise. It is formed from the head's fields a cycle after they are held.

At a group start the head's record becomes the current group's, and the block
announcements (``next_valid`` and its fields) are taken from it.

Wrappers
--------

- ``rdm_sync``: two-flop synchronizer, one bit.
- ``rdm_reset_sync``: synchronizes an active-low reset input to an active-high
  synchronous reset; ``test_mode`` bypasses it. The pin reaches the output
  only through an AND with ``test_mode`` on a kept net, so with ``test_mode``
  at 0 nothing but the first synchronizer stage is timed from the pin.
- ``rdm_clock_gate``: ``clk_in``, ``enable``, ``test_enable``, ``clk_out``;
  in synthesis the kit's integrated clock gate.
- ``rdm_sram``: the 64x64 two-port macro with a byte-enable write.
