23: routing in the CI rehearsal
===============================

``make test`` now takes the flow through global and detailed routing, the
routed reports and ``make check-route``, and proves the routed netlist equal
to the synthesized one. We ran ``.ci/run`` on a clean clone of commit
6465f9c with an empty HOME, which also carries the grid's cut pitch for the
V6 via stacks. It passed in 95 minutes, on a machine shared with other runs
(8 threads for each layout stage).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - area (um2)
     - time
   * - placement
     - -815.4
     - -4,345
     - -6.5 (ideal clocks)
     - 36,381 (70%)
     - up to 47 min with the tests before
   * - clock tree
     - -847.2
     - -4,990
     - +1.0
     - 37,021 (72%)
     -
   * - global routing
     - -1,245.0
     - -8,203
     - -41.0
     - 38,968 (75%)
     - 20 min
   * - detailed routing
     - no figure
     - no figure
     - no figure
     -
     - 26 min

Global routing needs 121.3% of the resources on M2 to M7 (M2 177%, M3 121%,
M4 121%, M6 122%). Repair on the global routes added 2,081 hold buffers, and
hold stops at -41.0 ps between banks 11 and 10 (``write_data[59]`` into
``rcap_data[41]``). The router made one pass and left 3,439,806 markers,
where run 18 left 2,637,896 on the tree of CI 9a82bc5, and rests::

  [WARNING DRT-9910] 3439806 violations are left after 0 rounds; this layout does not close.
  [INFO DRT-9984] Why: 259135 nets met in far more places than rounds can part.

Extraction refuses the layout, so the routed summary holds the refusal and
no slack, and the check reports it::

  OPEN routing_overflow: 20000 markers in build/flow/8_groute.congestion.rpt, listed in signoff/pending
  OPEN router_drc: 3439806 markers in build/flow/9_route.drc.rpt, listed in signoff/pending
  OPEN no setup slack, since extraction refused the layout (RCX-0577); listed as routed_slack in signoff/pending
  OPEN no hold slack, since extraction refused the layout (RCX-0577); listed as routed_hold in signoff/pending

The congestion report lists at most 20,000 overflowing gcells, so its count
is a floor. The routed netlist, with scan held off, was proved equal to the
synthesized one in 18 s. The FF corner was not loaded in this rehearsal (run
22 came after it), and the scan shift of the routed netlist joined ``make
test`` after it too.
