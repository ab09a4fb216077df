top-strip-7: top-strip-3's design with a keep-out on the buffer macros' pin side
================================================================================

Top-strip-3 ends detailed routing with two markers at the pin edge of egress buffer macro 2
(an M4 spacing and an M6 short), and rerouting the nets there on the routed top ends on the
same two (runs/top-eco-1.rst). This run tried the fix that the reroute probe pointed to: a
placement blockage that widens the rows' halo on each buffer macro's pin side from 1 um to
2.5 um, made in fence_release.tcl before detailed placement (commit 26993b8). Everything
else is top-strip-3's flow. It ran as the top part of a ``make signoff`` in a clean clone,
at 12 threads.

Global route
------------

The blockage moved the cells that stood in the macros' pin gaps, and with them some crossing
cells: crossing_receive_64 went from x 109.8 um, beside its send, to 120.5 um, so its held
wire had to jog on M6 over the east lane. After the flow's 30 negotiation rounds one gcell
there was left over::

   M6             1004005         76593            7.63%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

With 60 rounds, as top-strip-4 had needed, global routing ended with no overflow (commit
68026b3), setup +28.7 ps and hold +0.5 ps on the estimate.

Detailed route
--------------

Detailed routing was stopped after its eighth iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 7
   * - top-strip-3
     - 8,787
     - 1,702
     - 1,322
     - 234
     - 141
     - 88
   * - this run
     - 11,780
     - 3,161
     - 3,001
     - 1,590
     - 1,184
     - 1,114

All but 32 of the 1,184 markers after the fifth iteration lay in the egress buffer macros'
row, 736 of them on M6, on the buffer's own nets (``u_egress/read_data`` 422 times, the
register files' own logic 376 times)::

   Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short               13      4      1     29      0     11      3    433      4     22
   eolKeepOut           6      0      0     30      0     51      0    192      0     18

The cells that the keep-out pushed out of the pin gaps are the buffer's read-data logic,
whose nets then reach the macros' pins over longer M6 runs through the same row. The row is
the limit here as in top-strip-4 to -6 (R24): its M6 has no room for more wiring, and the
pin gaps are where the buffer's logic must stand.

Result
------

The keep-out is taken out of the flow again (the commit that records this run), so the
flow is top-strip-3's once more, with the 60 global routing rounds and the ECO stage's slew
swaps. The two markers at macro 2's pin edge stay on signoff/pending after two attempts (the
reroute probe and this run).

What was not run
----------------

No routed layout came out of this run, so there is no sign-off, flat check or picture of it.

The lane part of the same clean clone was built to GDS beside the top (commit 26993b8, 4
threads, 13:28 to 14:57). Its final netlist is identical to lane-route-2's, and its whole
sign-off (``signoff run signoff/tpa_lane.toml -j 2``, 36 minutes) gave SIGNOFF PASS with 29
checks. The rest of ``make signoff`` (the top from this point, both levels' own checks and
the hand-off views) was not run.
