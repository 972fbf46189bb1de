34: ECO on the routes of CI 73b959a, and the first hand-off views
=================================================================

We ran the ECO stage (``make eco gds``) on the routes of CI 73b959a, with
sign-off's extraction of those routes (``--only parasitics``, stage
``9_routed``) and the flow of commit 629cc58, whose ECO keeps clock nets on M4
to M7. The extraction's own check timed each mode and corner in turn, about
15 minutes each, so we stopped it once the SPEF files were written and ran the
ECO on them. The Makefile now gives those runs ``-j``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 31 (routes of CI 5647a72)
     - this run (routes of CI 73b959a)
   * - worst hold before repair
     - -61 ps
     - -68.1 ps (SS and FF loaded, at ``g_bank[13].u_bank.rcap_data[48]``)
   * - slew and capacitance misses before repair
     - 235 pins over the slew limit
     - 149 slew, 12 capacitance
   * - repair
     - 115 slew buffers, 219 hold buffers, no room in the rows for more
     - 104 buffers and 140 resized for slew and capacitance, 3,163 hold
       buffers and 406 resized
   * - worst hold after repair, placement values on the changed nets
     - (not read)
     - +1.0 ps
   * - router markers after the ECO
     - (not read)
     - 3,623,494
   * - time on 8 threads
     - 3 minutes
     - 17 minutes with the GDS

The hold repair found room this time and took every endpoint within its
margin on the estimate. The ECO's routing still meets the router's shorts
all over the field, and the rerouted nets add markers.

::

  [INFO RSZ-0046] Found 909 endpoints with hold violations.
      final |     406 |    3163 |            0 |    +0.6% |   1.050 |   0.000 | ...head_data[334]/SI
  [INFO DRT-0199]   Number of violations = 3623494.

The picture ``34_eco_routed.png`` shows the layout after the ECO with its M3
and M4 wires, which cover the whole field between the macro rows.

Hand-off views
--------------

``make views`` then wrote the views from the layout after the ECO, for the
first time, with sign-off's extraction of that layout (``--only
corners,parasitics,slack,clocks,electrical``, run by hand with ``-j 4`` into
``build/signoff/final``, whose SPEF files the views take).

.. list-table::
   :header-rows: 1

   * - view
     - size
   * - abstract LEF
     - 108 kB
   * - netlist, SDC
     - 59.7 MB, 189 kB
   * - timing model at SS and at FF, each in a session of its own
     - 1.74 MB and 1.71 MB, 650 pins and 16 buses each
   * - SPEF at SS and at FF
     - 911 MB each (one set of extraction rules)
   * - GDS
     - 670 MB

The timing model leaves out path exceptions with ``-through`` or ``-to``, as
the layout tool warns, so it may be tighter than the block. The views were
not read back into a chip-level run.

Sign-off's power and static drop
--------------------------------

``signoff run --only power,ir`` on the layout after the ECO (``-j 2``, 77
minutes) passed power (336.1 mW at TT on the workload, 252.5 mW of it in the
macros) and found the drop at 5.65% on VDD (39.5 mV at bank 15's macro) and
6.34% on VSS (44.4 mV at bank 16's macro), against 12.50% and 10.34% with the
old grid in run 26. The check adds the locked 1.5 mW to each macro view's own
power, where the requirements take each macro at 1.5 mW, so its worst points
are the macros (``gadag_rdm:ir``).

Not run
-------

DRC, LVS and the router check of sign-off were not run on the layout after
the ECO, and the figures of run 26 stand for them. Sign-off's timing run on
this layout (corners, parasitics, slack, clocks and electrical, ``-j 4``) had
finished three of its six mode and corner timings after two hours and was
not waited for, so ``gadag_rdm:slack``, ``gadag_rdm:clocks`` and
``gadag_rdm:electrical`` keep the figures of runs 26 and 31, and the port
buffers of commit 98faba7 are not yet judged by sign-off.
