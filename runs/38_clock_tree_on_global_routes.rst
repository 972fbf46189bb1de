38: clock tree evened out on the global routes
==============================================

At global routing of CI 49ff070 the worst hold slack fell from +0.8 ps after
the tree to -211.6 ps at SS, at scan inputs and write registers of banks 2, 6
and 7. We timed the tree of that run on its placement estimates and on its
global routes with the same script.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - at global routing
   * - wire of ``clknet_leaf_1_clk`` (the branch to the gates of bank
       groups 0 and 2, 130 um apart)
     - 20.6 fF
     - 93.9 fF
   * - its delay to the gate of bank group 0, and the slew there
     - 12.1 ps, 50.8 ps
     - 172.7 ps, 517.3 ps
   * - clock at ``g_bank[2].u_bank.read_addr[0]``
     - 388.4 ps
     - 756.1 ps
   * - hold slack of its scan input from ``u_front.u_addr_gen``
     - +53.8 ps
     - -211.6 ps

The branch nets of the tree have their shortest routes over the crowded field
between the macro rows. The global router routes them around it, so the
wire of the branches to the banks grows three to four and a half times on
the two nets that we measured (``clknet_0__09819_`` went from 16.1 to
58.1 fF). The banks' clock then arrives up to
340 ps after that of the launching flops, which costs hold on the paths into
the banks and setup on the paths out of them (the worst setup path starts at
bank 16's ``wr_ready``).

Bounding the length of the clock nets for the router changed nothing: the
first global routes and every figure came out identical. The layout tool's
own step that evens out a standing tree does work on the global routes. The
global routing stage now runs it on the first global routes and again after
the incremental routes of the repairs (commits 25d59d5 and 3147dc3). From
the same tree of CI 49ff070 it kept one round of 1,245 changed clock cells
and connections before the repairs, and two of 1,019 and 130 after them.

.. list-table::
   :header-rows: 1

   * - figure
     - CI 49ff070
     - CI 3147dc3
   * - setup slack at global routing
     - -1,421.0 ps
     - -1,231.1 ps
   * - total negative slack at global routing
     - -10,146 ns
     - -8,879 ns
   * - hold slack at global routing, worst of SS and FF
     - -211.6 ps (SS), -210.9 ps (FF)
     - -159.5 ps (FF)
   * - area at global routing
     - 40,588 um2 (78%)
     - 41,519 um2 (80%)
   * - router markers
     - 3,409,486
     - 3,526,459
   * - static drop, VDD and VSS (``make static-drop``)
     - 2.52%, 2.47%
     - 2.34%, 2.48%

The placement and the tree did not change (-960.2 ps placed, 72.2%), and the
usage of the first global routes is the same 124.40%. The hold repair added
6,117 buffers in place of 3,630, which takes the area up by 931 um2, and the
router left 3.4% more markers. The skew of ``clk`` stays at 360 ps on the
global routes after the step, so the banks' clock is still late. The worst
hold path now ends at bank 22's write register (-159.5 ps).

CI 3147dc3 passed in 53 minutes.

ECO and sign-off timing
-----------------------

Sign-off extracted the routes of CI 3147dc3 (``--only
parasitics,slack,electrical -D stage=9_routed``), and the ECO stage ran on
that extraction as in run 37. The worst hold slack it read was -39.5 ps, in
place of -94.6 ps on the routes of run 37. This time it found room: it
resized 322 cells and added 2,874 hold buffers, and 96 buffers for 127 slew
and 6 capacitance misses, and ended at +0.8 ps of hold on placement values
for the changed nets. Sign-off then extracted and timed the layout after the
ECO (``-D stage=10_eco``).

.. list-table:: Sign-off timing, func mode, on the layout after the ECO
   :header-rows: 1

   * - figure
     - run 37 (CI 49ff070)
     - run 38 (CI 3147dc3)
   * - worst setup slack, SS
     - -1,241.4 ps (16,327 of 50,396 endpoints)
     - -1,124.1 ps (16,334)
   * - worst setup slack, FF
     - -376.8 ps (7,798)
     - -296.0 ps (5,696)
   * - worst hold slack, SS
     - -94.6 ps (108)
     - +2.8 ps
   * - worst hold slack, FF
     - -89.6 ps (1,331)
     - -6.2 ps (1, ``g_bank[7].u_bank.write_data[35]``)
   * - output setup, SS
     - -290.2 ps at ``dec_cb_tag[3]``
     - -375.4 ps at ``dec_cb_tag[7]``
   * - pins over the slew and capacitance limits, SS
     - 75 and 3
     - 92 and 2

On the routes before the ECO, sign-off gives -1,120.3 ps of setup and
-38.7 ps of hold at SS, against -1,246.8 ps and -94.6 ps in run 37, with
272 pins over the slew limit and 5 over the capacitance limit at SS (405
and 4 in run 37). Its parasitics check fails on one net of stream 3
(``_00982_``) with partial parasitics. The worst
setup path now starts at the decode's ``mask_q`` and ends in stream 6's spill
store, the decode cycle of the write schedule, where run 37's started at
bank 16's ``wr_ready``. The output setup of ``dec_cb_tag`` got 85 ps worse,
and the remaining hold miss at FF is a bank write register fed from stream
2's heads. Shift mode holds at SS (+2.8 ps) and TT (+5.9 ps) and misses by
the same 6.2 ps at FF. Every net of the layout after the ECO carries
parasitics (``parasitics`` passes).

On the layout after the ECO (``--only routing,drc,lvs``), LVS finds 1,185
shorts between nets and no open net (926 in run 37), and DRC breaks the same
10 rules as in run 37, each within 14% of its count there: V6 spacing
14,292, M4 spacing 14,211, V4 9,722, V5 9,235, M5 8,350, M6 3,343, M7 1,592,
M6 maximum width 553, M2 corner spacing 303 and M3 corner spacing 51. The
router check finds 2,230,190 shorts and 438,136 other markers in 39 rules,
and no open net (2,129,687 and 427,683 in run 37), in 102 minutes.

Not run
-------

Sign-off's power, static drop, clocks and logic checks on this layout. The whole sign-off in one run.
The remaining hold miss at FF was not taken up by a second ECO round.
