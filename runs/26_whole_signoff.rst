26: CI rehearsal of 5647a72 and the whole sign-off on its routes
===============================================================

``.ci/run`` passed on a clean clone of commit 5647a72 with an empty HOME in
65 minutes, on a faster machine than run 24's. Every layout figure equals
run 24's (placed -815.4 ps, 121.65% at global routing, -1,281.9 ps and
-149.2 ps hold at global routing, 3,281,241 router markers), since the flow
is unchanged and its thread counts are pinned. The idle power check gives
2.8% (2.461 of 86.979 mW, TT estimate), the mutants 25 of 30 and 16 of 20,
and coverage 99.7% of lines and 98.9% of branches.

On that checkout we wrote the GDS (``make gds``, 3 minutes) and the layout
pictures, and ran every check of ``signoff run`` on the routed DEF and GDS.
To spread the cores, the checks ran in five groups with ``--only``, each
with its own ``--out``. Two groups (LVS, and the function group after
``crossings``) were stopped by the kernel for lack of memory while five runs
shared the machine, and were started again on their own. The lock check has
nothing to compare in a checkout outside the working tree; ``signoff lock``
passes in the working tree.

.. image:: 26_routed.png
   :width: 480
   :alt: routed block of CI 5647a72, M3 and M4

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, equiv, crossings, gatesim, rtl
     - pass (gatesim 24 of 24 runs on the synthesized and the routed
       netlist)
   * - bench, coverage
     - pass (CI rehearsal)
   * - mutants
     - 25 of 30 and 16 of 20 (CI rehearsal); 27 of 30 with the testbench of
       run 27
   * - placement, macros, power, corners, parasitics, sdc, constrained,
       exceptions
     - pass
   * - frozen, rebuilt, levels, faults
     - not applicable (nothing frozen, no rebuilt view, no hardened block,
       no planted fault)
   * - grid
     - pass; every supply pin is on its net, including the 32 macro clock
       buffers that run 18 had left open
   * - antenna
     - not applicable, the kit has no antenna rules
   * - ir
     - fail: 12.50% on VDD (87.5 mV, macro of bank 31) and 10.34% on VSS
       (72.4 mV, macro of bank 16), against 3%
   * - routing
     - fail: 1,928,107 shorts, and rule markers on every layer from M2 to M7
   * - drc
     - fail in 11 rules, all where the router left its markers but
       ``V7.M7.EN.1`` (46, at M5 and M8 strap crossings)
   * - slack
     - fail: setup -1,159 ps at SS, -612 ps at TT, -307 ps at FF; output
       setup -257 ps at SS; hold -61.7 ps at SS and -60.7 ps at FF in func,
       -66.5 ps at SS in shift
   * - electrical
     - fail: 235 pins over the slew limit at SS (worst 1.38 ns against
       0.32), one over the capacitance limit (95.2 fF against 92.2)
   * - clocks
     - fail: port registers spread 112 ps over their mean at SS (against
       35.7 ps), clock slew 83.6 ps at TT (against 60)
   * - lvs
     - fail: 898 shorts between nets, where the router left its markers
   * - goals
     - pass, run again with the bench, whose figures the goals read
       (32,000 values a kilocycle, write latency 8, read latency 4)
   * - record
     - error: ``runs/signoff.csv`` has no row, which only a whole run with
       ``--record`` writes

Setup misses at 16,130 of 48,046 endpoints at SS, most of them in the write
streams' spill stores, from the decode's phase register::

  fail setup/func/SS: -1.1591 ns (at least 0), u_write_sched.u_decode.phase_q[2]$_DFF_P_/QN
       to u_write_sched.g_stream[5].u_stream.spill_data[78]$_DFFE_PP_/D; 16130 of 48046 endpoints miss

Hold misses at 133 endpoints at SS and 1,109 at FF, worst on a scan input
(``u_write_sched.u_decode.in_q[22]`` to ``clr_offsets_group[1]``, -61.7 ps). Sign-off's own extraction reads the layout, which
the flow's extraction refuses, so these are the only routed timing figures.

The kit's deck finds, by rule (run 18 in brackets): V6 spacing 13,449
(28,547), M4 spacing 12,840 (11,145), V4 spacing 9,371 (8,827), V5 spacing
8,411 (6,954), M5 spacing 7,923 (7,648), M6 spacing 3,493 (3,806), M7
spacing 1,472 (1,580), M6 maximum width 292, M2 corner spacing 246, M3
corner spacing 40 and V7 enclosure 46. V6 spacing fell by half since run 18,
whose count still held the grid's M5 to M8 stacks from before they took a
cut pitch of their own.

Static drop
-----------

Sign-off's workload power is 333.6 mW, of which 252.6 mW is in the
macros. The locked limits add 1.5 mW to each macro on top of the macro
view's own power (6.4 mW a macro at the workload), so the drop is judged
with each macro at 7.9 mW, where the requirements take each macro at
1.5 mW. The worst drop per 20 um tile (mV, north at the top) shows the
macro rows at 40 to 88 mV and the band between them at 10 to 20 mV::

  42   43   58   59   50   60   59   50   54   72   69   58   70   76
  48   52   58   60   42   62   58   52   64   70   71   49   69   88
  25   23   49   49   25   45   43   29   32   57   51   32   50   52   37
  13   14   15   15   14   15   15   14   18   21   21   19   19   19   19
  13   13   10   11   10   10    9    9   11   14   14   13   13   13   12
  15   11   11   12   10   10   11   10   12   13   13   12   12   13   13
  24   22   16   13   14   13   13   14   14   16   18   18   16   13   11
  28   26   23   22   20   22   22   21   26   30   30   28   30   34   34
  25   26   48   45   24   47   44   28   29   53   51   28   55   56   37
  39   40   49   51   34   52   46   36   53   60   61   41   60   79

The worst points lie at the corners of the north row, farthest from the
bumps. No drop figure with each macro at 1.5 mW exists yet, since the
project has no own drop analysis; that and a denser M8 and M9 mesh are the
next steps. The limit's reading is listed in ``signoff/pending``.

The port registers' clock spread was 37.8 ps in the flow's clock tree
report with placement parasitics, so it grows with the routes. The run took
2 h 44 min for the timing group, the longest, on 3 cores.
