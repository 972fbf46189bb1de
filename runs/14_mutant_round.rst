14: third mutant round and two schedule faults
===============================================

The CI rehearsal of commit ad04dee caught 24 of 30 mutants over all modules
and 13 of 20 in control logic, against bars of 26 and 14. We answered the
survivors with aimed stimulus in the testbench alone (commit 3c90a36):

- mutant 27 (the row of lane 5 at Qm 6): a block whose first value is the
  sixth of its beat gets a wrong clear start, and short blocks that reuse
  every buffer then read stale data. Added to the ``frees`` run.
- mutant 28 (a spill mask bit of stream 3): row 3 ends on byte 0 of a word
  just past the fillers (BG1, Zc 30, Ncb 1980, F 57, Qm 8, E 1088), the end
  word passes the spill store, and the mutant overwrites row 4's first
  value with 0. Added to ``boundaries_mixed``.
- mutant 97 (``clear_start`` stuck at 0): sixteen blocks of Ncb = E = 512
  must take exactly 32 values a cycle with a decoder that reads only the
  written rows. The mutant needs 368 cycles for 256. Added to ``short``.

Each new check was seen to fail on its mutant's netlist and to pass on the
design. The figures of the new testbench come from ``signoff run --only
lock,design,bench,coverage,mutants -j 6`` on a clean clone of commit 3c90a36
(20 minutes, every check passed):

.. list-table::
   :header-rows: 1

   * - figure
     - CI rehearsal of ad04dee
     - testbench of 3c90a36
   * - all modules
     - 24 of 30
     - 26 of 30
   * - control logic
     - 13 of 20
     - 14 of 20
   * - lines covered
     - 98.4%
     - 98.4%
   * - branches covered
     - 97.3%
     - 97.3%

Survivors 2, 3, 9, 30, 91, 99, 104, 105 and 108 were traced to changes that
do not reach the ports (runs 08 and this round). Survivor 94 (one request
bit of bank 23's arbiter stuck on) is not argued invisible. Over about 3,500
blocks of a sweep it delayed a few blocks by one cycle, none near the latency
limit, and no test catches it.

The same work found two faults of the write schedule. Both are kept as
testbench runs that are not in the listed runs, and both stand in
``signoff/pending``.

- ``+test=extra_run``: a repetition block (BG1, Zc 12, Ncb 792, F 239, so the
  fillers start at position 1; Qm 2, E 2208 after a block of E 430). Row 1
  meets the filler skip and the wrap in the beat that ends the short block,
  so three runs past a row's second fall in one beat, where the schedule has
  two windows. The ``extra_run`` assertion fires, and with the run forced on,
  positions 240 to 245 of row 7 each lose one of their four values.
- ``+test=spill_overflow``: four groups of BG1, Zc 54, Ncb 3564, F 128, Qm 8,
  two blocks of E 2048, rv 1 three times and then rv 2, at full rate and
  without repetition. A stream's spill store overflows and position 2040 of
  block 1 reads 0. F 448 and 832 fail the same way. The schedule search of
  the specification did not reach this sequence of groups.

The schedule model, run on the spill case with the four groups back to back
and full beats (spill store of 16, no limit on appends), needs four spill
entries in one stream, one more than the RTL's store, with a worst wait of 7
and no error. So the model shows the fault once it is given this sequence.
A short sweep of the model over the same four groups back to back, with F of
0, 128, 448 and 832 and the rv orders (1, 1, 1, 2), (1, 2, 1, 2), (0, 1, 2, 3)
and (2, 2, 2, 1), needs four spill entries at F 0 and 128 for every order but
(0, 1, 2, 3), and two elsewhere. The order (2, 2, 2, 1) at F 0 waits 9
cycles, a write latency of 16, and (0, 1, 2, 3) at F 832 waits 8. So the
search's coverage of group sequences is short for the latency bound too.
The testbench's case with F 448 and 832 waits between groups, and the model
was not run with that timing.
Not run: the model on the extra-run case.
