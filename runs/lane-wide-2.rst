lane-wide-2: the wide lane routed and signed off
================================================

The flow files landed with this record, on 5150f60. ``make lane-views`` at NUM_CORES = 4 from
synthesis, ``make lane-views-update``, then ``signoff run signoff/tpa_lane.toml --record -j 4``.
The floorplan is lane-wide-1's, with the second set of M5 straps over the whole core, the
shared pin channels included (``flow/tpa_lane/pdn.tcl``, R30 in the design review).

Hold margin
-----------

Release 1.0 repaired hold to 30 ps past the limit on every path, because routing had moved
the input ports' paths up to 21 ps closer to a miss at FF. The margin now follows the paths
that need it: repair aims 15 ps past the limit (``HOLD_SLACK_MARGIN`` in
``flow/tpa_lane/route.mk``), and ``constraints/tpa_lane/flow.sdc`` times the input ports 15 ps
early on top of that. The sign-off mode files keep the ports as they were. Hold buffers are
counted as the cells named ``hold*`` in the final database.

Results
-------

Flow slack is the flow's own report at SS, with ideal clocks at placement. Sign-off figures
come from the run's report.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (lane-route-2)
     - lane-wide-2
   * - die
     - 84.672 x 180.0 um, 15,241 um^2
     - 180.036 x 84.51 um, 15,215 um^2
   * - setup after detailed placement (flow)
     - not recorded
     - +49.9 ps
   * - setup at SS (sign-off)
     - +6.5 ps
     - +29.1 ps
   * - hold at FF / SS (sign-off)
     - +19.5 ps / not recorded
     - +10.4 ps / +33.6 ps
   * - hold buffers
     - 7,205 (lane-route-2 quotes about 8,000)
     - 3,796
   * - standard cells with taps (without, from the SLVT share script)
     - 49,112
     - 45,517 (43,433, SLVT 23.7%)
   * - cell area (sign-off)
     - 5,942.7 um^2
     - 5,652.2 um^2
   * - wire length (sign-off)
     - 180,753 um
     - 188,348 um
   * - detailed route markers
     - 0
     - 0 after 7 iterations (65 minutes at 4 threads)
   * - static IR drop, VDD / VSS
     - 0.306 / 0.302%
     - 0.372 / 0.399%
   * - worst slew at SS (sign-off)
     - not recorded
     - 237.5 ps (limit 320 ps)
   * - power (sign-off)
     - 56.63 mW
     - 55.99 mW
   * - insertion at SS, slow view max_clock_tree_path
     - 261 ps
     - 225.2 ps rise, 239.6 ps fall

The sign-off run ends::

   SIGNOFF PASS tpa_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record

and runs/signoff.csv holds its figures. Port skew is 11.3 ps at SS against 50 ps, and the
worst clock slew 56.0 ps at TT against 60 ps. The first whole run on the same database, before
the committed views were updated, failed only ``rebuilt`` (the views in ``views/tpa_lane``
were the trial's) and ``record``.

The IR map is ``tpa_lane_ir_4.png``, drawn by ``scripts/ir_map.py`` from the run's ir check
(VDD on the left, VSS on the right, one scale up to 2.79 mV). The VSS peak now sits on a clock
buffer of multiplier 1 in the band above the banks, at (118.1, 69.7) um, and the channels no
longer stand out. The layout pictures are ``tpa_lane_place_2.png`` and
``tpa_lane_final_2.png`` (``scripts/layout_picture.tcl``).

Other checks
------------

- ``make lane-check`` on the final database: every floorplan rule passes, with 3,523 scan
  flops on eight chains of 440 or 441.
- ``make check-scan-lane-final``: 9 passed, 0 failed.
- ``make check-slvt-lane`` on the final database: SLVT 23.7% against 28%, utilization 58.1%.
- The lane's insertion and skew inside the array come from the flat checks of the top's run,
  not from this record. Four-state simulation is of the RTL, which did not change, and is
  not repeated here.
