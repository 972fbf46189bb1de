20: macro clock feed ahead of the bank flops
===========================================

The clock report of run 16 put the macro of bank 29 87.1 ps after its bank's
earliest flop, where design review R11 wants the macro first. Two causes
added up. The feed tapped the nearest buffer that drives no register, which
is one stage above the leaves, and the tree builder balances the leaves, so
that tap led the bank flops by only 10 to 30 ps before the macro's own buffer
added 40 to 60 ps. The macro buffer was placed on the pin, inside the macro
halo, and legalization pushed it out of the bank pair's fenced region, up to
36 um from the pins in the north row, with 62 ps of wire into 50 fF.

Each macro now gets a small buffer beside its tap and a BUFx12f in the bank
channel just outside the halo, in its bank pair's region. The tap is chosen
by arrival: the latest net of the bank branch that gives a 10 ps lead with an
expected 100 ps feed, checked again after legalization. Every macro took its
bank branch's root buffer.

The stage ran on the placed database of the CI rehearsal of commit 9a82bc5
with the flow of commit f80b4d3, 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - this run
   * - macro lead over the bank's earliest flop, worst
     - -87.1 ps (bank 29)
     - +10.7 ps (bank 25)
   * - macro clock pins, spread
     - 143.4 ps
     - 34.7 ps
   * - port registers, spread
     - 30.4 ps
     - 30.9 ps
   * - all clk registers, spread
     - 88.9 ps
     - 96.3 ps
   * - hold buffers inserted
     - 1,098
     - 793
   * - macro data pins driven by a hold buffer
     - 186
     - 0
   * - worst setup on the macro data pins
     - -219.9 ps
     - -326.3 ps
   * - worst setup and hold of the stage
     - -1,355.6 ps, +1.8 ps
     - -1,370.2 ps, +2.9 ps

The lead is paid on the macro write pins, whose worst path (bank 29's
``wr_ready`` through the adder to ``wdata_in[7]``) lost 106 ps. The register
spread grows in the repair after the tree, on some gated leaf groups, in both
runs alike before repair (65.3 and 65.6 ps), and was not followed further. A
lead of 10 ps is not guaranteed: banks 24 and 25 had no earlier tap and came
out at 7.6 and 8.8 ps before repair. Not run: routing, extraction and hold at
the fast corner.
