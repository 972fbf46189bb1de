16: schedule faults from the review, a read-port fault, shorter front-end paths
==============================================================================

This run collects the RTL changes that followed run 15 and measures them in
one CI rehearsal (``.ci/run`` on a clean clone of commit 9a82bc5 with an
empty HOME).

Faults found and fixed
----------------------

- Read port. A bench sweep of the 12 listed runs over seeds 1 to 40 stopped
  12 times (``modes`` and ``random``) on the read port's capture assertion.
  A stray decoder read of a buffer that a new block took on the same edge
  selected its banks with the old rotation and collected them with the new
  one. The request register now keeps the rotation from the accepting edge.
  All 480 runs and seeds 41 to 100 then passed; the data of such a read is
  unspecified, so only the assertion saw it.
- Spill depth (design review S6). Four spill entries a stream, and the
  ``boundaries`` run now starts with the sequence of four groups that
  overflowed three. A build with three stops on the overflow assertion.
- Plain words behind adds (S9). Banks grant plain heads before repetition
  heads. In the model the review's case waits 3 instead of 12. A new mixed
  section of the search (2,200 cases with groups whose blocks differ in
  repetition) has one case at a wait of 8, a rotation miss at a group
  boundary that does not depend on the adds (mixed case 1700631).
- Wrapped dirty range (S12). It ends at the row of Ncb - 1.
- Model ready count (S10). One low cycle was missing after each add.

Design review S8, S11 and S13 stay open.

Size and paths
--------------

The write schedule now carries 7-bit values, hands each stream its words in
run order and makes its key compares before the grant. Its cycle behaviour
is unchanged on 5,311 traces, and the unit alone fell from 120,071 to 111,337
cells. Outside the schedule, the Gold seed is built in three registered
steps, segmentation has copies of its loop registers and split borrows,
block preparation got a settle state for the last position, and the bank
registers its clear rotation. Port traces of the old and new RTL were
identical over 224 runs.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15 (43d37f4)
     - run 16 (9a82bc5)
   * - cells at synthesis
     - 176,478
     - 161,945
   * - WNS at placement (ps)
     - -1,597
     - -1,307
   * - WNS after the clock tree (ps)
     - -1,648
     - -1,356
   * - worst hold after the clock tree (ps)
     - +5.2
     - +1.8
   * - area after the clock tree (um2)
     - 36,385 (72%)
     - 34,540 (71%)

.. list-table::
   :header-rows: 1

   * - unit
     - cells, run 15
     - cells, run 16
   * - address generators and block preparation
     - 4,663
     - 4,863
   * - banks (32)
     - 42,081
     - 40,797
   * - write schedule streams (8)
     - 81,745
     - 62,896
   * - write schedule decode, row state and bank choice
     - 30,153
     - 36,126
   * - rest
     - 17,836
     - 17,263

Part of the streams' logic moved into the decode (each stream's words in run
order), so the schedule as a whole fell from 111,898 to 99,022 cells. At
placement the worst path is still the decode and merge into the spill stores
(-1,307 ps), and the front-end terms that fed it are shorter. Outside the
write schedule the worst are the bank clear (-385 ps), ``bank_activity``
(-375 ps), the read port's select (-312 ps) and buffer control's wrap flag
(-301 ps); the input, block preparation, segmentation and Gold window are
within -121 ps.

The rehearsal passed ``make test`` in 71 minutes. Its other figures:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 12 runs pass, 32,000 values a kcycle, write latency 8, read latency 4
   * - coverage
     - 98.8% of lines (1,763 of 1,785), 97.6% of branches (610 of 625)
   * - mutants
     - 22 of 30 and 13 of 20 (bars 26 and 14), open in ``signoff/pending``
   * - equivalence
     - synthesized netlist equal to the RTL in 1,648 s, placed to synthesized
       in 170 s
   * - ``signoff run --early``
     - sdc, constrained, exceptions and placement pass
   * - write latency at the bank ports
     - 8 at most over 108,192 values
   * - scan shift, SLVT
     - 16 chains pass, 0% SLVT
   * - clock tree
     - port registers within 30.4 ps; the macro of bank 29 clocks 87.1 ps
       after its bank's earliest flop
   * - idle power (TT, placement parasitics, estimate)
     - 1.858 of 91.548 mW, 2.0%

After the rehearsal a testbench round aimed at the new survivors (a rate
check of short blocks in a large buffer and more spill stress) caught 22 of
30 and 15 of 20 on the RTL of commit 1c10384; the bench and coverage pass
with it on the present RTL, and its mutant figures there were not measured.

Not run: routing, and mutant answers for the new draw (22 of 30 and 13 of 20
on commit 6fb2424, listed in ``signoff/pending``).
