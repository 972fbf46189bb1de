39: second ECO round and the whole sign-off
===========================================

After the ECO of run 38, sign-off read one hold miss at FF (-6.2 ps at
``g_bank[7].u_bank.write_data[35]``) and 92 pins over the slew limit at SS.
Both come from the ECO's own new routes. The stage places its hold and slew
buffers and estimates their nets for the repair, but the router then draws
those nets around the congested field, so their delays and loads differ from
the estimates. The worst slew pins were the ECO's own buffers
(``load_slew350404/A``, 1.27 ns against 0.32).

The ECO stage now runs in two rounds (commit 6de2f05). Each round reads
sign-off's extraction of the routes before it, so the second round sees the
first round's new routes as drawn. ``10_eco_1`` is the layout after the
first round, the same as run 38's layout after the ECO, and ``10_eco`` the
layout after the second. The second round ran on sign-off's extraction of
run 38's layout after the ECO.

.. list-table:: The two rounds
   :header-rows: 1

   * - figure
     - first round (run 38)
     - second round
   * - worst hold slack read before the repair
     - -39.5 ps
     - -6.2 ps
   * - slew and capacitance misses that the repair found
     - 127 and 6
     - 48 and 3
   * - buffers for slew and capacitance, and cells resized
     - 96, 124
     - 47, 43
   * - endpoints with hold misses, hold buffers, cells resized
     - 1,235, 2,874, 322
     - 111, 182, 33
   * - nets whose wires were taken off and routed again
     - 329
     - 76
   * - worst hold slack after the repair, estimates on the changed nets
     - +0.8 ps
     - +0.8 ps
   * - router markers left
     - 3,526,459
     - 3,526,459

The router rests at the same count as before, since the markers of the
congested field stay where they are. Sign-off's whole run then read the
layout after the second round (``signoff run --record``, from the database of
CI 3147dc3's flow with the ECO of commit 6de2f05).

.. list-table:: Sign-off on the layout after the ECO
   :header-rows: 1

   * - figure
     - one round (run 38)
     - two rounds (run 39)
   * - worst setup slack, SS
     - -1,124.1 ps (16,334 endpoints)
     - -1,123.9 ps (16,337 of 49,840)
   * - worst setup slack, TT and FF
     - -581.0 ps, -296.0 ps
     - -580.9 ps, -296.1 ps (5,711 at FF)
   * - worst hold slack, SS, TT and FF
     - +2.8 ps, +5.9 ps, -6.2 ps
     - +2.5 ps, +5.7 ps, +0.8 ps
   * - shift mode, worst hold slack at SS, TT and FF
     - +2.8 ps, +5.9 ps, -6.2 ps
     - +2.5 ps, +5.7 ps, +0.8 ps
   * - output setup, SS
     - -375.4 ps at ``dec_cb_tag[7]``
     - -374.1 ps at ``dec_cb_tag[7]`` (12 of 332 endpoints)
   * - pins over the slew limit at SS, TT and FF
     - 92, 25, 11
     - 53, 20, 10
   * - pins over the capacitance limit
     - 2 (103.3 fF)
     - 2 (120.3 fF at ``rebuffer9606/Y``)
   * - LVS shorts between nets
     - 1,185
     - 1,192

Hold is now met in both modes at every corner. The worst slew pin is again a
buffer of the ECO (``load_slew358518/A``, 1.49 ns), this time of the second
round, whose net the router also took around the field. A third round would
chase the same effect on fewer nets, and was not run.

The whole run passed lock, design, structure, equiv, bench, coverage,
mutants (28 of 30 and 17 of 20, survivors 6, 27, 92, 103 and 108 as in run
37), gatesim (24 of 24 runs), placement, grid, rtl, crossings, macros, power,
parasitics, corners, sdc, constrained and exceptions. The clocks check
fails on the port registers' skew, 74.6 ps over the mean at SS (32 of 679
registers over 35.7 ps, worst ``g_bank[22].u_bank.bank_add_seen``), 66.2 ps
at TT and 59.2 ps at FF, and on clock slew, 90.4 ps at TT at 7 pins. On run
37's layout, before the tree was evened out on the global routes, these
were 98.6 ps and 277.3 ps. DRC breaks the same 10 rules as in run 38, each
within 1% of its count there (V6 spacing 14,311, M4 spacing 14,249, V4
9,750, V5 9,257, M5 8,388, M6 3,339, M7 1,590, M6 maximum width 553, M2
corner spacing 304, M3 corner spacing 51). Static drop is 5.62% on VDD and
6.30% on VSS, as in run 37, with the locked macro power added to each macro
view's own.

The scan shift check (``make scan-check`` on ``10_eco.odb``, now part of
``make signoff`` as ``scan-check-eco``) shifts all 16 chains of 21,861 flops
of the layout after the second round without a wrong bit.

The router check finds 2,233,053 shorts and 438,313 other markers in 39
rules, and no open net of 282,703 (run 38: 2,230,190 and 438,136). It splits
each crowded tile of the layout into parts and checks them one at a time, so
it ended last, after 4 hours 55 minutes. The run wrote its 23 main figures to
``runs/signoff.csv`` (``--record``), among them 334.6 mW of power, of which
252.6 mW in the macros, and ended in SIGNOFF FAIL only because the pending
row for the missing record no longer applied. That row is gone.

::

    OPEN  slack        30 of 36 items passed, 9405 s
            fail setup/func/SS: -1.1239 ns (at least 0), u_write_sched.u_decode.mask_q[227]$_SDFF_PP0_/QN
            to u_write_sched.g_stream[6].u_stream.spill_data[83]$_DFFE_PP_/D; 16337 of 49840 endpoints miss
    OPEN  clocks       11 of 16 items passed, 14564 s
            fail port_skew/func/SS/clk: 0.074613 ns (at most 0.0357), g_bank[22].u_bank.bank_add_seen$_DFF_P_/CLK
            at 0.5147, mean 0.4401; 32 of 679 port registers over
    OPEN  routing      4 of 44 items passed, 17712 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL gadag_rdm (not signed off): 20 passed; failed: record; open: size, routing, ir, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

A third ECO round. The setup misses of the write schedule were not taken up
by the ECO, as before.
