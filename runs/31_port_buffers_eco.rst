31: port buffers and the first ECO on the routes
================================================

Port buffers
------------

Sign-off's electrical check on the routes of CI 5647a72 (run 26) found 42
ports that meet logic with no buffer between, among them ``dec_req_valid``,
``dec_flush_ready`` and most ``in_lane_valid`` bits. Placement now runs
``buffer_ports`` ahead of its repair. It inserted 276 input and 332 output
buffers, and a query of the placed database finds only ``clk``, ``pclk``,
``scan_en`` and ``test_mode`` without a buffer of their own (the tree and the
case analysis take those).

.. list-table::
   :header-rows: 1

   * - figure
     - CI 2f16901
     - CI a252170
   * - worst setup slack, placed (ps)
     - -815.4
     - -925.8
   * - after the clock tree (ps), hold
     - -846.8, +0.6
     - -936.9, +0.8
   * - at global routing (ps), hold at FF
     - -1,460.7, -244.7
     - -1,325.6, -52.0
   * - global routing demand
     - 121.72%
     - 120.94%
   * - router markers
     - 3,305,351
     - 3,433,775
   * - idle over full load
     - 2.8%
     - 3.2% (2.827 of 87.186 mW)

The worst placed path is still in the write schedule's slot cycle (a head's
age through the bank grant into the spill stores). Its slack moves by about
100 ps from one repair to the next at this distance from the clock, and the
port buffers add none to that path. CI a252170 passed in 71 minutes.

ECO on the routes
-----------------

The ECO stage (``make eco``) had never run, because the layout tool's
extraction refuses these routes. It now reads sign-off's extraction of the
same routes, one SPEF a corner, repairs slew, capacitance and hold, with
mode shift's hold checks of ``rst_n`` and ``presetn`` added to the session,
legalizes the new and resized cells with every other cell held, takes off the
wires of their nets and routes again. Setup is not repaired there: it misses
by more than a nanosecond on thousands of write schedule endpoints. The hand-off
views and the whole sign-off now read the layout after the ECO.

We ran it on the routes of CI 5647a72 with the parasitics of run 26 (8
threads, 3 minutes), merged its GDS and ran sign-off's ``corners``,
``parasitics``, ``slack`` and ``electrical`` on it (``-j 3``, 96 minutes)::

  [INFO RSZ-0038] Inserted 115 buffers in 107 nets.
  [INFO RSZ-0046] Found 1497 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 219 hold buffers.
  [WARNING RSZ-9913] No room was found in the rows for more hold cells.
  eco: 408 new or resized cells

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - routes of CI 5647a72 (run 26)
     - after the ECO
   * - setup, SS func
     - -1,159 ps
     - -1,160 ps
   * - hold, SS func
     - -61.7 ps, 133 endpoints
     - -61.2 ps, 113 endpoints
   * - hold, FF func
     - -60.7 ps, 1,109 endpoints
     - -60.4 ps, 1,001 endpoints
   * - hold, SS shift (``rst_n``)
     - -66.5 ps
     - -66.7 ps
   * - pins over the slew limit, SS
     - 235 (worst 1.38 ns)
     - 47 (worst 1.64 ns, a new buffer)
   * - pins over the capacitance limit
     - 1 (95.2 fF)
     - 1 (117.4 fF, a new buffer)
   * - ports without a buffer
     - 42
     - 41 (routes from before the port buffers)

The ECO took most slew misses away but cannot close hold. The rows around the
failing endpoints have no room for more hold cells (the layout is 78% full
after global routing), and the worst hold paths start at a port (``rst_n``)
or end at a scan input, where the repair inserted nothing. The router rests
after its first pass on these routes (3,287,322 markers), so the new buffers'
nets are routed among shorts, and their slew is a figure of that layout.

Not run
-------

The ECO was not run on the routes of CI a252170, since sign-off's extraction of
them takes over an hour and was not made. Clocks, DRC, LVS and drop of the
layout after the ECO were not run. The hand-off views were not built.
