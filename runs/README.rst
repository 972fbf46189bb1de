Runs
====

Each run below decided something and has a record beside this table.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells and
nets, 10% on the macro and 20 ps setup uncertainty, from ``make all``. Until
the clock tree is built, clocks are ideal and hold is only indicative. Paths
through the macro rest on its typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `01 <01_first_synthesis.rst>`_: first synthesis of the full RTL
     - synthesis
     - -1,657 (estimate)
     - (none)
     - (none)
     - (none)
     - (none)
     - 82,258 cells only (640,619 cells)
   * - `02 <02_first_placement.rst>`_: restructured write schedule, first placement
     - detailed placement
     - -4,525 (-1,719 between registers)
     - -15,086
     - -6.8
     - 0.099
     - not routed
     - 34,767 cells and macros
   * - `03 <03_bank_regions.rst>`_: bank logic held in its channels
     - detailed placement
     - -4,716 (-1,690 between registers)
     - -13,189
     - -6.7
     - 0.098
     - not routed
     - 37,596 cells and macros
   * - 04: later RTL (185,996 cells), same flow as 03 (no record)
     - detailed placement
     - -4,646 (-1,788 between registers)
     - -13,106
     - -6.9
     - 0.098
     - not routed
     - 37,736 cells and macros
   * - `05 <05_rank_ordered_schedule.rst>`_: rebuilt write schedule on rank-ordered lanes (commit f7b8add)
     - detailed placement
     - -4,743 (-2,125 between registers)
     - -13,922
     - -6.8
     - 0.099
     - not routed
     - 39,835 cells and macros (197,560 cells at synthesis)
   * - `06 <06_registered_terms.rst>`_: registered die-wide terms, shorter front-end paths (commit 9f2d235)
     - detailed placement
     - -1,831 (between registers)
     - -12,761
     - -6.8
     - 0.099
     - not routed
     - 41,504 cells and macros (214,954 cells at synthesis)
   * - `07 <07_registered_rows.rst>`_: schedule runs from registered row state (commit 5c6692b)
     - detailed placement
     - -1,518 (between registers)
     - -10,391
     - -6.9
     - 0.098
     - not routed
     - 41,390 cells and macros (209,566 cells at synthesis)
   * - `08 <08_mutants.rst>`_: testbench against its surviving mutants (commit 1aeb037)
     - testbench only
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - 25 of 30 and 14 of 20 mutants caught
   * - `09 <09_first_route.rst>`_: first clock tree and global route (flow of commit b4d755d on RTL 9493169)
     - global route, failed with overflow
     - -1,545 (after the clock tree)
     - -10,935
     - +1.4
     - 116% of routing resources (M2 163%)
     - not routed
     - 42,113 cells and macros
   * - `10 <10_size_by_unit.rst>`_: size by unit at LANES 32 and 16, placement (RTL of commit aef8473)
     - detailed placement
     - -1,510
     - -9,808
     - -6.9
     - 0.098
     - not routed
     - 41,978 cells and macros (212,505 cells at synthesis; 190,484 at LANES 16)
   * - `11 <11_idle_power.rst>`_: clock tree of run 10 and idle power; schedule branch stopped while an announcement waits
     - clock tree
     - -1,508
     - -10,404
     - +1.0
     - not routed
     - not routed
     - 42,762 cells and macros
   * - 12: placement and clock tree of commit c950406, idle power 1.6% at TT on its tree (no record)
     - clock tree
     - -1,609 (-1,552 placed)
     - -10,881
     - +1.7
     - 0.098 (placement)
     - not routed
     - 42,496 cells and macros (213,090 cells at synthesis)
   * - 13: registered held flags of the streams (commit 14c099b), placement and clock tree (no record)
     - clock tree
     - -1,616 (-1,537 placed)
     - -11,345
     - +1.1
     - 0.098 (placement)
     - not routed
     - 42,570 cells and macros (211,383 cells at synthesis)
   * - `14 <14_mutant_round.rst>`_: third mutant round (commit 3c90a36); two schedule faults found
     - testbench only
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - 26 of 30 and 14 of 20 mutants caught
   * - `15 <15_size_pass.rst>`_: front end without lane positions, bank without add stage (commit 43d37f4)
     - clock tree; first global routing step alone
     - -1,648 (-1,597 placed)
     - -11,448
     - +5.2
     - 125% of routing resources (M2 183%)
     - not routed
     - 36,385 cells and macros (176,478 cells at synthesis)
   * - `16 <16_schedule_faults.rst>`_: review faults S6, S9, S12, read-port rotation, shorter front-end paths (CI rehearsal of 9a82bc5)
     - clock tree
     - -1,356 (-1,307 placed)
     - -8,889
     - +1.8
     - not run
     - not routed
     - 34,540 cells and macros (161,945 cells at synthesis)
   * - `17 <17_queue_schedule.rst>`_: one queue a write stream, in the schedule model
     - model only
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - estimate only (4,568 stream flops against 7,624)
   * - `18 <18_first_routed_pass.rst>`_: global and detailed routing of the tree of run 16, GDS and whole sign-off
     - detailed route, failed with 2,637,896 router markers
     - -1,575 (global route)
     - -11,105
     - -25.9
     - 119% of routing resources (M2 161%)
     - 2,637,896 router markers
     - 36,688 cells and macros (76%)
   * - `19 <19_decode_control_early.rst>`_: the schedule's decode control a cycle earlier (commit e31c7a0)
     - detailed placement
     - -727
     - -3,997
     - (not read)
     - not run
     - not routed
     - 34,533 cells and macros (166,240 cells at synthesis)
   * - `20 <20_macro_clock_feed.rst>`_: macro clock feed ahead of the bank flops (flow of commit f80b4d3, placement of run 16)
     - clock tree
     - -1,370
     - -9,335
     - +2.9
     - not run
     - not routed
     - (not read)
   * - 21: CI rehearsal of commit e9dd26f, with runs 19 and 20, the review faults S8, S11, S13 and the shorter paths outside the schedule (no record; figures in the README)
     - clock tree
     - -892 (-880 placed)
     - -5,407
     - +1.0
     - not run
     - not routed
     - 37,642 cells and macros (73%; 179,307 cells at synthesis)
   * - `22 <22_fast_corner_hold.rst>`_: hold repaired at SS and FF from the clock tree on (flow of commit dd6f542, placement of CI e9dd26f)
     - global routing
     - -1,232 (-896 after the tree)
     - -7,986
     - -105.2 at FF (+0.8 after the tree)
     - 122.2%
     - not routed
     - 40,167 (78%)
   * - `23 <23_routing_in_ci.rst>`_: routing in ``make test`` (CI rehearsal of commit 6465f9c)
     - detailed routing
     - -1,245 at global routing (-815 placed)
     - -8,203
     - -41.0 at global routing
     - 121.3%
     - 3,439,806 router markers
     - 38,968 (75%)
   * - 24: CI rehearsal of commit 983d1eb, with the FF corner from the tree on and the routed scan shift (no record; figures in the README)
     - detailed routing
     - -1,282 at global routing (-815 placed, -842 after the tree)
     - -8,975
     - -149.2 at FF at global routing (+0.7 after the tree)
     - 121.7%
     - 3,281,241 router markers
     - 40,240 (78%)
   * - `25 <25_outline_probe.rst>`_: outline probe at 42% starting utilization (synthesized netlist of 5647a72, settings not committed)
     - global routing
     - -1,346.7 at global routing (-1,070.5 placed, -1,058.4 after the tree)
     - -9,428
     - -34.4 at global routing (+0.8 after the tree)
     - 106.21% (M2 152%)
     - not routed
     - 42,208 (57% of a 74,078 um2 core)
   * - `26 <26_whole_signoff.rst>`_: CI rehearsal of commit 5647a72 and every sign-off check on its routes
     - detailed routing, GDS, whole sign-off
     - -1,159 at SS with sign-off's extraction (-1,282 at global routing, -815 placed)
     - -7,300 (sign-off, SS)
     - -61.7 at SS, -60.7 at FF (sign-off); -149.2 at FF at global routing
     - 121.65%
     - 3,281,241 router markers; 1,928,107 shorts and markers in sign-off's router check
     - 40,240 (78%)
   * - `27 <27_mutant_round.rst>`_: the idle run takes a third pair of groups, for the third word of a row's first run into a spill store
     - testbench only
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - 27 of 30 and 16 of 20 mutants caught
   * - `28 <28_macro_tap_branch.rst>`_: the branch net counts as a macro tap (tree stage on the placement of CI 5647a72)
     - clock tree
     - -846.8 (-815.4 placed)
     - -5,147
     - +0.6
     - not run
     - not routed
     - 37,241 (72%)
   * - `29 <29_static_drop.rst>`_: static drop with each macro at 1.5 mW (``make static-drop`` on the routes of CI a908339)
     - static drop
     - (none)
     - (none)
     - (none)
     - 121.72%
     - 3,305,351 router markers
     - 5.08% drop on VDD, 4.25% on VSS
   * - `30 <30_grid_drop.rst>`_: denser M8 and M9, M5 straps at the channel rail ends (grid rebuilt on the routes of CI 2f16901)
     - static drop
     - (none)
     - (none)
     - (none)
     - (none)
     - not run on the new stacks
     - 2.53% drop on VDD, 2.37% on VSS (estimate)
   * - `31 <31_port_buffers_eco.rst>`_: port buffers (CI a252170), and the ECO on the routes of CI 5647a72 with sign-off's extraction
     - detailed routing; ECO and sign-off's timing
     - -925.8 placed, -1,325.6 at global routing; -1,160 after the ECO (sign-off, SS)
     - -4,982 placed
     - -52.0 at global routing (FF); -61.2 SS and -66.7 shift after the ECO (sign-off)
     - 120.94%
     - 3,433,775 router markers
     - 40,244 (78%) at global routing
   * - `32 <32_queue_search.rst>`_: full search of the three-slot queue of run 17 (model of commit c02208f)
     - model only
     - (none)
     - (none)
     - (none)
     - (none)
     - (none)
     - 7 slots a stream; two sweep cases wait 8 that the present schedule meets
   * - `33 <33_grid_in_ci_clock_layers.rst>`_: the grid of 490e0ad through routing (CI 73b959a), and clock nets on M4 to M7 at global routing
     - detailed routing, static drop; global routing again
     - -835.0 placed, -1,317.1 at global routing; -1,296.4 with clock nets on M4 to M7
     - -4,544 placed
     - -119.8 at global routing (FF); -21.6 with clock nets on M4 to M7
     - 122.07%
     - 3,599,428 router markers
     - 40,501 (78%) at global routing; 2.67% drop on VDD, 2.55% on VSS
   * - `34 <34_eco_views.rst>`_: ECO on the routes of CI 73b959a with sign-off's extraction, and the first hand-off views
     - ECO, GDS, views
     - (sign-off's timing in ``signoff/pending``)
     - (none)
     - -68.1 before the ECO, +1.0 after it on placement values for the changed nets
     - 122.07%
     - 3,623,494 router markers after the ECO
     - 3,163 hold buffers
   * - `35 <35_whole_signoff_eco.rst>`_: whole sign-off on the layout after the ECO of run 34, and CI 8de24fc with the function checks beside the layout chain
     - sign-off (func timing at SS and FF, DRC, LVS)
     - -1,113.0 at SS, -325.4 at FF (sign-off's extraction)
     - (not summed)
     - +11.1 at SS, -2.5 at FF
     - 122.05% (CI 8de24fc)
     - 10 rules, 1,091 shorts in LVS
     - 41,022 (79%) at global routing (CI 8de24fc)
   * - `36 <36_rtl_repairs.rst>`_: RTL repairs from failing tests (k0 width, reset edges, preparation ahead, cut beat, rotation on the last row, IGNORED), and the flow on the repaired RTL (CI 521de8a)
     - detailed routing, static drop
     - -869.5 placed, -1,366.7 at global routing
     - -4,450 placed
     - -16.5 at global routing (FF)
     - 120.15%
     - 3,564,035 router markers
     - 40,928 (79%) at global routing; 2.53% drop on VDD, 2.32% on VSS
   * - `37 <37_repetition_cuts.rst>`_: repetition beats cut in the front end (design review S7), the write latency bound of aligned rows, and the flow on the new RTL (CI 49ff070)
     - detailed routing, sign-off logic checks
     - -960.2 placed, -1,421.0 at global routing
     - -5,281 placed
     - -211.6 at global routing (SS)
     - 124.40%
     - 3,409,486 router markers
     - 40,588 (78%) at global routing; 2.52% drop on VDD, 2.47% on VSS
   * - `38 <38_clock_tree_on_global_routes.rst>`_: clock tree evened out on the global routes (CI 3147dc3), ECO and sign-off timing
     - detailed routing, ECO, sign-off timing
     - -960.2 placed, -1,231.1 at global routing, -1,124.1 after the ECO (sign-off, SS)
     - -5,281 placed, -8,879 at global routing
     - -159.5 at global routing (FF); +2.8 at SS and -6.2 at FF after the ECO (sign-off)
     - 124.40%
     - 3,526,459 router markers
     - 41,519 (80%) at global routing; 2.34% drop on VDD, 2.48% on VSS
   * - `39 <39_second_eco_round.rst>`_: second ECO round on sign-off's extraction of the first round's layout (commit 6de2f05), and the whole sign-off on it
     - ECO, whole sign-off
     - -1,123.9 after the ECO (sign-off, SS)
     - -7,720 after the ECO (sign-off, SS)
     - +2.5 at SS and +0.8 at FF after the ECO (sign-off)
     - 124.40%
     - 3,526,459 router markers; 10 DRC rules, 1,192 shorts in LVS
     - 41,519 (80%) at global routing
   * - `40 <40_open_net.rst>`_: open net left by the router routed again in the routing stage and each ECO round (CI 59d83ae)
     - detailed routing, both ECO rounds on sign-off's extraction, GDS
     - -960.2 placed, -1,231.1 at global routing
     - -5,281 placed, -8,879 at global routing
     - -159.5 at global routing (FF); +0.9 after the second ECO round, estimates on the changed nets
     - 124.40%
     - 3,526,428 router markers, no open net; 3,587,098 after the second ECO round
     - 41,519 (80%) at global routing
