15: cells that served no function, and a turn-based schedule in the model
=========================================================================

The design does not route in its outline and is twice the size that sign-off
fits, so we went through the units for cells that serve no function. Two
changes landed, each with the bench, the reset check and the latency check
passing.

- The front end computed a 12-bit buffer position for every lane (17,017
  cells in the address generator). Only the dirty-row range used them, as the
  first lane's position in a block's first beat and the last lane's in its
  last beat, and the write schedule used lane 0's for an assertion. Block
  preparation now gives the first and last positions of each block with its
  announcement, and the lane positions, columns and rows (but lane 0's) are
  gone. A temporary equality assertion of the old and new ranges held over
  about 3,400 block completions, and a per-cycle dump of every port was
  identical over 91 runs. The schedule's lane 0 assertion went with the lane
  positions.
- The bank kept a full copy of its write register for the read-add-write
  stage and a forwarding word for back-to-back adds. An add now stays in the
  write register through its read and its write, so a bank takes one add
  every two cycles, and no add can read before the previous one has written.
  Plain words keep their timing. Repetition blocks have no rate target, and
  the bench's repetition run took 20,419 cycles instead of 17,071. The
  schedule model now holds ``wr_ready`` low for 1 to 5 cycles after each
  repetition grant, and its repetition search passed again.

Synthesis and the layout of the RTL of commit 43d37f4 (``make synth all cts``,
8 threads):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, run 13 (14c099b)
     - cells, run 15 (43d37f4)
     - flops, run 15
   * - address generators and block preparation
     - 21,376
     - 4,663
     - 1,611
   * - banks (32)
     - 55,842
     - 42,081
     - 5,856
   * - write schedule streams (8)
     - 81,313
     - 81,745
     - 7,680
   * - write schedule decode, row state and bank choice
     - 30,857
     - 30,153
     - 619
   * - rest
     - 21,995
     - 17,836
     - 2,645
   * - total
     - 211,383
     - 176,478
     - 18,411

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - WNS at placement (ps)
     - -1,537
     - -1,597
   * - WNS after the clock tree (ps)
     - -1,616
     - -1,648
   * - TNS after the clock tree (ns)
     - -11,345
     - -11,448
   * - worst hold after the clock tree (ps)
     - +1.1
     - +5.2
   * - area after the clock tree (um2)
     - 42,570 (72%)
     - 36,385 (72%)

The worst paths are still the decode and merge into the stream spill stores
(-1,597 ps, 8,016 endpoints) and the row state (-1,125 ps). Outside the write
schedule the worst are ``bank_activity`` and the input's ``accept_ready``
(-501 ps each), the Gold window (-292 ps), the bank clear (-279 ps) and the
new last-position sum of block preparation (-277 ps), which is a carry chain
of six full adders.

Global routing
--------------

We ran the first step of global routing alone on both trees, with the flow's
layer adjustments and with smaller ones, to see how far the design is from
routing:

.. list-table::
   :header-rows: 1

   * - tree
     - adjustments M2, M3, M4 to M7
     - demand of resources
     - M2
     - wire (m)
   * - run 13
     - 0.5, 0.4, 0.2 (flow)
     - 116% (run 09)
     - 163%
     - 6.13
   * - run 13
     - 0.3, 0.2, 0.1
     - 99%
     - 118%
     - 6.39
   * - run 15
     - 0.5, 0.4, 0.2 (flow)
     - 125%
     - 183%
     - 5.61

With the smaller adjustments 81% of the die still asked for more than
detailed routing can fill. The smaller netlist has 9% less wire on a die
that is 15% smaller, so its demand rose. The wire belongs to the write
schedule (the router's tightest spot is at the centre of the south bank
row), and removing unused cells does not reach it.

A turn-based release in the model
---------------------------------

The slot cycle of the schedule misses by about 1.5 ns because the heads'
next state waits for the oldest-first grant. We modelled a release that needs
no grant: head ``(s, c)`` leaves in the cycles ``t`` with
``(t + s) mod 8 = c``, so every head leaves within seven cycles whatever the
other streams hold, and a word whose head is taken goes to one spill store
shared by the streams, which writes on any bank whose turn owner has nothing
for it. Run over the listed cases, the sequences of design review S6, every
tenth sweep case, 2,000 random and 200 repetition cases (the search's own
sections), it gave:

- every listed case at a wait of 7 or less;
- a wait of 9 in every S6 sequence, where the old model waits 7 to 9;
- 3 sweep cases and 1 random case over the bound (waits up to 11);
- up to 12 shared spill entries and 10 appends at one edge.

Heads now stay up to seven cycles even where their bank is idle, so the new
block's first words meet the old block's heads in the same columns at every
boundary, and the wrap-aware gap of the rotation rule (5 banks for Ncb 3564)
puts them exactly there. We kept the oldest-first release. The study script
is not kept.

Not run: routing past the first global step, and the full search on either
model.
