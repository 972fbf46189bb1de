33: the new grid through routing, and clock nets on M4 and above
================================================================

The CI rehearsal of commit c02208f was the first with the grid of commit
490e0ad (M5 straps six to a bank pair, M8 and M9 at 8.1 um). It failed in the
floorplan check, 44 minutes in:

::

  OPEN setup slack -835.0 ps, listed as placed_slack in signoff/pending
  FAIL placed utilization 0.722
  check_floorplan: 1 failures

The specification allows at most 72% placed. Timing repair at placement grew
the cell area by 2.1% while 13,377 endpoints still missed setup, and the
design is over twice its planned size, so the miss follows from the open
size and timing items. Commit 73b959a lists it as ``placed_utilization``, and
the check passes only while the row stands. We ran the check on the same
database without the row (FAIL, exit 1) and with it (OPEN, exit 0). The
rehearsal then went on in the same clone from the floorplan check with the
rest of ``make test``, on 8 threads, and passed. Nothing that the layout reads
changed between the two commits.

.. list-table::
   :header-rows: 1

   * - figure
     - CI a252170 (old grid)
     - CI 73b959a (grid of 490e0ad)
   * - WNS placed, after the tree, at global routing (ps)
     - -925.8, -936.9, -1,325.6
     - -835.0, -888.0, -1,317.1
   * - worst hold after the tree, at global routing (ps)
     - +0.8, -52.0
     - +0.8, -119.8
   * - area placed, after the tree, at global routing
     - (not read), (not read), 40,244 um2 (78%)
     - 72.2%, 38,206 um2 (74%), 40,501 um2 (78%)
   * - routing resources used on M2 to M7
     - 120.94%
     - 122.07%
   * - router markers
     - 3,433,775
     - 3,599,428
   * - static drop, each macro at 1.5 mW (``make static-drop``)
     - 5.04% VDD, 4.00% VSS
     - 2.67% VDD, 2.55% VSS
   * - idle over full standard-cell power
     - 3.2%
     - 2.9% (2.650 of 90.744 mW)
   * - port registers' spread after the tree
     - (not read)
     - 28.5 ps

The static drop is now within 3% on both rails with the mesh of commit
490e0ad, as run 30 estimated (2.53% and 2.37% on an older placement). The
worst points are leaf clock buffers at the east and west ends of the field
(18.7 mV at ``clkbuf_leaf_90``, 17.8 mV at ``clkbuf_leaf_4``), no longer the
macro rows. The pending row ``static_drop`` is removed. Sign-off's own ``ir``
check, which adds 1.5 mW to each macro view's power, was not run on this
layout.

The stages took longer than in earlier rehearsals on this machine: 25
minutes for ``signoff run --early``, 51 for global routing with its repair,
and 26 for detailed routing. The whole rehearsal took about 150 minutes.

Clock nets at global routing
----------------------------

Global routing's hold miss of -119.8 ps is a bank write register whose clock
arrives 214 ps after that of the stream head that feeds it, and the tree's
latest arrival rose from 406 ps after the tree to 713 ps. The tree is built
with M5 wire values, but global routing let the clock nets use M2 to M7, and
in the congested field they took the lower layers. We ran the global routing
stage again on the tree of this rehearsal with clock nets on M4 to M7 only (4
threads, 38 minutes), as commit 629cc58 now sets for global routing and the
ECO.

.. list-table::
   :header-rows: 1

   * - at global routing
     - clock nets on M2 to M7
     - clock nets on M4 to M7
   * - worst setup slack (ps)
     - -1,317.1
     - -1,296.4
   * - worst hold slack (ps)
     - -119.8
     - -21.6
   * - latest clock arrival, setup skew of clk (ps)
     - 712.9, 573.2
     - 621.7, 475.6
   * - routing resources used
     - 122.07%
     - 122.05%
   * - cell area
     - 40,501 um2 (78%)
     - 41,022 um2 (79%)

The worst hold is now a stream head into bank 5's write data, with clock
arrivals of 264 and 429 ps at FF. The latency still rises over that after the
tree, and the skew with it.

Not run
-------

Detailed routing of the trial's global routes was not run. The CI rehearsal
of the commit that sets the clock layers gives the routed figures.
