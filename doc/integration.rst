Integration notes
=================

gadag-rdm is one flat partition of the radio test chip, placed once for each
component carrier. The demapper abuts its west edge, the LDPC decoder sits
across a channel on its east edge, and APB, clocks, resets and scan come in
on the north edge. These notes give what chip integration needs beyond the
port behaviour of the interface specification. The pin order note gives the
place of each pin.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 1.4 GHz (714 ps)
     - core clock of all units but the APB slave. Branch and leaf clock
       gates sit inside the block.
   * - ``pclk``
     - 100 MHz
     - APB slave, its registers and the write side of the descriptor queue
   * - both, in shift
     - 100 MHz
     - chains never mix clocks, so the two need no phase relation

``clk`` and ``pclk`` are asynchronous, and no phase or ratio is assumed
between them. Each crossing inside the block passes a two-flop synchronizer
or the Gray-coded descriptor queue. Uncertainty is budgeted at 20 ps for setup
and 10 ps for hold on both clocks.

The block's timing model gives the insertion delay from each clock pin to
the port registers. Port budgets count from the mean clock arrival at those
registers, so the chip tree must deliver ``clk`` there in step with the
demapper's and decoder's own port registers.

Resets
------

Both resets are active low and asynchronous at the pins. Each is
synchronized in its own domain by two flops and an output flop, and then
acts synchronously.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - reset
     - minimum width
     - effect
   * - ``rst_n``
     - 4 ``clk`` cycles, both clocks running
     - Voids every buffer and announcement and clears all four buffers.
       Empties the descriptor queue on both sides, while the shadow and group
       registers keep their values. Once the APB side has seen the reset,
       ``SEED`` writes are refused until the queue is empty on both sides.
       After the reset ``dec_flush_valid`` rises, and ``in_ready`` and
       ``dec_req_ready`` stay low until the flush transfer and the clear have
       ended (interface, Reset and flush).
   * - ``presetn``
     - 4 ``pclk`` cycles, both clocks running
     - Resets the registers from ``NCB`` to ``LENGTH`` to 0 and empties the
       descriptor queue on both sides. The group that the core is processing
       runs to its end and its blocks are announced as usual. APB writes are
       refused with ``pslverr`` until the queue is empty on both sides.

Neither reset needs the other, and a short pulse of either is acted on in
both domains. The first ``clk`` cycle after ``rst_n`` rises has ``in_ready``
and ``dec_req_ready`` low, and a write in the first ``pclk`` cycle after
``presetn`` rises is refused. ``STATUS.ready`` (bit 4 at 0x030) reads 1 once
neither side is in reset or emptying the queue, and software should wait for
it before the first ``SEED`` write. After a core reset it should be read only
once the APB side has seen the reset (interface, Reset and flush).

Both reset pins are bounded by one ``clk`` period to the first synchronizer
stage and have no hold check. In test mode the synchronizers are bypassed and
the reset comes straight from the pin.

Decoder handshake
-----------------

The decoder must answer three things besides its read requests.

- Announcements. ``dec_cb_valid`` holds a block's buffer, tag, index and
  sequence number until ``dec_cb_ready``. The transfer moves the buffer to
  reading.
- Frees. The decoder frees a buffer with ``dec_free_valid``, naming the
  buffer and the sequence number of its announcement. A free that names a
  buffer not in reading, or another sequence number, is ignored and counted
  in ``IGNORED``.
- Flush. After each core reset the block raises ``dec_flush_valid`` and
  holds it until ``dec_flush_ready``. The decoder must first drop each
  announcement it took before the reset, stop sending frees for them and give
  up its unanswered reads, and then raise ``dec_flush_ready``. Until that
  transfer no block is taken and every free is ignored.

Sequence numbers restart at 0 after each core reset, so a decoder that kept
an old announcement could free a new block with it. The flush is what makes
that impossible, and the decoder must not skip it.

Port timing
-----------

The budgets are those of the specification, outside the block, at SS,
0.63 V and 100 C with 5% on-chip variation. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs load 10 fF (``in_ready`` 4 fF).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - interface
     - clock
     - budget
     - ports
   * - soft-value input
     - ``clk``
     - 285 ps
     - ``in_valid``, ``in_lane_valid``, ``in_soft`` (input), ``in_ready``
       (output)
   * - decoder read port and buffer handshake
     - ``clk``
     - 320 ps
     - every ``dec_`` port, in both directions
   * - APB
     - ``pclk``
     - 5 ns
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
   * - scan, in shift only
     - chain's clock
     - 3 ns
     - ``scan_in``, ``scan_out`` (chain 15 on ``pclk``, the rest on ``clk``)
   * - resets
     - none
     - 714 ps
     - ``rst_n``, ``presetn`` to their synchronizers

In functional mode the scan ports are not timed. ``scan_en`` and
``test_mode`` are held at 0 in functional mode and at 1 in shift.

Modes and test pins
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - mode
     - ``scan_en``
     - ``test_mode``
     - use
   * - functional
     - 0
     - 0
     - normal operation, ``clk`` at 1.4 GHz
   * - shift
     - 1
     - 1
     - scan load and unload through 16 chains at 100 MHz, all clock gates
       open
   * - capture
     - 0
     - 1
     - resets from the pins, all clock gates open

Chain 15 holds the ``pclk`` registers and chains 0 to 14 the ``clk``
registers, so a test program shifts chain 15 on ``pclk`` and the others on
``clk``. The chains are balanced within each clock, and the shift length is
the longest chain, which the flow's chain report (``build/flow/chains.rpt``)
gives.
Capture is not timed as a mode of its own, so the capture pulse must not be
faster than the shift clock.

Supply and grid
---------------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V nominal and
0.63 V at the slow corner. The supply pins are the M8 (horizontal) and M9 (vertical) stripes of
the block's mesh, 1.6 um wide at a pitch of 8.1 um, over the whole block.
The chip connects to them from its bump sites over the block. Below the mesh,
M5 straps reach the M1 and M2 rails and the macros' M4 supply pins. Signals
of the block stay on M1 to M7, and M8 and M9 carry only the grid.

The block's static drop is held to 3% per rail, measured from feed points at
the bump sites, with each macro at 1.5 mW (an estimate, from the typical-only
macro model). The routed block drops 2.67% on VDD and 2.55% on VSS (run 33).
The chip's drop to those bumps comes on top and must fit
the chip's share of the supply budget.

The figures assume the following bumps over the block. The chip must provide
them or a denser plan, because a sparser one raises the worst drop.

- VDD and VSS bumps on a checkerboard of 35 um pitch, the first at 17.5 um
  from the block's origin in x and y, VDD where the row and column indices
  add to an even number.
- Each bump pad is 16 um across and is joined to every M9 stripe of its net
  that runs under it.
- Each rail is then fed every 49.5 um along the diagonals.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - the routed block merged with the ASAP7 standard cells. The 32
       ``fakeregfile_64x64`` instances are references that the chip fills
       from the memory release.
   * - LEF
     - abstract of the block with its outline, pins and obstructions on M1 to
       M7
   * - Liberty
     - timing model of mode functional at SS and FF, with the port budgets
       above as its constraints
   * - netlist
     - the final netlist with scan stitched, as routed
   * - SPEF
     - parasitics extracted from the routed block
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``

The SDC files are kept in the repository. ``make views`` writes the other
views into ``build/flow/views/`` from the layout after the ECO stage: the
abstract, the netlist and a copy of the GDS, and for SS and FF the timing
model, each in a session of its own, and the SPEF, both from sign-off's
extraction of that layout. The block is not signed off, so the views carry
its open misses, listed in the README.
