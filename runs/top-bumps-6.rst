top-bumps-6: the routed top of run top-bumps-5, finished by an ECO that adds no cell
====================================================================================

Run top-bumps-5 routed the top with two M7 pairs over each egress buffer macro and no marker,
but its ECO then added 29 delay buffers and a stronger port buffer, routed the whole die again
and had not converged after four hours. Its Vt swaps had left four pins. One was a slew pin whose
driver was already SLVT, and three were scan inputs under zero hold. This run mends those four
without a new cell, so the routes of the detailed route stage stay as they are.

Cause
-----

A hold swap was undone whenever the worst setup slack fell at all. A swap of the launching
register at ``u_egress/egress_fields[41]`` and at ``u_sequencer/g_limb_modulus[0].modulus[25]``
moved it from 51.96 to 51.91 ps, so both were undone, and their scan inputs stayed at -2.16 and
-1.60 ps. The third, ``u_queue/g_entry[1].limbs[9]`` SI, is fed straight from the RVT register
``u_regs/irq_enable[2]``, with no data cell left to swap (-1.41 ps). The slew pin is the port
buffer of ``scan_out[11]``, a BUFx2 at SLVT 322.9 ps against 320 ps, which stands 125 ps of
wire from its pin (R35).

Fix
---

Commit 03bc3fc changes ``eco.tcl`` alone:

* A swap stands if the worst setup slack stays above its value before the ECO or above 20 ps.
* A hold miss with no data cell left takes the slower twin of one of the two clock buffers
  nearest the launching register, where the capturing register does not share it. The swap
  stands only if fewer endpoints miss hold and the worst hold slack does not fall.
* A slew driver with no faster twin steps up one drive strength in place, if the larger cell
  has the old pin shapes under every via of its routes and grows onto filler. BUFx3 has BUFx2's
  input pin, and its output pin runs further to the right over the same bars.

Both new steps were tried first on a copy of the routed database with ``ECO_REROUTE=0``. Then
the clone of run top-bumps-5 (``build/`` kept) was fast-forwarded from 8c34b7e to 03bc3fc on
2026-12-31 and ``SIGNOFF_RECORD=1 make signoff`` was started again at 02:36 UTC. The content
stamps kept every stage of both levels up to the top's detailed route, built on 2026-12-30 from
an empty ``build/``. The ECO and everything after it ran anew, and the run ended at 04:36::

   [INFO FLW-0941] Round 1: 211 endpoints under the hold margin of 5 ps
   [INFO FLW-0943] 295 cells swapped
   [INFO FLW-0957] clkbuf_leaf_3_clk_regs BUFx24_ASAP7_75t_SL to BUFx24_ASAP7_75t_L: u_queue/g_entry[1].limbs[9]$_DFF_P_/SI hold misses 1 to 0, worst hold -1.41 to 0.57 ps
   [INFO FLW-0959] output1410 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL in place: slew at output1410/Y 322.9 to 216.8 ps
   [INFO FLW-0952] No slew pin or hold miss left after the swaps, so no cell moves and no net is routed again
   SIGNOFF PASS tpa_lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS beguine_tpa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF-ALL PASS

The ECO took about 6 minutes in place of the four hours of its second route. The BUFx3 replaced
part of a DECAPx6 filler, and the row was filled again with three filler cells.

Results
-------

.. list-table:: Top at two M7 pairs a buffer macro, before and after this run
   :header-rows: 1

   * - Figure
     - top-bumps-5
     - top-bumps-6
   * - ECO
     - 29 delay buffers, 1 resize, whole die routed again, 23 markers after 18 iterations
     - 295 Vt swaps, 1 clock buffer swap, 1 step-up in place, no route
   * - sign-off
     - not reached
     - SIGNOFF PASS at both levels, every own check passing
   * - setup at SS, top
     - +51.96 ps (before the ECO)
     - +51.89 ps
   * - hold at FF, top
     - -2.16 ps (after the swaps)
     - +0.57 ps
   * - top's drop, nominal / moved (VDD)
     - 1.503% / 1.627% (before the ECO)
     - 1.503% / 1.627%

Static drop at the simulated power (top 275.5 mW, lane 56.0 mW), from the sign-off's ir check
and ``make ir-shift``::

   1.5026 % (at most 1.8), 10.5 mV at u_egress/g_macro[2].u_regfile/u_macro (348.268, 111.552)
   1.6267 % (at most 1.8), 11.4 mV at u_egress/g_macro[5].u_regfile/u_macro (368.68, 111.552)

VSS reads 1.306% nominal and 1.328% moved. With the lane's 0.372% and 0.399%, both levels at 1.25
times the power come to at most 2.50% on VDD and 2.16% on VSS, against 3%. The IR map is
``beguine_tpa_ir_7.png`` and the finished top ``beguine_tpa_final_8.png``. The lane's map is
byte-identical to ``tpa_lane_ir_4.png``.

Our own checks on the finished layout:

* flat timing of the array in every mode, setup +29.10 ps at SS (in a lane), hold +0.57 ps at FF
* ``scan_en`` at the shift rate over 17,694 pins, setup +6,318 ps and hold +64.7 ps at SS, hold
  +45.5 ps at FF
* flat clock, core_clk insertion 512.5 ps and skew 99.7 ps, axi_clk 530.0 ps and 14.9 ps, top
  part 239.9 ps, lane to lane 1.4 ps
* SLVT 22.9% of 192,425 cells; scan shift 42 passed; MBIST and the workload on the flat
  netlists; four-state reset run

Margins and what was not checked
--------------------------------

Three of the passes are thin. Hold at FF is +0.57 ps, at ``u_queue/g_entry[6].limbs[9]`` SI, an
endpoint that stood under the ECO's 5 ps margin with only RVT cells on its path. The array's
core clock skew is 99.7 ps against 100 ps, from 412.8 ps at the earliest spine registers
(``u_ingress/ing_addr[14]``) to 512.5 ps at ``u_egress/egress_fields[250]`` on the egress output
gate's branch. Run top-bumps-3 had 427.3 to 501.1 ps (73.8 ps).
The worst slew is 317.7 ps at ``crossing_send_455/A`` against 320 ps.

The sign-off's DRC ran on 172 of the die's 858 windows, and none held the resized port buffer.
The flow's KLayout deck was therefore also run on a flattened 10 um clip around it, as a probe
outside ``make signoff``. No marker lay within 3 um of the cell. The nearest were LIG.S.4-5, a
rule that stock blocks break, and an unnamed rule, inside a cell at x 182.6 um, and the via
enclosure rules that a clip of another spine area showed as well.

The top's stages up to the detailed route were built on 2026-12-30 and the ECO and the rest on
2026-12-31, in the same clone. This run gives no proof that a fresh route repeats, since
detailed routing did not repeat from an identical database in run top-bumps-3. On a new route
the ECO may again find a pin that it can mend only with a new cell and a second route.

A repeat of the top alone, ``make top-eco`` in a fresh clone at 03bc3fc with the committed lane
views (run top-bumps-7, from 04:39), reached global route with this run's figures (setup +8.87
ps, hold +4.71 ps, no overflow). Its detailed route then went its own way from the first
iteration (8,915 markers against 8,831), stood at 78 after six iterations (8915 1133 740 108 82
78) and was stopped at 07:11 in its seventh, with its single-thread iterations at the foot of
the west macro group again. So whether the ECO also needs no new cell on a fresh route is not
known.
