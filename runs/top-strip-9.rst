top-strip-9: a stronger crossing send and the lanes closed to M2 to M5
======================================================================

Top-strip-8 routes with no marker but leaves 241 crossing receivers over the 320 ps slew
limit. Its routed crossing wires fall into three groups (sign-off parasitics, func at SS):

.. list-table::
   :header-rows: 1

   * - Crossing wires in top-strip-8
     - wires
     - over the limit
   * - more than 50 um on M3 or M5
     - 178
     - 121
   * - longer than 230 um in all
     - 156
     - 70
   * - straight on M7
     - 455
     - 49

The M3 and M5 runs lie in the middle channel, at the die's west edge and over the lanes'
SRAM columns. The lane abstract leaves M2 to M5 open wherever the lane has no shape of its
own, so ``crossing_wire_110``, for one, runs 187 um north on M3 at x 5.6 um over lane 0's
input banks. The straight M7 wires that miss have a BUFx4f send.

This run is top-strip-8's flow (commit 29e89bd) with two changes, which the flow does not keep
(below), run with ``make top-final`` at 12 threads:

- the crossing send is a BUFx16f, as in top-strip-4, since a straight 190 um M7 wire then
  stays near 165 ps;
- global routing gives M2 to M5 no capacity over the lanes, except a 4 um band along each
  lane's pin edge, so a crossing wire over a lane stays on M6 and M7.

Global and detailed route
-------------------------

Global routing ended with no overflow, 348,514 um of wire (top-strip-8: 337,827), setup
+51.6 ps and hold +5.0 ps on the estimate. Detailed routing needed 17 iterations to reach no
marker (7,177, 1,557, 1,155, 161, 68, 61, 29, 28, 28, 18, 14, 14, 3, 3, 1, 1, 0), 56 minutes
while other runs shared the machine. The ECO swapped 192 drivers for slew and 50 cells for
hold.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Crossing wires
     - top-strip-8, over the limit
     - top-strip-9, wires
     - top-strip-9, over the limit
   * - more than 50 um on M3 or M5
     - 121
     - 198
     - 139
   * - longer than 230 um in all
     - 70
     - 199
     - 43
   * - straight on M7
     - 49
     - 392
     - 3

``signoff run signoff/beguine_tpa.toml -j 6``::

   OPEN  electrical   13 of 25 items passed, 258 s
           fail slew/func/SS: 188 pins over; worst crossing_receive_274/A 0.7032 ns (at most 0.32)

The stronger send mends the straight wires and most of the long ones. Closing the lanes moved
the M3 and M5 runs off the lanes and into the channels beside them, where 198 wires now take
them. Routing and lvs pass, and so does sign-off's timing of the top on the lane views, with
hold at FF at +5.4 ps.

Flat timing
-----------

``make -k check-flat-timing`` on this layout misses hold at FF in func, mbist and shift::

   FAIL  hold WNS -7.81 ps, paths in build/checks/flat/func-FF/hold.rpt
   hold  WNS     -7.81 ps  TNS      -34.45 ps

Four of the five paths run from lane 1's egress registers (``u_lane1/u_egress/egr_data[30]``)
through the collar's AO21x1 into the write data of egress buffer macro 2, which needs 50 ps of
hold, and the fifth from lane 0's ``range_error`` into ``u_regs/range_seen[0]``. The flow's
ECO, on the lane views, saw 10.9 ps on the worst of them, above its 5 ps margin, so it left
them alone. With the lane's own netlist and parasitics the worst came out 18.7 ps earlier.

A second ECO on the same routes gave paths that start in a lane a 20 ps margin. It swapped
the collar cells on 9 macro inputs from SLVT to RVT (10.9 to 17.7 ps on the flow's view for
``wdata_in[2]``), 59 cells in all. Flat timing at FF with the flow's own extraction then still
missed by 3.3 ps at ``u_regs/range_seen[0]``, whose only top cell is an RVT AND2 already, and
by 0.4 ps at macro 2's ``wdata_in[2]``. Those need a delay cell, which means a new detailed
route, so the layout is not kept and the flow stays at top-strip-8's. Top-strip-8 met the same
paths at +5.0 ps flat.

That ECO also showed a fault in the stage: it found an endpoint again by its escaped name,
which fails for a macro's bus pin (``STA-0363 pin 'u_egress/g_macro\[2\].u_regfile/u_macro/
wdata_in\[2\]' not found``) and stops the stage. Top-strip-8's ECO had no macro pin under its
margin, so it did not meet it. The stage now keeps the endpoint as its pin object (commit
that follows this record). Run again on top-strip-8's routes, it swaps the same cells and
writes the same database, byte for byte.

Channel trials at global route
------------------------------

Two further settings were tried on this run's clock tree database, judged at global route by
the crossing wires' guides:

- M3 and M5 at a tenth of their capacity in the middle channel and at none along the die's
  west edge, as in top-strip-4: 120 wires still had over 50 um of M3 or M5 guides, most of
  them in the gcells that straddle the lanes' side edges.
- The same with every region extended by one gcell over the lanes' side edges: the M3 and M5
  resources then read 20.8 and 20.7 million against about 0.5 million, since a gcell that two
  regions touch gets both adjustments and its capacity wraps round. Regions that end on the
  gcell grid (0.57 um here) and do not touch gave a normal capacity, and 170 wires with long M3
  or M5 guides.

So the router does not hold the crossing to M7 in the channels by capacity alone, and neither
setting is in the flow.

What was not run
----------------

The flat clock check was not run on this layout, and no hand-off views were written from it.
The scan shift through every chain (42 passed), the gate simulations on the flat netlists
(12 passed), the four-state run (14 passed) and the SLVT share (21.3%) pass.
