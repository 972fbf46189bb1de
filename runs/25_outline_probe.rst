25: outline probe at 42% starting utilization
=============================================

Global routing of the frozen outline needs 121.65% of the resources on M2 to
M7 (runs 23, 24 and the CI rehearsal of 5647a72). We wanted to know whether a
larger outline would route the frozen RTL, or whether the wiring itself has
to shrink. We ran the flow from the synthesized netlist of 5647a72 to global
routing with the outline derived at 42% starting utilization in place of 60%
(core 332.964 x 222.480 um, 74,078 um2, 1.43 times the frozen core) and a
placement density of 0.55 in place of 0.70. Nothing else changed, and the
probe's settings were not committed. It took 21 minutes on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen outline (CI 5647a72)
     - probe, 42%
   * - core area
     - 51,760 um2
     - 74,078 um2
   * - placed WNS at SS
     - -815.4 ps
     - -1,070.5 ps
   * - WNS after the tree
     - -841.7 ps
     - -1,058.4 ps
   * - routing resources on M2 to M7
     - 6,720,598
     - 9,853,116
   * - demand at global routing
     - 8,175,293
     - 10,465,422
   * - usage
     - 121.65%
     - 106.21%
   * - usage on M2, M4, M6 (horizontal)
     - 182%, 126%, 126%
     - 152%, 110%, 112%
   * - usage on M3, M5, M7 (vertical)
     - 117%, 101%, 103%
     - 98%, 90%, 93%
   * - WNS at global routing
     - see run 26
     - -1,346.7 ps
   * - area after repair
     - see run 26
     - 42,208 um2 (57%)

The resources grew by 47% and the demand by 28%, since the wires grow with
the outline. Usage fell by a factor of about 0.38 in the log of the area. At
that rate a usage near 90% needs about 2.2 times the frozen core area, close
to the share by which the design exceeds its planned size (179,307 cells
against about 82,000). This is an extrapolation from two points, not a run.
The horizontal layers carry most of the overflow in both outlines, since the
write streams spread the lanes east and west over the two macro rows.

Setup slack became worse with the larger outline (-1,070 against -815 ps),
because the write schedule's slot cycle spans longer wires.

We keep the frozen outline. A larger one neither routes nor meets timing,
and the requirements fix the outline at RTL freeze. The wiring of the write
schedule has to come down, which is an architecture change (see the README's
status).
