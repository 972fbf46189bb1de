37: repetition beats cut in the front end, the write latency bound, and the flow on the new RTL
================================================================================================

Design review S7 was the last fault of run 36 that lost values. A beat of a
repetition block could give a row more runs past its second than the
decode's two windows, and the model's legal search found 65 such cases in
9,000 groups within the length rule. Commit 49ff070 cuts those beats in the
front end instead of widening the decode:

- Stage 1 cuts a beat at a block's end where the open block or the next one
  repeats, as it already did without a clean buffer, and the input stops
  behind the first beat that can reach such an end. A repetition block then
  never shares a beat.
- Stage 0 cuts a beat of a repetition block with fillers at
  ``Qm*max(J, 1)`` values, J the shorter jump length (``fs`` or
  ``N' - fs``), where that is below 32. The rest stays in the input register
  and enters again without waiting for a buffer. The input takes such a beat
  only while stage 0 and stage 1 are empty, so stage 0 reads the block's own
  state from stage 1.

A row of a repetition beat then holds at most J values, or at most 16, so it
crosses one jump at most and has no run past its second. The model's source
cuts its beats the same way.

Tests
-----

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 27ce77a
     - RTL of 49ff070
   * - ``repetition`` run, three legal groups at its end (BG2 Zc 28 Ncb 1400
       F 27 Qm 6, E 4122 and 4128; BG1 Zc 12 Ncb 792 F 239, Qm 2 with E 2200
       and 2208, Qm 4 with E 2208)
     - fails (position 721 of row 22 of buffer 1 reads -40 for -52)
     - passes, 56,681 cycles
   * - ``+test=extra_run`` (lengths outside the legal range)
     - fails (row 7, position 240)
     - passes
   * - ``windows`` search section, 4,000 repetition cases
     - 1,320 cases with a run past the second, up to seven in a beat
     - none
   * - ``legal`` search section, 9,000 cases, seed 3
     - 65 cases past the windows
     - none, worst plain latency 14, no failing case
   * - model tests
     - 332 passed, 21 expected failures
     - 341 passed, 14 expected failures

Every listed run and the cases of run 36 pass with seeds 1 and 2 in the
simulator. A narrow repetition block is slow: the group of E 2200 and 2208 at
Qm 2 (``fs`` 1) is taken two values a part, and the three legal groups alone
(``+test=legal_repetition``) take 37,157 cycles. The interface sets no rate
for repetition blocks, and it now states the cuts (Throughput and latency).
The bench's RTL runs took 12.4 s in all (8.3 s before), against the 40 s
that sign-off allows.

Write latency
-------------

Random case 1007752 still waits 8 (a latency of 15). The beat at edge 4 in
cycle 97 holds values of nine words of block 1 on one bank: row 0's words 2
and 130 on both sides of its filler skip, 128 words apart, and the words at
offset 24 of rows 1 to 7, whose rows of 256 values are aligned. A bank writes
one word a cycle, so no schedule waits less than 8, and forcing each of the
1,024 pairs of block rotations in the model gave 8, 11 or 13. The new
``bound`` section of the search counts such words for 40,000 legal groups
with aligned rows (``--sections bound --bound 40000 --seed 3``, 71 s):
187 of 31,509 groups at Qm 8 need a wait of 8, and none needs more. Qm 2, 4
and 6 need at most 3, 4 and 6. The model waited 8 on 11 of the first 12 and 9
on one (aligned case 3601210). A wait of 7 in these groups needs another bank
mapping or a write latency of 15, so ``write_latency_search`` stays open.

Flow on the new RTL
-------------------

CI 49ff070 passed in 59 minutes on a clean clone with an empty HOME, while
sign-off runs on the layout of run 36 shared the machine.

.. list-table::
   :header-rows: 1

   * - figure
     - CI 521de8a
     - CI 49ff070
   * - cells at synthesis
     - 180,734
     - 183,605
   * - setup slack placed, after the tree, at global routing
     - -869.5, -896.0, -1,366.7 ps
     - -960.2, -924.4, -1,421.0 ps
   * - hold after the tree, at global routing
     - +0.8, -16.5 ps (FF)
     - +0.8, -211.6 ps (SS)
   * - placed utilization, area at global routing
     - 72.4%, 40,928 um2 (79%)
     - 72.2%, 40,588 um2 (78%)
   * - global routing usage on M2 to M7
     - 120.15%
     - 124.40%
   * - router markers
     - 3,564,035
     - 3,409,486
   * - static drop, VDD and VSS
     - 2.53%, 2.32%
     - 2.52%, 2.47%
   * - idle power over full load
     - 2.7%
     - 2.8% (2.514 of 89.430 mW)
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

.. image:: 37_routed.png
   :width: 480
   :alt: routed block (CI 49ff070)

The front end grew by about 260 cells (block preparation 168, input 43,
segment 24). The write streams, whose RTL did not change, came out 2,684
cells larger, since synthesis maps them against the new slacks. The hold
misses at global routing are scan inputs and write registers of banks 2, 6
and 7, whose clock arrives up to 340 ps after that of the launching flops.
After the tree they were met (+0.8 ps), so the late clock comes with the
tree's global routes in the overflowed area. It was not looked at further.

ECO and sign-off
----------------

Sign-off ran in groups with ``--only``, each into its own folder, on the
routes of CI 49ff070 (``-D stage=9_routed``) and on the layout after the ECO
(``-D stage=10_eco``).

- size fails at 181,140 cells without buffers and ties against 123,000.
  structure, equiv, rtl and crossings pass (29 minutes).
- gatesim passes 24 of 24 runs on the synthesized and the routed netlist
  (33 minutes).
- On the routes, DRC breaks 10 rules (M4 spacing 14,240, V6 12,550, V4
  9,659, V5 8,456, M5 7,862, M6 3,365, M7 1,596, M6 maximum width 560, M2
  corner spacing 313 and M3 corner spacing 43), LVS finds 904 shorts
  between nets and no open net, and the router check 2,125,363 shorts,
  428,673 other markers and two open nets in the database (net39958 and
  net47321), all where the router left its markers (``--only
  routing,drc,lvs``, 80 minutes).
- The extraction of the routes (``--only parasitics``, 90 minutes) fails on
  those two nets but still times every mode and corner.

The ECO stage (``make build/flow/10_eco.odb build/flow/10_eco.gds`` with
``ROUTED_PARASITICS`` set to that extraction, 8 minutes with the GDS) found 241 slew and 4 capacitance misses and 2,040 hold
endpoints. It resized 223 cells and added 224 buffers, but placed no hold
cell, since it found no room in the rows (RSZ-9913). The router then counted
3,417,986 markers. Sign-off's extraction of the layout after the ECO
annotates every net. On that layout DRC breaks the same 10 rules (M4 spacing
14,557, V6 12,589, V4 9,802, V5 8,592, M5 8,096, M6 3,377, M7 1,594, M6
maximum width 560, M2 corner spacing 315, M3 corner spacing 46), LVS finds
926 shorts and no open net, and the router check 2,129,687 shorts, 427,683
other markers in 39 rules and no open net (83 minutes). The shift mode holds
-94.6 ps at SS and -83.2 ps at TT there; its FF timing had not ended when
this was written.

.. list-table:: Sign-off timing, func mode
   :header-rows: 1

   * - figure
     - routes, SS
     - after the ECO, SS
     - after the ECO, FF
   * - worst setup slack
     - -1,246.8 ps (16,320 of 50,396 endpoints)
     - -1,241.4 ps (16,327)
     - -376.8 ps (7,798)
   * - worst hold slack
     - -94.6 ps (123, scan inputs of bank 24)
     - -94.6 ps (108)
     - -89.6 ps (1,331, scan inputs)
   * - output setup
     - -289.9 ps at ``dec_cb_tag[3]``
     - -290.2 ps
     - +20.3 ps
   * - pins over the slew and capacitance limits
     - 405 and 4
     - 75 and 3
     - 26 and 3

The worst setup path runs from bank 16's ``wr_ready`` into stream 4's spill
store, the slot cycle of the write schedule. The queue entries' 714 ps
crossing bound into block preparation, missed by 116.6 ps on the routes of
run 36, is met by 222.6 ps.

On the routes of CI 521de8a (run 36), the checks not run there before
(``--only routing,drc,lvs`` in 90 minutes, and ``--only gatesim``):

- lvs: 1,033 shorts between nets and one open net (net37542, a scan enable
  net of stream 1's heads).
- drc: the same 10 rules, V6 spacing 14,984, M4 spacing 13,001, V4 9,974,
  V5 9,572, M5 8,107, M6 3,650, M7 1,666, M6 maximum width 566, M2 corner
  spacing 289 and M3 corner spacing 40.
- routing: 2,185,805 shorts, 431,892 other markers and the same open net.
- gatesim: 16 of 24 runs pass. ``modes``, ``boundaries``,
  ``boundaries_mixed`` and ``random`` fail on both the synthesized and the
  routed netlist, with a block started while four blocks held every buffer
  (``modes`` at cycle 3707). The failure repeats with every register starting
  at 0, while the four-state simulator passes the same run on the same
  netlist and equivalence passes, so its cause was not found. The netlists of
  49ff070 pass every run (above).

Power, static drop, clocks and constraints
------------------------------------------

On the layout after the ECO, ``--only
placement,macros,grid,antenna,power,ir`` (39 minutes, 4 threads) passes
placement (78.4% of the core), macros, grid and power, and antenna has
nothing to judge, since the kit has no antenna rules.

.. code-block:: text

   PASS  power        4 of 4 items passed, 2061 s
   OPEN  ir           0 of 2 items passed, 2326 s
           fail drop/VDD: 5.6243 % (at most 3), 39.4 mV at g_bank[15].u_bank.u_sram.u_macro (275.476, 16.08)
           fail drop/VSS: 6.3041 % (at most 3), 44.1 mV at g_bank[16].u_bank.u_sram.u_macro (7.42, 173.76)

The workload draws 334.4 mW at TT, 252.6 mW of it in the macros, where
sign-off adds the limits' 1.5 mW to each macro view's own power. With each
macro at 1.5 mW, as the requirements take it, ``make static-drop`` gives
2.52% and 2.47% on the same routes (CI 49ff070). The drop is that of run 34
within 0.04 points, and the worst points are the same two macros.

``--only clocks,corners,sdc,constrained,exceptions`` on the same layout (187
minutes, 4 threads) passes corners, sdc, constrained and exceptions. The
clocks check fails in the port skew of ``clk`` and in clock slew.

.. code-block:: text

   fail port_skew/func/SS/clk: 0.098628 ns (at most 0.0357), g_bank[17].u_bank.clear_pending[4]$_DFF_P_/CLK at 0.4902, mean 0.3916; 20 of 679 port registers over
   fail slew/func/TT: 277.28 ps (at most 60), u_write_sched.u_decode.mask_q[33]$_SDFF_PP0_/CLK; 8 of 21861 pins over
   fail port_skew/func/FF/clk: 0.085594 ns (at most 0.0357), g_bank[17].u_bank.clear_pending[4]$_DFF_P_/CLK at 0.322, mean 0.2364; 18 of 679 port registers over

The worst port register is one of bank 17's, whose clock comes late on the
routes through the congested field (run 38). The other 19 were not read. On the
routes of CI 5647a72 (run 26) the spread was 112 ps and the clock slew
83.6 ps at 39 pins.

Not run
-------

The whole sign-off in one run.
