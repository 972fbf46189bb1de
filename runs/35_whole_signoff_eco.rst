35: the whole sign-off on the layout after the ECO, and CI beside the layout chain
=================================================================================

CI beside the layout chain
--------------------------

``make test`` now runs the function checks (model tests, testbench, coverage,
reset, latency, schedule trace, block preparation and mutants) beside the
layout chain, and ``signoff run --early`` beside the clock tree and routing,
since none of them reads a file that the chain writes. The rehearsal of
commit 8de24fc on a clean clone with an empty HOME passed in 100 minutes,
against 135 minutes for CI b307152, although the sign-off run below shared
the machine with it all the way. Its layout figures equal those of CI
b307152, since the flow and its thread counts are unchanged. The rehearsal
of commit c6be4fd, which changes only documents and pending rows, passed in
87 minutes with the same figures, beside the power step of the sign-off run.

.. list-table::
   :header-rows: 1

   * - part
     - CI b307152 (in series)
     - CI 8de24fc (side by side)
   * - function checks
     - about 35 minutes before synthesis
     - 55 minutes beside synthesis, placement and the clock tree
   * - ``signoff run --early``
     - 15 to 25 minutes before the clock tree
     - 15 minutes beside the clock tree and global routing
   * - whole ``.ci/run``
     - 135 minutes
     - 100 minutes (87 for c6be4fd)

The mutant check caught 26 of 30 over all modules and 16 of 20 in control
logic in both this rehearsal and the sign-off run below. The survivors are
those of run 27 with mutant 26 now caught, and mutant 2 (a bit of row 7's
``row_first`` in the decode), which run 27's draw proved equivalent and which
this draw left undecided.

The whole sign-off
------------------

We started the whole ``signoff run`` with ``--record`` and ``-j 4`` on the
layout after the ECO of run 34 (the routes of CI 73b959a), into its own
folder. Its main process held about 21 GB from the layout checks on, and it
timed one mode and corner at a time, about 33 minutes each, so the run had
not ended when this record was written. The checks that had ended:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run 26 (routes of CI 5647a72)
   * - lock, design, size, placement, structure, grid, equiv, bench,
       coverage, rtl, crossings, macros, gatesim
     - pass (gatesim 24 of 24 runs)
     - pass
   * - mutants
     - 26 of 30 and 16 of 20, pass
     - 25 of 30 and 16 of 20
   * - power
     - pass (4 of 4 items, after 4.8 hours of the run)
     - pass
   * - lvs
     - 1,091 shorts between nets
     - 898
   * - drc
     - 10 rules broken, V7 enclosure by M7 now clean
     - 11 rules broken

DRC counts by rule, all where the router left its markers::

  V6.S.1-2-3 14890   M4.S.2 12640   V4.S.1-2-3 9804   V5.S.1-2-3 9145
  M5.S.2      8018   M6.S.2  3623   M7.S.2     1562   M6.W.2      558
  M2.S.6       215   M3.S.6    29

Timing
------

Four of the six mode and corner timings had ended by then. We read their
reports (``timing/MODE/CORNER/sta.tsv`` under the run's folder) before the
slack, electrical and clocks checks had judged them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 26 (routes of CI 5647a72)
     - run 31 (ECO on those routes)
     - this run (ECO of run 34)
   * - setup, func, SS
     - -1,159 ps, 16,130 endpoints
     - -1,160 ps
     - -1,113.0 ps, 15,863 of 48,195 endpoints
   * - setup, func, FF
     - -307 ps
     - (not run)
     - -325.4 ps, 4,871 endpoints
   * - output setup, func, SS
     - -257 ps (``dec_cb_seq``)
     - (not read)
     - -497.5 ps at 23 of 332 outputs (``dec_cb_seq[3]``)
   * - hold, func, SS
     - -61.7 ps
     - -61.2 ps
     - +11.1 ps
   * - hold, func, FF
     - -60.7 ps
     - -60.4 ps
     - -2.5 ps at 3 endpoints, scan inputs of bank 6's write register
   * - hold and setup, shift, TT and FF
     - (hold -66.5 ps at SS)
     - -66.7 ps at SS
     - hold +6.3 ps at TT and -2.5 ps at FF (the same three scan inputs),
       setup +5.2 ns and +6.2 ns
   * - pins over the slew limit, func, SS and FF
     - 235 and 64
     - 47 at SS
     - 105 and 18, worst 1.95 ns at an ECO slew buffer's input
   * - pins over the capacitance limit
     - 1
     - 1
     - 11, worst 119.6 fF against 92.2 at an ECO slew buffer
   * - signal ports without a buffer
     - 42
     - (not read)
     - none but ``paddr[1:0]``, which are not read

The ECO's hold buffers took the hold misses from about -61 ps to -2.5 ps at
FF, and setup moved by 46 ps. Setup misses are still set by the write
schedule (every stream about 1,000 endpoints, the decode 1,462), and the
worst path outside it, at -779 ps, ends at bank 23's write register from
stream 7. The slew and capacitance misses sit at the buffers that the ECO
put on nets that the router laid among the shorts.

The three hold misses at FF, in both modes, are scan hops inside bank 6
(``rcap_data`` into ``write_data``'s scan input). The ECO left them at
+1.0 ps on placement values for the changed nets, short of its 5 ps margin,
and sign-off's extraction of the rerouted nets gives -2.5 ps. A second ECO
round on sign-off's extraction of this layout would repair them with the
real wires; it was not run.

Not run or not finished
-----------------------

Shift at SS, func at TT, static drop, clocks, routing and the record had
not finished when this record was written, so the ``gadag_rdm:clocks`` and
``gadag_rdm:routing`` rows keep the figures of run 26 and
``gadag_rdm:record`` stays open. Static drop on this layout is that of run
34. The sign-off run was left running, and its verdict is not part of this
record.
