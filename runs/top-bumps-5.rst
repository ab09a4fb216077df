top-bumps-5: make signoff with two M7 pairs a buffer macro
===========================================================

Commit 17a0a91 (two M7 pairs over each egress buffer macro) was built with
``SIGNOFF_RECORD=1 make signoff`` in a clean clone with an empty ``build/``, from 15:19 UTC, on
a new machine of the same kind. The lane flow ran at 4 threads and the top's at 12, side by
side. During the top's clock tree stage the clone was fast-forwarded to 8c34b7e, which changes
``eco.tcl`` alone (repeaters for slew pins that no driver step mends), so every stage ran the
flow of 8c34b7e. The ECO stage's content stamp had been written at the start, with the old
``eco.tcl``, so a later ``make`` in that clone would run the ECO again.

Lane
----

``lane-final`` ended at 18:06, against 1 h 33 min on the previous machine. Its detailed route
took 7 iterations and 2 h 09 min at 4 threads (10,588 markers after the first, then 1,370,
1,014, 51, 11, 11 and 0). The lane's whole sign-off ended at 18:50::

   SIGNOFF PASS tpa_lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its 16 figures in the clone's runs/signoff.csv did not change, so they equal release 1.1's.

Top
---

Global route gave run top-bumps-4's figures: no overflow, setup +8.87 ps and hold +4.71 ps.
Detailed routing reached no marker after 17 iterations in 2 h 16 min::

   8831 1243 842 131 116 104 102 101 101 101 32 26 26 2 2 2 0

As in run top-bumps-3, every marker from the 10th iteration on lay in x 148 to 162 um and
y 96 to 104 um, at the foot of macros 0 and 3 of the west group, and the iterations there ran
on one thread for up to 20 minutes each. The spot holds the supply pin straps of macro 3 on M5
(every 2.16 um), the spine's M6 straps, two M7 pairs with their via arrays to M6, the clock
root net ``clknet_0_clk`` on M6, and the macro's read data pins on M4 at its east edge. The two markers of the 14th to 16th
iterations were M6 shorts between signal nets over macro 3 near (155.6, 100.6) um
(``buffer_fields[171]`` and ``buffer_fields[70]``, ``scan_in[11]`` and ``net1453``), where
run top-bumps-3 kept its last marker with pairs every 2.4 um, so the number of pairs is not
what makes the spot hard.

The ECO::

   [INFO FLW-0945] Slew round 1: 28 pins over the limit
   [INFO FLW-0945] Slew round 2: 1 pins over the limit
   [INFO FLW-0947] 18 drivers swapped for slew
   [INFO FLW-0940] Worst setup slack before the ECO 51.96 ps
   [INFO FLW-0941] Round 1: 248 endpoints under the hold margin of 5 ps
   [INFO FLW-0943] 334 cells swapped
   [INFO FLW-0950] 1 drivers resized, 0 repeaters and 29 delay buffers added
   [INFO FLW-0951] 30 new or resized cells; the wires of 19815 nets removed and routed again from their guides

The one slew pin left after the swaps was mended by a stronger driver, so no repeater was
needed.

The ECO's swaps left one slew pin, ``output1410/Y`` (a BUFx2 port buffer, 322.9 ps as SLVT),
and eight scan inputs under zero hold at FF (worst ``u_egress/egress_fields[41]`` SI,
-12.16 ps), so the die was routed again from its guides. The slew pin took a BUFx3 (216.8 ps).
Nineteen of the 29 delay buffers went to endpoints that met hold but stood under the 5 ps
margin. Most of the 18 slew swaps were INVx1 drivers in ``u_egress`` whose wires reach the
crossing's send cells, and output port buffers (``output1410`` to ``output1439``). They were
over by up to 35% (431.1 ps at ``crossing_send_637/A``) after a repair that aimed 10% under the
limit on the global routes.

The ECO's route is much slower than the detailed route stage before it. Its tenth iteration
took 39 minutes on one thread in the same spot, and after 18 iterations, at 22:17, about four
hours after it started, it stood at 23 markers::

   8827 1215 784 139 119 103 102 102 102 95 88 88 44 44 35 35 24 23

A probe on a copy of the routed database (``5_3_fillcell.odb``) ran the same ECO but removed
only the wires of the 58 nets of the 30 new or resized cells before the detailed router, at 8
threads beside the run. Its first pass went over the whole die, as in runs top-eco-1 and
top-wide-3, and had found 207 violations at 80% after 22 minutes, so it was stopped.

IR on the routed database
-------------------------

The sign-off's ir check alone (``signoff run`` with ``--only ir`` on a copy of the top's
configuration, its sources written by ``scripts/bump_sources.py``) on the detailed route's
database before the ECO (``5_3_fillcell.odb`` after ``global_connect``), with the lane's power
from its own sign-off in this run. The top's power at TT on the workload is 275 mW.

.. list-table:: Top's static drop at the simulated power, share 1.8%
   :header-rows: 1

   * - Checkerboard
     - VDD
     - VSS
   * - nominal
     - 1.503%
     - 1.306%
   * - moved by 25 um in x and y
     - 1.627%
     - 1.328%

::

   1.6267 % (at most 1.8), 11.4 mV at u_egress/g_macro[5].u_regfile/u_macro (368.68, 111.552)

The trial on release 1.1's layout had given 1.59% moved for two pairs. With the lane's 0.372%
and 0.399%, both levels at 1.25 times the power come to at most 2.50% on VDD and 2.16% on VSS
against 3%. The ECO changes no strap, so the finished layout should read within a few
hundredths of these figures, but it was not measured.

Not run
-------

The top's finish, its whole sign-off and our own checks on the finished top did not run, since
the ECO's route had not ended when the run was given up at 22:17 with the session. No layout picture of this run is
committed.

Hold targets of the ECO
-----------------------

The ECO reads ``5_1_grt.sdc``, which keeps the closing repair's 20 ps hold uncertainty on the
egress field registers' clock pins, so it mended those registers' hold against 20 ps where
sign-off asks 10 ps. The ECO now clears that uncertainty after loading (``eco.tcl``). Run on a
copy of this run's routed database with ``ECO_REROUTE=0``, it finds 211 endpoints under the
margin instead of 248 and swaps 291 cells instead of 334, and three scan inputs stay under zero
where eight did::

   [WARNING FLW-0955] 1 slew pins and 3 hold endpoints left after the swaps; with ECO_REROUTE off no cell moves
   [WARNING FLW-0956] Slew still over at output1410/Y: 322.9 ps
   [WARNING FLW-0944] Hold still missed at u_egress/egress_fields[41]$_DFF_P_/SI: -2.16 ps
   [WARNING FLW-0944] Hold still missed at u_sequencer/g_limb_modulus[0].modulus[25]$_DFF_P_/SI: -1.60 ps
   [WARNING FLW-0944] Hold still missed at u_queue/g_entry[1].limbs[9]$_DFF_P_/SI: -1.40 ps

Those four pins alone would still send the die to a second route.

The hold slack of the top's 3,378 scan inputs at FF was read on the global routes
(``5_1_grt.odb``) and on the detailed routes (this run's extraction). The median moved by
-0.5 ps, but the spine's registers in the egress, queue and sequencer units lost far more:

.. list-table:: Change of scan-input hold slack from global to detailed routes
   :header-rows: 1

   * - Unit
     - Scan inputs
     - Worst
     - 5th percentile
   * - ``u_egress``
     - 390
     - -30.0 ps
     - -10.5 ps
   * - ``u_queue``
     - 378
     - -16.0 ps
     - -11.4 ps
   * - ``u_sequencer``
     - 287
     - -44.5 ps
     - -11.0 ps
   * - ``u_ingress``
     - 492
     - -12.9 ps
     - -4.3 ps
   * - ``u_egress_slice``
     - 675
     - -20.3 ps
     - -1.9 ps

The worst of these hops join registers on different branches of the core tree. At
``u_egress/egress_fields[160]`` SI, launched by ``u_mbist/bist_addr[29]`` on the register tree,
the launching clock arrives 12.1 ps earlier at FF once routed (280.0 to 267.9 ps) and the
capturing clock 9.2 ps later (350.9 to 360.1 ps). Most of the capture side's change is in two
stages of the egress output gate's branch::

   stage                                    global route   detailed route
   clkbuf_leaf_2_clk_split_2/Y (feed of the gate)   29.6 ps        40.3 ps
   clkbuf_leaf_6_u_egress/output_clk/Y              47.8 ps        55.3 ps

What follows
------------

In both runs with the M7 pairs, the detailed route stage reached no marker, and what failed
came from the ECO's second route of the whole die. That route runs only because the ECO adds
or resizes cells. With its hold target now the sign-off's, it would add them here for three
scan inputs (at most 2.16 ps under zero) and one port buffer (2.9 ps over the slew limit).
Margins at the closing repair that cover the shift in the table above would cost far more: a
15 ps margin on the scan inputs of the egress, queue and sequencer units puts about 700 of them
under it on the global routes, each needing delay, in the spine's most crowded rows. Nor does a
route of the touched nets alone help (above). A further probe ran the detailed router on a copy
of the finished route with nothing changed but the fillers removed, as the ECO removes them. Its first
iteration took 30 minutes at 8 threads and ended at 229 violations, so the router's first pass
routes the die anew whatever wires it is given, and any route after the ECO is a new route of
the whole top. The installed ``detailed_route`` has no mode that only mends markers round new
cells. The next attempt has to leave the ECO nothing that needs a new cell, or route the few
new nets by other means. The clock shift above points at the first: scan chains whose hops stay
within one branch of the tree, or the egress output gate's feed and leaf nets routed so that
their global-route estimate holds, would take away the hold misses that only the routes
reveal.
