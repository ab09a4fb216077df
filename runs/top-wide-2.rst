top-wide-2: the top around the wide lanes, routed and signed off
================================================================

Commit f42e986 with ``LANE_PIN_LIMIT`` at 262 ps (the commit's 252 ps binds nowhere in this
run, since the lanes' clock pins reach 240 ps at the tree), on the committed views of run
lane-wide-2. ``make top-final`` at TOP_CORES = 12 from synthesis in ``build/``, then
``signoff run signoff/beguine_tpa.toml -j 8`` with the lane's record run as its level below.
The two macro groups are laid out alike, each with its open-facing macro at the west end
(runs/top-wide-1.rst gives the cause).

Routing
-------

Global routing ends with no overflow on any layer, setup +7.9 ps and hold +5.0 ps. Detailed
routing converges, against 430 markers in top-wide-1::

   7787 1210 855 109 57 50 50 37 37 33 20 18 18 5 5 5 0

The last markers sit over the west group, at macro 0's back edge and macro 3's pin edge
(y 100 to 106 um). They come from nets that pass the group on their way east: the east lanes'
scan ports, the sequencer's lane controls and the egress data of lane 0. Seventeen iterations
took 2 h 22 min, most of it single tiles there. The flow's ECO stage then swapped 53 drivers
for slew (101 pins over before, 5 after by its own estimate) and cells on 226 hold endpoints.

Sign-off
--------

::

   SIGNOFF FAIL beguine_tpa (not signed off): 25 passed; failed: ir, slack, clocks;
   open: electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - release 1.0 (top-strip-8)
     - top-wide-2
   * - die
     - 191.106 x 411.21 um, 78,585 um^2
     - 381.834 x 215.19 um, 82,167 um^2 (goal at most 82,300)
   * - slew at SS, pins over 320 ps
     - 241, worst 817 ps
     - 5, worst 332 ps (``crossing_send_499/A``, ``output1410/Y``)
   * - setup at SS
     - +41.7 ps
     - +29.4 ps
   * - hold at FF
     - +5.0 ps
     - -14.9 ps, 12 of 8,030 endpoints, all ``u_egress/egress_fields`` scan inputs
   * - clock slew at TT
     - passing
     - 95.3 ps against 60 ps, 39 of 3,382 pins, worst ``u_ingress/ing_data[380]``
   * - port skew at SS
     - 27.4 ps
     - 29.2 ps (core_clk), 8.6 ps (axi_clk)
   * - static IR drop, VDD / VSS
     - 1.48 / 1.21%
     - 4.52 / 2.21% (limit 1.8%)
   * - routing, lvs, drc
     - pass
     - pass, 0 markers

Our flat clock check on the same layout (``make check-flat-clock``) passes every budget:
core_clk insertion 514.3 ps against 600, skew 99.4 ps against 100, the top part 234.5 ps
against 280, lane to lane 3.5 ps against 30, axi_clk 530.4 ps and 15.6 ps. The skew comes from
the spine's egress field registers at 514.3 ps, about 60 ps after the lanes' mean sink
(453 to 457 ps), against the ingress address registers at 415.0 ps. The same late capture clock
is behind the 12 hold misses, which run from the sequencer into those registers' scan inputs.

Causes of the misses
--------------------

IR drop. The VDD peak sits on a line of cells in the spine's bottom row, just above the south
lanes (``crossing_send_634`` at (303.48, 94.77) um, 31.6 mV). The top's M2-to-M5 via stacks
stop at the edge of the lanes' grid halo. The row's bottom rail at y 94.77 um has 90 of them
over the die's width, against 175 on every full-width rail inside the spine, and none from
x 296 to 311 um, where the first stacks land on the rails at 95.04 and 95.31 um. The spine's
top rail at 128.52 um has 91. The crossing's sending buffers stand in the bottom row, so
their current runs along M1 and M2 to the nearest stack. The crossing's
sending buffers stand in that row. The second figure, 15 to 17 mV at every lane on both rails,
comes from the lanes' feed: a wide lane has about 15 M6 supply pins of each net against about
33 in the tall lane, and each pin's share of the lane's current passes one via array to the
nearest M7 pair, so each array carries about twice the current of release 1.0.

Clock slew. The worst of the 39 clock pins over 60 ps at TT is ``u_ingress/ing_data[380]``.
The others and their leaf nets were not traced in this run.

Hold. The 12 endpoints capture on the late egress field clock described above. Why the ECO
stage, which only swaps cells to their threshold twins, left them was not traced.

Still to do
-----------

The next attempt needs the spine's bottom-row rail tied into the grid, more supply pins or
vias at each lane crossing, an earlier clock at the egress field registers, and the five slew
pins buffered. One probe was run for the first: a floorplan-only trial with the lanes' grid
halo cut from 1 um to 0.5 um in y (``pdn.tcl``, not committed) gives the spine's bottom and
top rails the same 175 via stacks as every other full-width rail, with the M5 straps ending
1.06 um above the south lanes' pin edge. Neither its IR nor its effect on routing at the lane
pins was run.

Other checks
------------

On the same layout:

- ``make check-scan-top``: 42 passed, 0 failed, all 32 lane chains reached through the top.
- ``make check-slvt``: SLVT 16.3% at the top, 23.7% in the lane and 23.0% over the whole array
  (192,037 cells), against 28%.
- ``make check-fourstate``: 14 passed, 0 failed.
- ``make top-check`` (the top floorplan check): every rule passes, among them both groups of
  three with one channel and one back-to-back pair, 789 crossing pairs each on one column and
  clear of the macro spans, and the 900 stream pins in order within the lanes' pin spans.
- ``make check-flat-clock``: passes, with the figures above.
- ``make -k check-flat-timing``: every mode passes at SS (setup +29.1 ps in func, mbist and
  capture, +124.3 ps in shift) and fails at FF on hold, -14.88 ps in every mode, the same
  egress field scan inputs as the sign-off.
- ``make check-gates-flat``: 12 passed, 0 failed (MBIST of all 34 macros, the workload and the
  egress stall patterns, each from three random starts and all ones).

The layout picture is ``beguine_tpa_final_5.png`` and the IR map ``beguine_tpa_ir_5.png``
(``scripts/ir_map.py``, VDD on the left and VSS on the right, one scale up to 31.6 mV). The
shifted bump run (``make ir-shift``) was not run, since the nominal run already fails.
