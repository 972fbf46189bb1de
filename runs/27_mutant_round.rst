27: mutant round on the third word of a row's first run
=======================================================

We ran the sign-off's mutant check (``signoff run signoff/gadag_rdm.toml
--only mutants -j 4``) on commit 5647a72. On this run it caught 26 of 30
mutants over all modules and 16 of 20 in control logic, against bars of 26
and 14. Mutant 2 of the last round (a bit of row 7's ``row_first`` in the
decode) was proved equivalent there and replaced in the draw. The CI
rehearsal of the same commit proved a different pair equivalent and caught
25 of 30, so the count at the bar depends on which proofs finish. The
survivors were 6, 26, 27 and 31 over all modules and 92, 102, 104 and 108 in
control logic.

We answered survivor 26 with stimulus in the testbench alone. The mutant
inverts one column bit (word 2, column 3, run 0) in the plane choice of
stream 7's appends, for the append with two words behind it. At Qm 2 this is
row 1's first run on banks 24 to 31, whose third window word goes to the
spill store as the oldest of three appends at one edge. The earlier runs never
built that. The schedule model, with a probe on the appends, found no such
edge in 700 cases of the search's random section, in 26,000 random pairs of
an order-4, 6 or 8 group and an order-2 group, nor in 48,000 such pairs with
the order-2 row meeting the filler skip or the wrap after 4 to 16 values. It
found them once the skip moved the row about 250 positions on. The case we
took is built as follows. Row 1 reaches the filler skip with 11 values left
in a beat and spans three words there. The 5 values behind the
skip land 31 and 32 words on (fillers of 250, so the skip moves 251
positions), on the banks of the run's last two words. Stream 7's head in the
third word's column still holds a word of the order-8 group's row 7. So that
word and both words past the skip are appended at one edge. The
``idle`` run now takes, after its two groups, BG1, Zc 112, Ncb 2322, F 0,
rv3, Qm 8, E 2048, and straight behind it two blocks of BG1, Zc 15,
Ncb 878, F 250, rv3, Qm 2, E 300. The rotation that the two earlier groups
leave (tail bank 11 in the model) puts the third word on bank 27, column 3.
There the mutant appends the word with no data, and the decoder reads 0 at
position 48 of the second group's block 0.

.. list-table::
   :header-rows: 1

   * - figure
     - testbench of 5647a72
     - this testbench
   * - all modules
     - 26 of 30
     - 27 of 30
   * - control logic
     - 16 of 20
     - 16 of 20
   * - twelve runs (RTL, simulator wall time added up)
     - not measured
     - about 9.6 s (idle run 0.13 s, 4,454 cycles)

The bench passed all 12 runs with the change (``--only bench``, 349 s with
the build, on a machine shared with a CI rehearsal). Write latency stays at 8
and read latency at 4. Coverage (``--only coverage``) passes at 99.7% of
lines (1,827 of 1,833) and 98.9% of branches (651 of 658), as before. The
mutant check with the new testbench took 1,020 s. It catches mutant 26 in the
``idle`` run, which reads 0 at position 48 of buffer 1 where 19 was written.
Both bars are met, with one mutant to spare over all modules.

Survivors left, one line each:

- 6: ``bank_activity[3]`` stuck at 1 keeps the branch clock of banks 24 to 31
  running. It only adds edges at which every register holds or reloads its
  idle value.
- 27: bit 3 of a promoted spill entry's age stuck at 1 in stream 0 changes
  only the grant order. No run here waits near the latency limit because of
  it, and we tried no stimulus for it.
- 31: the Qm 4 case label of ``run_stream`` inverted for a run of row 7 (its
  stream is the constant ``{1, ...}``). Row 7 has no values at Qm 2 or 4, so
  the run's words are never valid where the changed choice applies.
- 92: the reset value of bank 22's ``write_valid`` inverted. The stray write
  comes before the full clear that follows every core reset.
- 102: the input register's reset stuck at 0. ``in_ready`` drops one edge
  later after ``rst_n`` falls, and the interface sets only the pulse width.
- 104: the queue's acknowledge stuck at 1 on the core side. The core's
  handshake ends a cycle early, while the queue is still emptied at the
  acknowledge.
- 108: the reset value of block preparation's ``group_started`` inverted.
  It adds one load of the current group's lengths, circle and filler fields
  in the cycle after a core reset. Every group start loads them again before
  they are used.

The row ``gadag_rdm:mutants`` leaves ``signoff/pending``. The probe and the
searches on the model were scratch scripts and are not committed. The case
rests on the bank rotation that the idle run's first two groups leave, so a
change to them needs the case to be found again.
