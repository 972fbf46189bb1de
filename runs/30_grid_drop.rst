30: power grid for the drop at the band's edges
==============================================

Run 29 left the static drop at 5.08% on VDD and 4.25% on VSS with each macro
at 1.5 mW, worst at the leaf clock buffers of the bank branches along the
band's edges. We rebuilt the grid in place on the routes of CI 2f16901 (grid
wires and signal wires taken off, placement kept, ``flow/grid.tcl`` run on
that database) and ran ``make static-drop`` on each variant, about 40 s a
run. The unchanged grid, rebuilt so, gave exactly the figures of run 29 at the
same pins.

Cause
-----

We wrote the analysis's resistor network out, solved it in a circuit
simulator and followed the path that carries most current from each worst
pin to its feed point.

.. list-table::
   :header-rows: 1

   * - part of the path
     - VDD, before (mV)
     - VSS, before (mV)
     - VDD, after (mV)
     - VSS, after (mV)
   * - M1 and M2 rails
     - 12.4
     - 12.1
     - 4.6
     - 6.3
   * - M2 to M5 stack
     - 5.5
     - 5.3
     - 4.2
     - 3.4
   * - M5 strap
     - 6.9
     - 5.7
     - 0.8
     - 0.9
   * - M5 to M8 stack
     - 0.3
     - 0.5
     - 0.7
     - 0.7
   * - M8
     - 10.0
     - 0.3
     - 6.3
     - 5.2
   * - M9 and the M8 to M9 stack
     - 0.4
     - 5.7
     - 1.1
     - 0.2

- The worst pins sit in the rows of the bank channels next to the macro rows
  (y 159.03 and 30.78 um). There the core strap nearest a macro lies in the
  macro grid's halo and is cut back, so the rail under the gathered clock
  buffers ran 4.2 to 4.8 um past its last strap, about 12 mV at 28 ohm/um for
  M1 and M2 together.
- The 0.12 um M5 straps ran about 6.5 um to the nearest M8 stripe of their
  net.
- On VDD the current then ran 39 um along M8 to the one M9 stripe under a
  bump, and on VSS 12.5 um down M9.

Fix
---

- M5 straps at a pitch of 5.796 um (six to a bank pair) and an offset of
  0.092 um, so that every rail end in the channels and at the core's sides lies
  within 1.35 um of a strap. A pitch of 5.805 um (a 48th of the core) puts the
  last strap outside the core.
- M8 and M9 at a pitch of 8.1 um in place of 16.2 um, at the same width. The
  old stripes stay, so the bump file still points at stripes. M8 stripes
  wider than 2.0 um are refused by the grid generator.
- Stacks from M5 to M8 of at most 10 rows of cuts. There are twice as many,
  and their M6 and M7 pads now take a little less track than before.

.. list-table::
   :header-rows: 1

   * - variant
     - VDD
     - VSS
   * - grid of run 29, rebuilt
     - 5.08% (35.6 mV)
     - 4.25% (29.7 mV)
   * - M8 at 8.1 um
     - 3.99%
     - 3.36%
   * - M5 at 5.796 um, offset 0.092 um
     - 3.73%
     - 3.30%
   * - both
     - 2.75%
     - 2.41%
   * - both, M9 at 8.1 um
     - 2.46%
     - 2.30%
   * - as above, M8 at 5.4 um
     - 2.40%
     - 2.23%
   * - both, M9 at 8.1 um, stacks of 10 rows (committed)
     - 2.53% (17.7 mV)
     - 2.37% (16.6 mV)

The worst points of the committed grid are leaf clock buffers at (261.52,
159.57) on VDD and (86.40, 159.30) on VSS. We took the 10-row stacks for 0.07
points more drop, since they cost less track on M6 and M7 than the full
stacks.

Track cost
----------

- M2 to M4: no new shapes. The M2 to M5 stacks fall from 14,540 to 14,156 on
  VDD and from 14,484 to 14,205 on VSS.
- M5: 49 strap pairs over the band in place of 52, and three in every bank
  channel in place of two or three, about 24 tracks more over about 28 um in
  each macro row. The strap length grows 2.9%.
- M6: 1,463 stacks a net in place of 760, with pads of 0.756 um in place of
  1.536 um, so about 4% fewer track crossings.
- M7: the same number of stacks with pads of about 0.75 um in place of 1.6 um.

The grid generator gave no warning, every shape of both nets is connected,
and the floorplan check passes its grid and layer rules on the rebuilt
database.

Not run
-------

No placement or routing was run on the new grid in this record, so the
figures above rest on the placement of CI 2f16901 and its cell power, and
the margin of 3.3 mV is an estimate. No DRC was run on the new stacks. The
bump file was not regenerated. The drop of a new full run is in the README.
