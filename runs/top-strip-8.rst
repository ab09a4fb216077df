top-strip-8: egress buffer macros in the order of their writers
================================================================

Top-strip-3 ends detailed routing with two markers at the pin edge of egress buffer macro 2,
and neither a reroute of the nets there (runs/top-eco-1.rst) nor a placement keep-out on the
pin side (runs/top-strip-7.rst) removed them. This run went after the cause of the crowding
at that edge. It is top-strip-3's flow with two changes (commit 143f6cc), run with
``make top-final`` at 12 threads, on the lane of lane-route-2. The run's working copy differed
from that commit only in the message numbers of the floorplan's two new messages.

Cause
-----

The six macros stood in index order. Each holds two of the twelve 28-bit fields of a beat,
so macro 1 holds lane 0's d2 and lane 1's d0, and macros 3 and 4 hold lane 2's three
fields. Lane 2's egress pins lie under the west column, so the read data of macros 3 and 4
ran west, through the output register and its inverters, to the crossing sends west of the
row, over the pin edges of macros 2, 1 and 0. Counting the routed nets of top-strip-3 that
have a shape within 1 um of each macro's pin edge, over the rows of its read-data pins:

.. list-table::
   :header-rows: 1

   * - Macro (from west)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - nets on M4
     - 68
     - 75
     - 89
     - 68
     - 75
     - 66
   * - nets on M5
     - 12
     - 33
     - 40
     - 21
     - 30
     - 23
   * - nets on M6
     - 57
     - 73
     - 79
     - 61
     - 45
     - 34

On M6 at macro 2's edge, 34 of the nets were the macro's own read data, 24 the output
register's nets to sends in the west column and 8 crossing wires. Both markers were on that
edge. The spine's scan chains added to it: each chain took a strip of the spine, ordered by
height alone across several macro gaps, so that it hopped across a macro every few flops
(16, 18, 17, 24 and 14 hops across macros 1 to 5 within the macro row).

Fix
---

- The floorplan traces each macro's write data back through the collar and registers to the
  lanes that drive it, and places the macros west to east by the mean x of those lanes. The
  order is 0, 3, 1, 4, 2, 5, so that the fields bound for the west column are read out of
  the four western macros and never pass a macro that feeds only the east column.
- The scan stitch takes the gaps between the egress buffer macros one at a time, down one
  gap and up the next (``SCAN_COLUMN_MACROS``). The hops across a macro within the macro row
  fell to 4.

The scan change alone, tried to global route at 3 threads, took the global routes from
362,594 to 354,002 um and left the nets at the third position's edge nearly as they were
(M6 guides 92 to 92), so the macro order is the part that matters at that edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-strip-3
     - top-strip-8
   * - HPWL after detailed placement
     - 283,304 um
     - 276,692 um
   * - global routes, no overflow
     - 362,594 um
     - 337,827 um
   * - hold buffers at the tree, at global route
     - 4,223, 107
     - 3,896, 120
   * - M5 and M6 guides at the third macro position's pin edge
     - 65, 92
     - 29, 51
   * - detailed routing markers, iteration 0, 1, 2, 3, 4
     - 8,787, 1,702, 1,322, 234, 163
     - 7,686, 1,475, 1,209, 159, 26
   * - detailed routing
     - 2 markers after 40 iterations, 2 h 50 min
     - 0 markers after 8 iterations, 21 min
   * - slew ECO (pins over, drivers swapped)
     - 340, 334
     - 264, 261
   * - sign-off setup, SS
     - +53.3 ps
     - +41.7 ps
   * - sign-off hold, FF and SS
     - +5.0 ps, +15.7 ps (after the ECO of top-eco-1)
     - +5.0 ps, +11.7 ps
   * - port skew
     - 26.0 ps
     - 27.4 ps
   * - pins over the slew limit at SS (sign-off)
     - 340 (worst 1,076 ps)
     - 241 (worst 817 ps)
   * - IR drop VDD, VSS
     - 1.48%, 1.22%
     - 1.48%, 1.21%

The worst setup path is ``ingress_valid`` to the enable of an ingress slice clock gate, which
the strip's clock lead leaves with less room than before. The ECO swapped 34 cells for hold.

Sign-off
--------

``signoff run signoff/beguine_tpa.toml -j 8`` on this layout::

   FAIL  routing      6 of 7 items passed, 234 s
           fail pending/*: nothing fails under the pending row beguine_tpa:routing: remove the row
   FAIL  lvs          7 of 8 items passed, 302 s
           fail pending/*: nothing fails under the pending row beguine_tpa:lvs: remove the row
   SIGNOFF FAIL beguine_tpa (not signed off): 25 passed; failed: routing, lvs; open: electrical, record

Routing and lvs are clean, and their pending rows are removed. Electrical (241 pins over the
slew limit, all of them crossing receivers) and record stay open. The drc check ran on 168 of
the die's 840 windows, as in earlier runs.

Our own checks on the same layout:

::

   make check-flat-timing   setup +41.7 ps at SS (shift +179.3), hold +11.7 ps at SS and
                            +5.0 ps at FF, every mode: PASS
   make check-flat-clock    core_clk insertion 492.4 ps, skew 94.4 ps, top part 235.4 ps,
                            lane to lane 4.7 ps, axi_clk 528.6 ps: every figure PASS
   make check-slvt          top 17.5%, whole array 21.3% SLVT: PASS
   make check-scan-top      42 chain checks passed, 0 failed
   make check-gates-flat    12 runs on the flat final netlists, 12 passed
   make check-fourstate     14 passed

The flat core skew of 94.4 ps is 12.8 ps more than top-strip-3's and within 6 ps of the limit.

The crossing's slew
-------------------

Of the 789 crossing wires, 178 run more than 50 um on M3 or M5 (121 of them over the limit),
156 are over 230 um long in all (70 over), and 455 run straight on M7 (49 over, with the
BUFx4f send). The M3 and M5 runs lie over the lanes' SRAM columns and in the middle channel:
the lane abstract leaves M2 to M5 open wherever the lane has no shape of its own, and
``crossing_wire_110``, for one, runs 187 um north on M3 at x 5.6 um over lane 0's input banks.

What was not run
----------------

The lane was not rebuilt. Its placement with the new scan script gives the same database as
lane-route-2's (same digest after global and detailed placement), since the lane sets no
column macros, so the lane's stamps were adopted. No hand-off views were written from this
layout.
