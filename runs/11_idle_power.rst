11: idle power and the schedule branch
======================================

We built the clock tree on the placement of run 10 (``make cts``, RTL of
commit aef8473, 8 threads) and ran the new idle power check on it
(``make idle-power``). The check simulates the testbench's ``workload`` and
``idle`` runs, writes the activity of each run's steady-state window
(workload 570 to 2,985 ns, idle 654 to 2,082 ns), annotates it on the
database with parasitics estimated from placement and reports standard-cell
power at TT, 0.7 V, 25 C. All 25,551 register outputs and 315 data inputs
take their activity from the runs. The figures are estimates: the
parasitics come from placement and the leaf clock gates' enables are
propagated, not simulated.

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree, aef8473
     - same database, activity of the new RTL
   * - full load (mW)
     - 119.113
     - 119.064
   * - idle (mW)
     - 22.738
     - 2.020
   * - idle over full
     - 19.1% (limit 15%)
     - 1.7%

The bank, front-end and read branches were shut through the idle window,
but the schedule branch ran in every cycle. The testbench's idle run has the
next group's descriptor announced while the input waits, and ``ws_busy``
was high whenever an announcement was present. The 7,682 flops behind the
schedule gate drew 13.0 mW of the 22.7 mW.

An announcement only needs the schedule's clock for its two register stages.
The front end now flips a toggle at each load of the announcement, and the
schedule keeps ``ws_busy`` high while the toggle differs from its own copy
and for two cycles after. A repetition announcement still keeps the branch
running, because the input hold must rise again after each opening. The
testbench passes with the change (``signoff run --only lock,design,bench``)
and the schedule model's tests pass with the same rule in the model.

The second column reads the new RTL's activity on the old database, whose
registers are the same but for the three new flops. The figure on a
database of the new RTL comes with the next placement.

The clock tree of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - placement (run 10)
     - clock tree
   * - WNS (ps)
     - -1,510
     - -1,508
   * - TNS (ns)
     - -9,808
     - -10,404
   * - worst hold (ps)
     - -6.9 (ideal clocks)
     - +1.0
   * - area (um2)
     - 41,978 (71%)
     - 42,762 (72%)

The new ``make clock-tree`` report on the same database (latest rising
arrival at SS with late derates):

::

  group                       pins    min ps    max ps spread ps
  west input registers         289     406.5     433.9      27.5
  west output registers          1     426.7     426.7       0.0
  east input registers          97     407.8     433.6      25.9
  east output registers        286     405.9     433.6      27.8
  macro clock pins              64     336.0     489.8     153.9
  all clk registers          24840     380.0     488.8     108.8
  port registers together              405.9     433.9      28.0
  macro lead over its bank's earliest flop: at least -92.3 ps (bank 25)

The port registers sit within 28 ps of each other on the root. The macros'
own buffers do not put every macro ahead of its bank: the macro of bank 25
clocks 92 ps after the bank's earliest flop, against the plan of an earlier
tap (design review R11). The worst hold of the whole design after repair
was +1.0 ps, but the tap rule is not met and is open.

Not run: global and detailed routing, and power on extracted parasitics.
