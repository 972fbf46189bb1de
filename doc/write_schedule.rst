Write schedule
==============

The write schedule (``rdm_write_sched``) takes one beat a cycle from the front
end, its control at edge 3 and its values at edge 4. It packs the values into
masked 64-bit word writes and hands each bank at most one word a cycle. Word
``w`` of buffer ``b`` goes to bank ``(w + rot[b]) mod 32`` at address
``{b, w div 32}``, as the unit boundaries note fixes. The schedule has to keep
every value's arbitration wait at 7 cycles or less, so that a value accepted
at edge t is committed by edge t+14, and it has to do so at 32 values a cycle
without holding the input. We reach both, but for the listed misses, with
eight write streams, a bank rotation chosen at each block boundary, one head
entry a stream slot and a small spill store a stream. The cycle model in
``model/schedule.py`` is the reference for the RTL, cycle by cycle, and
``model/schedule_search.py`` runs it over the parameter space.

Streams and slots
-----------------

Each value belongs to a de-interleaver row, and within one block a row writes
consecutive positions. A stream takes the words of one row, or of part of a
row for the low orders, so that it writes consecutive banks.

.. list-table::
   :header-rows: 1

   * - Qm
     - stream of a word of row i on bank X
     - banks of one stream slot
   * - 8, 6
     - i
     - X, X+8, X+16, X+24
   * - 4
     - 2i + bit 3 of X
     - X, X+16
   * - 2
     - 4i + X div 8
     - X

Slot ``(s, c)`` is the head entry of stream s for banks with ``X mod 8 = c``,
and only heads arbitrate. Behind the eight heads of a stream sits its spill
store, a short list of entries in age order, each tagged with its column. A
word goes to the spill store when its head is taken by another word or an
older word of its column already waits there. The oldest spill entry moves up
to its head at the edge where that head is free, and only the oldest does, so
the entries of one column leave in order. An entry holds the bank's upper two
bits, the buffer, ``w div 32``, the byte mask, eight data bytes, the
repetition flag and an age, and a spill entry also its column. Each
``rdm_ws_slot`` holds the eight heads and the spill store of one stream.

The values are descrambled 6-bit soft values, from -32 to +32, so bit 7 of
``lane_value`` repeats bit 6. The schedule keeps seven bits a byte, and the
arbiter sign-extends them to ``wr_data``. An assertion checks bit 7 of every
value that a run takes. A head's bytes outside its mask are 0, as are those of
``wr_data``.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - streams, heads a stream
     - 8, 8
   * - spill entries a stream
     - 4
   * - spill entries a stream takes at one edge
     - 3
   * - head entry
     - 78 bits (key 8, mask 8, data 56, repetition 1, age 4, valid 1)
   * - spill entry
     - 81 bits (a head entry and the column)
   * - age
     - cycles since the entry was made, saturating at 15

Decode
~~~~~~

The front end presents a beat's values in rank order: lane m holds the m-th
value, ``lane_valid`` is a thermometer, and the lanes of block slot 0 lie
below those of block slot 1. A beat holds one group only, so both block slots
have one Qm, and a block in slot 1 starts in the beat. Within a block slot the
values of row i therefore sit Qm lanes apart. The decode (``rdm_ws_decode``)
uses this in two cycles.

The control of a beat (the lane thermometers, the row of lane 0 and the block
fields) comes from the front end's edge 3 registers, a cycle ahead of its
values. In the cycle before edge 4 the decode takes the steps below on the
control and the row state alone, and registers at edge 4 every run's words
(valid, column, key, mask and stream), its entries, its ring turn and the
choice of slot and row behind each run. In the cycle after edge 4 only the
values pass: they take the alignment and gather of step 1 with the registered
amounts, are folded into each run's ring over its registered entries and
turned onto the planes. The latency of every value and the cycle behaviour of
the schedule are the same as with the whole decode after edge 4.

1. Alignment. Slot 0's lanes move up by the row of lane 0 and slot 1's lanes
   move down to lane 0, so that row i of either slot sits at entries
   ``i + Qm*t``. A strided gather then gives each row its values of each slot
   in order, at most ``LANES/2 + 1`` of them.
2. Runs. A row's values have consecutive positions except at the block's two
   jumps, the filler skip (from ``fs - 1`` to ``fs + fcount``) and the wrap
   (from the last position to the first). The runs come from registers (see
   Row state below), since the front end sends no positions. Entry t of a
   row belongs to its first run while ``t`` minus the row's first entry is
   below the row's distance to the next jump, to its second run while it is
   below that distance plus the length to the jump after, and to a third run
   beyond. The runs of a row are taken in lane order: slot 0's runs, then
   slot 1's runs.
3. Windows. Every run is shifted by ``(first position - first entry) mod 8``
   into a window of three words, so that each value sits on its own byte. A run
   spans at most 16 positions at 32 lanes, so its first and third word never
   share a byte, and the window folds into two planes by column parity. At 40
   lanes the window has four words and four planes, by column mod 4. Only the
   byte masks go through the window. The values go straight to the planes,
   taken as one ring of ``8 * PLANES`` bytes. The ring turns by the shift and
   by 8 bytes for each step of the column of window word 0 mod ``PLANES``.
4. Words. Window word j of a run is word ``first word + j - j0`` of its
   buffer, where ``j0`` is the window word of the run's first value. Its bank,
   column, key, mask and stream follow from that. Stream s takes the planes
   and words of its row (row s, s/2 or s/4 by Qm) and keeps the words on its
   own banks. The words go to the slots in run order and, for the heads, by
   column. Each stream also gets its own words of the beat's two runs past a
   row's second (sets 2 and 3).

Row state
~~~~~~~~~

For each row of the block in slot 0 the schedule holds the position of the
row's next value, its distance (the values up to and including the next
jump's source) and which jump that is. The announced block gets the same from
its row starts in the stage register, together with the length from each
jump's landing to the next jump's source: ``ncb - fs - fcount`` after the
filler skip and ``fs`` after the wrap where the block has both jumps, ``N'``
where it has one. At each beat the block that will hold slot 0 next moves on
by its values of each row in the beat, crossing at most two jumps. Only the
thermometers, the row of lane 0 (``first_row``) and these registers then set
the runs, the rotations and the word keys.

The row state moves on at edge 4, with the control of the beat, a cycle before
the beat's words reach the slots. The row registers, the jump lengths of the
block in slot 0 and the decode's edge 4 registers are clocked by the front
end's branch. The schedule's own branch follows ``ws_busy``, which covers the
beat at edge 4 but not the one at edge 3, so it can still be stopped at the
edge that loads them.

Windows and sets
~~~~~~~~~~~~~~~~

Each row has a window for its first run (set 0) and one for its second run
(set 1), which is slot 0's run behind a jump or else slot 1's first run. Slot
1's first run takes set 1 even where slot 0 has no value of the row. Runs past
a row's second share two more windows of the beat in row order: the first
such run takes set 2 and the second set 3. Three runs in one row arise where a
jump meets the block boundary in a beat, or where the wrap and the filler skip
lie within one row's values (for example ``fs`` below 16). Four runs in one row
need both at once. The model flags a fifth run in a row, or a third run past
the second in a beat, and the RTL asserts against both (``extra_run``).

Runs past the second
~~~~~~~~~~~~~~~~~~~~

A crossing is a pair of consecutive values of one row in one block slot of a
beat whose positions are not consecutive, because the filler skip or the wrap
lies between them. Every run past a row's second starts at a crossing, so a
beat never has more runs past the second than crossings. A row with values in
slot 0 has ``j0 + n1 - 1`` of them, where ``j0`` counts its crossings in slot
0 and ``n1`` its runs in slot 1, and a row with values in slot 1 alone has
``j1``.

Without repetition a block's values reach each compact position at most once,
so each of the two jumps is crossed at most once a block. Where the two
blocks of a beat differ in length by at most ``4*Qm``, as TS 38.212 section
5.4.2.1 gives them for up to four layers, the old block's row tails and the
new block's row heads lie on separate stretches of compact positions. The
beat then crosses at most two jumps and the two windows are enough.

Two kinds of beat would cross more jumps.

- Repetition. The rows of a block with ``E > N'`` pass each position more
  than once, so several rows can cross one jump in the same beat, most of
  all where ``E/Qm`` lies within a few values of a multiple of ``N'``. With a
  block boundary in the beat, or a jump length (``fs`` or
  ``Ncb - fs - F``) below a row's values in a beat, the beat would cross
  more than two jumps. In the case of design review S7 (BG1, Zc 12, Ncb 792,
  F 239, rv0, Qm 2, E 430 then 2208, full beats) the beat that ends the short
  block would hold row 0's positions 0 and 240 to 247 and row 1's 790, 791, 0
  and 240 to 245 of the repetition block, which is three crossings and three
  runs past the second.
- Lengths apart without repetition. Where ``E_short`` and ``E_long`` differ
  by more than ``4*Qm``, row i of one length can end on a jump at the
  compact position where row b of the other starts, and both blocks of the
  boundary beat cross it. With ``fs`` below a row's values in a beat, the
  other jump adds one or two crossings. BG2, Zc 40, Ncb 1890, F 319 (``fs``
  1), rv3, Qm 4 with E 584 then 384 at full beats crosses three jumps in
  beat 18, and the model stops on the third run past the second. The
  interface excludes such lengths.

The front end cuts repetition beats so that the first kind never reaches the
decode (specification, Data flow). A beat that reaches a block's end where
either block repeats is cut there, so a repetition block shares no beat. A
repetition block with fillers whose shorter jump length J is below 16 comes in
parts of ``Qm*max(J, 1)`` values where that is below 32. A row then has at
most J values of a repetition beat, or at most 16 where J is 16 or more, and
a stretch of that many consecutive compact positions holds one jump at most.
Each row crosses one jump at most, has two runs, and no run passes its
second. The model's source cuts its beats the same way.

The ``windows`` section of the search counts the runs past the second in
every beat as the source cuts them, without running the schedule. It draws
three kinds of groups, with ``fs`` mostly below 17, and for the second and
third kind also lengths that put a row's end or several rows on one jump. The
figures come from one run of 12,000 cases (``--sections windows --windows
12000``, 50 s with four workers). No beat had more runs past the second than
crossings. Before the cuts the same repetition cases had 4,216,588 beats, and
1,320 cases had a beat with one to seven runs past the second.

.. list-table::
   :header-rows: 1

   * - groups
     - cases
     - beats
     - cases by most runs past the second in a beat
   * - without repetition, lengths at most ``4*Qm`` apart
     - 4,000
     - 432,050
     - 0: 3,482, 1: 511, 2: 7
   * - without repetition, lengths drawn apart
     - 4,000
     - 435,796
     - 0: 3,288, 1: 659, 2: 49, 3: 4
   * - with repetition
     - 4,000
     - 6,855,130
     - 0: 4,000

The ``legal`` section (Search below) keeps to the length rule. Of its 9,000
cases none had a beat with more than two runs past the second (8,373 cases
with none, 612 with one, 15 with two). Before the cuts, 65 of them had such a
beat (40 with 3, 20 with 4, 4 with 5 and 1 with 6), each with a repetition
block.

Merge and spill
~~~~~~~~~~~~~~~

At edge 5 each stream is rewritten in this order:

1. Granted heads leave. Heads and spill entries that stay age by one.
2. The oldest spill entry moves up if its column's head is now free.
3. The words of sets 0, 1 and 2 of each column, in set order, merge into the
   head with the same key, or take a free head where no spill entry of the
   column waits. A word of set 3 never goes to a head.
4. A word that found no head merges into the youngest spill entry where that
   entry holds its word. This keeps a word split over two beats in one entry.
5. The words left are appended to the spill store, set by set and by column
   (set 3 in run order). A run that passes column 7 is taken from its first
   word past the pass. The word with e words behind it becomes entry e, so the
   last one is the youngest. More than three at one edge, or more entries than
   the store holds, is an overflow, which the model counts as an error and the
   RTL asserts against.

A word of a repetition block never merges into an entry that already holds
one of its bytes, because the bank must add both values. The two then take
separate entries and separate read-add-writes. Words of one head never share a
byte, so the head's next data is an OR of the planes and the kept bytes.

The slot compares each word's key and bytes with its column's head and with
the oldest spill entry before the grant is known. The grant then only chooses
between the two results. ``held`` and ``held_buffers`` are registered from the
surviving heads, the spill store and the beat's words, because every word of
the beat lands in an entry and every spill entry stays or moves up.

Arbitration
~~~~~~~~~~~

Bank X looks at the heads of the eight slots ``(s, X mod 8)`` whose entry is
for bank X. With ``wr_ready[X]`` high it grants a plain head (of a block
without repetition) before an add, the oldest head within each kind, and the
lower stream among equal keys. An add holds the bank's ready low for 1 to 5
cycles after its grant, one for the add and up to four more while decoder
reads delay its read, so a plain word that let two adds go first waited 12
cycles in the model (design review S9). Each pair of streams in a column has
one compare of ``{!rmw, age}``, with the kind as the top bit, so the kind
widens the compare by one bit and adds no stage behind it on the slot cycle's
path. Its timing has not been measured in synthesis.

The grant drives ``wr_valid``, and ``wr_addr``, ``wr_byte_en``, ``wr_data``,
``wr_rmw`` and ``wr_buf`` carry the chosen head whatever ``wr_ready`` is, so
the bank's ready stays off the data path. The bank registers them at the next
edge while its ready is high, and uses them only with ``wr_valid``. A head
made at edge 5 and granted in the cycle after edge ``5 + w`` is in the bank's
write register at edge ``6 + w`` and in the macro at ``7 + w``, so the write
latency is ``7 + w`` and ``w`` is the head's age when it is granted. A spill
entry keeps its age when it moves up, so ``w`` counts its time in the spill
store too.

Inside one block a stream writes consecutive banks and holds at most one head
for each bank, so a bank never has more than eight heads. Oldest-first service
then bounds the wait of a plain word by the number of older plain heads
present when it arrives, at most seven, since adds on its bank wait behind it.
Merging does not break the bound, because a merged value takes the age of the
older entry and leaves with it. The bound can fail where a stream's run jumps,
at a wrap, a filler skip or a block boundary, where a word waits in the spill
store, or where an add granted before the word arrived still holds the bank's
ready low. The rotation rule below covers the boundary, and the search covers
the rest. An add waits only while a plain head of its bank is present, and no
target applies to its wait.

Bank rotation
-------------

Rows of one block are evenly spaced in compact order, so in the aligned cases
of the design review all eight rows sit on one bank at once. Steady streaming
keeps such a block at a wait of exactly 7. At a boundary the new block's row
heads must therefore land where the old block's row tails do not, and a
stream should carry on much as if the block had not ended. The rotation of the
new block's buffer places one row, the anchor, a few banks past that row's
tail in the previous block:

``rot_new = off + gap   (mod 32)``

with these terms.

- ``off_r = tail_bank[r] - (row_start[r] div 8)   (mod 32)`` for row r of the
  new block. ``tail_bank[r]`` is the bank of row r's tail in the previous
  block, taken as if the row ran on from its start without wrap or filler
  skip. It is ``((row_start[r] + spacing - 1) div 8 + rot) mod 32`` of that
  block, where ``spacing`` is the compact distance from ``row_start[0]`` to
  ``row_start[1]``, plus ``N'`` when that is not positive. This keeps every
  row but the one holding the wrap in step with its own tail, whichever row
  that is. The schedule keeps the tail banks of row 0 and of the last row
  (row ``Qm - 1``).
- ``off`` is ``off_last`` where the previous block has the same Qm and
  ``(off_last - off_0) mod 32`` lies from 1 to 15, and ``off_0`` otherwise.
- ``gap`` is the smallest value from 2 up that is not within one bank of 0,
  ``s`` or ``-s``, with ``s = -(Ncb div 8) mod 32`` from the new block's
  announcement. Rows past the wrap sit ``s`` banks off the others in both
  blocks, so this keeps both groups of new heads off both groups of old tails.
  The least gap of 2 absorbs the drift of up to one word between the short
  and long lengths of a group. Over Ncb from 512 to 4096 the gap is 2 for
  2,913 values and 3, 4 or 5 for 224 each.

Placed from row 0, row i's head lands about
``i * (values a row, old - values a row, new) / 8`` banks off the place that
the gap gives row 0 relative to its own tail.
Within a group the long blocks follow the short ones, so the heads drift away
from the tails by at most 3.5 banks. At a group start the new rows can be
shorter, and the heads then drift back onto the tails. With rows of 511 values
before a group of rows of 509 (BG2, Zc 88, Ncb 4096, Qm 8), row 0 alone puts
the heads of rows 3 to 6 on the banks of their own old tails, and their first
words wait 8 or 9 cycles in the spill store behind the tail words. The
difference ``off_last - off_0`` is the last row's drift. Where it lies from 1
to 15, the last row is the one that would come nearest its own tail, and
anchoring it puts the other rows further past theirs. Where it is 0 or
negative, row 0 is already the nearest. The rows of blocks with different Qm
do not pair up, so row 0 is then the anchor.

The schedule computes the terms from the next-block announcement in two
register stages (compact indices, the last row's start, Qm and the gap, then
the start and tail words of both rows), so it uses the announcement of the
cycle two before the block's first beat reaches edge 4. The unit boundaries
note guarantees that lead. ``rot[b]``, both tail banks and the block's Qm are
written at the edge after the first beat. After a core reset ``rot`` is 0,
both tail banks are 31 and the kept Qm is 8.

The decode needs the new rotation while the first beat is at edge 3, a cycle
before the second stage holds it. It makes the same choice from the first
stage, which that lead has loaded by then, and keeps the rotation of the block
in slot 0 in a register of its own for the later beats. An assertion checks
that this rotation equals the one written to ``rot``.

We tried a gap of 1 with the row 0 tail taken as it is. That missed by one
cycle (wait 8) between short and long blocks of one group, and by up to three
(wait 10) where row 0 held the wrap (BG2, Zc 72, Ncb 3600, rv3, Qm 6, E near
3072). A gap of 2 with the actual tail still missed by one cycle at BG2, Zc 56,
Ncb 2800, rv2 and rv3, Qm 8, E 2048 to 2064, which the wrap-aware gap fixed.
The model keeps the rotation from row 0 alone as ``anchor="first"``.

Input hold
----------

Blocks without repetition never hold the input. The search below confirms that
the heads and four spill entries a stream are enough without a hold. Three
were enough in the search, and the fourth is for the sequence of groups of
design review S6, which the search does not build.

A repetition block can stall any bank for several cycles (``wr_ready`` low
while an add waits), and the hold reaches the input too late to protect the
slots: with ``ws_hold`` high in the cycle after edge c, the beats accepted at
edges c-3 to c+1 still arrive. ``ws_hold`` is a register, and the schedule
therefore lets repetition blocks in one beat at a time.

- The throttle is on while a beat between edges 2 and 4 holds a value of a
  repetition block (``rmw_in_flight`` from the front end's stage 2 and 3
  registers), while the beat at edge 4 holds one, while a repetition block
  is open and while any head or spill entry is of a repetition block.
- While it is on, ``ws_hold`` opens for one cycle only when it has been high
  for the last six cycles, every head and spill entry is empty and no beat is
  at edge 4.

A beat let in by a window in the cycle after edge h is accepted at edge h+2,
is at edge 4 at h+6 and in the slots at h+7. The next window needs ``ws_hold``
high in the cycles after edges h+1 to h+6, so it sees that beat either at
edge 4 or in the slots, and a beat always finds the slots empty. A repetition
block then takes at most one beat in seven cycles, and no target applies to
it.

The announcement is not a term of the throttle, because a block is announced
for the whole of the block before it. With that term a block without
repetition followed by one with repetition took about 3.4 values a cycle
(design review S8). The throttle now starts from the first value in flight.
Where that value is accepted at edge a with the throttle off, the throttle is
on in the cycle after edge a+2, ``ws_hold`` is high from edge a+3 and
``in_ready`` is low from edge a+4. The beats accepted at edges a to a+4, the
first repetition beat and the four behind it, therefore arrive at full rate.
``ws_hold`` first opens in the cycle after edge a+9 at the earliest, so no beat
is accepted at edges a+5 to a+10. Between two repetition blocks the throttle
drops once the earlier block's last word has been granted and nothing of the
next is in flight, and the next block then starts the same way. Where the next
block's first value comes in one beat with the earlier block's last, the
earlier block is still open at the window that lets that beat in, so the
throttle stays on and the windows go on. The search found that the five
beats fit in the heads and the spill stores behind the words of the block
before them (Results below).

Pending and busy
----------------

``ws_pending[b]`` is high while a block whose first beat has reached edge 4
has not yet shown its last beat there, while the beat at edge 4 holds values
of buffer b, or while any head or spill entry holds a word of b. A granted
word is still in its head in the cycle of its grant, so the flag drops in the
cycle after the last grant, when the word sits in the bank's write register.
The buffer control then finds the buffer full and ``dec_cb_valid`` rises on
the edge that commits the word.

``ws_busy`` is high while a beat is at edge 4, a block is open, a head or
spill entry is valid, ``ws_hold`` is high or ``rmw_in_flight`` is high. An
announcement keeps it high only for the cycle in which it is new and the two
after, which is enough for its two register stages to load. The front end
flips ``next_toggle`` at each load of the announcement, and the schedule
counts an announcement as new while the toggle differs from its own copy.

Every term of the throttle is also a term of ``ws_busy``, so the branch runs
in each cycle in which the hold can change. ``rmw_in_flight`` starts the
branch in the cycle after edge a+2, and ``ws_hold`` rises at edge a+3 as it
does with the branch running. A repetition announcement used to keep
``ws_busy`` high for as long as it was present, because the throttle read it.
During idle with such a descriptor queued the branch then ran and ``ws_hold``
opened every seven cycles (design review S11). The announcement now keeps the
branch running for three edges like any other.

Search
------

``model/schedule_search.py`` runs the model with spill stores of 16 entries
and no limit on appends, and records, for each case, the worst wait of any
value of a block without repetition, the most spill entries any stream needed,
the most words any stream appended at one edge, and any error (a run past the
allowed windows, a byte given twice, a run that did not finish). A case fails
on a wait over 7, a need of more than three spill entries or more than three
appends, or an error, in every section (the results below were taken with
these limits, before a stream had its fourth spill entry). A run with four
worker processes (``python3 model/schedule_search.py --workers 4``) took 31
minutes on a shared machine, and ``--sections`` runs some sections alone. The
sections are these.

- Listed: the design review's cases R1 (Qm 8 with E 2048, 2040, 2056, 2064
  and Qm 6 with E 1536, 1542), R2 (Qm 2, E 530, Ncb 2640, rv0, and the Qm 8
  E 2048 group followed by a Qm 2 E 448 group), R13 (BG1, Zc 13, Ncb 858,
  rv1, Qm 8, E 848) and the beat with three runs of one row (BG1, Zc 60,
  Ncb 3960, rv2, Qm 2, E 1984, first beat of 16 lanes).
- Sweep: every lifting size whose full buffer ``Ncb = 66 Zc`` or ``50 Zc``
  lies from 512 to 4096 (24 of each base graph), every rv and Qm, F 0, with a
  structured set of E: the four lowest and four highest legal lengths, every
  length with ``E/Qm`` within two of a multiple of 256, and 24 seeded random
  lengths. Each case is a group of blocks of E, E and E + Qm, with a first
  beat of 32 lanes or of a random count.
- Dense: every legal E for four buffers (BG1 Zc 44, BG1 Zc 60, BG2 Zc 80,
  BG1 Zc 13), every rv and Qm, as a group of E and E + Qm.
- Random: one to three groups with new parameters at each group start
  (either base graph, any lifting size, full or limited ``Ncb``, random F,
  rv, Qm and E, up to three blocks of short and long length), with beats of
  three kinds (a short first beat, random lane counts, mostly full beats with
  random counts among them) and the announcement either two cycles ahead or
  early. A random lane pattern offers as many values as it has lanes set, in
  rank order.
- Repetition: random cases as above in which about half the blocks repeat
  (E up to three times ``N'``), with every repetition grant followed by 1 to
  5 cycles of ``wr_ready`` low at its bank (the bank holds it low for one
  cycle of each add, and up to four more while decoder reads delay the add's
  read). Nothing may be lost or overflow, every case must finish, and the
  values of blocks without repetition must meet the wait of 7 (1,422 of the
  cases hold such blocks).
- Mixed: groups whose blocks differ in repetition, with the ready model of the
  repetition section. The design review's S9 case (BG1, Zc 32, Ncb 2112,
  F 102, rv2, Qm 8, E 2008 and 2016) runs with 200 ready draws. Then 2,000
  random cases take one of four forms at equal odds: a split group (short
  blocks of the longest E without repetition, long blocks that repeat, two to
  four blocks with at least one of each), a split group before or after a
  random group, a group without repetition followed by one with repetition,
  and the reverse. Lane patterns and the announcement lead are drawn as in the
  random section.
- Legal: one to three groups within the length rule of TS 38.212 section
  5.4.2.1 for up to four layers, ``Cs`` blocks of ``E_short`` and then blocks
  of ``E_short + n*Qm`` with n from 0 to 4. A group holds 1 to 16 blocks and
  any ``Cs``. Base graph, lifting size, full or limited ``Ncb``, F, rv and Qm
  are random. A quarter of the buffers have ``fs`` mostly below 18, and another
  quarter have K off ``22*Zc`` or ``10*Zc`` with ``fs`` mostly below 18 as
  well. ``E_short`` is drawn uniformly, near
  ``N'``, with ``E/Qm`` near a multiple of 64, 128 or 256, with a row's end or
  start next to a jump, with repetition up to three times ``N'``, or near a
  multiple of ``N'``. A following group has new parameters, or the buffer, Qm
  and lengths of the group before it with a new rv. Beats take the three lane
  styles of the random section or a random count, the announcement lead is
  drawn as there, and groups with repetition take the ready model of the
  repetition section. A case holds at most 150,000 values, and a repetition
  group at most 40,000. The section also counts the most runs past the
  second in any beat of a case.

Four more sections run only when named with ``--sections``: ``sequences``
holds the 16 sequences of four groups from design review S6, ``misses``
holds the two cases listed under Misses below, ``windows`` counts the
runs past a row's second in each beat (Runs past the second above), and
``bound`` gives groups with aligned rows the least wait that any schedule
can reach (Misses below). ``--check-routing`` checks
that every value is written exactly once at its own bank, address and byte
with its own value. ``--queue`` runs the queue variant of run 17 in place of
the heads and spill stores, and ``--anchor first`` runs the rotation from row
0 alone (Bank rotation above).

Results
~~~~~~~

The figures below come from one run of the whole search on the model with
plain words granted first (design review S9) and the rotation from row 0
alone. It took 31 min 22 s with four
workers, on a machine shared with the schedule traces and the testbench. The
repetition and mixed rows come from a later run of those two sections alone
(``--sections repetition,mixed``, 6 min 48 s with four workers) on the model
whose throttle starts from the values in flight (design review S8). The other
sections hold no repetition block, so the throttle never acts in them. A
case's worst wait is taken over all values of its blocks without repetition.
The spill columns count the cases by the most entries one stream needed.

.. list-table::
   :header-rows: 1

   * - section
     - cases
     - values
     - worst wait
     - cases at wait 7
     - cases needing 1, 2, 3 spill entries
     - most appends at one edge
     - failing cases
   * - listed
     - 10
     - 38,098
     - 7
     - 4
     - 0, 1, 0
     - 2
     - 0
   * - sweep
     - 27,335
     - 89.8 million
     - 7
     - 144
     - 2,459, 172, 1
     - 2
     - 0
   * - dense
     - 44,628
     - 169.5 million
     - 7
     - 32
     - 425, 1, 0
     - 1
     - 0
   * - random
     - 20,000
     - 112.4 million
     - 8
     - 109
     - 4,784, 187, 4
     - 3
     - 1
   * - repetition
     - 2,000
     - 24.2 million
     - 7
     - 9
     - 628, 30, 3
     - 2
     - 0
   * - mixed
     - 2,200
     - 21.0 million
     - 8
     - 35
     - 574, 18, 0
     - 2
     - 1

The first four sections hold no adds, so their rows are the same as with the
oldest head first. No case of them held the input, and every case with
repetition finished with nothing lost. The ready model is the bank's present
timing (1 to 5 low cycles after each repetition grant, which the model's count
gives as a draw of 2 to 6 because it counts the grant cycle). Every one of the
200 draws of the S9 case has a worst wait of 3, where the oldest-first order
gave up to 12. No run went past the two windows of a beat. The two failing
cases are listed under Misses below, and neither comes from an add. Three
appends at one edge were needed once (random case 1005055, below), which is
why the store takes three. With the throttle started from the values in
flight, three repetition cases (1500124, 1500230 and 1500652) needed three
spill entries, against two cases before, and the mixed section's worst wait,
its failing case and the S9 draws are unchanged.

The ``legal`` section ran once with each rotation on the same 9,000 cases
(``--sections legal,misses,sequences --legal 9000 --seed 3``, 214.8 million
values). It took 30 minutes with three processes for the rotation from row 0
alone and 24 minutes with four for the rotation from both end rows, on a
shared machine. The same run from both end rows also took the listed section,
3,000 random and 400 mixed cases with the S9 draws (seed 3), and a second run
took every tenth sweep and dense case (seed 1). None of those failed. The
sweep and dense sections were not run in full from both end rows. With the
front end's cuts of repetition beats the section ran again from both end rows
with the same command (216.6 million values, 34 minutes with four processes),
and the other sections were not run again.

.. list-table::
   :header-rows: 1

   * - rotation
     - cases over wait 7 without repetition
     - worst latency without repetition
     - cases needing 1, 2, 3, 4 spill entries
     - most appends at one edge
     - cases past the windows
   * - row 0 alone
     - 2 of 2,883 (3902537, 3903104)
     - 17
     - 3,112, 294, 10, 2
     - 3
     - 65
   * - both end rows
     - 0
     - 14
     - 3,132, 277, 13, 1
     - 3
     - 65
   * - both end rows, repetition beats cut
     - 0
     - 14
     - 2,369, 181, 9, 1
     - 3
     - 0

With the rotation from row 0 alone the ``sequences`` section fails two of
its 16 cases (wait 9 and 8) and the ``misses`` section both of its cases.
From both end rows every sequence waits 7, and of the misses only random case
1007752 remains.

Coverage
~~~~~~~~

The search is exhaustive over E only for the four dense buffers. Elsewhere E
is structured and seeded random, and F, limited ``Ncb``, group boundaries and
lane counts are random only. Small ``fs`` (wrap and filler skip within one
row's values of a beat) comes up in the random section only by chance, so a
separate set of 3,000 random cases with ``fs`` mostly below 18 was run against
the RTL (below). The search runs at 32 lanes. Outside it, random cases at
LANES 16 and 40 (300 each) met the bound with at most one and three spill
entries. ``wr_ready`` is modelled low only after repetition grants, which is
where the bank lowers it. Resets are not modelled, and no latency is measured
for repetition blocks.

The testbench later found two cases that the search did not reach (run 14,
design review S6 and S7). A sequence of four groups of BG1, Zc 54, Ncb 3564,
F 128, Qm 8 with two blocks of E 2048 each, rv 1 three times and then rv 2,
overflows a spill store of three entries at full rate. The model, given the
sequence back to back, needs four spill entries in one stream, so a stream now
has four, and ``+test=spill_overflow`` passes. Back to back with rv 2, 2, 2
and 1 the model waited 9 cycles once (a write latency of 16) with the
rotation from row 0 alone, and it waits 7 from both end rows. A repetition
block of BG1, Zc 12, Ncb 792, F 239 (fillers from position 1), Qm 2 and
E 2208 gave a row three runs past its second in one beat. The front end now
cuts that beat (Runs past the second above), and the model and the
testbench take the case in full.

Verification
------------

``tests/test_schedule.py`` checks the position function against the cases of
the design review, runs every listed case and a slice of the sweep, random,
repetition and mixed cases, and checks that every value is written exactly
once at its own bank, address and byte with its own value. It also checks that
the model's front end presents values in rank order and that the beat with
three runs of one row uses set 2. For the runs past the second it checks the
offered beat of the S7 case and the beat of lengths apart above (three
crossings and three runs past the second each, on which the model stops),
the S7 case's cut beats (no run past the second, and the case runs to the
end), and that no beat of 90 cases drawn as in the ``windows`` section has
more runs past the second than crossings, nor more than two with lengths at
most ``4*Qm`` apart. The S7 case and the repetition case of BG1, Zc 15,
Ncb 864, F 69, K 100, rv0, Qm 2 with E 616 and then 3176 (at 32 and 16 lanes)
run to the end. The case of lengths apart runs as an expected failure,
marked as outside the interface's legal range.

For the length rule it checks that 400 cases of the ``legal`` section keep
the rule, and runs 160 of them (seeds 3900000 to 3900159) with the rotation
from both end rows, checking the wait, the latency and the routing. Two
seeds (3900109 and 3905422) check that their offered beats go past the
windows and their cut beats do not. The five group-start misses run as expected failures with
the rotation from row 0 alone and must pass from both end rows. Random case
1007752 stands as an expected failure with either rotation. The groups of
E 4096 and then 2024, 1688, 1856 or 2016 (one lane seed) are expected
failures from row 0 alone, and from both end rows for 1688 and 1856, all
marked as outside the legal range. The whole of ``python3 -m pytest -q tests``
(341 passed, 14 expected failures) took 2 min 12 s on a shared machine.
These checks failed with crossings left uncounted and with one run too few
counted past the second. Three of its tests run a deliberately broken
schedule and expect the checks to catch it: the plan's fixed rotation (R1
returns, wait 14), heads without a spill store (R2 overflows) and a wrong
rotation in the routing check. The test of the S9 case (ready draws 0 and 126)
was run once with the oldest-first order and failed with waits of 10 and 12.
The test of the S8 case (a block of E 4096 without repetition, then a group
that repeats, at BG1, Zc 64, Ncb 4096, Qm 2, with the announcement early)
checks that the first block takes a beat a cycle and that the first five
repetition beats come before the hold. The test of S11 checks that a waiting
repetition announcement runs the branch for three edges and never raises the
hold. Both failed on the model with the announcement in the throttle.

``make schedule-trace`` compares the RTL with the model cycle by cycle. The
model writes traces (``tests/schedule_traces.py``), and the testbench
``tests/schedule_trace_tb.sv`` drives every input of ``rdm_write_sched`` from
them and compares ``wr_*`` (data under the byte mask, where ``wr_valid`` is
high), ``ws_hold``, ``ws_pending``, ``ws_busy`` and ``rot`` in every cycle, in
one simulator run a lane count. The front-end lanes in the traces are in rank
order, and the load toggle holds its level between announcements, as the front
end holds it. A trace gives every input of a cycle as the model sees it at
edge 4, so the testbench reads one line ahead and drives the control of a beat
(``early_*``) from the next cycle's line, as the front end presents it. The
first line of a trace holds no beat, and the last reset cycle shows its
control. Every set also holds the listed cases of the search, the 16
sequences of design review S6, the group starts of mixed case 1700631 and
legal cases 3902537 and 3903104, random case 1005055, the S9 case with 8 or
64 ready draws and the first 48 or 400 cases of the mixed section. Every
fourth random case may hold repetition blocks.

.. list-table::
   :header-rows: 1

   * - set
     - traces at LANES 16, 32, 40
     - cycles
     - writes compared
     - run time
   * - quick (in ``make test``)
     - 48, 566, 48
     - 778,225
     - 1,335,961
     - 1 min 7 s
   * - large (``TRACE_SET=large``)
     - 400, 4,994, 400
     - 6,566,715
     - 11,111,552
     - 7 min 13 s

Both rows come from the RTL and model with the rotation from both end rows,
on a machine shared with other runs, and no output differed. The RTL with the
rotation from row 0 alone differed on 25, 245 and 20 of the quick traces at
16, 32 and 40 lanes. Traces of the sequences and group starts written with
``anchor="first"`` matched that RTL, and five of them wait 8 to 10 (the five
group-start cases under Misses below). In 157 of the 643 quick traces ``rmw_in_flight`` is high in
some cycle. With the announcement put back into the throttle the RTL differed
on 31 of the 547 quick traces at 32 lanes, and with the repetition
announcement put back into ``ws_busy`` on 19. The RTL before plain words were
granted first differed on 10 of the 547 quick traces at 32 lanes (the eight S9
traces and mixed cases 1700011 and 1700015). A trace with one wrong data byte
was seen to fail. A missing simulator, a generator crash, an empty trace list
and a cut trace fail the target too. The traces still carry every lane's position, row
and column, of which the schedule now takes the row of lane 0 only. An earlier
trace writer gave the load toggle as 0 between announcements, and four
repetition traces then differed on ``ws_busy`` at an announcement after idle
cycles. The RTL was right for the real front end, and the writer was
corrected.

With the control at edge 3, the quick set passed on all 643 traces (1 min 57 s
with the trace writer) and the large set on all 5,775 (12 min 29 s). The
testbench driving the control in the same cycle as the values differed on 40
of 40 quick traces at 32 lanes. Runs with a rotation one bank off in the
decode and with bit 7 of every value flipped each failed their assertion.

The row state assertion compared lane 0's position from the front end with
its row's next position. The front end no longer computes lane positions, so
that assertion has been removed. The row state is now checked through the
testbench, which compares every position of each buffer with the model.

Open items
----------

Size and timing
~~~~~~~~~~~~~~~

A trial synthesis of the unit alone (SS, RVT and LVT cells, a 714 ps clock,
inputs at 80 ps and outputs at 120 ps, no wire beyond the estimate) gives
these figures before and after the rework described below. The synthesis keeps
the slots as modules and builds the decode and the arbiters into the top, so
their rows come from runs of those modules alone. The targets are about 60,000
cells for the whole schedule, and about 620 ps at this estimate for each of the
decode cycle (edge 4 to edge 5) and the slot and arbitration cycle.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - cells of the schedule
     - 120,071
     - 111,337
   * - flops
     - 8,299
     - 7,595
   * - area
     - 15,425 um2
     - 14,078 um2
   * - cells of the top (decode, arbiters, row state)
     - 48,991
     - 47,305
   * - cells of the eight slots
     - 71,080
     - 64,032
   * - cells of the schedule at a 3 ns clock
     - 107,437
     - 101,128
   * - ``rdm_ws_slot`` alone: cells, flops, slack
     - 8,549, 960, -568 ps
     - 7,805, 872, -443 ps
   * - ``rdm_ws_decode`` alone: cells, slack
     - 27,721, -1,142 ps
     - 26,457, -930 ps
   * - ``rdm_ws_arbiter`` alone: cells, slack
     - 385, +399 ps
     - 361, +399 ps
   * - slack, ports to registers (decode cycle)
     - -1,940 ps
     - -1,962 ps
   * - slack, slot registers to registers
     - -1,251 ps
     - -1,215 ps
   * - slack, registers to ``wr_*``
     - -526 ps
     - -538 ps
   * - slack, ports to ports (``ws_pending``)
     - -21 ps
     - -174 ps
   * - clock missed by, at the layout estimate
     - 1,446 ps
     - 1,445 ps

The schedule is 1.9 times the target and misses the clock by 1.4 ns. These
changes made it smaller.

- Seven bits a byte, which take one flop from each of the 88 bytes that a
  stream holds.
- The decode gives each stream its words in run order with their columns, one
  hot, and for the heads by column. A stream's append candidates are its 12
  words in place of 27, and the word with e words behind it goes straight to
  entry e.
- The value bytes go straight into the planes by one rotation of the ring.
  Only the byte masks pass the three-word window.
- The keys and bytes of the words are compared with the head and with the
  oldest spill entry before the grant. The promotion and the youngest entry
  use the one word of each run on their column.
- ``held`` and ``held_buffers`` no longer wait for the appends.
- One age compare serves each pair of streams in a column.

The two runs past a row's second reach every stream, and their keys and
columns are given to each stream with its own words alone. Shared by all eight
streams, two of their nets (119 and 32 loads) were left without buffers at the
slot border, and the decode cycle came out at -2,173 ps for 104,806 cells. The
per-stream words add about 1,900 gates. The worst slack of the whole schedule
moves by 200 to 400 ps between equivalent versions, so single runs decide
little. Between 104,806 and 111,337 cells the versions gave -1,962 to
-2,353 ps.

The rotation from both end rows was measured against the unit just before it,
each synthesized once in the same way (SS, RVT and LVT cells, 714 ps).
It adds 29 registers (10,083 to 10,112) and takes the cells from 126,911 to
128,122. The worst path from the rotation registers runs from
``tail_last_bank`` into the decode's edge 4 registers at -625 ps, against
-561 ps from ``tail_bank`` before. The unit's worst path lies in the slots
(-1,350 and -1,123 ps in the two runs).

We tried these and kept none of them.

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - a load enable for each head byte
     - 640 cells more a stream (clock gates), at 714 ps
   * - each stream gathering its own row, in place of rows routed to streams
     - 3,000 cells more at 3 ns
   * - one compare against the head or the promoted entry, chosen by the grant
     - 143 cells less a stream at 3 ns, with the grant back in the compare path
   * - the append order from thermometer counts
     - no fewer cells, -2,353 ps
   * - ``beat_valid`` applied to the words instead of the lanes
     - -2,337 ps
   * - the spill store written in place, oldest and youngest by pointer (earlier run)
     - 10,464 cells against 10,574, -853 ps against -840 ps

A stream at 3 ns has 6,841 cells. Its data (six of the seven bits a byte, with
528 flops) take about 3,000 of them, the merge into the youngest entry 550 and
the second and third append 930. The other 2,400 cells and 344 flops hold and
steer the keys, masks, ages, valid bits and one data bit a byte. The 32
arbiters take about 11,500 cells in their eight-way choice of 71 bits. Half the
present size would need fewer entries or bytes, and the search's bounds and the
cycle behaviour leave neither.

Neither cycle came near 620 ps by local changes. In the trial synthesis the
latest path of the decode cycle ran from ``blk_qm`` through the gather, the
runs and the windows to a stream's spill store at 2,626 ps, and 600 ps of it
was the fan-out of ``blk_qm``. The slot cycle reached the spill store at
1,880 ps.

The decode now takes the control of a beat at edge 3 and registers its words
at edge 4 (Decode above). We synthesized and placed the whole design before
(the RTL of 9a82bc5) and after that change, with four threads and otherwise
the flow's own settings. The figures below come from those two runs. The run
before gave the same cell count and worst slack as the CI rehearsal of
9a82bc5. Placement reports the worst path for each endpoint, so the slot cycle
stayed hidden before, behind the paths from the front end into the same spill
stores.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - cells at synthesis
     - 161,945
     - 166,240
   * - registers
     - 18,662
     - 20,433
   * - cells of the write schedule (streams, decode, rest)
     - 99,022 (62,896, in the rest, 36,126)
     - 103,278 (64,912, 9,609, 28,757)
   * - worst slack, synthesis estimate
     - -1,978 ps
     - -1,063 ps
   * - worst slack at placement
     - -1,307 ps
     - -727 ps
   * - front end (edge 4) to the spill stores
     - -1,307 ps
     - -661 ps (values only)
   * - decode registers to the spill stores
     -
     - -670 ps
   * - front end (edge 3) to the decode registers
     -
     - -648 ps
   * - front end to the row state
     - -964 ps
     - -572 ps
   * - slot registers to the spill stores
     - not reported
     - -727 ps
   * - area at placement
     - 33,511 um2 (69%)
     - 34,533 um2 (70%)

The decode holds 1,835 registers for the words of the 18 runs with their
streams, each run's entries and ring turn, and the steering of the values. The
slot cycle now sets the clock. Its latest path runs from a head's age through
the bank's grant, the head merge and the append order to a spill entry's data,
and arrives at 1,380 ps. The decode cycle arrives at 1,331 ps, of which the
value steering (alignment by the registered row of lane 0, gather, fold and
ring turn) takes 860 ps and the buffers that carry a plane into its stream 280
ps. The control cycle runs from the front end's ``first`` flag through the
choice between the announced block and the row state, the run split, the
window shift and the mask to a word's valid register, and arrives at 1,311 ps.
These items are still open.

- With registered control, the alignment, the gather and the rotation of one
  window byte could become one choice among the lanes of its row (at most
  ``LANES/2 + 1``). The decode cycle keeps the three steps, with registered
  amounts.
- In the slot cycle the key compares no longer wait for the grant. The choice
  among their results, the append order and the spill store's shift do. A
  rule that takes a word into the spill store without regard to this cycle's
  grant would shorten the path, but would add a cycle of wait where a word now
  takes a head freed at the same edge, as in the aligned cases that wait
  exactly 7. It needs a rotation or gap rule that gives that cycle back.

Misses
~~~~~~

Every group that the search found over wait 7 keeps to the length rule. Of
these, only random case 1007752 still waits 8. The other five waited 8 to 10
with the rotation from row 0 alone and wait 7 from both end rows.

.. list-table::
   :header-rows: 1

   * - case
     - groups
     - worst wait, row 0 alone
     - worst wait, both end rows
     - cause
   * - random 1007752
     - BG1, Zc 52, Ncb 3432, F 1016, rv0, Qm 8, E 2040 and 2048, then a group
       with Qm 4
     - 8
     - 8
     - filler skip inside an aligned block
   * - mixed 1700631
     - BG1, Zc 24, Ncb 1584, rv3, Qm 8, two blocks of E 1544, then BG1, Zc 72,
       Ncb 4096, rv3, Qm 8, E 4096 and 4104
     - 8
     - 7
     - rotation at the group start
   * - sequence S6, F 0, rv 2, 2, 2, 1
     - four groups of BG1, Zc 54, Ncb 3564, Qm 8, two blocks of E 2048
     - 9
     - 7
     - rotation at the group start
   * - sequence S6, F 832, rv 0, 1, 2, 3
     - as above with F 832
     - 8
     - 7
     - rotation at the group start
   * - legal 3902537
     - BG2, Zc 256, Ncb 4096, rv2, Qm 8, groups of E 4088, then E 4072 and 4088
     - 9
     - 7
     - rotation at the group start
   * - legal 3903104
     - BG1, Zc 176, Ncb 4096, rv3, Qm 8, groups of E 2024 and 2056
     - 10
     - 7
     - rotation at the group start

In random case 1007752 all eight rows of the second block are aligned, and
row 0 skips the filler range at column 24, from word 2 to word 130. That is
128 words, so row 0's next word lands on the bank that it has just written
instead of the next one. The beat at edge 4 in cycle 97 then holds values of
nine words of block 1 on one bank (bank 6 from both end rows, bank 4 from
row 0 alone): row 0's words 2 and 130 and the words at offset 24 of rows 1
to 7. Each needs its own write, a bank takes one word a cycle and the first
grant comes in the cycle after edge 5, so the last of them (block 1's index
199, row 7) waits 8 in any order. The rotation moves every word of a buffer
together and cannot part them. With each of the 1,024 pairs of block
rotations forced in the model, the case waits 8, 11 or 13.

No schedule can mend such a group, so the miss stays open. The ``bound``
section counts the words of one block on one bank in one beat, which gives
the least wait that any schedule can reach with the present bank mapping. It
draws legal groups whose rows lie within three values of a multiple of 256,
with full beats after a first beat of 1 to 32 values (``--sections bound
--bound 40000 --seed 3``, 71 s with four workers).

.. list-table::
   :header-rows: 1

   * - Qm
     - cases
     - cases by least wait
   * - 2
     - 3,879
     - 0: 44, 1: 3,643, 2: 191, 3: 1
   * - 4
     - 2,612
     - 1: 33, 2: 608, 3: 1,914, 4: 57
   * - 6
     - 2,000
     - 2: 16, 3: 445, 4: 459, 5: 1,061, 6: 19
   * - 8
     - 31,509
     - 1: 108, 2: 563, 3: 5,483, 4: 4,107, 5: 6,792, 6: 3,047, 7: 11,222,
       8: 187

In the 187 groups at Qm 8 a filler skip or the wrap lands on its own bank
while the rows are aligned. The model ran the first 12 of them and waited 8
(a write latency of 15) in 11 and 9 in one (aligned case 3601210, latency
16). A wait of 7 in these groups needs a bank mapping that keeps a jump off
its own bank, or a write latency of 15.

In the other five the rows of the new group are spaced so that, with row 0
placed, the heads of the last rows land on or just behind their own tails
(Bank rotation above). In mixed case 1700631 block 2's row 7 waited 8 on bank
21, which also takes the last words of rows 3 and 7 of block 1. In sequence S6
rv 2, 2, 2, 1 the wait of 9 came in the second block of the last group.

Groups whose lengths lie more than ``4*Qm`` apart are outside TS 38.212, and
the interface (Values, groups and blocks) excludes them. Six groups of BG1,
Zc 63, Ncb 4096, F 0, K 4222, rv3, Qm 8 with E 4096 and then 2024 waited 9 to
11 with the rotation from row 0 alone (latency 16 to 18 over 80 lane seeds),
and 1688, 1856 and 2016 in place of 2024 reached 15 to 17. From both end rows,
2024 and 2016 stay at 14 over 16 lane seeds at rv0 and rv3, while 1688 and 1856
still reach 15.

Random case 1005055 is the one that needs three appends: a group of BG1, Zc
26, Ncb 1716, rv1 (full buffer), Qm 2, E 614, followed by a group of BG2,
Zc 64, Ncb 2535, rv1, Qm 2, E 2008 and 2010. At the group boundary row 1 of the
new block starts on the banks of row 1's last words of the old block, because
the rotation aligns row 0 and the two groups space their rows differently (307
and 1004 positions). All three first words of the new row find their heads
taken at one edge.

Set 3 and the youngest entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model merges a word of set 3 into the youngest spill entry where that
entry holds its word (step 4 of Merge and spill). The RTL appends it instead.
A run of set 3 lies in block slot 1, whose block starts in the beat and has no
older entry, or is a row's third run in slot 0 after its second jump. Only the
second kind could meet the youngest entry, and only with a word held from an
earlier beat. No word of set 3 arose at all in 700 model cases drawn as in the
search's random and repetition sections, 450 of them with small ``fs``. It has
not been shown that the merge cannot happen.

Inputs not used
~~~~~~~~~~~~~~~

The schedule does not use ``next_rmw`` or ``next_len``, and the front end
sends it no lane positions, rows or columns, only the row of lane 0.
The rank order, the announced row starts and filler range, and the row state
carry what it needs. The throttle takes repetition from ``rmw_in_flight`` and
the block fields of the beat, not from the announcement.
