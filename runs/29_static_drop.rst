29: static drop with each macro at 1.5 mW
=========================================

Sign-off's drop check adds the locked 1.5 mW to each macro's own view power
(run 26), so it judges the macros at about 7.9 mW each. The requirements
take each macro at 1.5 mW. ``make static-drop`` now gives that figure. It
reads the routed database at TT, annotates the workload's activity as the
idle power check does, sets each macro to 1.5 mW, gives M8 and M9 the
resistance of the kit's extraction rules (the kit's layer values stop at
M7), feeds each rail at the points of sign-off's bump file and analyzes both
rails. A drop over 3% passes only while ``signoff/pending`` lists
``static_drop``. The check now runs at the end of ``make test``.

We ran it on the routes of CI a908339 (about 2 minutes a run).

.. list-table::
   :header-rows: 1

   * - run
     - power
     - VDD
     - VSS
   * - each macro at 7.9 mW, as sign-off takes them
     - 342 mW
     - 12.82% (89.7 mV, macro of bank 31)
     - 10.22% (71.6 mV, macro of bank 16)
   * - sign-off on the routes of CI 5647a72 (run 26)
     - 333.6 mW
     - 12.50% (87.5 mV, macro of bank 31)
     - 10.34% (72.4 mV, macro of bank 16)
   * - each macro at 1.5 mW
     - 138 mW
     - 5.08% (35.6 mV, a clock buffer of bank 26)
     - 4.25% (29.7 mV, the macro tap buffer of bank 5)

The first row agrees with sign-off within 0.4 points at the same places, on
a different routing of the same design, so the resistances and feed points
match. With the macros at 1.5 mW the drop still misses 3%, and its worst
points stay in the macro rows.

The check was seen to act on each outcome: over the limit and not listed it
fails (exit 1); listed, it prints OPEN and passes; with a limit of 6% it
passes; and with a bump file cut short it stops with an error, even while listed::

  VDD: worst drop 35.6 mV (5.08%) at clkbuf_0_g_bank_26__u_bank__0194_ (187.4880, 159.0300) over 376627 pins, each macro at 1.5 mW, limit 3.0%
  OPEN static drop over the limit, listed as static_drop in signoff/pending
  Error: static_drop.tcl, 80 no sources of VDD in /tmp/bad_bumps.toml

At 1.5 mW the band between the macro rows drops 7 to 10 mV. Of the 210 VDD
pins that drop more than 24 mV, 117 are leaf buffers of the clock tree, and
most lie in two strips along the band's edges next to the macro rows (y 150
to 160 um and 30 to 40 um), where the bank branches' leaf buffers gather.

Not done: spreading those buffers, or more M5 straps or a denser M8 mesh
along the band's edges, which the drop map points to; each costs tracks on
layers that already overflow. The standard-cell power here rests on
placement parasitics of the routed database, and the macro power on the
requirements' estimate.
