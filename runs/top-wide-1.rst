top-wide-1: the top around the wide lanes, a trial to detailed routing
=======================================================================

Working tree on 5150f60 with the top's wide floorplan (``flow/beguine_tpa/config.mk``,
``floorplan.tcl``, ``pins.tcl``, ``fence.tcl``, ``pdn.tcl``, ``clock_trunk.tcl``), on the lane
views of trial lane-wide-1, in a work area of its own (``TOP_WORK``), from synthesis to
detailed routing at 8 threads through global route and 10 in detailed routing.

The die is 381.834 x 215.19 um, with the lanes in two rows, a 12 um channel between the
columns and an 8 um clock channel on the east side. The spine is 133 rows (35.91 um) and the
port strip 30 rows (8.1 um). The six egress buffer macros stand in two groups of three at the
east ends of the lane columns, clear of the lanes' pin spans. In this trial the west group was
laid out mirrored against the east one: macro 0 with its pins east into a 12 um channel shared
with macro 3, then macro 1 back to back with macro 3 and its pins facing the middle channel.
The picture is ``beguine_tpa_place_3.png``.

What the first attempts showed
------------------------------

The first placements clamped each crossing pair into its column after global placement, and
the pairs piled up at the columns' ends, which left global routing with overflow in the
strip. Spreading them over the span after global placement moved the strip's other cells, and
the strip's horizontal overflow rose to 6,146. ``fence.tcl`` now places the pairs before global
placement, on the column of their stream pin (traced through the slice cells, data pins
first) and spread evenly over the pin span, and fences the strip's cells to the lanes' pin
spans. With that the run went on as below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - detailed placement
     - setup +22 ps at SS with ideal clocks (flow)
   * - clock tree at SS
     - lane clock pins 240 ps, spine registers 468 ps, strip 451 ps, macro pins within 2 to
       4 ps of their 435.5 ps target, AXI4-Lite registers 492 ps
   * - global route
     - no overflow on any layer, setup +4.3 ps, hold +5.0 ps
   * - crossing receivers
     - worst slew 59 ps estimated from placement with M7 resistance and capacitance, none over
       320 ps
   * - detailed route
     - 430 markers after 10 iterations, stopped

The router's counts by iteration::

   8064  1509  1300  545  508  477  468  450  449  446  430

Cause
-----

Every one of the 430 markers lies between x 138 and 152 um and y 88 and 122 um, over the west
edge of macro 0. By layer, 302 are on M6, 45 on M4 and 21 on M5, and by type 208 are shorts,
for example::

   Short  net:buffer_fields[192]  net:u_sequencer/modulus_load  on M6 at (141.93, 111.68)
   Short  net:buffer_fields[178]  net:buffer_fields[210]        on M6 at (143.03, 105.86)

The lanes' egress pins and the spine's logic lie west of each group. With the west group's
pin channel between its first and second macros, the nets of all three macros had to pass
over macro 0, which blocks M1 to M4, and only M6 runs east-west over it between the spine's
M6 supply straps. The east group, laid out with its open-facing macro first, showed no marker.

Fix
---

``flow/beguine_tpa/floorplan.tcl`` now lays out both groups alike, west to east: a macro with
its pins toward the open spine (R0), one back to back with it (MY), and a third facing that
one across the pin channel (R0). Only the second and third macros' nets pass over the first.
``pdn.tcl`` keeps the core's M5 straps out of the halo on a macro's actual pin side, which is
the east edge for a mirrored macro; before, the band stood on the west edge of every macro.
The next run is top-wide-2.

Not run
-------

Finish, views, the sign-off and our own checks, since the layout never routed clean.
