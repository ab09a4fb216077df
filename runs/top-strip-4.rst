top-strip-4: the crossing fenced over the lanes' M7 corridors
==============================================================

This run places the strip-to-spine crossing's cells in rows of their own, so that each held
wire drops straight onto M7 over a south lane (R23). Placement and the clock tree ran at
3 threads in a work folder of their own, as trials of the fence, on the synthesis and
floorplan of top-strip-1 and the scripts of commit cf74806; global and detailed routing ran
at the flow's 12 threads on commit 7dfacfa. Detailed routing did not converge, and the run
has no routed layout.

Crossing rows
-------------

``fence.tcl`` now keeps the 789 send and receive buffers out of the spine's and the strip's
fences and gives each side a fence of its own: the spine's lowest full rows and the strip's
highest, from 3 um inside lane 0's west edge to 3 um inside lane 1's east edge. The rows are
counted from the cells' width at a density of 0.45 (9 spine rows, 194.13 to 196.56 um, and 10
strip rows, 9.18 to 11.88 um). The send buffer is a BUFx16f. Three things had to be found on
the way, each on a trial placement:

- The global placer reads a fence of several boxes as its bounding box, so spine cells were
  placed in the crossing rows and detailed placement then failed (DPL-0017). Each fence is now
  one box and none overlaps another.
- The channels' rows reach lower than the rows over the lanes (193.05 against 194.13 um), so
  the first count gave the spine three real rows instead of seven. Only rows that span both
  lanes count.
- Column edges off the site grid left 20 cells a few nm outside their fence (DPL-0033).

``fence_release.tcl`` drops the spine's and the strip's fences before detailed placement, as
before, and narrows the crossing fences to the 16 M7 corridors between the strap pairs over
the two lanes (0.2 um clear of the straps), moving each cell outside them into the nearest
one first, since the detailed placer could not bring a cell from the middle channel into a
corridor 10 um away. In the first trial a crossing cell under a strap pair had sent its wire
160 um down the channel on M5 instead. After placement every crossing cell is in a corridor,
setup is +43.6 ps on the placement estimate (top-strip-2: +19.0 ps), and the ends of 140
crossings stand more than 20 um apart in x, where their drivers and loads are.

.. image:: beguine_tpa_spine_4.png
   :width: 600
   :alt: the spine after the clock tree, with the crossing rows along its south edge below the six egress buffer macros

Global route
------------

Even with every crossing cell over a lane, 209 of the 789 crossing wires took a vertical run
of more than 20 um on M3 or M5 in the first trial's global route, at the lanes' edges and in
the channels, where the lane abstract leaves those layers open. The router now keeps M3 and
M5 there to a tenth of their capacity over the lanes' height. In the second trial 70 did, and
in this run 59, 23 of them at the die's west edge (x 0 to 1 um). A tenth of the capacity is
still room for them where nothing else competes, so the edge columns, which hold no pins over
the lanes' height, can be closed completely.

With the crossing on M7, its wires meet in the corridors, and where a wire's two ends sit in
different corridors it jogs on M6 over a lane, between the lane's own M6 straps. The first
global route of this run ended after the flow's 30 rounds with 2 gcells over on M6, both on
such jogs; with 60 rounds it converged after 35 with no overflow. The closing repair left
setup +9.9 ps and hold +2.0 ps on the global-route estimate (top-strip-3: +36.9 and +5.1 ps),
after 165 hold buffers; 4,005 hold buffers were added after the clock tree.

::

   slow   core registers 463.9 ps (spine 470.2, strip 457.3), AXI4-Lite registers 490.4 ps
   [INFO GRT-0096] Final congestion report: Total overflow 0 (M3/M5 resources read as
                   41.9 and 21.2 million: the region adjustment wraps the capacity of gcells
                   that the lane obstruction already empties, which the router then leaves alone)

Crossing slew on the global routes
----------------------------------

The flow's estimates do not report the crossing's slew, so each run's global route was
repeated in a probe (the flow's pin access and routing settings of each run, resistance-aware
mode) and the slow corner's slew read on the global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Global-route estimate, SS
     - top-strip-3
     - top-strip-4
   * - crossing receivers over 320 ps
     - 87
     - 10
   * - worst crossing receiver
     - 775.2 ps
     - 782.6 ps
   * - all pins over the limit
     - 158
     - 79

The estimate sees fewer misses than sign-off did on top-strip-3 (340 pins, most of them
crossing receivers), so it ranks layouts but does not predict sign-off's count. The ten that
are left in top-strip-4 are the crossings whose two ends stand far apart in x: each has a
horizontal run of 40 to 130 um on M6, M4 or M2 beside its 180 um of M7 (crossing 326: 68 um
of M2). Aligning each crossing's two cells in one corridor would move that run onto the
unheld nets at either end, where repair can buffer it.

Detailed route
--------------

Detailed routing started at 02:14. Its marker counts were 12,687 after the first iteration,
then 3,595, 3,491, 1,802, 1,581, 1,520, 1,494, 1,313, 1,293 and 1,239 after the tenth
(top-strip-3: 6,266, 1,453, 1,186, 232, 157, 129, 119, 89, 88 and 88). After the fifth iteration all 1,520 markers lay in the macro row and the rows under it
(y 192.6 to 216.6 um), 1,476 of them between x 100 and 170 um, mostly shorts (660) and
end-of-line rules (491), 867 of them on M6; top-strip-3 had 141 at the same point, all in
the same area. The crossing rows now
take all nine full rows under the macro row, and the spine cells that stood there moved up
into the macro row's pin gaps. Counting placed cells between x 97 and 182 um:

.. list-table::
   :header-rows: 1

   * - Cells
     - top-strip-3, rows under the macros
     - top-strip-3, macro row
     - top-strip-4, rows under the macros
     - top-strip-4, macro row
   * - crossing buffers
     - 210
     - 117
     - 440
     - 0
   * - ``u_egress``
     - 261
     - 1,542
     - 230
     - 1,618
   * - other spine cells (repair and hold buffers among them)
     - 396
     - 170
     - 203
     - 423
   * - all
     - 867
     - 1,829
     - 873
     - 2,041

The macro row, whose 5.7 um gaps are where the macros' M4 pins face, holds 212 more cells
than before, and its markers grew tenfold.

The run was stopped at 03:59 in its eleventh iteration, since at that rate it would not have
converged within its 40 iterations.

Trial of the next placement, to global route
--------------------------------------------

A trial at 12 threads (in the same work folder, from placement to global route) changed
three things from the findings above: the spine's crossing rows are counted at a density of
0.65 (6 rows, 194.13 to 195.75 um, leaving three full rows under the macros to the spine),
both cells of each crossing go to the corridor nearest their mean x before detailed
placement, and the lanes' outer edge columns are closed to M3 and M5 completely.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-strip-4
     - trial
   * - crossings whose ends stand over 20 um apart in x
     - 140
     - 8
   * - cells in the macro row, x 97 to 182 um, after placement
     - not counted
     - 1,721
   * - the same after global route (hold and repair buffers added)
     - 2,041
     - 1,983
   * - global route rounds to no overflow
     - 35
     - 29
   * - setup / hold on the global-route estimate
     - +9.9 / +2.0 ps
     - +51.5 / +4.9 ps
   * - crossing receivers over 320 ps, global-route estimate
     - 10 (probe)
     - 6 (the flow's own report, ``5_global_route_slew.rpt``)
   * - crossing wires with over 20 um of M3 or M5
     - 59
     - 53

The remaining slew misses (620 ps at worst) are crossings that now run 175 to 220 um down the
middle channel on M3, in the tenth of its capacity that is left there for the channel's
cells. The macro row still holds more cells than in top-strip-3 (1,829), since hold and
repair buffers fill part of the rows that the crossing gave back. The trial's code is in the
flow (commit after this record); its detailed routing was not run.

What was not run, and what comes next
-------------------------------------

- No routed layout, so no sign-off and no own checks on this design. The crossing's slew is
  judged on the global-route estimate only.
- The spine needs rows under the macro row for the egress path. The trial above gives it three
  of them back, aligns each crossing's cells and closes the edge columns; its detailed
  routing decides whether that is enough. The middle channel's M3 still carries some
  crossing wires, and the macro row's crowding comes partly from hold buffers.
- An ECO stage on the routed top (hold repair, incremental route) was written and tried on
  top-strip-3's database: hold repair added 27 buffers, but its detailed route reported about
  280,000 markers on nets it had not touched at 30% of the first iteration, so it is not in
  the flow.
