22: hold at the fast corner
===========================

Until this run the flow loaded the SS libraries alone, so hold was repaired
only where it is longest. A timing session on the clock tree of CI e9dd26f
with the FF libraries (0.77 V, 0 C) in their place and placement parasitics
found hold at -24.9 ps, TNS -2.77 ns, almost all of it on the scan inputs of
neighbouring chain flops (``u_write_sched.u_decode.column_q[255]`` at the
worst).

From the clock tree on, the flow now loads both corners (``define_corners
slow fast``), so that repair sees hold at FF and setup at SS. The macro has
a typical view only, which both corners take. The tree and global routing
stages ran on the placed database of CI e9dd26f with 8 threads, on a machine
shared with other runs.

.. list-table::
   :header-rows: 1

   * - figure
     - CI e9dd26f, SS only
     - this run, SS and FF
   * - hold buffers added by the tree stage
     - (not counted)
     - 2,873
   * - worst hold after the tree, FF, placement parasitics
     - -24.9 ps
     - +0.8 ps
   * - worst setup after the tree
     - -891.7 ps
     - -896.1 ps
   * - area after the tree
     - 37,642 um2 (73%)
     - 37,791 um2 (73%)
   * - global routing, resources used on M2 to M7
     - 118.9% (run 18, on the tree of CI 9a82bc5)
     - 122.2% (M2 184%)
   * - worst setup and hold after global routing
     - -1,575 ps, -25.9 ps (run 18)
     - -1,232 ps, -105.2 ps (FF)
   * - area after global routing
     - 36,688 um2 (76%, run 18)
     - 40,167 um2 (78%)

The global routing stage took 37.5 minutes, of which repair took 26 (design
rules 9, setup 4, hold 14). The hold repair after global routing stops at
-105.2 ps. Its worst paths are scan shifts between chain neighbours whose
clocks differ by up to 144 ps at FF (``g_stream[4].u_stream.head_data[346]``
at 265 ps into ``clr_rows_group[396]`` at 409 ps), on clock wires that the
global routes take around the congestion. The repair reports that the rows
are packed where 380 of its fixes want their cells. The same database timed
with placement parasitics has -12.6 ps at FF, so the loss follows the
congested clock routes and not the tree. It stays under ``routed_hold``.

Not run: detailed routing of this tree, and sign-off's own FF timing on it.
