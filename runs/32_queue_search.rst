32: full search of the three-slot queue
=======================================

Run 17 left one candidate for a smaller write stream with a shorter grant
cycle: a ring of 7 slots a stream whose three oldest slots arbitrate, with
the streams of Qm 2 and 4 split by word. It had run on a tenth of the sweep
and 2,000 random cases only, and run 17 asked for the full search before any
RTL. We ran it on the model of commit c02208f, with four workers, in 41
minutes:

::

  python3 model/schedule_search.py --workers 4 --queue --heads 3 --assign word --check-routing \
      --sections listed,sequences,misses,sweep,dense,random,repetition,mixed

.. list-table::
   :header-rows: 1

   * - section
     - cases
     - worst wait
     - cases over 7
     - most slots a stream needed
     - most slots taken at one edge
   * - listed
     - 10
     - 7
     - 0
     - 6
     - 3
   * - S6 sequences
     - 16
     - 8
     - 2
     - 6
     - 2
   * - misses
     - 2
     - 8
     - 2
     - 5
     - 2
   * - sweep
     - 27,335
     - 8
     - 2
     - 7
     - 4
   * - dense
     - 44,628
     - 7
     - 0
     - 7
     - 3
   * - random
     - 20,000
     - 8
     - 1
     - 7
     - 3
   * - repetition
     - 2,000
     - 7
     - 0
     - 6
     - 4
   * - mixed
     - 2,200
     - 8
     - 1
     - 6
     - 4

No value was lost, duplicated or misplaced, no case without repetition held
the input, and 7 slots and 4 appends were enough everywhere. The misses of the
S6 sequences, random case 1007752 and mixed case 1700631 are those of the
present schedule (``write_latency_search``). The sweep adds two that the
present schedule meets: three blocks of BG2, Qm 8, rv0, F 0, E 2056, 2056 and
2064, at Zc 48 (Ncb 2400, first beat of 9 lanes) and at Zc 56 (Ncb 2800,
first beat of 2 lanes). Both wait 8 in the queue, a write latency of 15, and
7 in the present model, which we ran on the same two cases from the same
search module.

.. list-table::
   :header-rows: 1

   * - case
     - present wait, spill entries
     - queue wait, slots
   * - Zc 48, first beat 9 lanes
     - 7, 0
     - 8, 7
   * - Zc 48, first beat 32 lanes
     - 6, 0
     - 7, 5
   * - Zc 56, first beat 2 lanes
     - 7, 2
     - 8, 6
   * - Zc 56, first beat 28 lanes
     - 7, 1
     - 7, 7

We did not trace the two cases. Their lengths are near 2,048, as in R1, where
run 17 traced the queue's miss to a word's last byte that waits at the head
of its row's queue and holds up the row's next words.

Decision
--------

The queue meets the bound in fewer cases than the present schedule, and run
17's estimate gave it fewer stream flops but three times the arbiter inputs,
and neither run measured the wires that cross the field. We do not take it to RTL.
The write schedule stays as frozen, and its size and slot cycle stay open
(``cells_planned``, ``placed_slack``, ``routing_overflow``).

Not run
-------

The two new misses were not traced, and no
variant with more arbitrating slots was searched. No RTL or synthesis was
made for the queue.
