Pin order
=========

The demapper abuts gadag-rdm on the west edge and the decoder faces its east
edge across a channel. APB, clocks, resets and scan enter on the north edge,
and the south edge has no pins. This note gives the edge, layer and position
of every port bit, so that the demapper and decoder can order their pins
to match. Positions count from 0 at the south end of the west and east edges
and at the west end of the north edge.

Placement rules
---------------

- West and east pins lie in the band between the two macro rows, inside the
  macro halos. North pins use the whole edge but keep 2 um from the corners.
- West and east pins alternate between M4 (even positions) and M6 (odd
  positions). North pins alternate between M5 (even) and M7 (odd), the
  vertical layers that leave the edge over the north macro row.
- The pins of one edge are spread evenly over its span. Position k of n lies
  at ``start + (k + 0.5) * span / n``, on the nearest track of its layer
  (M4 and M5 at 0.048 um, M6 and M7 at 0.064 um).

The outline is fixed at RTL freeze (specification, section RTL freeze). With
that outline the spans and spacings are these, as the floorplan report of the
CI rehearsal of commit 6465f9c gives them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - edge
     - pins
     - span
     - spacing
   * - west
     - 226
     - 31.24 to 158.76 um from the south die edge
     - 0.564 um
   * - east
     - 305
     - 31.24 to 158.76 um from the south die edge
     - 0.418 um
   * - north
     - 119
     - 2.0 to 280.96 um from the west die edge
     - 2.344 um

West edge
---------

The soft-value input runs lane by lane from south to north, each lane's valid
bit first and then its six value bits from bit 0. The valid and ready of the
interface come first.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - position
     - port bit
   * - 0
     - ``in_valid``
   * - 1
     - ``in_ready``
   * - ``2 + 7*l``
     - ``in_lane_valid[l]``, for lane l from 0 to 31
   * - ``3 + 7*l + j``
     - ``in_soft[6*l + j]``, for j from 0 to 5
   * - 2 to 8
     - lane 0: ``in_lane_valid[0]``, ``in_soft[0]`` to ``in_soft[5]``
   * - 219 to 225
     - lane 31: ``in_lane_valid[31]``, ``in_soft[186]`` to ``in_soft[191]``

East edge
---------

The read request comes first at the south end, then the read data in bit
order, then the buffer handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - position
     - port bit
   * - 0, 1
     - ``dec_req_valid``, ``dec_req_ready``
   * - 2, 3
     - ``dec_req_buf[0]``, ``dec_req_buf[1]``
   * - 4 to 10
     - ``dec_req_row[0]`` to ``dec_req_row[6]``
   * - 11
     - ``dec_rsp_valid``
   * - ``12 + i``
     - ``dec_rsp_data[i]``, for i from 0 to 255 (positions 12 to 267)
   * - 268, 269
     - ``dec_cb_valid``, ``dec_cb_ready``
   * - 270, 271
     - ``dec_cb_buf[0]``, ``dec_cb_buf[1]``
   * - 272 to 275
     - ``dec_cb_index[0]`` to ``dec_cb_index[3]``
   * - 276 to 283
     - ``dec_cb_tag[0]`` to ``dec_cb_tag[7]``
   * - 284 to 291
     - ``dec_cb_seq[0]`` to ``dec_cb_seq[7]``
   * - 292
     - ``dec_free_valid``
   * - 293, 294
     - ``dec_free_buf[0]``, ``dec_free_buf[1]``
   * - 295 to 302
     - ``dec_free_seq[0]`` to ``dec_free_seq[7]``
   * - 303, 304
     - ``dec_flush_valid``, ``dec_flush_ready``

North edge
----------

The clocks sit near the middle of the edge, between the APB inputs and
outputs. Each scan chain's pins sit above its band of flops, because the
chains are cut into bands from west to east in the order of their
``scan_in`` pins. Chain 15, which holds the ``pclk`` registers, sits beside
the APB pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - position
     - port bit
   * - ``2*c``, ``2*c + 1``
     - ``scan_in[c]``, ``scan_out[c]``, for chain c from 0 to 6
   * - 14, 15, 16
     - ``psel``, ``penable``, ``pwrite``
   * - 17 to 28
     - ``paddr[0]`` to ``paddr[11]``
   * - 29 to 60
     - ``pwdata[0]`` to ``pwdata[31]``
   * - 61, 62
     - ``clk``, ``rst_n``
   * - 63, 64
     - ``scan_en``, ``test_mode``
   * - 65, 66
     - ``pclk``, ``presetn``
   * - 67 to 98
     - ``prdata[0]`` to ``prdata[31]``
   * - 99, 100
     - ``pready``, ``pslverr``
   * - 101, 102
     - ``scan_in[15]``, ``scan_out[15]``
   * - ``103 + 2*(c - 7)``, ``104 + 2*(c - 7)``
     - ``scan_in[c]``, ``scan_out[c]``, for chain c from 7 to 14
       (positions 103 to 118)

Status in the flow
------------------

The floorplan script (``flow/floorplan.tcl``) fixes today the edge and the
pair of layers of each port, the band for the side pins, the corner
distance and the empty south edge. It also keeps two groups in order, the
lanes of the west edge (``in_lane_valid[l]`` then ``in_soft[6*l]`` to
``in_soft[6*l+5]``, lane 0 first) and ``dec_rsp_data`` from bit 0. The pin
placer lays each group from south to north, but packs it at its least pin
distance of two tracks and chooses each pin's layer itself. All other pins,
the whole north edge included, are placed for wire length and can move with
each netlist.

The script must place every pin as this note lists. Until it does, the pin
positions of a delivered LEF hold for that LEF only, and the demapper and
decoder must take them from it.
