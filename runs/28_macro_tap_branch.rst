28: macro feed from the branch net
==================================

The clock tree report of CI 5647a72 (and of 6465f9c and 983d1eb) puts the
macro of bank 31 23.9 ps after its bank's earliest flop, against the plan's
earlier tap for every macro (design review R11). We traced the feeds of banks
24, 30, 31 and 15 on the tree of CI 5647a72. Banks 24 to 31 share one branch
gate, and every feed of those banks already took the earliest net below it,
the output of the branch's first tree buffer (258.3 ps at SS). The feed then
took 125 ps (tap buffer 55 ps with its wire, macro buffer 51 ps and the
wires), against the 100 ps guessed, and no earlier tap was left::

  up clknet_0__09805_    BUFx16f_ASAP7_75t_L   258.3 fanout 21
  up _09805_             ICGx2_ASAP7_75t_R     222.6 fanout 2

The gate's own output net, 36 ps earlier, was not a candidate, since the
search started below it. The tree stage now counts the branch net itself
among the taps. A macro moves there only when no tap below the branch gives
the lead, so its clock still passes the same gate.

We ran the tree stage and ``make clock-tree`` again on the placement of CI
5647a72 (8 threads, 4 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - CI 5647a72
     - branch net as a tap
   * - feeds moved to an earlier tap
     - 0
     - 4
   * - worst macro lead over its bank's earliest flop
     - -23.9 ps (bank 31)
     - +7.7 ps (bank 23)
   * - port registers together
     - 372.0 to 410.1 ps (38.1 ps)
     - 371.6 to 409.3 ps (37.8 ps)
   * - WNS after the tree
     - -841.7 ps
     - -846.8 ps
   * - hold after the tree
     - +0.7 ps
     - +0.6 ps
   * - area after the tree
     - 37,209 um2
     - 37,241 um2

Every macro now clocks ahead of its bank's earliest flop. The least lead is
7.7 ps, short of the 10 ps aimed for, and hold after the tree is met at SS
and FF (+0.6 ps). Routing was not run on this tree here; the CI rehearsal of the
commit that carries the change routes it.
