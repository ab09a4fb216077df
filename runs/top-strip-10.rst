top-strip-10: each crossing pair on one column over a south lane
=================================================================

Top-strip-9 left 188 crossing receivers over the slew limit, 43 of them on wires that run far
to the side because global placement puts each crossing cell beside its own driver or loads.
This run is top-strip-9's flow (BUFx16f send, M2 to M5 closed over the lanes) with one more
change, which the flow does not keep: ahead of the placement repair, ``place_repair.tcl`` moves
each pair onto one column, taken from the strip's cell and kept 2 um inside a south lane's
edges, and puts the spine's cell in the spine's four lowest rows::

   [INFO FLW-0909] 789 crossing pairs moved onto their columns over the south lanes

It ran with ``make top-final`` at 12 threads, on the ECO stage as it now stands (the first
try of the stage stopped on the escaped-name fault recorded in runs/top-strip-9.rst).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-strip-8
     - top-strip-9
     - top-strip-10
   * - pairs more than 5 um apart after detailed placement
     - 250 (57 um at most)
     - not counted
     - 96 (11.5 um at most)
   * - global routes, no overflow
     - 337,827 um
     - 348,514 um
     - 351,096 um
   * - setup on the global routes
     - +29.3 ps
     - +51.6 ps
     - +32.7 ps
   * - detailed routing
     - 0 markers, 8 iterations
     - 0 markers, 17 iterations
     - 2 markers after 40 iterations
   * - crossing wires straight on M7 (over the limit)
     - 455 (49)
     - 392 (3)
     - 677 (3)
   * - more than 50 um on M3 or M5 (over)
     - 178 (121)
     - 198 (139)
     - 112 (75)
   * - longer than 230 um in all (over)
     - 156 (70)
     - 199 (43)
     - 0
   * - pins over the slew limit at SS (sign-off)
     - 241, worst 817 ps
     - 188, worst 703 ps
     - 80, worst 602 ps

Every long side run is gone. What is left are wires whose column lies within a few um of a
lane's side edge, which still run north on M3 or M5 in the middle channel or at the die's
west edge.

Sign-off was run for parasitics, electrical, slack and routing only
(``signoff run signoff/beguine_tpa.toml --only parasitics,electrical,slack,routing -j 8``)::

   fail slew/func/SS: 80 pins over; worst crossing_receive_277/A 0.6021 ns (at most 0.32)
   fail hold/func/FF: -0.001151 ns (at least 0), u_lane0/egr_data[38] to u_egress/g_macro[0].u_regfile/u_macro/wdata_in[42]
   fail rules/Metal_Spacing/M4: crossing_wire_463 and inst:u_egress/g_macro[1].u_regfile/u_macro at 133.835 202.716 um
   fail shorts: 1 shorts: clknet_2_2_0_clk_regs to egr_data[208] on M6 at 105.852 211.216 um

The spine's cells of the pairs fill its lowest rows under the egress buffer macros, and the
cells they displace move up into the macro row, where the two markers stand (most of the 242
markers after five iterations lay there, on the buffer's read data and the egress data). The hold miss is the lane-to-macro path of
top-strip-9 again, here already on the lane views.

So the columns take the slew from 188 pins to 80, and the pairs' spine cells need rows of
their own clear of the macro row before the layout can route, together with delay cells on the
paths out of the lanes.

What was not run
----------------

The drc, lvs and the other sign-off checks, and our own checks, were not run on this layout.
