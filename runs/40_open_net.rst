40: an open net left by the router
=================================

``make signoff`` on a clean checkout of commit 8ae1d6a stopped at sign-off's
extraction of the routes before the ECO, the first step after ``make test``.
Its parasitics check failed at every corner on one net::

    FAIL  parasitics   0 of 3 items passed, 7413 s
      fail SS: 1 of 279100 loaded nets have no or partial parasitics (unrouted or open?): u_write_sched.g_stream\[3\].u_stream._00982_

The router's own report of the same routes (CI 8ae1d6a) has one Open
marker, on that net at the output pin of its driver::

    violation type: Open
    	srcs: net:u_write_sched.g_stream\[3\].u_stream._00982_
    	bbox = ( 220.0330, 107.5950 ) - ( 220.0330, 107.5950 ) on Layer M1

The net runs from ``remap86317/Y`` (INVx2, at x = 220 um) to two gates of
stream 3 about 35 um to the west, and its wire does not reach the driver's
pin. The router ends its first pass with 3.5 million markers in the
congested field and rests there, so it did not come back to this pin.
``make check-route`` passed, since it counted the marker among those that
``router_drc`` lists in ``signoff/pending``. Run 38 had read the same
failing check on the routes of CI 3147dc3, and its ECO was run by hand on
that extraction all the same. The layout of run 39, whose figures
``runs/signoff.csv`` holds, comes from those routes, and sign-off's
parasitics check passed on it after the ECO. No earlier run had taken
``make signoff`` from a clean checkout.

Fix
---

Commit 59d83ae adds ``flow/route_open_nets.tcl``, which the routing stage
and both ECO rounds run after their detailed route. It reads the Open
markers of the router's report, takes off the wires of those nets, gives
them new global routes incrementally and runs the detailed route again on
the routes that stand. It repeats this up to three times, and the stage
stops with an error if a net is still open. ``scripts/check_route.tcl`` now
fails on any Open marker, whether its key is listed in ``signoff/pending``
or not, and each ECO round runs it on its own router report. On the
router's report of CI 8ae1d6a the check fails as it should::

    FAIL router_drc: 1 open markers in .../9_route.drc.rpt: net:u_write_sched.g_stream\[3\].u_stream._00982_

.. list-table:: The routing stage on the global routes of CI 8ae1d6a
   :header-rows: 1

   * - figure
     - before (CI 8ae1d6a)
     - after (commit 59d83ae)
   * - Open markers in the router's report
     - 1
     - 0
   * - router markers
     - 3,526,459
     - 3,526,428
   * - time of the routing stage
     - 18.7 minutes of detailed route
     - 18.7 minutes, and 1.2 minutes for the second route
   * - sign-off's parasitics check on the routes (``-D stage=9_routed``)
     - fails at SS, TT and FF on ``_00982_``
     - passes at SS, TT and FF

CI 59d83ae passed in 66 minutes, with the same router markers, while the
routing stage of this run shared the machine. Its router report has no Open
marker, and ``make check-route`` reads::

    OPEN router_drc: 3526428 markers in build/flow/9_route.drc.rpt, listed in signoff/pending

The routing stage of this run ran in the clone of CI 8ae1d6a, updated to
commit 59d83ae, on its global routes, and gave the same router report as
CI 59d83ae. ``make signoff``'s own rules then went on from there (``make
-o`` with the stages before). Sign-off's extraction of the routes passed
its check (``--only parasitics -D stage=9_routed``, ``-j 6``) in 118
minutes::

    PASS  parasitics   3 of 3 items passed, 7076 s

The first ECO round on that extraction read a worst hold slack of -39.7 ps
and found 127 slew and 6 capacitance misses and 1,235 hold endpoints, as in
run 38. It added 96 slew and 2,873 hold buffers, resized 124 and then 324
cells, took the wires of 325 nets off and routed them again in 1.7
minutes. Its router report holds 3,581,489 markers and no Open marker, so
the round's check passed::

    OPEN router_drc: 3581489 markers in build/flow/10_eco_1.drc.rpt, listed in signoff/pending

Sign-off's extraction of the first round's layout passed its check too
(``-D stage=10_eco_1``, 136 minutes)::

    PASS  parasitics   3 of 3 items passed, 8148 s

The second round read a worst hold slack of -7.7 ps, found 58 slew, 3
capacitance misses and 108 hold endpoints, added 60 slew and 177 hold buffers, resized
51 and then 32 cells, and routed the wires of 84 nets again. Its router
report holds 3,587,098 markers and no Open marker, and the GDS of the
layout after it was written. The scan shift of its netlist
(``make scan-check-eco``) shifts all 16 chains of 21,861 flops without a
wrong bit. So every step of ``make signoff`` before the whole sign-off run
has now run without an error from the routes of a clean checkout.

Not run
-------

``make signoff`` did not run to its end in this session. Its steps after
``make test`` take about 2 hours for each of the two extractions before the
ECO rounds, most of it in timing six modes and corners one at a time, and
the whole sign-off run took 4 hours 55 minutes in run 39, so the command
takes about 11 hours from a clean checkout (here 118 and 136 minutes for
the two extractions, and 161 minutes from the first ECO round to the GDS
of the second). Here the whole run on the layout after the second round
was not started, so this run has no sign-off figures of that layout, and
``runs/signoff.csv`` still holds those of run 39.
