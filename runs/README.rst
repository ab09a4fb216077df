Runs
====

Every run of the flow that decided something, with the commit it ran on. Slack is at the SS
corner in ps from the flow's own report (setup WNS and TNS, worst hold), with ideal clocks
before the clock tree and propagated clocks after it. Overflow is global routing's, DRC the
detailed router's count. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - lane-place-1
     - tpa_lane
     - 9c8bdb8
     - detailed placement
     - +66.5
     - 0
     - -12.6
     - not run
     - not run
     - 38,506
     - 5,096
   * - lane-route-1
     - tpa_lane
     - fe4d0e0
     - finish, GDS, views
     - +27.8
     - 0
     - 0 misses
     - 0
     - 0
     - 
     - 10,700 with macros
   * - top-place-1
     - beguine_tpa
     - b39088d
     - detailed placement
     - -98.3
     - -1,366
     - 22 misses
     - not run
     - not run
     - 6,209 after synthesis
     - 
   * - top-cts-1
     - beguine_tpa
     - 49b0e43
     - clock tree (global route stopped)
     - -19.2 placed, +33.1 after the tree
     - 0 after the tree
     - +1.2 (FF)
     - 7,041 at iteration 10
     - not run
     - 9,499
     - 1,354
   * - lane-route-2
     - tpa_lane
     - d8a113b (abstract 2baf048)
     - finish, GDS, views, whole sign-off: SIGNOFF PASS
     - +6.5 (sign-off)
     - 0
     - +19.5 (FF, sign-off)
     - 0
     - 0
     - 49,112
     - 5,943
   * - lane-wide-1
     - tpa_lane
     - working tree on 5150f60
     - finish, GDS, views, whole sign-off: FAIL on ir (VSS 0.608%) and record
     - +35.4 (sign-off)
     - 0
     - +9.1 (FF, sign-off)
     - 0
     - 0
     - 40,628 placed
     - not recorded
   * - lane-wide-2
     - tpa_lane
     - the commit of its record
     - finish, GDS, views, whole sign-off: SIGNOFF PASS
     - +29.1 (sign-off)
     - 0
     - +10.4 (FF, sign-off)
     - 0
     - 0
     - 43,433
     - 5,652
   * - top-route-1
     - beguine_tpa
     - 411c19d
     - finish, GDS, whole sign-off (misses in signoff/pending)
     - -43.4 (sign-off, egress ports)
     - -78.5 (sign-off)
     - -4.2 (FF, sign-off)
     - 0
     - 0
     - 16,919
     - 1,585
   * - top-strip-1
     - beguine_tpa
     - fd27816 to 908ff51
     - global route (clock tree trials, see the record)
     - +100.1 (after the tree, estimate)
     - 0
     - -6.9 (after the tree, estimate)
     - 0
     - not run
     - 21,752 after the tree
     - 
   * - top-strip-2
     - beguine_tpa
     - be5d979
     - finish, GDS, whole sign-off (SIGNOFF FAIL, misses in signoff/pending)
     - -10.2 (sign-off)
     - -10.2 (sign-off)
     - -18.3 (FF, sign-off)
     - 0
     - 3
     - 19,869
     - 2,792
   * - top-strip-3
     - beguine_tpa
     - ffa8e9a
     - GDS on top-strip-2's clock tree; timing part of the sign-off
     - +53.3 (sign-off)
     - 0
     - -4.1 at FF (sign-off)
     - 0
     - 2
     - 
     - 
   * - top-strip-4
     - beguine_tpa
     - cf74806, 7dfacfa
     - global route of the fenced crossing (placement and clock tree at 3 threads); detailed route stopped, not converging
     - +9.9 (estimate)
     - 0
     - +2.0 (estimate)
     - 0
     - 1,239 after 10 iterations
     - 
     - 
   * - top-strip-5
     - beguine_tpa
     - f633e71
     - global route of the six-row crossing; detailed route stopped after 10 iterations, not converging
     - +51.5 (estimate)
     - 0
     - +4.9 (estimate)
     - 0
     - 717 after 10 iterations
     - 
     - 
   * - top-strip-6
     - beguine_tpa
     - b307b03
     - global route of the egress crossing over the west lane; detailed route stopped after 5 iterations, not converging
     - +59.6 (estimate)
     - 0
     - +5.0 (estimate)
     - 0
     - 1,548 after 5 iterations
     - 
     - 
   * - top-strip-7
     - beguine_tpa
     - 26993b8, 68026b3
     - top-strip-3's flow with the buffer macros' pin-side keep-out, in a clean clone; detailed route stopped after 8 iterations, not converging
     - +28.7 (estimate)
     - 0
     - +0.5 (estimate)
     - 0
     - 1,114 after 8 iterations
     - 
     - 
   * - top-strip-8
     - beguine_tpa
     - 143f6cc
     - egress buffer macros in the order of their writers, spine chains one macro gap at a time; GDS, ECO, whole sign-off
     - +41.7 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - 0
     - 0 after 8 iterations
     - 18,405
     - 2,673
   * - top-strip-9
     - beguine_tpa
     - 29e89bd with a BUFx16f send and the lanes closed to M2 to M5 (not kept)
     - GDS, ECO, sign-off without drc; flat hold at FF missed
     - +51.6 (estimate)
     - 0
     - +5.4 (FF, sign-off); -7.8 flat
     - 0
     - 0 after 17 iterations
     - 18,556
     - 2,845
   * - top-strip-10
     - beguine_tpa
     - 29e89bd with top-strip-9's changes and each crossing pair on one column (not kept)
     - GDS, ECO; sign-off of parasitics, electrical, slack and routing only
     - +32.7 (estimate)
     - 0
     - -1.2 (FF, sign-off)
     - 0
     - 2 after 40 iterations
     - 
     - 
   * - top-strip-11
     - beguine_tpa
     - af9ec35 with top-strip-10's changes, columns mapped in proportion, the lanes' edges blocked on M3 and M5, crossing cells held, lane outputs derated at hold (not kept)
     - detailed route stopped: variant f at 454 markers after 6 iterations, variant g at 65 markers after 10 iterations
     - +20.5 and +46.2 (estimate)
     - 0
     - +5.0 (estimate)
     - 0
     - not converged
     - 
     - 
   * - release-1.0
     - both levels
     - af9ec35, clean clone
     - ``make signoff``: both levels to GDS, whole sign-off (lane SIGNOFF PASS, top open on electrical and record), our own checks, hand-off; databases identical to lane-route-2 and top-strip-8
     - +41.7 (top, sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - 0
     - 0 after 8 iterations
     - 18,405
     - 2,673
   * - lane rebuilt in a clean clone
     - tpa_lane
     - 26993b8
     - lane from the checkout to GDS and its whole sign-off: SIGNOFF PASS, 29 checks; final netlist identical to lane-route-2's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-eco-1
     - beguine_tpa
     - the commit that records it, on top-strip-3's routes
     - hold ECO (30 cells swapped to RVT), finish, GDS, whole sign-off
     - +53.3 (sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - 0
     - 2
     - 18,768
     - 2,709
   * - lane sign-off on the strip bench
     - tpa_lane
     - 11fe12a
     - whole sign-off of lane-route-2's layout: SIGNOFF PASS, 29 checks
     - +6.5 (sign-off)
     - 0
     - +19.5 (FF, sign-off)
     - 
     - 0
     - 49,112
     - 5,943
   * - top-wide-1
     - beguine_tpa
     - working tree on 5150f60, wide lanes, west macro group mirrored
     - detailed route stopped at 430 markers after 10 iterations, all over macro 0
     - +4.3 (global route)
     - 0
     - +5.0 (global route)
     - 0
     - not converged
     - 
     - 
   * - top-wide-2
     - beguine_tpa
     - f42e986 (LANE_PIN_LIMIT 262, not binding)
     - finish, GDS, whole sign-off: FAIL on ir (4.52% VDD), hold at FF (12 endpoints), clock slew at TT (39 pins); slew open (5 pins over)
     - +29.4 (sign-off)
     - 0
     - -14.9 (FF, sign-off)
     - 0
     - 0 after 17 iterations
     - 18,305
     - 2,717
   * - top-wide-3 control
     - beguine_tpa
     - 31f4721 with the flow of 77aeb8e, less the 20 ps hold uncertainty at the egress fields
     - detailed route stopped at 16 markers after 11 iterations (2 h 03 min)
     - +9.19 (global route)
     - 0
     - +4.81 (global route)
     - 0
     - not converged
     - 
     - 
   * - top-wide-3 swaps only
     - beguine_tpa
     - 77aeb8e with ``ECO_REROUTE = 0``
     - finish, GDS, whole sign-off: OPEN on slew (1 pin, 325.2 ps) and record
     - +19.2 (sign-off)
     - 0
     - +0.6 (FF, sign-off)
     - 0
     - 0 after 14 iterations
     - 
     - 
   * - top-wide-3
     - beguine_tpa
     - 77aeb8e
     - ECO with the die routed again, finish, GDS; whole sign-off cut off before drc, levels and record (every other check passed); signed off as release-1.1
     - +17.98 (ECO extraction)
     - 0
     - +2.5 (FF, ECO extraction)
     - 0
     - 0 after 11 iterations
     - 18,724
     - 2,768
   * - release-1.1
     - both levels
     - bde1f31, clean clone
     - ``SIGNOFF_RECORD=1 make signoff``: both levels to GDS, whole sign-off (SIGNOFF PASS at both, with their runs/signoff.csv rows), our own checks, hand-off; the layouts of lane-wide-2 and top-wide-3
     - +18.0 (top, sign-off)
     - 0
     - +2.8 (FF, sign-off)
     - 0
     - 0 after 14 iterations, and 11 after the ECO
     - 18,724
     - 2,768
   * - top-bumps-1 build
     - both levels
     - 9ffa216, clean clone
     - ``make signoff`` at the old bump map: both levels to GDS, SIGNOFF PASS at both, our own checks, hand-off; every figure equal to release-1.1's
     - +18.0 (top, sign-off)
     - 0
     - +2.8 (FF, sign-off)
     - 0
     - 0 after 14 iterations, and 11 after the ECO
     - 18,724
     - 2,768
   * - top-bumps-1
     - both levels
     - 51ab6fc, the same clone and build
     - ``SIGNOFF_RECORD=1 make signoff`` at the checkerboard bump map on the same layouts: SIGNOFF PASS at both (top IR 1.718%), own checks passing but ``make ir-shift`` (1.806% VDD against 1.8%)
     - +18.0 (top, sign-off)
     - 0
     - +2.8 (FF, sign-off)
     - 0
     - 0 after 14 iterations, and 11 after the ECO
     - 18,724
     - 2,768
   * - top-bumps-2
     - beguine_tpa
     - ae5d79e
     - detailed route; the ECO cut off with the session, never finished or signed off
     - +17.17 (global route)
     - 0
     - +4.19 (global route)
     - 0
     - 0 after 28 iterations
     - 
     - 
   * - top-bumps-3
     - tpa_lane
     - b3cd4df, clean clone
     - ``SIGNOFF_RECORD=1 make signoff``: lane to GDS and whole sign-off, SIGNOFF PASS, its runs/signoff.csv rows unchanged
     - +29.1 (sign-off)
     - 0
     - +10.4 (FF, sign-off)
     - 0
     - 0
     - 
     - 
   * - top-bumps-3
     - beguine_tpa
     - b3cd4df, clean clone
     - the same run: GDS, ECO, whole sign-off FAIL (two M6 shorts, four scan-enable pins over the slew limit; IR 1.460% nominal, 1.587% moved), own checks passing
     - +57.3 (sign-off)
     - 0
     - +0.16 (FF, sign-off)
     - 0
     - 0 after 36 iterations; 4 after the ECO's 40
     - 
     - 
   * - top-bumps-4
     - beguine_tpa
     - the head's flow with two M7 pairs a buffer macro
     - global route
     - +8.87 (global route)
     - 0
     - +4.71 (global route)
     - 0
     - 
     - 
     - 
   * - top-bumps-5
     - tpa_lane
     - 8c34b7e, clean clone
     - ``SIGNOFF_RECORD=1 make signoff``: lane to GDS and whole sign-off, SIGNOFF PASS, its runs/signoff.csv rows unchanged
     - +29.1 (sign-off)
     - 0
     - +10.4 (FF, sign-off)
     - 0
     - 0 after 7 iterations
     - 
     - 
   * - top-bumps-5
     - beguine_tpa
     - 8c34b7e, clean clone
     - the same run: detailed route, then the ECO's route of the whole top, at 23 markers after 18 iterations and about four hours; not finished or signed off; IR before the ECO 1.503% nominal, 1.627% moved
     - +51.96 (ECO's extraction, before its swaps)
     - 0
     - -12.16 (FF, after the ECO's swaps, before its delay buffers)
     - 0
     - 0 after 17 iterations; 23 after the ECO's 18th
     - 
     - 
   * - top-bumps-6
     - both levels
     - 8c34b7e to the top's detailed route, then 03bc3fc, the same clone
     - ``SIGNOFF_RECORD=1 make signoff`` again after the fast-forward: the ECO with swaps alone (no new route), finish, GDS, whole sign-off (SIGNOFF PASS at both, with their runs/signoff.csv rows), our own checks including ``make ir-shift`` (1.627% moved), hand-off
     - +51.9 (top, sign-off)
     - 0
     - +0.57 (FF, sign-off)
     - 0
     - 0 after 17 iterations, no second route
     - 18,693
     - 2,764
   * - top-bumps-7
     - beguine_tpa
     - 03bc3fc, clean clone
     - ``make top-eco`` to repeat the top: global route, then detailed route stopped at 78 markers in its seventh iteration
     - +8.87 (global route)
     - 0
     - +4.71 (global route)
     - 0
     - 78 after 6 iterations, stopped
     - 
     - 

Records
-------

* `lane-place-1 <lane-place-1.rst>`_: first full-size lane placement, and the cell count
  against the planned size.
* `lane-route-1 <lane-route-1.rst>`_: lane clock tree, routing, the bank gap that cleared the
  last M4 markers, and the skew set by the banks' clock pins.
* `top-place-1 <top-place-1.rst>`_: top placement on the routed lane's views, and the two
  port paths that miss.
* `top-cts-1 <top-cts-1.rst>`_: top placement within 5% of the period, the clock trunk from
  the northeast corner, and the global route that does not converge.
* `lane-route-2 <lane-route-2.rst>`_: bank clock pins brought to the flops' depth, the
  abstract the top routes over, IR fed only at the top's strap crossings, and the lane's
  whole sign-off.
* `top-route-1 <top-route-1.rst>`_: the global router's rules that kept it from converging
  over the lanes, the abstract that fixed it, and the M6 straps that the top's grid then ran
  across the lanes.
* `top-strip-1 <top-strip-1.rst>`_: the south port strip at placement, the strip's own clock
  leg and its balance, the hold repair it needs, and the late clock branches that global
  routing showed.
* `top-strip-2 <top-strip-2.rst>`_: the grid at the buffer macros' pins, the lane tap cap, the
  AXI4-Lite delay chain, the register tree out of the channels, the routed strip design and
  its sign-off, and the global router's clock layer assignment (top-strip-3).
* `top-strip-3 <top-strip-3.rst>`_: the clock routed first through detailed routing, the
  timing part of its sign-off and the flat clock within every budget.
* `top-strip-4 <top-strip-4.rst>`_: the crossing fenced over the lanes' M7 corridors, the
  global router kept off the channels' M3 and M5, and the detailed route that the displaced
  spine cells jammed in the macro row.
* `top-eco-1 <top-eco-1.rst>`_: the hold ECO on the routed top, why its first version's
  detailed route exploded, and the threshold-voltage swap that met hold without moving a wire.
* `top-strip-5 <top-strip-5.rst>`_: the crossing on six spine rows and aligned corridors,
  whose detailed route still jams in the macro row, and why a stronger send cannot meet the
  slew on the routed wires.
* `top-strip-6 <top-strip-6.rst>`_: the egress crossing over the west lane only, which draws
  the egress data through the macro row on M6 and jams detailed routing there too, and a
  trial with both directions over the west lane that does not route globally.
* `top-strip-7 <top-strip-7.rst>`_: the keep-out on the buffer macros' pin side, which pushes
  the buffer's read-data logic out of the pin gaps and jams detailed routing in the macro row,
  and the 60 global routing rounds its crossing needed.
* `top-strip-8 <top-strip-8.rst>`_: the crowded pin edge of egress buffer macro 2 traced to the
  macros' order and the spine's scan order, the order by writer lane that routes the top
  with no marker, and where the crossing's slew misses come from.
* `top-strip-9 <top-strip-9.rst>`_: where the crossing's slew misses come from, a BUFx16f send
  and the lanes closed to M2 to M5 (188 pins over), the channel trials at global route, and
  the flat hold miss at FF that kept the layout out.
* `top-strip-10 <top-strip-10.rst>`_: each crossing pair moved onto one column over a south
  lane, which takes the slew misses to 80 but crowds the macro row into two routing markers.
* `top-strip-11 <top-strip-11.rst>`_: crossing columns kept off the lanes' edges by blocking
  M3 and M5 there, which clears the long M3 and M5 runs at global route, and the two placements
  of the pairs' spine cells, neither of which converges in detailed routing.
* `release-1.0 <release-1.0.rst>`_: release 1.0 from a clean clone, its durations and
  verdicts, and the check that it reproduces lane-route-2 and top-strip-8 bit for bit.
* `lane-wide-1 <lane-wide-1.rst>`_: the lane in the wide outline as a placed and routed
  trial, and the VSS drop in a bank pin channel that it showed.
* `lane-wide-2 <lane-wide-2.rst>`_: the wide lane routed and signed off, with the hold margin
  set from the paths that need it.
* `top-wide-1 <top-wide-1.rst>`_: the top around the wide lanes to detailed routing, where
  the west macro group's pin channel, reached only over macro 0, stalled the router.
* `top-wide-2 <top-wide-2.rst>`_: the top around the wide lanes routed with no marker and
  signed off with 5 slew pins over, against 241 in release 1.0, and the IR, hold and clock
  slew misses that this layout adds.
* `top-wide-3 <top-wide-3.rst>`_: the grid halo and abstract pieces that take the top's IR
  under its share, the wide clock leaves split, and the ECO that buffers what its swaps leave
  and routes the die again from its global routes, after an incremental reroute stopped on
  pins that no change reached.
* `release-1.1 <release-1.1.rst>`_: release 1.1 from a clean clone, signed off at both levels,
  its durations, figures and hand-off views, and what shows that it reproduces lane-wide-2 and
  top-wide-3.
* `top-bumps-1 <top-bumps-1.rst>`_: the release 1.1 layout at a bump map of the required 50 um
  pitch, where the top misses its IR share by 0.006% with the map moved, the M6 spreading at
  the egress buffer macros behind it, and the ``scan_en`` trees timed at the shift rate.
* `top-bumps-2 <top-bumps-2.rst>`_: M7 pairs over the egress buffer macros, routed with no
  marker, never finished or signed off.
* `top-bumps-3 <top-bumps-3.rst>`_: make signoff with pairs every 2.4 um, where the lane
  signs off and the top's routes crowd at the foot of the west macro group, the IR trials that
  show two pairs are enough, and the two-pair flow at global route (top-bumps-4).
* `top-bumps-5 <top-bumps-5.rst>`_: make signoff with two pairs a macro, where the lane signs
  off again, the top routes with no marker, and the ECO's route of the whole top does not
  converge at the foot of the west macro group.
* `top-bumps-6 <top-bumps-6.rst>`_: the routed top of top-bumps-5 finished by an ECO that adds
  no cell, and the array signed off at the required bump map with the top's IR share met.
