09: first clock tree and global route
=====================================

We took the placed design of run 07 (RTL of commit 9493169) through the new
clock-tree and global-route stages of commit b4d755d (``make cts groute``,
8 threads). The clock tree was built once with the macro clock pins on the
root net of their bank group. That tied two pins of each macro to a net with
16 loads of 25 fF across half a row and put some bank flops 840 ps into the
tree. A later version of the tree also joined macro pins to a clock net behind
a leaf clock gate. Both were wrong. The committed stage gives each macro a
buffer of its own, fed from the branch buffer nearest to it that drives no
register directly. The macro then clocks about 20 ps ahead of its bank's flops
(``rclk`` at 348 ps against 366 ps at ``read_addr`` of bank 3), and hold into
``raddr_in`` has 146 ps in hand without padding.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (run 07)
     - clock tree
   * - latency of ``clk`` (ps)
     - ideal
     - 356 to 434, skew 77 (tree builder)
   * - WNS (ps)
     - -1,518
     - -1,545
   * - TNS (ns)
     - -10,391
     - -10,935
   * - worst hold (ps)
     - -6.9 (ideal clocks)
     - +1.4
   * - area (um2)
     - 41,390 (70%)
     - 42,113 (71%)

Global routing then failed (GRT-0116). Demand is 116% of the routing
resources on M2 to M7, with 6.13 m of wire:

::

  Layer   Resource    Demand   Usage (%)
  M2        835300   1357820     162.55%
  M3       1423480   1731730     121.65%
  M4       1415000   1595911     112.79%
  M5       1499997   1524065     101.60%
  M6       1247552   1422648     114.04%
  M7       1271133   1323168     104.09%
  Total    7692462   8955342     116.42%

The design does not route in its outline. The overflow is spread over every
layer, not a few hot spots, so no layer adjustment or placement density
will recover it. The cause is the size of the write schedule (about 140,000 of
the 209,566 cells) and its 32 bank ports of 86 bits that cross the field. The
requirements' about 82,000 cells is the size the outline was planned for. The
next step is a write schedule near its budget, not a bigger die.

The same run showed that synthesis ties the test enable of its 1,928 leaf
clock gates low, so about 12,500 flops never shift (``make scan-check`` on the
placed netlist). The scan swap stage now joins those pins to the branch gates'
test enable.

Not run: detailed routing, GDS, sign-off.
