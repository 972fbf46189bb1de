Specification
=============

gadag-rdm sits between the demapper and the LDPC decoder of one component
carrier. It takes up to 32 soft values a cycle, removes the scrambling, undoes
bit interleaving and rate matching, and leaves each code block as a circular
buffer of 8-bit soft values that the decoder reads 32 at a time. Four buffers
of 4,096 positions are kept in thirty-two two-port macros, and repeated
positions are combined by a saturating add. The function is defined in the
interface specification, section Values, groups and blocks, and
``model/rdm_model.py`` is its bit-exact reference model. The notes below derive
the figures that follow from it.

Data flow
---------

A beat passes a fixed chain of registers. Edge 0 is the ``clk`` edge that
accepts it at the port, and the edges are those of the unit boundaries note.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - edge
     - register
     - work in the cycle before the edge
   * - 0
     - input register, on the ungated root
     - ``in_valid`` meets ``in_ready``. A bubble counts every lane as empty,
       and the lane valids are kept for the rest of a cut beat.
   * - 1
     - lane ranks, beat count, running offset
     - The prefix sum over the lane valids gives each lane its rank. The
       offset loop counts the previous beat into the open block.
   * - 2
     - block slot and value of each lane, row of lane 0
     - Each lane's block slot follows from its rank and the values left in
       the block. The Gold bit is chosen by the lane's rank.
   * - 3
     - descrambled value
     - The value is sign-extended and negated where its Gold bit is 1.
   * - 4
     - lane values (front-end output)
     - None. The stage only delays the beat, so that the later edges stay
       where the unit boundaries note fixes them.
   * - 5
     - stream slots
     - Position, word, byte, bank and stream of each lane from the row state
       of the write schedule, and the merge into the slots.
   * - 6+w
     - bank write register
     - The bank's arbiter grants the oldest of up to eight stream heads,
       after a wait of w cycles.
   * - 7+w
     - macro
     - The word is written. A word of a repetition block is read at this
       edge, or at the first later edge at which no decoder read holds the
       bank's read port, and its sum is written at the edge after the read.

The running offset holds the values left in the open block, the row and
column of the beat's first value and the block count. When a beat reaches past
the block's end, its later lanes go to block slot 1, the next block. Every
``E`` is at least 256, so a beat carries values of two blocks at most. The
first beat with values after a group's end pops the next descriptor and
reloads the Gold window from its ``c_init``.

Where no buffer is clean as such a beat enters stage 1, or where the open
block or the next one repeats, and the block is not the group's last, stage 1
cuts the beat at the block's end. The open block's values go on, and the rest
of the beat stays in the input register with ``in_ready`` low. With a clean
buffer and no hold in cycle c, the rest enters again at edge c+2 as a beat of
its own, and the port can take its next beat at edge c+3. The new block takes
the lowest clean buffer two cycles after that re-entry. A block's last values
therefore never wait for a free, and no beat holds values of a repetition
block and of another block.

A repetition block with fillers whose shorter jump length J (``fs``, or
``N'`` less ``fs``) is below 16 is taken in parts of at most ``Qm*max(J, 1)``
values where that is below 32, so each row gets at most J values of a part.
Stage 0 cuts the beat at that limit, and the rest stays in the input register
and enters again in the same way, without waiting for a buffer. Stage 0 reads
the block's state from stage 1, so the port takes a beat that can hold values
of such a block only while stage 0 and stage 1 are empty.

The Gold generator keeps a window of ``2*LANES`` bits of ``c(n)`` and steps it
``LANES`` bits whenever the beat's values pass the middle of the window. The
1,600-step advance from ``c_init`` is a constant GF(2) matrix. Its result, the
seed, is formed in three registered steps beside the window: a copy of
``c_init``, the 31 bits of ``x2`` at 1,600 as parities of that copy, and the
seed stepped on from them by the recurrence of ``x2``. The copy is taken when
a descriptor becomes the queue head, so the seed has settled before that group
can start. The group's first beat reads it in place of the window, so a new
group starts without a gap.

Block preparation keeps a record for each of the four queue entries, which
holds the row starts and the last position of each length that the group
uses. One walk fills the records in queue order. It starts on the first entry
without a record as soon as that entry is queued, so the groups behind the
head are prepared while earlier groups stream. Either reset voids every
record. ``next_ready`` is high once the queue head has a finished record, and
a group starts only then. From the records, block preparation announces the
next block's row starts (``next_valid``) with the position of the block's
last value at least two cycles before that block's first beat reaches edge 4.
The write schedule uses the announcement to choose the new buffer's bank
rotation and to start its row state, which holds the position of each row's
next value. With the rank order and the row of lane 0 this
gives every lane its position, so the front end computes none.

The write schedule packs the lanes into masked words, holds them in eight
streams of slots and lets each bank take the oldest head that is ready for
it (write schedule note). The wait w stays at 7 or less outside repetition
blocks, so a value that enters the input register at edge t is in the macro
by edge t+14. The rest of a cut beat enters it twice, and its values wait for
a free in between, so no bound from their first acceptance applies.

The decode takes up to two runs past a row's second in a beat. A beat has no
more of them than it has crossings of the filler skip and the wrap within
rows, and a beat without repetition crosses at most two jumps where its
blocks' lengths differ by at most ``4*Qm``, as the interface requires. A beat
of a repetition block holds that block alone and gives each row at most the
shorter jump length of values, so each row crosses one jump at most and no
run passes a row's second (write schedule note, section Runs past the
second).

Buffer control marks a buffer full in the first cycle in which the block's
last beat has passed edge 4 and no word of that buffer waits in a slot, a
grant or a bank. The announcement then leaves on the edge that commits the
last write, or one edge later after an add (interface specification, section
Buffers and announcements), and ``write_latency_max`` is the time from the
last value to that edge.

``in_ready`` is a register set one cycle ahead. It is low during reset, the
reset clear and the flush, and it drops when any of these holds:

- No buffer is clean and a block could start. That is the case when the
  group has ended, when no value of the open block is counted in stage 1, or
  when the open block has at most ``LANES*u`` values not yet counted there,
  with u (0 to 3) the number of beats in stage 1, in the input register and
  the one that the port can take at the coming edge. At full rate ``in_ready``
  falls once 96 or fewer values of the open block remain, so the input stops
  behind the first beat that can reach the block's end.
- The open block or the next one repeats, the block is not the group's last,
  and it could end within the beats counted by u as above.
- The rest of a cut beat waits in the input register, for a clean buffer
  where it opens a block.
- A beat that can hold values of a repetition block with a part limit below
  32 could come next, and a beat is in the input register, on its way back
  there, or could be taken at the coming edge.
- A group could start and its descriptor is not in the queue or has no
  finished record.
- The write schedule holds the input (``ws_hold``). It does so only from the
  edge after a repetition block's first value passes edge 2 until the
  block's last word has left the schedule, and lets one beat in at a time
  meanwhile.
- An add of a repetition block waits for its bank's read port.

Codeword memory
---------------

The four buffers hold 4 x 4,096 values of 8 bits, which is the
131,072 bits of the 32 macros of 64 words by 64 bits. Position p of buffer b
is placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - item
     - value
     - range
   * - word w
     - ``p div 8``
     - 0 to 511
   * - byte in the word
     - ``p mod 8``
     - 0 to 7
   * - read row r
     - ``p div 32``, also ``w div 4``
     - 0 to 127
   * - bank
     - ``(w + rot[b]) mod 32``
     - 0 to 31
   * - macro address
     - ``{b, w div 32}``
     - 0 to 63, 16 words of each buffer

A row's four words lie in four consecutive banks, one in each residue of the
bank index modulo 4, so a decoder read meets no bank twice. Bank X holds a
word of row r exactly when ``r mod 8 = ((X - rot[b]) mod 32) div 4``, at
address ``{b, r div 8}``. The read collection ORs the eight banks of each
residue and rotates the four words back by ``rot[b] mod 4``.

The rotation ``rot[b]`` (5 bits) is set by the write schedule when a block
takes buffer b. It places the new block's row heads two to five banks past the
old block's row tails (write schedule note, section Bank rotation). A core
reset sets all rotations to 0.

Each bank's write port serves the word in its write register first, which is
a plain word or the sum of an add, and a clear or reset-clear write second. Its
read port serves a decoder read first and the read of an add second. An add
keeps the write register from its entry to the edge that writes its sum, so the
next add of the bank reads the new sum, and a bank takes at most one add every
two cycles.

Buffer states
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - left when
   * - clean
     - the first beat of a block reaches edge 2 and the buffer is the lowest
       clean one
   * - writing
     - the block's last beat has passed edge 4 and no word of the buffer
       waits in a slot, a grant or a bank (``dec_cb_valid`` rises then, or
       once the earlier announcements have gone)
   * - full
     - the decoder takes the announcement
   * - reading
     - a free with the buffer's sequence number is acted on
   * - clearing
     - all banks have zeroed their words of the buffer's dirty rows

The free port is registered, and a free is acted on in the cycle after its
edge. It is acted on only when the named buffer is in reading and its
announcement carried the free's sequence number. Any other free is counted in
``IGNORED``, whose 8-bit count crosses to ``pclk`` in Gray code. Sequence
numbers restart at 0 after a core reset, so a free from before the reset
could match a new announcement. The flush handshake prevents this (design
review S3).

Dirty rows
~~~~~~~~~~

Each buffer keeps the positions of its block's first and last value, which it
takes from the announcement when the block takes the buffer. The first is
row 0's start and the last is the position of index ``E - 1``. Block
preparation finds the last from row ``Qm - 1``'s start plus ``E/Qm - 1``
modulo ``N'`` in the cycle in which that row's start is finished, and applies
the filler skip to the stored value in the next cycle, which finishes the
record, so the announcement keeps its timing. A block writes the compact
indices between those two circularly, so its dirty rows run from the row of
the first value to the row of the last. When the last position lies below the
first, the range runs from the first row to the row of ``Ncb - 1`` and on
from row 0 to the last row, so a small buffer clears only its own rows (BG1,
Zc 8, Ncb 512, rv1 and E 512 clear 16 rows, not 128). Every row is dirty in a
repetition block, and its last position is not used. Filler rows inside the
range are cleared as well, which is harmless because no value reaches them.

One buffer is cleared at a time, the lowest first. Each bank loads its
selection of the 128-bit row map in two cycles and then zeroes one word a
cycle in cycles that no write claims. A bank holds 16 words of a buffer, so
the clear takes ``D_rows`` bank cycles, at most 16. Buffer turnover gives the
time from the free to the clean buffer.

Reset clear
~~~~~~~~~~~

The macros power up with random contents. After a core reset every bank
writes zeros to all 64 addresses, one a cycle. ``dec_req_ready`` rises 68
cycles after ``core_reset`` falls, or 2 cycles after the flush transfer where
that is later. ``in_ready`` rises on the same edge if the next group's
descriptor is queued and prepared by then.

Throughput condition
--------------------

The input takes a beat in every cycle in which ``in_ready`` is high, so it
takes 32 values a cycle when the demapper fills every lane. Outside
repetition blocks and write-schedule holds, two things can lower ``in_ready``:

- no clean buffer for the next block's first value;
- no descriptor in the queue at a group start, or one whose row starts are
  still being prepared.

We derive both conditions below for a group of blocks of equal length ``E``,
taken at full rate from a group start. A group of ``G`` values takes
``ceil(G/32)`` beats, because every group starts in a new beat.

Buffer turnover
~~~~~~~~~~~~~~~

A buffer is held by a block from the edge that accepts its first value until
its dirty rows are cleared after the decoder's free. We use these terms.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - term
     - meaning
     - value
   * - ``B``
     - beats of one block at full rate
     - ``E/32``
   * - ``L``
     - edges from the block's last value to ``dec_cb_valid``
     - at most 14, or 15 after an add
   * - ``R``
     - read requests of the decoder for one block
     - ``ceil(Ncb/32)`` when it reads every row
   * - ``D``
     - cycles from the free to the clean buffer
     - ``D_rows + 8`` with idle banks, more while writes claim bank cycles
   * - ``D_rows``
     - largest count of dirty rows in one class ``row mod 8``
     - 1 to 16

Take a decoder that accepts each announcement at once, requests one row a
cycle from the next edge on, and frees the buffer at the edge that takes the
last response. For block i, with its first value at edge ``a_i`` and its last
at edge ``z_i``:

- ``dec_cb_valid`` rises at ``z_i + L`` and the transfer is at ``z_i + L + 1``;
- the first request is accepted at ``r_i = max(z_i + L + 2, r_(i-1) + R)``,
  because the decoder's one read port serves the blocks in turn;
- the last response is taken, and the free accepted, at ``r_i + R + 4``;
- the buffer is clean at ``r_i + R + 4 + D``.

When block i+4 starts, blocks i+1 to i+3 still hold three buffers, so it
needs the buffer of block i. Because ``in_ready`` is a register, that buffer
must be clean at the edge before the one that accepts block i+4's first
value. The exact condition for
full rate is therefore, for every block i,

    ``r_i + R + D + 5 <= a_(i+4)``

with ``a_i`` and ``z_i`` counted in edges from the group's first beat
(``floor(S_i/32)`` and ``floor((S_i + E - 1)/32)``). For ``E`` a multiple of 32
it reduces to two cases.

- ``R <= B``. The decoder keeps pace and the condition is
  ``3*B >= L + R + D + 6`` for every block. With ``R = B``, ``L`` at 14,
  its bound where no add follows, and ``D`` at 40, the largest seen at full
  rate, this holds for every ``B`` of 30 or more. It also holds in the
  ``Ncb = 512`` case below.
- ``R > B``. The decoder falls behind by ``R - B`` cycles a block. The first
  ``4 + floor((2*B - L - D - 6)/(R - B))`` blocks from an idle start run at
  full rate (at least four, which find clean buffers). After that, one block
  is accepted every ``R`` cycles, which is ``E/R`` values a cycle.

A decoder that reads every row gives ``R = ceil(Ncb/32)``. Without repetition
``E <= Ncb - F``, so the full rate is held without end only for ``F = 0``,
``Ncb`` a multiple of 32 and ``E = Ncb``. The sustained workload runs in this
case. With a few fillers, ``E = Ncb - F`` keeps the full rate for hundreds of
blocks.

The clear writes zeros only to the rows that the block wrote. A row's four
words lie in four consecutive banks, and each bank holds one word of every
eighth row of a buffer, so each bank zeroes at most ``D_rows`` words. The
clear's own pipeline, from the registered free to ``in_ready``, adds 8 cycles.
A bank zeroes a word only in a cycle that no write claims, so each write that
the last bank to finish takes during the clear adds one more. With idle banks
``D`` is therefore ``D_rows + 8``. The writes of the blocks that stream
meanwhile added 1 to 16 cycles in simulation, the most at Qm 8 (BG1,
``Zc = 64``, ``Ncb = 4096``, ``F = 64``, rv1 and ``E = 4032`` at full rate
gave ``D = 40``).

The worked cases below take the ``L`` and ``D`` that the RTL shows in
simulation for each case, with the decoder described above.

.. list-table:: Worked cases
   :header-rows: 1
   :widths: 34 6 6 8 6 6 34

   * - case
     - ``B``
     - ``R``
     - ``D_rows``
     - ``L``
     - ``D``
     - result
   * - ``Ncb = E = 4096``, ``F = 0`` (BG1, ``Zc = 64``, Qm 2, rv0)
     - 128
     - 128
     - 16
     - 8
     - 28
     - full rate, slack 214 cycles a block
   * - ``Ncb = E = 512``, ``F = 0`` (BG1, ``Zc = 8``, Qm 8, rv0)
     - 16
     - 16
     - 2
     - 8
     - 13
     - full rate, slack 5 cycles a block
   * - ``Ncb = 4096``, ``F = 32``, ``E = 4064`` (BG1, ``Zc = 64``, Qm 2, rv0)
     - 127
     - 128
     - 16
     - 7
     - 28
     - full rate for 217 blocks, then ``E/R`` = 31.75 values a cycle
   * - design review R3: BG2, ``Zc = 80``, ``Ncb = 4000``, ``F = 0``, rv0,
       Qm 4, ``E = 1024``
     - 32
     - 125
     - 4
     - 10
     - 12
     - four blocks at full rate, block 4 waits 57 cycles, then 8.2 values a
       cycle
   * - R3 with ``E = 256``
     - 8
     - 125
     - 1
     - 7
     - 9
     - four blocks at full rate, block 4 waits 123 cycles, then 2.0 values a
       cycle

In the R3 cases the decoder's reads set the rate, not the clear. A clear of
all 16 words a bank would only add 12 cycles to the wait of block 4. A decoder
that reads only the rows holding values (``R = 32`` at ``E = 1024`` and rv0)
keeps the full rate. At ``E = 256`` and ``R = 8`` (``D = 10``) the condition
misses by 7 cycles in every fourth block, which gives 1024 values in 39
cycles, about 26.3 a cycle.

Descriptor rate
~~~~~~~~~~~~~~~

An APB write takes a setup and an access cycle of ``pclk``, 20 ns. A group
needs three writes (``GROUP``, ``LENGTH``, ``SEED``), 60 ns or 84 cycles of
``clk`` at 1.4 GHz. The transport-block registers are written once and are not
counted. Over a long run each group must therefore take at least 84 beats:

    ``ceil(G/32) >= 84``, that is ``G >= 2,688`` values on average.

The four-entry queue carries short groups as long as the average holds. From a
group start at which the queue holds four descriptors, and with the driver
writing as fast as the queue allows, group g (counted from that start, g >= 4)
starts on time when

    ``sum over h < g of ceil(G_h/32) >= 84*(g - 4) + 28 + Tp + Tc + Tg``

Here 28 cycles is the ``SEED`` write of group 4, whose ``GROUP`` and ``LENGTH``
can be written ahead. ``Tp`` is the time for a pop to be seen on the ``pclk``
side (at most 42 cycles, three ``pclk`` cycles through a two-flop
synchronizer) and ``Tc`` is the time for a push to reach the core side (at most
3 cycles). ``Tg`` runs from there to the group's first beat. It holds the
walk of block preparation, which must end before the previous group's last
beat, and one cycle for ``in_ready``. It is the wait that the interface
(Throughput and latency) gives for a group at an idle core, 14 to 38 cycles
with Qm and the group's lengths, and one cycle more for a descriptor that
arrives behind the queue head, because the core sees the queue's count a
cycle after a push. The walks of queued groups run while earlier groups
stream, so ``Tg`` counts once and leaves the average above unchanged.

The first four groups together then need at least 87 beats where group 4 has
Qm 2 and one length, and up to 112 where it has Qm 6 and two lengths. For
example, four groups of 600 values (19 beats each) take 76 beats, so with
``Tp`` and ``Tc`` at their bounds a fifth group of Qm 2 and one length starts
up to 11 cycles late.

.. list-table:: Worked cases of design review R12
   :header-rows: 1
   :widths: 40 20 20 20

   * - descriptor
     - APB time a group
     - core cycles
     - smallest average ``G``
   * - 133 bits in five writes
     - 100 ns
     - 140
     - 4,480
   * - transport-block fields in shadow registers, three writes
     - 60 ns
     - 84
     - 2,688

For example, groups of one block of ``E = 1024`` take 32 beats and are held to
``1024/84``, about 12.2 values a cycle. Groups of one block of ``E = 4096``
take 128 beats and leave the driver 44 cycles to spare.

Repetition and combining
------------------------

A block repeats positions when ``E > N'`` with ``N' = Ncb - F``. Every position
then receives ``floor(E/N')`` values, and the ``E mod N'`` positions that follow
the start in compact order receive one more. De-interleaving takes the values
of one position from different rows of the matrix, so in input order a repeat
can come before the position's first value in rate-matching order. Each write
of such a block is a read, add and write into a clean buffer, and throughput
and latency targets do not apply to it.

The banks add the values that meet at one position in an order that the write
schedule chooses, which is free. The adds saturate to [-127, +127] at every
step, so the result depends on the order once a partial sum reaches a limit.
With ``P`` the sum of the positive values and ``M`` the sum of the negative
ones, the result lies between ``sat(min(P, 127) + M)`` and
``sat(max(M, -127) + P)``. The lower bound is reached by adding every positive
value first, because clipping at +127 then loses as much of ``P`` as it can
and none of ``M``. The upper bound is the mirror case. Without ``P > 127`` or
``M < -127`` no partial sum reaches a limit, so the result is exactly
``P + M``. The model gives both bounds for every position, and its tests check
them against every order of small sets.

Design review R9 shows the effect. With Qm 2, ``Ncb = 512``, ``F = 0``,
``E = 4098`` and rv0, positions 0 and 1 receive nine values and the others
eight. Position 0 takes the values of input indices 0, 1023, 1024, 2047, 2048,
3071, 3072, 4095 and 4096, alternating between the two rows. With descrambled
values +32, +32, +32, +32, +32, -32, +32, -32, -32 in that order, ``P = 192``
and ``M = -96``.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - order
     - partial sums
     - result
   * - input order
     - 32, 64, 96, 127, 127, 95, 127, 95, 63
     - 63
   * - positive values first
     - 32, 64, 96, 127, 127, 127, 95, 63, 31
     - 31
   * - negative values first
     - -32, -64, -96, -64, -32, 0, 32, 64, 96
     - 96

The testbench accepts any result from 31 to 96 at this position, and checks
exact values at every position where neither limit can be reached.

Descriptor fields
-----------------

A ``SEED`` write pushes one entry into the descriptor queue. ``rdm_apb``
copies the group fields and the transport-block fields that the core needs,
and adds the derived fields ``k0`` and ``fs``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 10 52

   * - queue field
     - source
     - width
     - legal range
   * - ``desc_tag``
     - ``GROUP[7:0]``
     - 8
     - any
   * - ``desc_blocks_m1``
     - ``GROUP[11:8]``
     - 4
     - ``C - 1``, with ``C`` from 1 to 16
   * - ``desc_short_count``
     - ``GROUP[20:16]``
     - 5
     - ``Cs`` from 0 to ``C``
   * - ``desc_e_short``, ``desc_e_long``
     - ``LENGTH``
     - 16 each
     - multiple of Qm, 256 to 65,528. Where the group uses both,
       ``E_long - E_short`` is ``Nl*Qm`` with ``Nl`` from 0 to 4. A length
       that no block of the group uses is ignored and may hold any value.
   * - ``desc_cinit``
     - ``SEED[30:0]``
     - 31
     - any
   * - ``desc_qm``
     - ``MODRV[1:0]``
     - 2
     - 0 to 3 for Qm 2, 4, 6, 8
   * - ``desc_ncb``
     - ``NCB[12:0]``
     - 13
     - 512 + F to 4,096
   * - ``desc_fcount``
     - ``FILLER``
     - 12
     - 0 to ``Ncb - 512``, at most 3,584
   * - ``desc_k0``
     - derived
     - 12
     - 0 to ``Ncb - 1``
   * - ``desc_fs``
     - derived
     - 12
     - 0 to ``Ncb - F``

The base graph, ``Zc``, ``K`` and the redundancy version are used only to
derive ``k0`` and ``fs`` and are not queued. ``Zc`` must be at least 1.

``fs = K - 2*Zc - F`` is computed from the shadow registers. A legal group has
``0 <= fs <= Ncb - F``. The queue keeps its low 12 bits, because ``fs = 4096``
is only legal with ``F = 0``, where the filler range is empty and any ``fs``
gives the same positions.

``k0 = floor(n*Ncb / (d*Zc)) * Zc`` by TS 38.212 table 5.4.2.1-2, with ``d`` 66
for base graph 1 and 50 for base graph 2.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15

   * - ``n`` for rv
     - 0
     - 1
     - 2
     - 3
   * - base graph 1
     - 0
     - 17
     - 33
     - 56
   * - base graph 2
     - 0
     - 13
     - 25
     - 43

The dividend ``n*Ncb`` needs 18 bits (at most 229,376) and the divisor
``d*Zc`` 16 bits (at most 33,726). A legal ``Ncb`` is at most ``N = d*Zc``,
so the quotient is at most ``n``, at most 56, and the divider forms 6 bits.
``k0`` is always below ``Ncb`` because ``n < d``. Only the quotient
needs a divider, and for ``Ncb = N`` the result is simply ``n*Zc``. A shadow
write can be followed by the ``SEED`` write's access edge two ``pclk`` cycles
later, and ``pready`` allows no wait state, so ``k0`` and ``fs`` must be settled
within two ``pclk`` cycles of any register write.

.. list-table:: Examples of ``k0``
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - transport block
     - rv0
     - rv1
     - rv2
     - rv3
   * - BG1, ``Zc = 44``, ``Ncb = N = 2904``
     - 0
     - 748
     - 1452
     - 2464
   * - BG1, ``Zc = 64``, ``Ncb = 4096 < N = 4224``
     - 0
     - 1024
     - 2048
     - 3456
   * - BG2, ``Zc = 96``, ``Ncb = 4096 < N = 4800``
     - 0
     - 1056
     - 2016
     - 3456
   * - BG1, ``Zc = 8``, ``Ncb = 512 < N = 528``
     - 0
     - 128
     - 256
     - 432

A start inside the filler range is legal (for example BG1, ``Zc = 16``,
``K = 352``, ``F = 80``, rv1 puts ``k0 = 272`` in [240, 320)). The first value
then goes to ``fs + F``, as in the compact-index rule. Where the fillers run to
the end of the buffer (``fs + F = Ncb``), that position is ``Ncb`` and wraps
to 0. The compact start ``fs`` then equals ``N'``, and block preparation takes
it modulo ``N'`` (design review S13: BG1, ``Zc = 64``, ``K = 1408``,
``Ncb = 1280``, ``F = 256`` and rv3 give ``k0 = fs = 1024``, and row 0 starts
at position 0).

The core derives the rest per block from the queued fields: ``N' = Ncb - F``,
the repetition flag ``E > N'`` and the row length ``E/Qm`` of the
de-interleaver, which is exact because ``E`` is a multiple of Qm.

Read latency
------------

A read request accepted at edge t is answered after edge t+4, so
``read_latency_max`` is exactly 4. The request crosses the field from the east
edge to the banks and its data returns, and the pipeline gives each crossing a
cycle of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register
   * - t
     - request register at the east edge (``rq_valid``, the bank select
       ``rq_select`` and ``rq_addr``, broadcast to every bank, and
       ``rq_row`` with the buffer's rotation ``rq_rot``)
   * - t+1
     - read address register of each bank that holds a word of the row
   * - t+2
     - macro read
   * - t+3
     - capture register beside the macro
   * - t+4
     - output register after the OR over the eight banks of each residue
       and the rotation by ``rq_rot mod 4``, ``dec_rsp_valid`` high

The bank select and the collection both use the rotation that the buffer had
at edge t. A block that takes buffer b sets ``rot[b]`` when its first beat
reaches the write schedule, and that edge can also accept a read of buffer b,
which the decoder may send although its data is not defined. Reading
``rot[b]`` again after edge t would collect that read from banks other than
the four that captured it.

Clocks, resets and test
-----------------------

``clk`` (1.4 GHz) runs the core and ``pclk`` (100 MHz) runs the APB slave,
its registers and the write side of the descriptor queue. The two are
asynchronous. In scan shift both run at 100 MHz.

Clock tree
~~~~~~~~~~

Synthesis gates register groups at the leaves. Because the idle limit counts
the tree as well, each large unit also sits behind a branch gate near the
root. A branch enable is a registered activity term, which opens the branch
one cycle after that activity is seen. The registers that first see traffic
therefore stay on the ungated root, and their valid bits open the branches in
time for the next stage (design review R7).

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - clock
     - registers
     - enable
   * - ``clk``, root
     - input register and ``in_ready``, decoder request register and
       ``dec_req_ready``, buffer control, core side of the descriptor queue,
       core reset synchronizer
     - always running
   * - front end branch
     - the rest of ``rdm_front``
     - ``fe_busy``
   * - schedule branch
     - ``rdm_write_sched``
     - ``ws_busy``
   * - four bank branches
     - eight banks each
     - ``ws_busy``, ``rq_valid``, a clear, the reset clear or a busy bank
       of the eight
   * - read branch
     - response pipeline and collection of ``rdm_read_port``
     - ``rd_busy``
   * - ``pclk``
     - ``rdm_apb``, APB side of the descriptor queue, APB reset synchronizer
     - always running

The synchronized core reset forces all branch enables on, so that gated
units see the reset (design review R8).

The macros take their clock from the bank branch ahead of the bank flops, so
that the macro's 50 ps hold needs no padding on the pins that the
read-add-write path shares (design review R11). Their clock pins are left out
when the tree is built. Each macro then gets a feed of two buffers: a small
one beside the tap, so that the tree's own branches carry one extra input and
no long wire, and a stronger one in the channel beside the macro's clock pins.
The tap is the latest buffer of the bank branch that is expected to bring the
macro's clock pins 10 ps ahead of the earliest flop of its bank, and a feed
that comes out later moves to an earlier tap. The buffers one stage above the
leaves arrive about as late as the bank flops, so the tap is usually the root
buffer of the bank branch. The lead is taken from the setup margin of the
macro's write pins.

The tree is built on placement estimates. Global routing takes the branch
nets to the banks around the crowded field between the macro rows, so their
wire can grow four times and the banks' clock comes late. The global routing
stage therefore evens out the tree again on the global routes, once before
the repairs and once after their incremental routes (run 38).

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - signal
     - direction
     - scheme
   * - descriptor entries
     - ``pclk`` to ``clk``
     - written before the write pointer moves and read only once the core
       sees the pointer
   * - queue write and read pointers
     - both
     - 3-bit Gray code, two-flop synchronizer
   * - queue reset request, acknowledge and hold
     - both
     - levels, two-flop synchronizer
   * - ``IGNORED`` count
     - ``clk`` to ``pclk``
     - 8-bit Gray code, two-flop synchronizer and one more stage. While the
       queue's reset handshake is seen on the ``pclk`` side, the view takes
       a word only when two successive samples agree, because a core reset
       clears several bits at once.
   * - ``rst_n``, ``presetn``
     - port to own clock
     - ``rdm_reset_sync``

All synchronizers are ``rdm_sync`` instances of two flops. Paths into a first stage
are bounded by the ``clk`` period instead of being cut.

Resets
~~~~~~

Each reset is synchronized in its own domain by two flops and an output
flop, and then used synchronously, because no ASAP7 scan flop has an
asynchronous reset. ``core_reset`` rises on the third ``clk`` edge after
``rst_n`` falls and falls on the third edge after it rises. ``apb_reset``
follows ``presetn`` in the same way on ``pclk``. The interface specification,
section Reset and flush, gives what each reset does at the ports.

Either reset empties the descriptor queue on both sides. A reset raises a
request level that crosses to the other side. The other side clears its
pointer and acknowledges, and the requesting side clears its pointer once
the acknowledge returns. A reset that arrives while its side is still in a
handshake is kept and served next, so a pulse of a few ``clk`` cycles between
two ``pclk`` edges is not lost (design review S4). Pushes are refused and
pops blocked until both sides have finished, which ``STATUS.ready`` shows.

After a core reset the block raises ``dec_flush_valid`` and keeps it high
until ``dec_flush_ready``. The decoder answers once it has dropped all
earlier announcements and will send no more frees for them. Until that
transfer no block is taken and no free is acted on.

Scan
~~~~

All flops become scan flops after the power grid is built. The chains are
stitched after global placement, in 16 chains that never mix clocks. Chain
15 holds the ``pclk`` registers and chains 0 to 14 the ``clk`` registers. The
``clk`` flops are cut into 15 bands of equal count from west to east, in the
order of the ``scan_in`` pins. Each chain runs down the west half of its band
and back up the east half, so that it starts and ends near the north edge. A
chain never ends on a first synchronizer stage, because the crossing check
would then see ``scan_out`` driven from an unsynchronized flop.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - state
     - ``scan_en``
     - ``test_mode``
     - effect
   * - functional
     - 0
     - 0
     - resets through their synchronizers, clock gates follow their enables
   * - shift
     - 1
     - 1
     - flops shift from ``SI``, all clock gates are open, both clocks at
       100 MHz
   * - capture
     - 0
     - 1
     - resets come straight from the pins, all clock gates are held open

``scan_en`` and ``test_mode`` reach each clock gate through its test enable,
leaf gates included.
The scan ports stand in the RTL with ``scan_out`` tied low until the chains
are stitched.

Floorplan
---------

The outline follows from the cell area at a starting utilization of 60% and
an aspect of 3:2, long side east-west, and is fixed at RTL freeze. The
floorplan script computes it from the synthesized netlist:

    core area = (cell area + macro area) / 0.60, width = sqrt(1.5 x core area)

The width is then raised, if needed, to eight mirrored pairs of macros with
their channels, and snapped to 0.108 um. The height is width / 1.5, rounded up
to 2.16 um. A margin of 2.16 um surrounds the core.

The first column below uses the cell budget of about 90,000 cells, a fifth of
them scan flops, and is an estimate. The second is the flow's first
placement. Its trial synthesis came out far above the budget, so the outline
is derived again before it is frozen.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - budget (estimate)
     - first placement
   * - cell area
     - 12,800 um2 (about 90,000 cells)
     - 62,366 um2 (471,454 cells)
   * - macro area, 32 x 8.36 x 28.0 um
     - 7,491 um2
     - 7,491 um2
   * - core
     - 225.288 x 151.200 um
     - 417.960 x 278.640 um
   * - die
     - 229.608 x 155.520 um
     - 422.280 x 282.960 um
   * - pair pitch, eight pairs a row
     - 28.161 um
     - 52.245 um
   * - channel between the pin edges of a pair
     - 9.281 um
     - 33.365 um
   * - band between the macro rows, inside the halos
     - 31.24 to 124.20 um (92.96 um)
     - 31.24 to 251.64 um (220.40 um)

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 825d793, and unchanged in later commits. From
then on an RTL change needs a reason from a report, a review finding or a
failing test, which its commit and its run record give. The outline below
comes from the synthesized netlist of the frozen RTL at 60% starting
utilization and 3:2 (CI rehearsal of commit 6465f9c), and the flow's settings
hold it fixed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - at freeze
   * - LANES
     - 32
   * - cells at synthesis
     - 179,307 (21,020 flops), 23,544 um2
   * - macro area
     - 7,491 um2
   * - core
     - 278.640 x 185.760 um, 51,760 um2
   * - die
     - 282.960 x 190.080 um, 53,785 um2
   * - pair pitch and channel between pin edges
     - 34.830 um and 15.950 um

Placed timing was 880 ps short of the period at the freeze, and its fix is
an RTL change with such a reason. The RTL changes since the freeze came from
failing tests (runs 36 and 37).

The frozen RTL does not route in this outline. Global routing needs 121.65%
of the resources on M2 to M7, and 106.21% in an outline of 1.43 times the
area (run 25), since longer wires eat most of the added tracks. By that trend
the core would need about 2.2 times its area, which matches the share by which
the design exceeds its planned size. The planned size of about 82,000 cells
therefore stands, and the write schedule's wiring has to shrink to meet it.

Macros
~~~~~~

The 32 macros stand in two rows of sixteen along the south and north core
edges, bank k in row k div 16 and column k mod 16 from the west. Each row
holds eight pairs. The even column of a pair is mirrored (``MY``) and the odd
one is not (``R0``), so the two M4 pin edges face one channel that holds the
pipelines of both banks. Neighbouring pairs stand 2.16 um apart back to back.
Each macro has a halo of 1.08 um, is placed ``FIRM`` and keeps ``R0`` or
``MY``. The channel must hold two bank pipelines and is at least 6.48 um.

The band between the rows carries the data flow from west to east. The input
stage and the descrambler sit at the west edge, segmentation and block
preparation next, the stream slots and bank arbiters at the centre of the
field, and the read collection and output registers at the east edge. The
farthest bank is then about 150 um from the slots in the budget outline.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - ports
     - layers
   * - west
     - soft-value input
     - M4, M6, inside the band
   * - east
     - decoder read port and buffer handshake
     - M4, M6, inside the band
   * - north
     - APB, clocks, resets, test
     - M5, M7, over the whole edge
   * - south
     - none
     -

The north pins use the vertical layers, which leave the edge over the macro
row (design review R15). Pins keep 2 um from the corners. The pin order note
gives the place of each pin.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - layer
     - width and pitch
     - use
   * - M1, M2
     - 0.018 um, 0.54 um
     - rails along the cell rows
   * - M5
     - 0.12 um, 5.796 um
     - straps over the core, joined to the rails and to M8, six to a bank
       pair
   * - M5 over the macros
     - 0.12 um, 2.16 um
     - straps across each macro's M4 supply pins, joined to M8
   * - M8, M9
     - 1.6 um, 8.1 um
     - mesh that forms the block's supply pins

Signals stay on M1 to M7 and leave M8 and M9 to the grid. The M5 straps are
offset so that a strap lies within 1.4 um of each end of the rails in the
bank channels and at the core's sides, where the bank branches' leaf clock
buffers gather, and the mesh is twice as dense as the bump sites, whose
stripes it keeps. The stacks from M5 to M8 have at most 10 rows of cuts, so
that their M6 and M7 pads take no more track than before (run 30). Static drop is
judged at most 3% per rail, with each macro at 1.5 mW (an estimate) and the
feed points at the chip's bump sites over the block. The routed grid drops
2.67% on VDD and 2.55% on VSS so, worst at leaf clock buffers at the east and
west ends of the field (run 33).

Timing budget
-------------

Timing figures are taken at SS, 0.63 V and 100 C. The cycle leaves about
546 ps of cell and wire delay between two scan flops. From the clock tree on,
the flow also times FF (0.77 V, 0 C), where hold is shortest, and repairs
hold at both corners with a margin of 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - ps
     - remaining
   * - ``clk`` period
     -
     - 714
   * - setup uncertainty
     - 20
     - 694
   * - 5% on-chip variation on the data path (divide by 1.05)
     - 33
     - 661
   * - scan flop clock to output (``SDFHx2``, RVT, 20 ps clock slew, 6 fF)
     - 115
     - 546

The capturing flop's setup time (about 20 to 30 ps for these slews) and the
clock skew are not in this figure, so a path near 546 ps still needs a few ps
of useful skew or an LVT launch flop, whose clock to output is 30 ps shorter.

The macro has a typical view only, so it is derated by 10% instead of 5%. Its
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - macro figure
     - typical
     - as timed
   * - clock to read data
     - 218 ps
     - 240 ps
   * - setup of write and read pins
     - 50 ps
     - 50 ps
   * - hold of write and read pins
     - 50 ps
     - 50 ps

The read-add-write path of a bank runs from the macro's read data through the
gate of the add's write cycle and the saturating add to the macro's write pins
in one cycle. It gets ``(714 - 20 - 50 - 240) / 1.05``, about 385 ps, and must
stay beside its macro.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers. All
core outputs come from registers. Each core input goes to a register beside
its pin, through at most the AND of a valid with its ready, except
``dec_cb_ready``, which passes a few gates of the announcement logic first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - clock
     - outside
     - inside
   * - soft-value input, both directions
     - ``clk``
     - 285 ps
     - 409 ps
   * - every ``dec_`` port, both directions
     - ``clk``
     - 320 ps
     - 374 ps
   * - APB, both directions
     - ``pclk``
     - 5 ns
     - 4.98 ns
   * - ``scan_in``, ``scan_out``, in shift only
     - own chain's clock
     - 3 ns
     - 6.98 ns

The inside figure is the period less the outside budget and the setup
uncertainty. It holds the port wire, the flop and any logic at the port.
``rst_n`` and ``presetn`` are asynchronous and bounded by one ``clk`` period
to the first synchronizer stage.

Long paths
~~~~~~~~~~

These paths are expected to set the clock, and each is given a cycle of its
own or a place in the floorplan.

- The running offset, a one-cycle loop that compares the beat count with the
  values left in the block, takes small values modulo Qm and feeds every
  lane. The loop reads its own copies of the beat count and of the values
  left, apart from those of the lane flags and the ready logic. It keeps the
  upper bits of the values left, less one, in a register, so that the borrow
  of the low bits only selects.
- The decode and merge from edge 4 into the stream slots, which the first
  trial synthesis found to be the longest path of the design.
- The 8:1 bank mux with its oldest-first grant, over up to 150 um from the
  slots at the centre to the farthest bank.
- The read address from the request register at the east edge to the banks
  at the west end, through the row compare in each bank.
- The read-add-write beside each macro (above).
- The row map of a clear, 128 bits from buffer control to every bank, which
  each bank selects from in the second cycle of ``clr_active``.

Verification
------------

The interface specification and the reference model come before the RTL.
``model/rdm_model.py`` computes the buffer images bit-exactly from the
descriptors and input beats, and gives the range of results where repetition
meets saturation. Its tests (``tests/test_model.py``) compare it with an
independent open implementation of TS 38.211 and TS 38.212 (py3gpp), with
hand-worked cases and with all orders of small sets. ``model/schedule.py``
is the cycle model of the write schedule, and ``model/schedule_search.py``
runs it over the legal parameter space (``tests/test_schedule.py``).

Testbench
~~~~~~~~~

``tb/gadag_rdm_tb.sv`` is written from the interface specification and
observes the ports only. It checks all positions of each announced buffer
against the model, and each response four edges after its request.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers, with the rows of the design review
   * - ``workload``
     - sustained input at full rate over twelve groups of every Qm and
       redundancy version (BG1, Zc 64, Ncb 4096, F 64, E 3936 to 4032),
       ``values_per_kcycle``, latencies, and the activity for power
   * - ``idle``
     - blocks whose last beat holds several runs past a row's second, from
       the rotation after reset, then 2,000 idle cycles with clocks running
       for the idle power ratio, then a beat and a request in the first cycle
       after idle (R7)
   * - ``modes``
     - registers, unmapped addresses, every Qm with every redundancy
       version, a refused push into a full queue
   * - ``repetition``
     - saturating combining (R9) and the five-block deadlock case (R4)
       with a decoder reading all the time
   * - ``repetition_groups``
     - a repetition group followed by a full-rate group (R4)
   * - ``boundaries``
     - the aligned boundary cases of R1
   * - ``boundaries_mixed``
     - the spill cases of R2, the wide boundary beat of R13, the wrap of
       S1, and third runs of a row at many block edges
   * - ``short``
     - the short-block rates of R3, reported as figures, a group of 16
       blocks, and the full rate at ``Ncb = E = 512`` with and without a
       wrapped dirty range (S12)
   * - ``core_reset``
     - ``rst_n`` in mid-traffic and in mid-read, a free before the flush, an
       old free against a new block in buffer 0 (R6, S3), a short pulse
       between ``pclk`` edges (S4), a refused push during the reset (R5)
   * - ``apb_reset``
     - ``presetn`` in mid-traffic, a write in its first cycle, registers
       reset, the open group announced to its end (R5)
   * - ``frees``
     - frees of a full buffer, with a wrong number, of a clean buffer, twice
       and stale, and the ``IGNORED`` wrap (R6), the start in the filler
       range of S13, and the clear time of plain, wrapped and repeating
       blocks
   * - ``random``
     - random groups, some with repetition, with random gaps on all ports

.. list-table:: Figures
   :header-rows: 1
   :widths: 24 56 20

   * - figure
     - definition
     - limit
   * - ``values_per_kcycle``
     - values accepted per 1,000 cycles while ``in_valid`` is held high in
       the sustained workload
     - at least 32,000
   * - ``write_latency_max``
     - edges from the one that accepts a block's last value to the one at
       which ``dec_cb_valid`` rises for it, with the decoder taking every
       announcement at once
     - at most 14, or 15 where ``dec_cb_valid`` rises one edge after the
       last commit (interface specification, section Buffers and
       announcements)
   * - ``read_latency_max``
     - edges from an accepted request to ``dec_rsp_valid``
     - 4

Own checks
~~~~~~~~~~

The sign-off command covers the testbench on RTL and netlists, equivalence,
crossings, timing, the layout, the grid and static drop. The project's own
checks cover the rest.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - check
     - what it does
     - passes when
   * - scan shift
     - shifts a pattern through each chain of the final netlist in mode
       shift and compares it at ``scan_out``
     - each chain returns its pattern after its length
   * - four-state reset
     - starts all flops unknown, holds both resets for four cycles of their
       clocks and runs past the reset clear
     - no control output (``in_ready``, ``dec_req_ready``,
       ``dec_rsp_valid``, ``dec_cb_valid``, ``dec_flush_valid``,
       ``pready``, ``pslverr``) is unknown
   * - write latency
     - a monitor on the bank write ports of the RTL, over the testbench
       runs without repetition
     - each value committed at most 14 edges after it was accepted
   * - block preparation
     - runs ``rdm_block_prep`` alone beside a model of the queue, on groups
       drawn from the model, among them starts in fillers that end the
       buffer. Groups are pushed while the queue has room, the queue is left
       full for four walks at times, and core resets and emptied queues drop
       queued entries (``make prep-check``)
     - each block's row starts and last position equal the model's, each
       group starts with its own descriptor, and a group queued for four
       walks starts without a wait
   * - utilization
     - core area against cell and macro area of the placed block
     - 60% at the start, at most 72% placed
   * - SLVT share
     - SLVT cells of the final netlist over all cells
     - at most 28%
   * - idle power
     - standard-cell power of the idle run over that of the sustained
       workload, with clocks running in both, at TT on the database after
       the clock tree with the activity of the RTL runs on every register
     - at most 15%
   * - clock tree
     - insertion delay and spread at the port registers of each edge, at
       the macro clock pins and over all ``clk`` registers, and each macro's
       lead over the earliest flop of its bank
     - a report for every group; the figures are judged against the plan
       in the run records
   * - floorplan and pins
     - ``scripts/check_floorplan.tcl`` holds the placed database and the
       flow's settings to the aspect, utilization, macro count, rows, pairs,
       orientations and keep-outs, to each port's edge and layer, to 16
       chains that never mix clocks or end on a first synchronizer stage, and
       to signals on M7 at most
     - no failure
