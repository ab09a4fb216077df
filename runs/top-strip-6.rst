top-strip-6: the crossing kept out of the egress buffer macros' row
===================================================================

Two fenced placements of the strip-to-spine crossing (top-strip-4 and top-strip-5) put the
crossing's spine cells in the rows under the egress buffer macros, and detailed routing
jammed there (R24). A probe on top-strip-3's routed parasitics showed where the slew comes
from: a straight 190 um M7 wire is close to the limit with a BUFx4f send (24 of 325 such
wires over, worst 443 ps) and well inside it with a BUFx16f (2 over, median 165 ps), while
the wires with long M3 or M5 runs in the channels miss it with any send. So the crossing
needs straight M7 wires and strong sends, and its spine cells must stay out of the macro row.

This run keeps the crossing's fences and corridors of top-strip-5 and changes three things
(commit b307b03):

- Each direction crosses over its own lanes. The egress direction's spine cells are its
  BUFx16f sends, nearly three times as wide as the ingress receivers, so egress crosses over
  the west lane only, and ingress over both. Under the macros the spine keeps two rows of
  small receivers, against six rows of both kinds in top-strip-5.
- The crossings of one direction keep the order of their ends from global placement and are
  spread evenly along the corridors of their lanes, so that no corridor gets more than its
  share and both cells of a crossing stand at one x.
- A placement blockage widens the rows' halo on the buffer macros' pin side from 1 um to
  2.5 um, for the two markers at macro 2's pin edge in top-strip-3.

Placement and global route
--------------------------

Placement, clock tree and global route ran at 12 threads from top-strip-3's floorplan. The
fence step reports::

   [INFO FLW-0907] ingress crossing over u_lane0 u_lane1: 2 spine rows, 6 strip rows
   [INFO FLW-0907] egress crossing over u_lane0: 8 spine rows, 3 strip rows
   [INFO FLW-0908] 452 ingress crossings spread along 16 M7 corridors
   [INFO FLW-0908] 337 egress crossings spread along 8 M7 corridors

A second placement sent both directions over the west lane (no crossing cell under the
macros at all). Its lane-1 and lane-3 bits then run up to 100 um east and west at both ends,
through the strip and past the first macro at the spine's middle, and global routing still
had 435 gcells over (total overflow 525) after 25 rounds, falling by about a quarter every
five rounds. It was stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-strip-3
     - both directions over the west lane
     - this run
   * - cells in the macro row (x 97 to 182 um) at placement
     - 1,721
     - 1,402
     - 1,481
   * - the same after global route
     - 1,829
     - not reached
     - 1,623
   * - global route overflow after 10, 15, 20 and 25 rounds (report size)
     - none
     - 354 kB, 254 kB, 228 kB, 170 kB
     - 72 kB, 1.7 kB, 0.3 kB, none
   * - setup and hold on the global routes
     - not recorded
     - not reached
     - +59.6 ps, +5.0 ps
   * - pins over the slew limit on the global routes
     - not recorded
     - not reached
     - 22 (14 crossing receivers, worst 673 ps)

The clock step put the lane pins at 224.6 to 225.0 ps and the spine's registers at
467.8 ps at SS on the placement estimate, as in top-strip-3, and hold repair at the tree
inserted 4,075 buffers.

Detailed route
--------------

Detailed routing started at 12:19 from this run's global route, at 12 threads, and was
stopped at 13:26 after its fifth iteration. The marker totals (``DRT-0199``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top-strip-3 (crossing unfenced)
     - 8,787
     - 1,702
     - 1,322
     - 234
     - 163
     - 141
   * - top-strip-5 (six crossing rows)
     - 11,994
     - 3,225
     - 2,719
     - 1,249
     - 1,091
     - 1,014
   * - this run
     - 13,622
     - 4,095
     - 3,455
     - 1,777
     - 1,613
     - 1,548

After the fifth iteration the markers lay again in the egress buffer macros' row, between x
100 and 160 um and y 195 and 220 um, and 941 of the 1,548 were on M6 (610 of them shorts)::

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing        3     22      0     67      0     17      0    100      0     12
   Short                6      5      0     33      0     13      2    610      3     15
   eolKeepOut          21      2      0     33      0     81      0    189      0     39

The nets named in them are the egress buffer's own (``egr_data``, ``u_egress/read_data``,
``u_egress`` logic) and ``buffer_fields``, the egress data from the buffer's output register
to the crossing sends, 329 times. With the sends over the west lane those 337 nets run up to
100 um west on M6 through the macro row, whose M6 also carries the macros' grid, and the
total wire length rose from 326,743 um (top-strip-3) to 406,566 um. The row under the macros
is freer, but the macro row is the one way from the buffer to any crossing west of it. At
the rate of the last two iterations the run would have ended with several hundred markers,
so it was stopped.

Result
------

This is the third placement that puts the crossing on straight M7 wires and does not route:
the crossing's cells either stand under the macro row (top-strip-4, top-strip-5) or draw the
egress data through it (this run). The electrical miss stays in signoff/pending with
top-strip-3's figure (340 pins), now after three attempts. A crossing that meets the limit
would need a different spine, for example the egress buffer's output register and the egress
sends over the west lane with the macros' read data crossing the macro row on M7 above the
grid, or a second register stage in the middle channel, which is an RTL change.

The flow goes back to top-strip-3's crossing, which routes, with the slew swaps of the ECO
stage. The macros' pin-side keep-out that came with this run was then tried on top-strip-3's
crossing in top-strip-7, jammed detailed routing there too, and was taken out.

What was not run
----------------

- No routed layout came out of this run or of the trial with both directions over the west
  lane, so there is no sign-off, flat check or picture of either. The databases stop at
  global route and at detailed routing's fifth iteration.
- The slew figures on the global routes are the flow's estimate, not sign-off's extraction.
