top-eco-1: hold ECO on the routed top-strip-3
============================================

Run top-strip-3 routed to two markers and missed hold at FF by 4.1 ps (a scan path into
``u_ingress/ing_data[116]``) and 2.3 ps (a core_clk to axi_clk path into ``u_axil/rdata[29]``).
The flow now has a stage ``5_eco`` between the detailed route and the finish (``make top-eco``),
run here on top-strip-3's routed database with ``make top-final`` at 12 threads.

The first ECO and its markers
-----------------------------

The first version of the stage extracted the routed top, repaired hold with buffers (27 of
them, 54 nets changed), rerouted the changed nets incrementally and ran the detailed router.
The router reported about 280,000 violations at 30% of its first pass, on nets the repair never
touched. The cause was the extraction in the same session: ``extract_parasitics`` re-encodes
every wire of the block and drops the patch rectangles that the detailed router had added.
A DEF of the unchanged database written before and after extraction holds 31,176 ``RECT``
patches before and 1,094 after, with the same vias. Extraction now runs in sessions of its own
(``extract.tcl``), before and after the ECO, and the ECO only reads the SPEF.

With that fixed, the unchanged database stopped in detailed routing with ``DRT-1231`` on
``u_egress/egress_fields[112]$_DFF_P_/D``, a pin 2 to 6 um from the two markers at egress
buffer macro 2. Destroying that net's wire let it pass. A version that rerouted every net
within 8 um of the markers as well (817 nets) ran like the flow's own detailed route, about
10 minutes an iteration over the whole die (3,309, 804, 572, 99, 76 and 75 markers after the
first six), and was stopped after an hour, since it would have taken as long as the flow's
route (2 h 50 min) to finish.

Threshold-voltage swap
----------------------

The stage now mends hold without new cells. Each path under the hold margin (5 ps, the flow's
``HOLD_SLACK_MARGIN``) is walked from its endpoint back to the launching register, and its
LVT and SLVT cells are swapped one at a time to their RVT twins, which have the same outline
and pins, so no wire or cell moves. A swap that does not raise the endpoint's hold slack, or
that lowers the worst setup slack, is undone. The search repeats until a round swaps nothing.

::

   [INFO FLW-0940] Worst setup slack before the ECO 69.20 ps
   [INFO FLW-0941] Round 1: 28 endpoints under the hold margin of 5 ps
   [INFO FLW-0942] u_axil/_599_ AND2x4_ASAP7_75t_SL to AND2x4_ASAP7_75t_R: hold at u_axil/rdata\[29\]$_SDFF_PP0_/D -2.27 to 0.69 ps
   [INFO FLW-0942] u_axil/_598_ AO32x1_ASAP7_75t_SL to AO32x1_ASAP7_75t_R: hold at u_axil/rdata\[29\]$_SDFF_PP0_/D 0.69 to 8.14 ps
   [INFO FLW-0942] u_sequencer/egr_rd_addr\[7\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R: hold at u_ingress/ing_data\[116\]$_DFF_P_/SI -4.07 to 5.41 ps
   [INFO FLW-0943] 30 cells swapped
   [WARNING FLW-0944] Hold still missed at u_sequencer/egr_rd_valid[2]$_DFF_P_/SI: -0.09 ps

Most swaps are launching scan registers on short Q to SI hops (25 of 30). The one path left
under zero in the flow's own constraints runs from the port ``scan_in[34]`` through four RVT
hold buffers, so it has nothing to swap. The stage took about 7 minutes from extraction to
the merged GDS.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, both corners)
     - top-strip-3
     - top-eco-1
   * - worst setup slack
     - +69.2 ps
     - +69.2 ps
   * - worst hold slack, core_clk
     - -4.07 ps
     - -0.09 ps (the scan_in[34] port path), +15.7 ps on register paths
   * - worst hold slack, axi_clk
     - -2.27 ps
     - +25.1 ps
   * - hold TNS
     - -7.62 ps
     - -0.09 ps
   * - cells changed
     - 
     - 30 swapped, none added or moved

Sign-off
--------

``signoff run signoff/beguine_tpa.toml -j 8`` on the ECO's layout (29 minutes):

::

   SIGNOFF FAIL beguine_tpa (not signed off): 25 passed; failed: slack; open: routing, lvs, electrical, record
   fail pending/*: nothing fails under the pending row beguine_tpa:slack: remove the row

The only failed item is the pending row for hold, which no longer covers a miss and was
removed. ``signoff run --only slack`` after that passes, 72 of 72 items. Sign-off's hold is now +5.0 ps at FF and +15.7 ps at SS in every mode (top-strip-3:
-4.1 ps at FF), setup stays +53.3 ps at SS, and port skew 26.0 ps. The open items are
top-strip-3's, since no wire moved: 340 pins over the slew limit at the crossing's receivers,
the two routing markers, and the M6 short that lvs reports. IR (1.48%), drc on its sampled
windows, mutants, coverage and gate simulation pass as before.

Our own checks on the same layout:

::

   make check-flat-timing   SS, every mode: setup +45.2 ps (shift +183.8), hold +15.7 ps: PASS
                            FF, every mode: hold +3.2 ps: PASS
   make check-flat-clock    core_clk insertion 505.2 ps, skew 81.6 ps, top part 235.3 ps,
                            lane to lane 4.6 ps, axi_clk 528.3 ps: every figure PASS
   make check-slvt          top 15.8%, whole array 21.2% SLVT: PASS
   make check-scan-top      40 chains, 17,470 scan flops: every chain PASS
   make check-gates-flat    12 runs on the flat final netlists (MBIST of 34 macros, workload
                            256 cycles a slice, stream patterns): 12 passed

What was not run
----------------

- No routed change was made, so the two routing markers and the lvs short stay. The reroute
  round them was stopped (above). A probe that destroyed only the wires of the four nets at
  the markers and at the pin of ``DRT-1231`` found 322 violations in its first pass over the
  ECO's database: a detailed route started afresh on the finished route judges it anew and
  must clean far more than the two markers. Its nine iterations (322, 291, 285, 6, 4, 4, 2, 2
  and 2 markers, 45 minutes at 8 threads) ended on two markers at the same pin edge of egress
  buffer macro 2 as before, an M4 spacing between ``u_egress/_0209_`` and the macro and an
  M6 short between ``u_egress/_0207_`` and ``u_egress/read_data[168]``. The cells that stand
  against that pin edge leave too little room, which a reroute cannot change, so the fix
  belongs in placement (a keep-out along the buffer macros' pin edges) in the next routed run.
- The layout picture is top-strip-3's (``beguine_tpa_final_3.png``), since the ECO changes no
  shape but the swapped cells' threshold layer.
