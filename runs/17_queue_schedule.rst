17: one queue a write stream, in the model
==========================================

The write schedule is about 99,000 of the design's 162,000 cells (run 16),
the design did not route at run 15 (125% of the routing resources), and the
slot cycle of the schedule's trial synthesis misses the 714 ps clock by
1,215 ps. Each stream's next state (eight
heads by column, the spill store, the merges into the heads and the youngest
spill entry, the promotion of the oldest spill entry) waits for the
oldest-first grant, as the write schedule note describes under Size and
timing.

We modelled a smaller schedule before any RTL. Each stream keeps one queue of
words in age order in place of its heads and spill store. The beat's words
are appended at the tail, so the entries are written without regard to the
grant, and the grant only moves the head pointer. The question was whether
the latency bound (a wait of 7 cycles for every value of a block without
repetition) and full rate without an input hold survive the change.

The variant
-----------

``QueueSchedule`` in ``model/schedule.py`` reuses the front-end stand-in,
the decode and its words, the rotation rule, the repetition throttle, the
ready model and the latency accounting of the present model. The present
model is unchanged by default, and its schedule traces are identical before
and after the change on 18 cases (listed, five random and three mixed).

- Each stream has one ring of D slots from a head pointer. Only the first
  ``heads`` slots arbitrate (1 in the candidate, 3 after the fix below).
- Bank X grants among the arbitrating slots addressed to it, plain words
  before adds, the oldest within each kind and the lower stream on ties. A
  younger slot of a stream waits behind an older slot of the same bank.
- At edge 5 the granted slots are emptied. The beat's words of the stream go
  to the tail in run order (sets 0 to 3). A word merges into the tail when
  the tail holds its word (same key, and for repetition blocks no common
  byte) and the tail is not granted in this cycle. A word of the granted
  tail's word refills the tail's slot with its own bytes and an age of 0.
  Either way the word lands in the same slot, so the tail pointer and the
  data do not depend on the grant, and only the tail's mask and age do.
- A granted slot behind the head stays empty until the head passes it. The
  head pointer moves past the granted and empty slots at the front.
- Streams are as now (``stream_of``), or, for Qm 2 and 4, by word:
  ``4i + X mod 4`` and ``2i + X mod 2`` (``stream_by_word``), so that a
  stream's consecutive words go to banks X and X+4, or X and X+2.

We also ran a merge rule that ignores the grant altogether (merge only into a
tail that is not an arbitrating slot), the oldest three entries arbitrating
with a granted entry leaving at once (``--compact``), one or two remainder
entries beside the queue, and a least rotation gap of 3.

``model/schedule_search.py`` runs the variant with ``--queue`` and its
options, and has two new sections: ``sequences`` holds the 16 S6 sequences of
run 14 (four groups of two blocks of E 2048, BG1, Zc 54, Ncb 3564, Qm 8,
back to back at full rate, F 0, 128, 448 and 832 with rv orders 1112, 1212,
0123 and 2221), and ``misses`` holds random case 1007752 and mixed case
1700631. With ``--check-routing`` every value is checked to be written
exactly once at its bank, address and byte with its own value.

The figures below come from these search runs on the working tree of this
change, each with four workers and ``--check-routing``. Each search records
the needs against rings of 64 slots and no limit on appends.

.. list-table::
   :header-rows: 1

   * - run
     - options
     - time
   * - P
     - ``--sections listed,sequences,misses,sweep,random,repetition,mixed --stride 10 --random 2000``
     - 9 min 29 s
   * - A
     - as P, with ``--queue --heads 1``
     - 11 min 10 s
   * - B
     - as P, with ``--queue --heads 3 --assign word``
     - 11 min 33 s
   * - screening
     - ``--sections listed,sequences,misses,random --random 300 --queue`` and the options of each row
     - about 20 s each

The single-head queue
---------------------

The candidate (one arbitrating slot, merge after the grant, streams as now)
ran over the listed cases, the S6 sequences, the two misses, every tenth
sweep case, 2,000 random, 2,000 repetition and the 2,200 mixed cases (run A).
The present model ran over the same cases (run P).

.. list-table::
   :header-rows: 1

   * - section
     - cases
     - worst wait, present
     - worst wait, queue
     - cases over 7, present
     - cases over 7, queue
     - entries needed, present spill / queue
   * - listed
     - 10
     - 7
     - 10
     - 0
     - 4
     - 2 / 10
   * - S6 sequences
     - 16
     - 9
     - 8
     - 2
     - 16
     - 4 / 7
   * - misses
     - 2
     - 8
     - 8
     - 2
     - 2
     - 1 / 6
   * - sweep, every tenth
     - 2,734
     - 7
     - 9
     - 0
     - 47
     - 3 / 10
   * - random
     - 2,000
     - 7
     - 9
     - 0
     - 29
     - 3 / 10
   * - repetition
     - 2,000
     - 7
     - 10
     - 0
     - 18
     - 3 / 10
   * - mixed
     - 2,200
     - 8
     - 12
     - 1
     - 55
     - 2 / 13

No value was lost, duplicated or misplaced in either run, and no case
without repetition held the input. The queue took up to 4 new slots at one
edge in the sections without repetition and 5 in the other two. Its merges
into entries of an earlier edge were 4,963 on the listed cases and 47,347 on
the sequences, against 3,862 and 42,700 for the present heads and spill
store.

The misses are head-of-line blocking, not a rotation fault. We traced the
single-head queue on R1 at E 2040 (the tracing script is not kept). The rows
are nearly aligned and each row gets half a word a beat. Row 1 runs slightly
ahead of the others and wins bank 26 at cycle 57 with seven of its eight
bytes. The eighth byte arrives at the next edge as a one-byte slot at the
head of row 1's queue, and on bank 26 it is younger than the words of all
seven other rows.

::

  cycle  row 1 queue (bank, age, bytes)            bank 26 grants
  57     (26,1,7)                                  row 1
  58     (26,0,1) (27,0,3)                         row 2
  61     (26,3,1) (27,3,8) (28,1,7)                row 4
  64     (26,6,1) (27,6,8) (28,4,8) (29,2,8) ...   row 7
  65     (26,7,1) (27,7,8) (28,5,8) (29,3,8) ...   row 1
  66     (27,8,8) ...                              (bank 27: row 1)

The rest waits 7 cycles, which is within the bound, but the word for bank 27
waits behind it and goes at a wait of 8. In the present schedule that word
sits in its own column's head and arbitrates at once. All 16 S6 sequences
wait 8 too, and we did not trace them one by one. In R2 (Qm 8 then Qm 2) the
Qm 2 rows put eight consecutive words in one stream by bank quarter, at two
words a beat against one grant a cycle, and the queue grows to 10 (wait 10).

The merge rule that ignores the grant splits a word into two slots wherever
the queue holds only its head, and both go to the same bank. It waited 11 on
R1 and 14 on five S6 sequences, and we dropped it.

Fixes
-----

We screened the fixes on the listed cases, the sequences, the misses and the
first 300 random cases. The columns give the worst wait, with the cases over
7 in parentheses, and the most queue slots any stream needed.

.. list-table::
   :header-rows: 1

   * - variant
     - listed
     - S6 sequences
     - misses
     - random 300
     - slots
   * - one slot, merge only behind the head
     - 11 (4)
     - 14 (16)
     - 14 (2)
     - 11 (7)
     - 10
   * - one slot (the candidate)
     - 10 (4)
     - 8 (16)
     - 8 (2)
     - 8 (4)
     - 10
   * - one slot, streams by word
     - 8 (3)
     - 8 (16)
     - 8 (2)
     - 8 (1)
     - 7
   * - one slot and one remainder entry, by word
     - 8 (2)
     - 8 (11)
     - 8 (2)
     - 8 (1)
     - 7
   * - one slot and two remainder entries, by word
     - 8 (2)
     - 8 (9)
     - 8 (2)
     - 8 (1)
     - 7
   * - two slots, by word
     - 8 (1)
     - 9 (7)
     - 8 (2)
     - 7 (0)
     - 7
   * - two oldest entries, compacted, by word
     - 7 (0)
     - 8 (8)
     - 8 (2)
     - 7 (0)
     - 6
   * - three slots, by word
     - 7 (0)
     - 8 (2)
     - 8 (2)
     - 7 (0)
     - 7
   * - three oldest entries, compacted, by word
     - 7 (0)
     - 8 (1)
     - 8 (2)
     - 7 (0)
     - 6
   * - three slots, by word, least gap 3
     - 7 (0)
     - 8 (2)
     - 8 (1)
     - 7 (0)
     - 7

Streams by word take the Qm 2 and 4 misses away (R2 waits 7 with 6 slots),
because a stream then gets half a word a beat at every Qm. Remainder entries
for the rest of a granted word cut the S6 misses from 16 to 11 and 9 only, so
the rest is not the only blocker, and more than one word of a queue must
arbitrate. Three slots were enough here. With three, a ring that leaves
empty slots behind the head did as well as compaction but for one sequence,
and it needs no shift behind the grant. The least gap of 3 clears mixed case
1700631 (the rotation miss at a group boundary) but was not run further.

Three slots, streams by word
----------------------------

Run B repeated run A with three arbitrating slots and streams by word.

.. list-table::
   :header-rows: 1

   * - section
     - worst wait
     - cases over 7
     - cases needing 5, 6, 7 slots
     - most slots taken at one edge
     - merges into older entries
   * - listed
     - 7
     - 0
     - 1, 6, 0
     - 3
     - 3,952
   * - S6 sequences
     - 8
     - 2
     - 0, 16, 0
     - 2
     - 42,815
   * - misses
     - 8
     - 2
     - 1, 0, 0
     - 2
     - 1,391
   * - sweep, every tenth
     - 7
     - 0
     - 58, 41, 3
     - 3
     - 206,459
   * - random
     - 7
     - 0
     - 26, 3, 1
     - 3
     - 242,898
   * - repetition
     - 7
     - 0
     - 18, 2, 0
     - 4
     - 167,240
   * - mixed
     - 8
     - 1
     - 38, 7, 0
     - 4
     - 238,655

No value was lost, duplicated or misplaced, no case without repetition held
the input, and every repetition case finished. The cases over 7 are the
present schedule's own misses.

- Random case 1007752 waits 8 (block 1, index 199, row 7), as in the present
  model, where the write schedule note traces it to row 0's filler skip
  inside the block.
- Mixed case 1700631 waits 8 (block 2, indices 7 and 15, row 7), as in the
  present model, and a least gap of 3 clears it.
- S6 with F 832 and rv 0123 waits 8 (block 2, index 199), as in the present
  model.
- S6 with F 0 and rv 2221 waits 8 (block 7, indices 23 and 31, row 7), where
  the present model waits 9.

D = 7 slots a stream covered every case, with at most 4 new slots at one
edge. In the cases without repetition the write latency was 14 at most, and
15 in the three of them that wait 8.

Hardware estimate
-----------------

The figures below are counted by hand from the rules. None of them comes
from synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - present (8 heads, 4 spill entries)
     - queue, one slot
     - queue, three slots, by word
   * - entries a stream
     - 12
     - 13 needed (run A)
     - 7
   * - bits an entry
     - 78 (head), 81 (spill)
     - 80 (key 8, column 3, mask 8, data 56, repetition 1, age 4)
     - 80
   * - flops a stream, with pointers and held flags
     - 953
     - 1,053
     - 571
   * - flops of the eight streams
     - 7,624
     - 8,424
     - 4,568
   * - sources at a data byte's register
     - 5 at a head, up to 5 at a spill entry (its own, shifts, the merged youngest, a new word)
     - 5 (keep, new words 0 to 3)
     - 5 (keep, new words 0 to 3)
   * - entries a bank's arbiter chooses among
     - 8
     - 8
     - 24
   * - logic from the grant to the next state
     - about 29 levels (promotion, three merge steps, append order, spill shift), 1,880 ps to the spill store at the layout estimate
     - about 4 levels (stream grant, pointer increment)
     - about 8 levels (slot grants, empty-slot skip, pointer add of 0 to 3)

A new word comes from eight plane bytes (four runs, two planes) in all three,
and the queue computes its new words once a stream rather than once an entry.
The compare of the beat's first word with the tail needs only registered
fields, as the present compares with the heads do. The arbiters grow with
their inputs. The 32 arbiters now take about 11,500 cells for eight inputs
of 71 bits, so 24 inputs would take roughly three times that, about 23,000
cells more, against a stream store that falls from 953 to 571 flops and
loses its spill shift. Whether the net saving is worth it needs a trial
synthesis of one queue stream and one 24-input arbiter.

Recommendation
--------------

The single-head queue misses the bound in 170 of the 8,961 cases of run A, by
up to 5 cycles, through head-of-line blocking, and needs more entries than the
present store. We do not propose it. A ring of 7 slots with three
arbitrating slots and streams by word for Qm 2 and 4 meets the bound wherever
the present schedule does on these sections, and shortens the logic behind
the grant to a pointer update, but triples the arbiters' inputs. Before any
RTL it needs the trial synthesis above and the full search (dense section,
20,000 random cases, the whole sweep).

Tests
-----

``tests/test_schedule.py`` runs the three-slot queue on every listed case
and on the S9 case (ready draws 0 and 126) with the routing check, and
checks that the single-head queue waits 8 on R1 at E 2040, that a ring of 4
slots overflows, and that the search's routing check finds a dropped write.
With the ring of the listed tests set to 5 slots, six listed tests failed on
the overflow (R1 at Qm 8 E 2048, 2040, 2056, Qm 6 E 1536, 1542, and R2 Qm 8
then Qm 2). With one arbitrating slot, the R1 tests at E 2040, 2056 and 2064
failed on the wait. Both were set back, and ``tests/test_schedule.py``
passed (102 tests in 15 s).

Not run
-------

The dense section, the other 18,000 random cases and nine tenths of the sweep
were not run on either variant, nor were lane counts other than 32. The
three-slot variant was not run with compaction or the gap of 3 past the
screening. Resets, ``ws_pending`` and ``ws_busy`` were not compared, since
there is no RTL. The gate levels and cell figures are estimates. ``make
schedule-trace`` was not run, and the present model was compared with its
earlier self on the 18 traces above only.
