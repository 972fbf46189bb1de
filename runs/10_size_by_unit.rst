10: size by unit and the sizing parameter
=========================================

Run 09 showed that the design does not route in an outline set by its own
cell area. We synthesized the RTL of commit aef8473 twice, at LANES 32 and at
LANES 16 (``read_rtl -parameter LANES=16`` in a copy of the synthesis script),
and placed the LANES 32 netlist with the committed flow (``make all``, 8
threads). The placement repeats the CI flow exactly.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, LANES 32
     - flops, LANES 32
     - cells, LANES 16
     - budget
   * - write schedule streams (8)
     - 84,536
     - 7,640
     - 81,047
     - 38,000 with the row below
   * - write schedule decode, row state and bank choice
     - 30,228
     - 616
     - 22,003
     -
   * - banks (32)
     - 55,645
     - 10,688
     - 55,994
     - 18,000
   * - address generators and block preparation
     - 21,355
     - 3,702
     - 14,348
     - 14,000
   * - input, prefix sum, segmentation, Gold generator
     - 5,958
     - 1,275
     - 2,971
     - 8,000
   * - read port, buffer control, APB, queue, top
     - 14,783
     - 1,630
     - 14,121
     - 12,000
   * - total
     - 212,505
     - 25,551
     - 190,484
     - 90,000

Halving the lanes removes 22,021 cells (10%) and halves the throughput. The
size is not set by the lanes but by the 32 banks and the eight write streams,
whose structure does not depend on LANES: each stream holds eight head words
of 64 bits, each byte loaded from up to eight sources (three runs of the beat
in two planes each, the spill store, or itself), and a spill store of three
words; each bank holds 334 flops (write register, a copy of it for the add
stage, forwarding word, read capture and clear state). We keep LANES at 32,
since no value in or below the accepted range brings the design near the
size that sign-off fits (about 110,000 cells) or that the outline routes.

The netlist holds 33,795 inverters (16% of the cells). The only plain flop
that synthesis may use has an inverted output, but a synthesis without the
rule that registers keep their polarity gave the same 212,505 cells, so the
inverters belong to the logic, not to the flops. Synthesis added 1,984 leaf
clock gates, about one for every 13 flops.

Placement of the LANES 32 netlist:

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (5c6692b)
     - run 10 (aef8473)
   * - cells at synthesis
     - 209,566
     - 212,505
   * - WNS (ps)
     - -1,518
     - -1,510
   * - TNS (ns)
     - -10,391
     - -9,808
   * - area (um2)
     - 41,390 (70%)
     - 41,978 (71%)

::

  -1510.3   2891  u_front              u_write_sched.g_stream[*]
            u_front.beat_valid -> g_stream[5].u_stream.spill_data[74]
  -1161.0      3  u_front.u_addr_gen   u_write_sched.row_next[11]/D
   -381.0    596  u_front.u_addr_gen   s3_offset[31]/D
   -308.6     52  u_front.u_segment    s1_remain[14]/D

The split sums of commit aef8473 took the front end's own worst paths from
beyond -600 ps to -381 ps, but the worst path is still the one-cycle decode
and merge from the front end's last registers into the stream spill stores.

The size and that path have one cause: the write schedule as structured in
the specification. Bringing it near its budget means fewer sources a head
byte and fewer held words, which changes the cycle model and needs a new
search before the RTL. That has not been started.

Not run: clock tree and routing of this netlist.
