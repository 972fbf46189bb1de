Design review
=============

The plan was reviewed before design work by reviewers who had taken no part in
it. Each finding below gives the case that broke the plan, its severity, the
change that answers it and the test or run that shows the answer. Rows R1 to
R18 come from the first review, rows S1 to S4 from a second reading of the
plan, row S5 from the trial synthesis and first routing, rows S6 and S7 from
the testbench, and rows S8 to S13 from a review of the bank without an add
stage and of the dirty-row range taken from the announcement (run 15), and
rows S14 to S16 from a review of the block preparation that runs ahead of the
group start and of the beat cut at a block's end. A "not yet" in the last column means the test is planned and has not run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Aligned rows at a block boundary (BG1, Zc 44, Ncb 2904, K 968, F 0,
       rv1, Qm 8, two blocks of E 2048): the old block's last beat and the new
       block's first beat load one bank with 16 words, and a word of the new
       block commits 20 cycles after input. E 2040, 2056, 2064 at Qm 8 and E
       1536, 1542 at Qm 6 fail alike.
     - serious
     - Each buffer gets a bank rotation, chosen when a block takes it, that
       keeps at most eight words on a bank in the boundary window.
     - Boundary run of the testbench; schedule search (write schedule
       section); write-latency monitor
   * - R2
     - One spill slot a stream overflows at a boundary (Qm 2, E 530, Ncb
       2640, rv0; and a Qm 8 E 2048 group followed by a Qm 2 E 448 group).
       Spill occupancy is known too late to stop the input.
     - serious
     - Spill depth and input hold derived from the schedule's cycle model,
       with the hold decided early enough for the beats in flight.
     - Boundary run; schedule search
   * - R3
     - Clearing whole buffers limits turnover: BG2, Zc 80, Ncb 4000, E 1024,
       Qm 4 gives 17 values a cycle.
     - serious
     - Dirty-row map per buffer, only written rows are cleared; the throughput
       condition is derived in the specification.
     - Sustained workload; short-block run with its measured rate
   * - R4
     - Repetition deadlock: with decoder reads blocked during repetition no
       buffer is freed (Qm 2, E 4106, Ncb 4096, five blocks).
     - serious
     - Decoder reads keep priority at the banks; an add that loses waits; the
       input is held while adds wait.
     - Repetition run with a decoder reading throughout; watchdog
   * - R5
     - Descriptor queue after one reset alone replays or pops stale entries.
     - serious
     - Either reset empties both sides of the queue through a request and
       acknowledge handshake; pushes are refused meanwhile.
     - Reset runs of each domain in mid-traffic
   * - R6
     - A stale or wrong free clears a buffer that a new block is writing.
     - serious
     - A free is acted on only for a buffer in reading with a matching
       sequence number; others are counted. Reset clears every buffer.
     - Free run with wrong, stale and duplicate frees
   * - R7
     - Branch clock gates lose the first beat or request after idle.
     - serious
     - Input register, ``in_ready`` and the decoder request register on the
       ungated root.
     - Idle run with a transfer in the first cycle after idle
   * - R8
     - Branch gates shut during a synchronous reset leave stale state.
     - serious
     - The synchronized core reset forces every branch enable on.
     - Four-state reset simulation; reset run after idle
   * - R9
     - Saturating combining depends on order (Qm 2, Ncb 512, E 4098, values
       +32, +32, +32/-32, -32 at one position give 31 or 63).
     - serious
     - The interface specification states that the order is free and gives the
       range of results.
     - Repetition run; reference model test
   * - R10
     - Write latency was not observable at the ports.
     - serious
     - ``dec_cb_valid`` rises on the edge of the block's last commit, or one
       edge later where an add was in a bank two cycles before (interface
       specification, section Buffers and announcements); the figure is
       measured from the last value to that edge.
     - ``write_latency_max`` figure; write-latency monitor (``make
       latency-check``); no bench run has a plain block whose announcement
       comes one edge late, where the figure reads 15
   * - R11
     - The read-add-write path misses setup once the macro's 50 ps hold is
       padded on shared pins.
     - serious
     - Macro clock pins on an earlier tap of the tree.
     - Routed timing at SS and FF (not yet)
   * - R12
     - Five APB writes a descriptor starve the input for groups under 4,480
       values.
     - serious
     - Shadow registers for the transport-block fields and three writes a
       group.
     - Throughput condition in the specification; workload run
   * - R13
     - A boundary beat touches up to 24 words, not 16 (BG1, Zc 13, Ncb 858,
       rv1, Qm 8, E 848).
     - serious
     - Decode and merge sized for two runs a row a beat.
     - Boundary run; schedule search
   * - R14
     - A 32-bit Gold step runs short at LANES 40.
     - minor
     - The generator steps LANES bits a cycle into a window of 2*LANES bits.
     - Bench at the chosen LANES
   * - R15
     - North pins on M4 and M6 cannot leave over the macro row.
     - minor
     - North pins on M5 and M7.
     - Floorplan check script
   * - R16
     - The bank mux spans about 150 um and logic per cycle is about 546 ps.
     - minor
     - Figures corrected; slots and arbiters at the centre of the field.
     - Placed timing report
   * - R17
     - The bank pipeline needs 215 to 294 flops a bank.
     - minor
     - Cell budget and outline recounted; LANES set from trial synthesis.
     - Trial synthesis cell count
   * - R18
     - The kit's model of the macro is single-port with other pin names.
     - minor
     - The project writes its own two-port model with bit mask.
     - Sign-off macros check
   * - S1
     - A wrap in the beat that ends a block gives one row three runs (BG1, Zc
       60, Ncb 3960, F 0, rv2, Qm 2, E 1984, first beat of 16 lanes).
     - serious
     - The merge stage takes two runs a row from each of the two blocks of a
       beat; wraps and filler skips at boundaries are in the cycle model.
     - ``boundaries_mixed`` run (write latency at most 14); schedule search,
       listed cases
   * - S2
     - A delayed add wins the read port while an accepted decoder read is
       already on its way to that bank.
     - serious
     - ``dec_req_ready`` drops so that no accepted request reaches the banks
       in the cycle the add takes the port; the rule that it never depends on
       repetition is withdrawn.
     - ``repetition`` and ``repetition_groups`` runs with continuous decoder
       reads; assertion in the read port that every accepted request is
       answered four cycles later
   * - S3
     - After a core reset an old free matches a new announcement of buffer 0
       with sequence 0 and erases an unread block.
     - serious
     - Flush handshake (``dec_flush_valid``, ``dec_flush_ready``) after every
       core reset; nothing is announced and no free is acted on before it.
     - ``core_reset`` run: an old free after the reset is ignored and
       counted in ``IGNORED``
   * - S4
     - A core reset of about ten cycles between two ``pclk`` edges is missed by
       the APB side and old descriptors replay.
     - serious
     - Queue reset by request and acknowledge in each direction; pushes and
       pops blocked until both sides are done.
     - ``core_reset`` run: a 7 ns ``rst_n`` pulse between two ``pclk`` edges
       after three groups leaves the queue empty
   * - S5
     - The full RTL synthesizes to 212,505 cells at LANES 32 and 190,484 at
       LANES 16, against a budget of 90,000. Global routing then needs 116% of
       the resources on M2 to M7, and sign-off fits about 110,000 cells. The
       eight write streams (84,536 cells) and the 32 banks (55,645) hold most
       of it, and neither scales with LANES.
     - serious
     - Partly. The front end no longer computes lane positions and the bank
       has no add stage (176,478 cells, run 15), but global routing needs
       125%. The write streams still need fewer sources for each head byte
       and fewer held words, which changes the cycle model and needs a new
       search first.
     - Runs 09, 10 and 15
   * - S6
     - A spill store overflows at full rate without repetition: four groups
       of BG1, Zc 54, Ncb 3564, F 128, Qm 8, two blocks of E 2048, rv 1 three
       times and then rv 2. Position 2040 of block 1 reads 0. The schedule
       search did not reach this sequence.
     - serious
     - A stream has four spill entries, which the model needs on this
       sequence back to back. The search does not yet take sequences of
       groups with changed rv.
     - The listed ``boundaries`` run starts with the sequence and passes with
       four entries; a build with three stops on the overflow assertion.
       ``+test=spill_overflow`` runs the sequence alone; run 14
   * - S7
     - A repetition block with fillers from position 1 (BG1, Zc 12, Ncb 792,
       F 239, Qm 2, E 2208) gives one row three runs past its second in a
       beat, where the schedule has two windows. Six values are lost. The
       model shows that a beat has no more runs past the second than
       crossings of the jumps within rows, and that more than two crossings
       arise with repetition and also without it, at the boundary of blocks
       whose lengths differ by more than ``4*Qm`` (BG2, Zc 40, Ncb 1890,
       F 319, rv3, Qm 4, E 584 then 384). The ``windows`` search section
       found up to seven runs past the second in a repetition beat.
     - serious
     - The interface takes a group's two lengths at most ``4*Qm`` apart, as
       TS 38.212 section 5.4.2.1 gives them, which leaves the case without
       repetition outside the legal range. The front end cuts a beat at a
       block's end where either block repeats, and cuts the beats of a
       repetition block with fillers into parts of ``Qm*max(J, 1)`` values
       where J, the shorter jump length, is below 16. A row of a repetition
       beat then crosses one jump at most.
     - The ``repetition`` run ends with three legal groups whose beats would
       give a row three runs past its second, which lose values on the RTL
       before the cuts and pass after them. ``+test=extra_run`` passes too
       and stays out of the listed runs, since its lengths lie outside the
       legal range. Model tests of the S7 beats and of the legal repetition
       seeds; ``windows`` and ``legal`` sections of the schedule search
   * - S8
     - The input hold for repetition starts while a repetition block is only
       announced, which it is for the whole of the block before it. A
       non-repetition block followed by one that repeats (BG1, Zc 64, Ncb
       4096, Qm 2, E 4096, then the R4 group) then takes one beat in seven
       cycles, about 3.4 values a cycle. A group of E 4096 and 4098 at Ncb
       4096 loses its first block's rate the same way.
     - serious
     - The throttle starts when a beat past edge 2 holds a value of a
       repetition block (``rmw_in_flight``, from the front end's stage 2
       and 3 registers) and no longer reads the announcement. The first
       repetition beat and the four behind it arrive before the hold, as
       they did where the announcement came two cycles ahead. The model
       takes the first block of the case, and that of the group of E 4096
       and 4098, at 32 values a cycle, where it took 3.39.
     - Model test of the case, which failed with the old throttle.
       Repetition and mixed sections of the schedule search (2,000 and
       2,200 cases, run in full): no overflow,
       no loss, at most three spill entries, plain waits within 7 but for
       mixed case 1700631 (a listed miss). Quick and large schedule traces
       match; the old throttle differs in 31 of the 547 quick traces at 32
       lanes. In the
       ``repetition_groups`` run (seed 1, random lanes) the block without
       repetition before the repetition group rose from 2.07 to 18.79 values
       a cycle, as fast as the block before it. The listed bench runs pass.
       ``+test=plain_then_repetition``: both cases, with the plain block
       held to 32 values a cycle, passes at seeds 1 to 3; it stays outside the
       twelve listed runs
   * - S9
     - A plain word waits behind adds on its bank. In a group whose short
       blocks do not repeat and whose long blocks do (BG1, Zc 32, Ncb 2112,
       F 102, rv2, Qm 8, E 2008 and 2016), the beat that ends block 0 puts
       two adds of block 1 and block 0's last words on one bank. With the
       decoder reading that bank's class every cycle, block 0's last values
       wait 12 and 13 cycles in the model, a write latency of 19 and 20.
     - serious
     - Each bank grants plain heads before repetition heads, oldest first
       within each kind and the lower stream on ties. The kind is the top bit
       of each pair's age compare. The case's worst wait is then 3 cycles
       over 200 ready draws, where the oldest-first order gave up to 12.
     - Mixed section of the schedule search; model test of the case; S9 and
       mixed schedule traces, on which the RTL before the fix differs
   * - S10
     - The model's ready count for a bank after an add included the grant
       cycle, so it drew one low cycle fewer than the bank gives and let a
       bank take adds in consecutive cycles.
     - minor
     - The model draws 2 to 6 for 1 to 5 low cycles. The repetition search
       passed again with at most three spill entries.
     - Repetition section of the schedule search (commit ea43fd5)
   * - S11
     - A repetition announcement keeps ``ws_busy`` high, so during idle with
       such a descriptor queued the schedule branch runs and ``ws_hold``
       opens every seven cycles. Run 11 measured that condition at 19% of
       full load against 15%. The idle run has no descriptor queued.
     - minor
     - The repetition term of ``ws_busy`` is removed, because the throttle
       no longer reads the announcement (S8). ``rmw_in_flight`` is a term
       of ``ws_busy`` instead and starts the branch in the cycle before the
       hold rises. The register on the root clock is not needed.
     - Model test of a repetition announcement waiting 40 cycles (branch on
       for three, no hold), which failed on the old model. ``ws_busy`` in
       the quick and large schedule traces; the old term differs in 19 of
       the 547 quick traces at 32 lanes. The listed bench runs pass with the branch
       gated. Idle power with such a descriptor queued has not been measured
   * - S12
     - A wrapped dirty range runs to row 127, past Ncb. BG1, Zc 8, Ncb 512,
       rv1, E 512 starts at row 4 and ends at row 3, so all 128 rows are
       cleared instead of 16, and four buffers then carry about 30 values a
       cycle instead of 32.
     - minor
     - A wrapped range ends at row (Ncb - 1) div 32, kept with the buffer
       from its announcement.
     - ``short`` run: sixteen blocks of the case at 32 values a cycle;
       ``frees`` run: its clear time against that of other blocks
   * - S13
     - Where fs + F = Ncb and k0 lies in the filler range (BG1, Zc 64, K
       1408, Ncb 1280, F 256, rv3, k0 1024), block preparation announces row
       0's start as Ncb instead of 0. The dirty range then clears rows 40 to
       127 for nothing, and the schedule's handling of a row that starts at
       its wrap has not been traced.
     - minor
     - Block preparation takes the compact start as 0 where it equals
       ``N'``. With row 0 announced at Ncb the RTL schedule wrote the same
       words as with 0 in three traces of the case (Qm 2 and 8, after
       another block too), because its row state gives that row a distance
       of 0 to the wrap and every value falls in the run behind it. The model takes positions from the block and uses the row
       starts only for the rotation, which is the same for both at Ncb 1280.
     - ``make prep-check``, block preparation alone against the model on
       408 groups (786 blocks), 15 of them with k0 among fillers that end
       the buffer. The RTL before the fix announced row 0 at Ncb in all 15.
       Model tests of the case against py3gpp and in the schedule model.
       ``frees`` run: blocks of the case read against the model, shorter
       blocks after them in every buffer, and the case's clear time
   * - S14
     - An APB reset empties the queue in the cycle before a group start while
       the walk of a later entry is finishing a row. The group starts on its
       prepared record, and the walk's last row store, whose record index has
       moved to the head, overwrites a row start of that record (BG1, Zc 64,
       Ncb 4096, Qm 8, two blocks of E 1024, then a group of E 2048 pushed on
       the third ``pclk`` edge of the reset). Block 1's values go to the next
       group's row start.
     - serious
     - The void of the records also drops the row stores in flight.
     - Review bench of the case at the top level and of the unit (fails
       before, passes after); ``make prep-check``
   * - S15
     - With the walk ahead, a prepared head's ``c_init`` is loaded as late as
       two cycles after the previous group's start, and the seed settles
       three edges later. This holds only because that group's first beat
       keeps the front-end branch clock running.
     - minor
     - None needed at present: every group is at least seven beats long. A
       change to the branch enable must keep the seed's three edges.
     - Comment at the seed in the Gold generator; ``+test=group_rate``
   * - S16
     - A descriptor that the queue count shows one cycle after a group start,
       behind a prepared head, starts its walk a cycle later than one shown
       at other times, so it needs one cycle more lead than the interface's
       figure.
     - minor
     - None. It costs a gap only where the arrival lands on the bound.
     - Not yet
