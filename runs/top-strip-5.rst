top-strip-5: the crossing on six spine rows, through ten iterations of detailed routing
=====================================================================================

This run continues the trial of commit f633e71 that is described at the end of
`top-strip-4 <top-strip-4.rst>`_: the spine's crossing rows at a density of 0.65 (six rows,
194.13 to 195.75 um), each crossing's two cells in one M7 corridor, and the lanes' outer edges
closed to M3 and M5. Placement, clock tree and global route ran at 12 threads; the global
route ended with no overflow, setup +51.5 ps and hold +4.9 ps on the estimate, and 6 crossing
receivers over the slew limit in the flow's own ``5_global_route_slew.rpt``. Detailed routing
then ran from that database with ``make top-final`` at 12 threads.

Detailed route
--------------

Detailed routing started at 05:29 and was stopped at 07:04 after its tenth iteration. The
marker totals after each iteration (the router's ``DRT-0199`` lines, which count a few more
than the progress lines quoted in top-strip-3's record), against the two earlier runs:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 10
   * - top-strip-3 (crossing unfenced)
     - 8,787
     - 1,702
     - 1,322
     - 234
     - 163
     - 141
     - 80
   * - top-strip-4 (nine crossing rows)
     - 12,687
     - 3,595
     - 3,491
     - 1,802
     - 1,581
     - 1,520
     - 1,239
   * - top-strip-5 (six crossing rows)
     - 11,994
     - 3,225
     - 2,719
     - 1,249
     - 1,091
     - 1,014
     - 717

After the fifth iteration all 1,014 markers lay between x 90 and 160 um and y 190 and 220 um,
in the south half of the egress buffer macros' row, 506 of them on M6 and 432 of them shorts.
The nets named in them are mostly the egress buffer's own:

::

   344 u_egress/read_data[*]          macro outputs to the output register
   278 u_egress/_*_                   egress buffer logic
   210 u_egress/g_macro[*].u_regfile/net*
   152 buffer_fields[*]                egress data to the crossing sends
   122 egr_data[*]                     lane results into the buffer
    57 crossing_wire_*, crossing_received_*

The crossing itself is not what jams. With the three lowest full rows back in the spine, the
egress buffer logic still stands partly in the macros' pin gaps (1,983 cells in the macro row
after global route, against 1,829 in top-strip-3), and its wiring between the macros' M4 pins
and the rows under them finds too few M5 and M6 tracks. At the rate of the last five
iterations (about 5% each) the run would have ended its 40 iterations with several hundred
markers, so it was stopped.

Driver size on the routed crossing
----------------------------------

The crossing's slew misses in top-strip-3 could also be met by a stronger send buffer, if the
driver and not the wire set the slew. On sign-off's SS parasitics of top-strip-3 (func mode),
each crossing send was swapped in OpenSTA with ``replace_cell`` and the receivers' slew read
again:

.. list-table::
   :header-rows: 1

   * - Send buffer
     - receivers over 320 ps
     - worst receiver slew
   * - BUFx4f (as routed)
     - 326
     - 1,075.7 ps
   * - BUFx16f
     - 227
     - 997.5 ps
   * - BUFx24
     - 225
     - 990.8 ps

Of the 326 wires over the limit as routed, 188 have a run of more than 20 um on M3 or M5 down
the middle channel (137) or along the die's west edge (51), and 100 run on M7 but are 250 to
300 um long in all, against about 200 um for the wires that meet the limit, since their two
cells stand beside their loads far from the corridor. The slew is set by the wire, its runs
on M3 and M5 and its length, so resizing on the routed top does not meet the limit. The fix needs short M7 routes, as in top-strip-4 and this run.

Result
------

Two placements that put the crossing on M7 (top-strip-4 and this run) have not converged in
detailed routing, and the one layout that routes (top-strip-3) keeps the crossing on M3 and M5
with 340 pins over the limit. The electrical miss stays in signoff/pending with top-strip-3's
figure. The next placement must keep the rows under the egress buffer macros free for the
buffer's own logic, for example by moving the spine's crossing cells of lane 1's corridors
out from under the macro row, which the M7 corridors over lane 1 do not allow as drawn today.

What was not run
----------------

- No routed layout came out of this run, so there is no sign-off, no flat check and no picture
  of it. The run's database stops at global route.
- The driver probe replaced cells in OpenSTA only; it did not place or route them.
