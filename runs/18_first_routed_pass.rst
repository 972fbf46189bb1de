18: first routed pass and whole sign-off
=======================================

We took the clock tree of the CI rehearsal of commit 9a82bc5 through global
routing, detailed routing, fill and the GDS merge, although global routing had
already shown that the design does not fit its outline, so that every check of
sign-off gets a first figure. Global routing now reports its overflow and goes
on, and ``make check-route`` holds the overflow, the router's markers and the
routed slack to ``signoff/pending``.

Global routing
--------------

The stage ran with 4 threads in 25 minutes (peak 3.4 GB), on a machine
shared with other runs. Repair on the global routes took 13 minutes of it.

::

  Layer         Resource        Demand        Usage (%)
  M2              675055       1084039          160.59%
  M3             1137167       1421892          125.04%
  M4             1129892       1305582          115.55%
  M5             1231112       1289848          104.77%
  M6             1028593       1200463          116.71%
  M7             1047173       1124950          107.43%
  Total          6248992       7426774          118.85%

83% of the die asks for more than detailed routing can fill, up to 473% near
(135.7, 39.9) um, just north of the south macro row at the middle of the
die, where the write schedule's bank buses leave the band between the rows.

.. list-table::
   :header-rows: 1

   * - figure
     - after the clock tree (run 16)
     - after global routing
   * - worst setup slack (ps)
     - -1,356
     - -1,575
   * - TNS (ns)
     - -8,889
     - -11,105
   * - worst hold slack (ps)
     - +1.8
     - -25.9
   * - area (um2)
     - 34,540 (71%)
     - 36,688 (76%)

Detailed routing
----------------

The router made one pass in 37.5 minutes on 4 threads (peak 6.2 GB) and left
2,637,896 markers, most of them shorts and spacing faults where more nets
cross a gcell than it has tracks. It then stops, since no further pass can
part them. A second try on the clock tree's database without the repair, on
8 threads, left 2,232,140 markers in 4 minutes. Fill needed the fillers and
decaps of both Vts in use (the stage first stopped with no filler for the LVT
implant), and antenna repair was dropped, because the kit's LEF has no antenna
rules. Extraction refuses the layout (158,906 faults), so the routed design
has no timing of its own. The GDS merge wrote 600 MB in 10 minutes.

.. image:: 18_routed.png
   :width: 480
   :alt: routed block, M3 and M4

The picture shows the M3 and M4 wires over the cells. They cover the whole
band between the macro rows.

Sign-off
--------

The whole ``signoff run`` ran on the routed DEF and the GDS, from a checkout
of commit 9a82bc5 with the configuration of this run (feed points at a 35 um
bump checkerboard, patience 4, 6 cores).

The run had reached these results when this record was written, after 2 h
20 min. Its routing, timing, power, drop and LVS checks were still running.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, bench, coverage, placement
     - pass
   * - gatesim
     - pass, 24 of 24 runs on the synthesized and the routed netlist
   * - structure
     - failed on ``pready`` (tied high) and ``paddr[1:0]`` (not decoded),
       which the interface gives; with both listed under ``[[allow]]`` it
       passes (7 of 7)
   * - equiv, rtl
     - failed on the scan chains, which the RTL and the synthesized netlist
       lack; with the scan ports listed under ``[[inserted]]`` equiv passes
       (6 of 6, scan enable and test mode held low). rtl was not run again
   * - mutants
     - 22 of 30 and 13 of 20, the testbench of commit 9a82bc5
   * - antenna
     - not applicable, the kit has no antenna rules
   * - crossings
     - failed: 1,002 crossings with no entry (the Gray pointers and
       handshake of the descriptor queue, the Gray count of ignored frees,
       both resets, and the queue entries). With entries for them in the
       sign-off configuration, crossings passes (6 of 6) on the routed netlist
   * - drc
     - failed in 12 of 15 rules on 107 of the die's 532 windows, most of
       them where the router left its markers: V6 spacing 28,547, M4
       spacing 11,145, V4 8,827, M5 7,648, V5 6,954, M6 3,806, M7 1,580,
       M2 corner spacing 262. V6 spacing also falls in the grid's via stacks
       from M5 to M8, which need a cut pitch of their own

::

  FAIL  structure    4 of 6 items passed, 234 s
          fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": pready
  FAIL  equiv        4 of 6 items passed, 626 s
          fail outputs: 16 of 333 outputs differ from the synthesised netlist: scan_out[0], ...
  PASS  gatesim      24 of 24 items passed, 1894 s

Not run: the own checks on the routed netlist (scan shift, idle power), and
the equivalence of the routed netlist, which need a routed database that
extraction accepts first.
