release-1.1: both levels from a clean clone, signed off
=======================================================

Release 1.1 is commit bde1f31. It was built with ``SIGNOFF_RECORD=1 make signoff`` in a fresh
clone of that commit, with an empty ``build/``, so every stage of both levels ran from the
sources. The lane flow ran at 4 threads and the top's at 12, side by side, and the lane's whole
sign-off ran while the top was still routing. The run took 2 h 57 min, from 03:50 to 06:47 UTC.

Both levels sign off, and every one of our own checks passes. The top's layout is that of run
top-wide-3, whose own whole sign-off had been cut off before its drc, levels and record checks
finished. The two runs/signoff.csv rows (the lane's figures unchanged, the top's first) come
from this run.

Verdicts
--------

The script's last lines::

   ok   signoff-tpa_lane
   SIGNOFF PASS tpa_lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   ok   top-eco
   ok   top-final
   ok   signoff-beguine_tpa
   SIGNOFF PASS beguine_tpa: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   ...
   ok   handoff
   SIGNOFF-ALL PASS

The record check is not applicable in a run with ``--record``, which writes the figures in
place of comparing them (``N/A record 17 figures were written to runs/signoff.csv, not
compared``). The lock check found no locked limits beside the clone. ``signoff lock`` in the
project's own checkout, at the same files, gives ``LOCK PASS``.

From the top's report::

   PASS  electrical   25 of 25 items passed, 245 s
   PASS  slack        72 of 72 items passed, 246 s
   PASS  ir           2 of 2 items passed, 463 s
   PASS  clocks       32 of 32 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 1156 s
   PASS  drc          3 of 3 items passed, 1410 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

Figures
-------

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - tpa_lane
     - beguine_tpa
   * - die
     - 180.036 x 84.51 um, 15,215 um^2
     - 381.834 x 215.19 um, 82,167 um^2
   * - setup at SS, every mode but shift
     - +29.1 ps
     - +18.0 ps
   * - hold at FF / SS
     - +10.4 / +33.6 ps
     - +2.8 / +15.1 ps
   * - slew, capacitance and fanout
     - no pin over
     - no pin over
   * - clock slew at TT
     - 56.0 ps (at most 60)
     - 52.7 ps, ``u_egress/egress_fields[295]``
   * - port skew at SS
     - 11.3 ps
     - 28.5 ps core, 8.6 ps AXI4-Lite (at most 50 and 100)
   * - power at TT on the workload
     - 56.0 mW
     - 275.7 mW, the lanes included
   * - static IR drop, VDD / VSS
     - 0.372 / 0.399% (at most 0.6)
     - 1.349 / 1.336% (at most 1.8)
   * - routing markers, drc
     - 0, pass
     - 0, pass

.. list-table:: Our own checks on the same layouts
   :header-rows: 1

   * - Check
     - release-1.1
   * - flat timing, func, mbist and capture at SS
     - setup +17.98 ps, hold +15.11 ps
   * - flat timing, every mode at FF
     - setup +235.14 ps, hold +1.43 ps
   * - flat timing, shift at SS
     - setup +107.30 ps, hold +15.11 ps
   * - flat clock, ``core_clk``
     - insertion 431.4 to 503.8 ps (at most 600), skew 72.5 ps (at most 100), top part 237.0 ps
       (at most 280), lane to lane 1.2 ps (at most 30)
   * - flat clock, ``axi_clk``
     - insertion 530.0 ps (at most 700), skew 15.5 ps
   * - SLVT share
     - 22.9% of 192,456 cells (top 15.9%, lane 23.7%)
   * - utilization outside the macros
     - top 14.8%, lane 58.1%
   * - scan shift
     - 42 checks at the top (32 of 32 lane chains reached), 9 in the lane, no flop unchained
   * - gate simulation on the flat final netlists
     - 12 runs, MBIST of all 34 macros and the workload among them, from three random starts and
       all ones
   * - four-state run
     - 14 checks
   * - lane floorplan check
     - every rule passes
   * - IR at the half-pitch shifted bump map (``make ir-shift``)
     - 1.202% VDD, 1.165% VSS (at most 1.8)
   * - both levels' drops added, at 1.25 times the simulated power
     - 2.15% VDD, 2.17% VSS (at most 3%)

The shifted bump run is not part of commit bde1f31's ``make signoff``. It was run by hand in
the same clone after the script ended, and the script now runs it as its last check.

The flat hold at FF, +1.43 ps, is 1.3 ps under the top's own sign-off figure. The path runs
into a scan input in the spine, and the margin is thin. A change to the top's placement or
tree can turn it into a miss that only flat timing shows.

Durations
---------

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - ``lane-final``: lane from RTL to GDS
     - 03:50
     - 98 min
   * - ``lane-views``: abstract and Liberty at SS, TT and FF
     - 05:28
     - 2 min
   * - whole sign-off of the lane (``-j 4``), beside the top's ECO
     - 05:30
     - 20 min
   * - ``top-eco``: top from RTL to its routed and mended database
     - 03:50
     - 124 min
   * - ``top-final``: the top's finish and GDS with the lanes merged
     - 05:54
     - 4 min
   * - whole sign-off of the top (``-j 8``)
     - 05:58
     - 24 min
   * - four-state run, lane floorplan check, scan shift of both levels
     - 06:22
     - 3 min
   * - MBIST and workload on the flat final netlists
     - 06:25
     - 7 min
   * - flat timing, every mode at SS and FF
     - 06:32
     - 13 min
   * - flat clock, SLVT share, IR maps, ``handoff``
     - 06:45
     - 2 min

.. list-table:: Flow stages (ORFS's elapsed times)
   :header-rows: 1

   * - Stage
     - tpa_lane
     - beguine_tpa
   * - synthesis
     - 2 min 32 s
     - 40 s
   * - floorplan, macros, taps, grid
     - 1 min 53 s
     - 1 min 17 s
   * - placement
     - 8 min 10 s
     - 9 min 7 s
   * - clock tree and its repair
     - 4 min 54 s
     - 8 min 47 s
   * - global route and closing repair
     - 7 min 26 s
     - 7 min 6 s
   * - detailed route
     - 69 min 27 s
     - 53 min 51 s
   * - ECO (swaps, buffers, the die routed again, extraction)
     - 
     - 42 min
   * - fill, finish and report
     - 3 min 12 s
     - 3 min 50 s

The top's detailed route ended with no marker after 14 iterations, and the ECO's route from the
kept global routes after 11 (8,427, 1,419, 892, 171, 129, 123, 121, 117, 116, 113, 0), both as
in run top-wide-3. The ECO made the same changes: 15 drivers swapped for slew, 382 cells for
hold, ``output1438`` from BUFx2 to BUFx3 and the three delay buffers ``eco_hold_0`` to
``eco_hold_2``.

Reproduction
------------

The lane's committed views (``views/tpa_lane/``, LEF and Liberty at three corners) equal those
that this run wrote, byte for byte, and its sign-off figures equal run lane-wide-2's, so its
runs/signoff.csv rows did not change. The top's global route repaired the same 128 slew
violations with the same 168 buffers and added the same 219 hold buffers as run top-wide-3, and
its IR map and layout picture have the same pixels as that run's ``beguine_tpa_ir_6.png`` and
``beguine_tpa_final_6.png`` (the IR map is byte-identical). The lane's IR map is
byte-identical to ``tpa_lane_ir_4.png`` from run lane-wide-2. The databases of run top-wide-3
were lost with the machine that held them, so no file hash of that run can be compared.

.. list-table:: This run's files (sha1, first 12 digits)
   :header-rows: 1

   * - File
     - tpa_lane
     - beguine_tpa
   * - 6_final.odb
     - ac3a31d8f15a
     - aee9df9e1cab
   * - 6_final.v
     - 2d3c52899e82
     - 76d86e913c17
   * - 6_final.gds
     - e733c51940ac
     - 95192fd95ca1

Hand-off
--------

``make handoff`` wrote the views of both levels from this run into ``build/handoff/``: GDS (the
top with the lanes merged), LEF, Liberty at SS, TT and FF, each corner written in a session of
its own, the final netlists, SPEF at SS and FF from the sign-off's extraction, and the SDC of
each mode. doc/integration.rst gives this run's figures.

What was not run or is open
---------------------------

* The whole run was made once. Its repeatability rests on the matches above, not on a second
  run.
* The mutants check passes, with the survivors listed in doc/bench_notes.rst that are answered
  by argument rather than by a test.
* Every figure that touches a macro is an estimate, since the SRAM and register file views are
  typical only (the sign-off's own notes say so for slack, power and IR).
