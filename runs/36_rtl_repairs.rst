36: RTL repairs from failing tests, and the flow on the repaired RTL
====================================================================

Seven faults were shown by directed cases at the ports and in the schedule
model. Each got a test that fails on the RTL of commit e95283a, and the RTL
was changed for all of them at once (commit 97820c3). The testbench runs went
in with commit c327f44 and the documents with 521de8a. The flow then ran on
the repaired RTL in the CI rehearsal of 521de8a, which passed in 51 minutes on
a clean clone with an empty HOME, with every figure below equal to those of
its layout chain run alone on 97820c3. The rehearsal of e600b71, which adds
the testbench case for mutant 91, passed in 44 minutes with the same figures. The ECO of the routes and the
whole sign-off have not run on this layout, so every sign-off figure in
``signoff/pending`` is still that of the layout of run 34 and 35.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - fault
     - cause and change
     - test
     - before and after
   * - ``k0`` wrong for base graph 1 with ``Zc`` of 497 to 511 (rv1 to rv3)
     - ``66*Zc`` formed at 15 bits in ``rdm_apb``; now 16 bits, up to 33,726
     - ``k0_wide`` in the ``modes`` run
     - wrong values from position 1,000 on (Zc 500, rv1); every position
       right
   * - a beat and a read request taken at the first edge of the core reset,
       and lost
     - the ready registers loaded at the edge that raises ``core_reset``;
       they now reset from the synchronizer stage ahead of it
     - ``reset_edge`` in the ``core_reset`` run
     - beat and request taken at e4; none from e4 on
   * - APB write at p4 taken and lost, at q4 refused
     - ``pslverr`` formed from the reset of the setup edge; now from the
       reset that the registers see at the access edge
     - ``reset_edge``
     - both wrong; refused from p4 to q3, taken from q4
   * - gaps of 7, 9, 14 and 13 cycles at every start of a short group (Qm 2
       to 8; 6 to 22 with two lengths)
     - the walk of the row starts restarted at each group start; it now runs
       ahead over the four queue entries, each with its own record
       (+760 flops)
     - ``group_rate`` in the ``short`` run
     - gaps at every start; none where the descriptor came one walk ahead
   * - a decoder that frees only when it holds four blocks hangs the block
     - the beat that ends a block waited for a buffer for the next block;
       it is now cut at the block's end and its rest waits in the input
       register
     - ``batching_decoder`` in the ``frees`` run
     - hang with 996 of 1,024 values of block 3 in; every block announced
   * - write latency 15 to 17 at a group start where the two lengths'
       row spacings differ
     - the rotation kept only row 0 clear; it now also keeps the last row's
       tail bank (+29 flops)
     - 19 new schedule traces (``make schedule-trace``), model tests
     - the RTL before differs on 15 of the 19; all 19 match the model at a
       wait of 7
   * - ``IGNORED`` read 7 after a count of 5 across a core reset
     - several Gray bits cleared at once; the APB view now takes a word only
       while the reset handshake is clear or when two samples agree
     - ``make ignored-check``
     - 166 of 3,272 reads a count never held; none of 4,030

A review of the walk ahead and of the cut beat (design review S14 to S16)
found that an APB reset in the cycle before a group start let the walk's last
row store overwrite the starting group's record. The void of the records now
drops the stores in flight.

The write latency at a group's two lengths and the extra runs of design
review S7 were settled differently. TS 38.212 gives the two lengths of a group
``Nl*Qm`` apart with at most four layers, and the interface now says so. The
model's new ``legal`` search section draws every such group (9,000 cases,
214.8 million values). With the new rotation it finds one case over 14
(random case 1007752, a filler skip in an aligned block, at 15), and 65 cases
with more runs past a row's second than the decode takes, all with
repetition. Both stay open (``write_latency_search``, ``ws_extra_run``).

Checks on the repaired RTL
--------------------------

- ``signoff run --only lock,design,bench,coverage``: bench 16 of 16, coverage
  3 of 3, in 13 minutes.
- Every listed run and the four new cases pass with seeds 1 and 2 in the
  simulator; the folded runs fail on the RTL of e95283a.
- ``make prep-check`` (668 blocks with a four-entry queue and resets),
  ``make schedule-trace`` (662 traces), ``make latency-check`` (worst 8),
  ``make reset-check`` and the model tests (332 passed, 21 expected
  failures) pass.

Flow on the repaired RTL
------------------------

.. list-table:: CI rehearsals, before and after the repairs
   :header-rows: 1

   * - figure
     - CI b307152
     - CI 521de8a
   * - cells at synthesis
     - 179,307
     - 180,734
   * - setup slack placed, after the tree, at global routing
     - -835.0, -888.0, -1,296.4 ps
     - -869.5, -896.0, -1,366.7 ps
   * - hold after the tree, at global routing (FF)
     - +0.8, -21.6 ps
     - +0.8, -16.5 ps
   * - placed utilization, area at global routing
     - 72.2%, 41,022 um2 (79%)
     - 72.4%, 40,928 um2 (79%)
   * - global routing usage on M2 to M7
     - 122.05%
     - 120.15%
   * - router markers
     - 3,756,603
     - 3,564,035
   * - static drop, VDD and VSS
     - 2.67%, 2.58%
     - 2.53%, 2.32%
   * - idle power over full load
     - 2.9%
     - 2.7% (2.445 of 90.574 mW)

.. image:: 36_routed.png
   :width: 480
   :alt: routed block (CI 521de8a)

The worst paths are those of the write schedule's decode and slots, as
before. The block preparation's records and the rotation's last-row terms
added under 1% of the cells. The clock tree report gives the port registers
within 31.6 ps and every macro ahead of its bank's earliest flop by 12.1 ps
at least (bank 24).

Sign-off's logic checks on the routed netlist of this layout (``signoff run
-D stage=9_routed --only size,equiv,rtl,structure,crossings``) pass structure,
equiv, rtl and crossings. Size fails at 178,390 cells without buffers and ties
against 123,000 (``gadag_rdm:size``). The mutant check (``make mutants``,
commit c327f44) catches 28 of 30 over all modules and 16 of 20 in control
logic. Its survivors were 6, 27, 92 and 108 of run 27's kinds, and two new
ones in the changed units:

- 91, the walk's copy of ``fs`` loaded in every state. It shows where a group
  starts while a later entry is walked, because the queue then shows another
  entry for one cycle. The ``short`` run now ends with two such starts
  (groups with ``fs = 0`` ahead of one with its fillers at the buffer's end),
  which read wrong values under the mutant. The check then catches 17 of 20
  in control logic.
- 103, the core side's queue clear without the APB side's acknowledge. It
  ends the core's reset request one ``clk`` cycle early, about ten cycles
  before the APB side samples it, so a single reset shows nothing. A second
  core reset in the cycle after the first acknowledge is folded into the
  running handshake by the RTL and runs a second one under the mutant
  (``STATUS.ready`` after 76 against 160 cycles in one case of 60), and the
  interface sets no time for the emptying, so no test at the ports can tell
  them apart.

Sign-off's extraction of these routes, which ``make eco`` runs first, also
timed each mode and corner before any ECO. Read from its reports:

.. list-table:: Sign-off timing on the routes of CI 521de8a, before any ECO
   :header-rows: 1

   * - figure
     - func SS
     - func FF
     - shift SS
   * - worst setup slack
     - -1,249.4 ps (16,184 of 50,032 endpoints)
     - -391.6 ps (4,514)
     - +2,813.8 ps
   * - worst hold slack
     - -7.4 ps (6, scan inputs of the read port)
     - -12.1 ps (76, scan inputs)
     - -25.9 ps (7, APB reset synchronizer)
   * - output setup
     - -99.9 ps at ``in_ready``
     - +124.4 ps
     - met
   * - pins over the slew and capacitance limits
     - 242 and 11
     - (not read)
     - (not read)

The queue entries' crossing bound of 714 ps into block preparation's copy of
``c_init`` misses by 116.6 ps at SS. The copy is now taken from the entry
that the queue shows at an offset, and whether the layout before the repairs
met this bound was not looked up. The ECO
stage that follows was still running when this was written.

Not run
-------

The ECO on sign-off's extraction of these routes, the GDS, the gate-level
bench (``gatesim``) and the whole sign-off. The sign-off rows of ``signoff/pending`` keep the figures of run
35, which read the layout of the RTL before these repairs.
