top-bumps-3: make signoff with M7 pairs every 2.4 um over the buffer macros
===========================================================================

Commit b3cd4df (the flow of ae5d79e, with M7 pairs every 2.4 um over each egress buffer macro,
three VDD and four VSS straps a macro) was built with ``SIGNOFF_RECORD=1 make signoff`` in a
clean clone with an empty ``build/``, from 00:20 UTC. The lane flow ran at 4 threads and the
top's at 12, side by side.

The lane signs off. The top meets its IR share with the map moved, but fails its sign-off on
two M6 shorts at the foot of the west macro group, which the ECO's route left, and on four
scan-enable pins over the slew limit.

Lane
----

``lane-final`` ended at 01:53 and the lane's whole sign-off at 02:13::

   SIGNOFF PASS tpa_lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

With ``--record`` the lane wrote its 16 figures into the clone's runs/signoff.csv, and the file
did not change, so the lane's figures equal release 1.1's.

Top
---

Placement, clock tree and global route give the same database as run top-bumps-2 (the DEF
written from ``4_cts.odb`` and ``5_1_grt.odb`` and the route guides are identical), with setup
+17.17 ps and hold +4.19 ps after global route. Detailed routing from that database did not
repeat run top-bumps-2's. Track assignment already placed two more vertical and six fewer
horizontal wires (``DRT-0186``), and the first iteration ended at 8,745 markers against 8,685.
The route then took 36 iterations and 1 h 52 min, with one M6 short kept from the 20th to the
35th iteration::

   8745 1266 879 172 154 150 137 137 137 137 52 27 22 22 4 4 2 2 2 1 ... 1 0

Every marker in the router's reports from the 11th iteration on lies in x 148 to 161 um and
y 96.3 to 104.1 um, at the foot of macros 0 and 3 of the west group, where the new M7 pairs
and their via arrays to M6 stand over both macros. The one marker left from the 20th iteration
was an M6 short between two signal nets over macro 3, near (155.5, 101) um.

The ECO needed more than release 1.1's::

   [INFO FLW-0947] 22 drivers swapped for slew
   [INFO FLW-0940] Worst setup slack before the ECO 55.09 ps
   [INFO FLW-0941] Round 1: 418 endpoints under the hold margin of 5 ps
   [INFO FLW-0943] 699 cells swapped
   [INFO FLW-0950] 2 drivers resized and 58 delay buffers added
   [INFO FLW-0951] 60 new or resized cells; the wires of 19187 nets removed and routed again from their guides

Release 1.1's ECO swapped 15 drivers for slew and 382 cells for hold, and added three delay
buffers. The ECO's route from the kept global routes slowed in the same area. Its later
iterations ran on one thread for up to 23 minutes each, and it ended after its 40 iterations
with four markers, all on M6 over macro 3::

   8662 1219 893 186 167 164 163 162 161 147 68 54 51 51 18 16 32 32 26 26 26 13 13 13 13 13 13
   7 7 4 4 4 4 4 4 4 4 4 4 4 4
   violation type: Short
      srcs: net:VDD net:clknet_0_clk
      bbox = (155.3170, 102.0160) - (156.8990, 102.0210) on Layer M6

The flow went on to the finish and the top's whole sign-off, which ended at 05:40.

Top sign-off
------------

::

   SIGNOFF FAIL beguine_tpa (not signed off): 24 passed; failed: routing, drc, lvs, electrical
   fail shorts: 2 shorts: VDD to clknet_0_clk on M6 at 156.110 102.019 um, VSS to u_egress/read_data[243] on M6 at 156.934 101.635 um
   fail slew/func/SS: 4 pins over; worst u_ingress/ing_data[3]$_DFF_P_/SE 0.3346 ns (at most 0.32), u_ingress/ing_data[39]$_DFF_P_/SE 0.3316 ns (at most 0.32)

The two shorts are the router's last markers, each a signal wire against an M6 supply strap
under the M7 pairs over macro 3. drc (M6 bends and spacing) and lvs fail on the same two
places. The slew misses are scan-enable pins of ingress registers, behind ``gain1515``, a
BUFx24 that the ECO had already swapped to SLVT (329.1 to 325.9 ps at its worst pin) and
cannot step up further. Release 1.1 had no such miss.

.. list-table:: Top figures, this run against release 1.1
   :header-rows: 1

   * - Figure
     - release 1.1
     - top-bumps-3
   * - setup at SS
     - +18.0 ps
     - +57.3 ps
   * - hold at FF / SS
     - +2.8 / +15.1 ps
     - +0.16 / +9.7 ps
   * - IR at the nominal checkerboard, VDD / VSS
     - 1.718 / 1.585%
     - 1.460 / 1.268%
   * - IR with the map moved by 25 um, VDD / VSS
     - **1.806** / 1.452%
     - 1.587 / 1.277%
   * - power at TT on the workload
     - 275.7 mW
     - 275.5 mW
   * - routing shorts
     - 0
     - **2**
   * - slew pins over
     - 0
     - **4**

The moved map was read by ``make ir-shift`` in the same clone, started by hand once the
finish had written the final database, beside the sign-off. Its worst node is on macro 5::

   1.5866 % (at most 1.8), 11.1 mV at u_egress/g_macro[5].u_regfile/u_macro (368.68, 111.552)

With the lane's 0.372% and 0.399%, both levels at 1.25 times the power come to at most 2.45%
on VDD against 3%. The finished top is ``beguine_tpa_final_7.png`` (``scripts/layout_picture.tcl``).

The top's sign-off wrote its 17 figures into the clone's runs/signoff.csv. Those rows are not
taken into the project's file, which keeps release 1.1's, since this layout is not signed off.

Fewer pairs
-----------

IR trials on release 1.1's routed top (as in run top-bumps-1: pairs added by pdngen without
routing again, the sign-off's ir check alone, the lane's power given as 56.0 mW) show that
the pairs' number hardly matters:

.. list-table:: Top's static drop at the simulated power, share 1.8%
   :header-rows: 1

   * - M7 pairs over each buffer macro
     - nominal VDD
     - nominal VSS
     - moved VDD
     - moved VSS
   * - none (release 1.1)
     - 1.718%
     - 1.585%
     - **1.806%**
     - 1.452%
   * - every 2.4 um (three VDD and four VSS straps)
     - 1.45%
     - 1.26%
     - 1.58%
     - 1.29%
   * - two, every 4.8 um
     - 1.48%
     - 1.32%
     - 1.59%
     - 1.36%
   * - one
     - 1.58%
     - 1.55%
     - 1.70%
     - 1.41%

Two pairs keep 0.2% of margin with the map moved and take four M7 straps a macro, and their
via arrays, against seven. The flow now places two (``pdn.tcl``).

Run top-bumps-4 took the two-pair flow through global route in the project's own build, at
TOP_CORES = 12, from run top-bumps-2's synthesis: no overflow on any layer, setup +8.87 ps and
hold +4.71 ps after the closing repair, with 209 hold buffers (pairs every 2.4 um: +17.17 ps,
+4.19 ps and 211). It has not been routed in detail.

Own checks and open points
--------------------------

* Our own checks ran after the top's sign-off and all pass, so the script ends ``SIGNOFF-ALL
  FAIL: signoff-beguine_tpa``. Flat timing: setup +29.10 ps at SS, hold +0.16 ps at FF, in
  every mode. Scan enable at the shift rate: 17,694 pins timed, hold +59.70 ps at SS and
  +41.22 ps at FF. Flat clock: core_clk insertion 501.1 ps, skew 73.8 ps, top part 231.3 ps,
  lane to lane 2.1 ps; axi_clk 529.4 ps. SLVT 23.0% of the array's cells. The four-state run,
  scan shift of both levels, MBIST and the workload on the flat final netlists, the IR maps,
  ``make ir-shift`` and the hand-off views pass or were written. No IR map of this run is
  committed.
* The hold margin at FF is 0.16 ps, at the top and in flat timing alike, with nothing to
  spare.
* Why detailed routing did not repeat from an identical database at the same thread count was
  not found.
* The ECO does not split a scan-enable net whose driver is already the largest buffer, so the
  slew misses can recur in the two-pair layout.
