top-bumps-2: M7 pairs over the egress buffer macros
====================================================

Commit ae5d79e's flow (the grid of run top-bumps-1's trial, written into ``pdn.tcl``: M7 pairs
of 0.544 um straps every 2.4 um over each egress buffer macro, with vias to M6 and M8), on the
committed lane views, ``make top-eco`` at TOP_CORES = 12 from synthesis, beside the sign-off
runs of top-bumps-1 on the same machine.

The floorplan has 54 VDD M7 shapes against 32 in release 1.1. Global routing ends with no
overflow, setup +17.17 ps and hold +4.19 ps (release 1.1's top: +9.19 ps and +4.81 ps on the
control's routes). Detailed routing converges with no marker in 28 iterations::

   8685 1248 869 161 143 143 137 136 135 135 55 31 31 10 10 10 4 5 4 4 4 1 1 1 1 1 1 0

IR on the routed database
-------------------------

The sign-off's ir check alone, on the routed database before the ECO (``5_3_fillcell.odb`` with
the supplies connected) and with the lane's power given as 56.0 mW, as in run top-bumps-1's
trials:

.. list-table:: Top's static drop at the simulated power, share 1.8%
   :header-rows: 1

   * - Checkerboard
     - VDD
     - VSS
   * - nominal
     - 1.460%
     - 1.269%
   * - moved by 25 um in x and y
     - 1.587%
     - 1.277%

With the lane's 0.372% and 0.399%, both levels at 1.25 times the power come to at most 2.45%
on VDD against 3%. The worst nodes are still buffer macro pins (macros 2, 4 and 5).

Not run
-------

The ECO was cut off with the session that ran it, so this layout was never finished or signed
off. Run top-bumps-3 builds the same flow again from a clean clone.
