19: the schedule's decode control a cycle earlier
=================================================

The worst placed path (-1,307 ps, run 16) ran from the front end's edge-4
registers through the schedule's gather, runs, windows and word keys into the
streams' spill stores in one cycle. The front end's last stage only delayed the
lanes, so the schedule now takes a beat's control (lane thermometers, block
slots, row of lane 0, block fields) at edge 3, works out the runs, windows and
each word's valid, column, key and mask in that cycle, and registers them at
edge 4 (1,835 registers on the front end's clock branch). Only the values pass
through the decode cycle. The first beat's rotation is taken a cycle early from
the first announcement stage, which the two-cycle announcement lead allows with
no cycle to spare. The cycle behaviour of the schedule is unchanged, so the
model is unchanged.

Both runs below are placements of the committed flow on 4 threads, the first
on the RTL of commit 9a82bc5 and the second on the change alone (commit
e31c7a0, before the merge with the repetition throttle of design review S8).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells at synthesis
     - 161,945
     - 166,240
   * - write schedule cells (streams, decode, rest)
     - 99,022
     - 103,278 (64,912, 9,609, 28,757)
   * - worst setup slack at placement (ps)
     - -1,306.6
     - -726.5
   * - TNS (ns)
     - -8,579
     - -3,997
   * - area at placement
     - 33,511 um2 (69%)
     - 34,533 um2 (70%)

The limiting cycles are now the slot cycle (-726.5 ps, from a head's age
through the bank grant, the head merge and the append order into a spill
entry), the decode cycle (-670.3 ps, of which about 860 ps is the steering of
the values and 280 ps the buffers that carry a plane into its stream) and the
control cycle (-647.7 ps, from ``s3_first`` through the run split and window
shift into the decode registers). Outside the schedule the worst were the read
port (-314 ps) and ``bank_activity`` (-277 ps).

Checks: the quick and large schedule trace sets match the model (5,775 traces
in the large set), the bench, the reset check and the latency check pass. A
trace bench that drives the control in the same cycle as the values fails on
every trace, and the rotation assertion fires with the rotation off by one. Not
run on this change alone: equivalence, coverage, mutants, the clock tree and
idle power.
