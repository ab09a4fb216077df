top-strip-11: crossing columns kept off the lanes' edges
=========================================================

Top-strip-10 left 80 crossing receivers over the slew limit, 75 of them on wires that run
north on M3 or M5 beside a lane's side edge, and its detailed route kept two markers in the
egress buffer macros' row. This sixth attempt is top-strip-10's flow on commit af9ec35 with
the changes below, none of which the flow keeps. Placement to global route ran at 4 and 8
threads and detailed routing at 8 and 12, so these figures would not repeat exactly at the
flow's 12.

Changes
-------

* ``place_repair.tcl`` maps each half of the die, from its edge to the middle of the channel,
  in proportion onto its south lane less a 2 um inset, and moves each crossing pair onto the
  column found that way. Clamping the cells outside the lane onto the inset's edge, as
  top-strip-10 did, piled them up there, and legalization spread each pile 10 um to the side.
* ``pre_cts.tcl`` holds the crossing cells (FIRM) from the clock tree on. Legalization after
  the tree and its hold buffers had moved them up to 23 um off their columns.
* ``global_route.tcl`` blocks M3 and M5 along the south lanes' edges on the middle channel and
  on the die's west edge, from one gcell inside the lane to two outside, and reduces M3 and M5
  in the rest of the middle channel by 80%. The gcells that a lane's edge cuts keep part of
  their tracks under the lane's region adjustment, and the crossing wires ran north in them.
* The flow's SDC takes the lanes' output delays 13% short at hold (about 18 ps more margin at
  FF than sign-off's 5%), for the lane-to-macro hold miss of top-strip-9 and top-strip-10.
* Variant f puts the spine's cell of each pair in the twelve rows under the egress buffer
  macros, as top-strip-10 did with four. Variant g takes the column from the spine's cell
  instead and leaves that cell in its row, so that only the strip's cell moves.

Global route
------------

Counted on the global routes of the 789 crossing wires (route.guide):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-strip-10
     - f, 8 um inset, edges open
     - f, 8 um inset
     - f, 2 um inset
     - g
   * - more than 50 um on M3 or M5
     - 112
     - 86
     - 4
     - 6
     - 34
   * - more than 230 um in all (longest)
     - 0 (224)
     - not counted
     - 35 (403)
     - 5 (262)
     - 186 (404)
   * - more than 40 um across (longest)
     - 0 (34)
     - not counted
     - 28 (111)
     - 2 (50)
     - 85 (111)
   * - wire length, no overflow
     - 351,096 um
     - 359,439 um
     - 372,416 um
     - 359,309 um
     - 377,450 um
   * - setup on the global routes
     - +32.7 ps
     - +33.4 ps
     - +32.0 ps
     - +20.5 ps
     - +46.2 ps

With the edges blocked, the channel and the die's edge no longer draw the wires off the
lanes. The 8 um inset packed the columns so tightly that the M7 corridors over the lanes
filled and wires went far across to find a free one, and the 2 um inset fixed that. Variant
f at 2 um is the best crossing so far at global route: six wires with a long M3 or M5 run,
all in the middle channel's remaining fifth, and five longer than 230 um.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - top-strip-8
     - 7,686
     - 1,475
     - 1,209
     - 159
     - 26
     - 19
     - 19
   * - top-strip-10
     - 8,696
     - 2,065
     - 1,468
     - 407
     - 271
     - 242
     - 148
   * - f, 2 um inset
     - 9,997
     - 2,377
     - 2,029
     - 758
     - 634
     - 593
     - 454
   * - g
     - 9,379
     - 2,601
     - 1,946
     - 434
     - 231
     - 98
     - 91

Variant f was stopped after six iterations. All 593 markers of its fifth iteration lay in the
spine between x = 80 and 160 um, in the macro row: with the spine's cells of the
pairs in the rows under the macros, the cells they displace and the received nets, which run
from there to loads above the macros, crowd the gaps between the macros. Variant g leaves the
macro row nearly as top-strip-8 had it, but at the fifth iteration 38 of its 98 markers lay in
the strip between x = 120 and 140 um, where the strip's cells had moved along the strip to reach
their columns (210 of them more than 20 um, 52.5 um at most), and 60 at the west end of the macro row, beside macros 0 and
3. It was stopped after ten iterations with 65 markers, 47 of them at the west end of the
macro row on the egress buffer's read data and 15 in the strip (counts 98, 91, 81, 70, 70
and 65 from the fifth iteration on).

So the columns with blocked edges keep the crossing off M3 and M5, which the slew needs, but
neither placement of the pairs' cells routes: the spine's cells cannot stand under the macros,
and when they stay in their rows the wires grow long and the strip crowds.

What was not run
----------------

Neither variant reached the ECO stage, so there is no extracted slew, sign-off or flat timing
of this attempt. The electrical row in signoff/pending stays open after six attempts.
