release-1.0: both levels from a clean clone
============================================

Release 1.0 is commit af9ec35. It was built with ``make signoff`` in a fresh clone of that
commit, with an empty ``build/``, so every stage of both levels ran from the sources. The lane
flow ran at 4 threads and the top's at 12, side by side, as ``scripts/signoff_all.sh`` starts
them. The top is built on the committed lane views, so only its GDS merge waited for the lane.
The run took 2 h 49 min, from 21:49 to 00:38 UTC.

The result is the layout of runs top-strip-8 and lane-route-2 again, bit for bit, and the top
is not signed off. Its whole sign-off leaves the slew limit at the crossing's receivers open
(241 pins over) and the record row that waits for a pass, both on signoff/pending. Every
other check of both levels passes, and so do all our own checks.

Verdicts
--------

The script's last lines::

   ok   signoff-tpa_lane
   SIGNOFF PASS tpa_lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   ok   signoff-beguine_tpa
   SIGNOFF OPEN beguine_tpa (not signed off): 27 passed; open: electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults
   ...
   ok   handoff
   SIGNOFF-ALL FAIL: signoff-beguine_tpa

The script fails the run because only a PASS counts. From the top's report::

   OPEN  electrical   13 of 25 items passed, 541 s
           fail slew/func/SS: 241 pins over; worst crossing_receive_276/A 0.8173 ns (at most 0.32), ...
   OPEN  record       0 of 1 items passed, 0 s

The lock check found no locked limits beside the clone, so it was not applicable there.
``signoff lock`` in the project's own checkout, at the same files, gives
``pass files: 0 of 2 locked files are missing or changed``.

Durations
---------

.. list-table:: Steps of ``make signoff``
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
   * - ``top-eco``: top from RTL to its routed and mended database
     - 21:49
     - 54 min
   * - ``lane-final``: lane from RTL to GDS
     - 21:49
     - 81 min
   * - ``lane-views``: abstract and Liberty at SS, TT and FF
     - 23:10
     - 3 min
   * - ``top-final``: the top's finish and GDS with the lanes merged
     - 23:12
     - 3 min
   * - whole sign-off of the lane (``-j 4``)
     - 23:15
     - 19 min
   * - whole sign-off of the top (``-j 4``)
     - 23:34
     - 40 min
   * - four-state run, lane floorplan check, scan shift of both levels
     - 00:15
     - 4 min
   * - MBIST and workload on the flat final netlists
     - 00:18
     - 6 min
   * - flat timing, every mode at SS and FF
     - 00:24
     - 11 min
   * - flat clock, SLVT share, IR maps
     - 00:35
     - 1 min
   * - ``handoff``
     - 00:36
     - 1 min

.. list-table:: Flow stages (ORFS's elapsed times)
   :header-rows: 1

   * - Stage
     - tpa_lane
     - beguine_tpa
   * - synthesis
     - 2 min 12 s
     - 40 s
   * - floorplan, macros, taps, grid
     - 1 min 23 s
     - 1 min 5 s
   * - placement
     - 4 min 34 s
     - 4 min 4 s
   * - clock tree and its repair
     - 5 min 51 s
     - 8 min 56 s
   * - global route and closing repair
     - 8 min 16 s
     - 4 min 19 s
   * - detailed route
     - 54 min 30 s
     - 31 min 49 s
   * - ECO (extraction, swaps, extraction)
     - 
     - 1 min 40 s
   * - fill, finish and report
     - 3 min 17 s
     - 3 min 2 s

The top's detailed route ended with no marker after 8 iterations (7,686, 1,475, 1,209, 159,
26, 19, 19, 0), as in top-strip-8.

Differences from the closure figures
------------------------------------

There are none. Both levels' routed and final databases and their final netlists are
byte-identical to those of lane-route-2 and top-strip-8:

.. list-table::
   :header-rows: 1

   * - File (sha1, first 12 digits)
     - tpa_lane
     - beguine_tpa
   * - 5_route.odb
     - 7f8c61d9c94a
     - e1917ffae2a2
   * - 6_final.odb
     - 10eaed198d6d
     - d807093000be
   * - 6_final.v
     - 3cdcd011ce36
     - d79457a389af

The GDS files of both levels have the same length as before and differ only in the dates of
their library and cell header records (1 BGNLIB and 195 BGNSTR records in the lane, 1 and
233 in the top). Every figure of both sign-off reports equals top-strip-8's and the lane's
earlier sign-off, apart from the RTL simulation time. The two checks that failed in
top-strip-8's report, routing and lvs, failed there only because their pending rows had not
yet been removed; here they pass. Our own checks give the same figures:

.. list-table::
   :header-rows: 1

   * - Check
     - release-1.0
   * - flat timing, func at SS
     - setup +41.74 ps, hold +11.74 ps
   * - flat timing, func at FF
     - setup +249.80 ps, hold +5.01 ps
   * - flat timing, shift at SS and FF
     - setup +179.31 and +261.55 ps, hold +11.74 and +5.01 ps
   * - flat clock, ``core_clk``
     - insertion 492.4 ps, skew 94.4 ps, top part 235.4 ps, lane to lane 4.7 ps
   * - flat clock, ``axi_clk``
     - insertion 528.6 ps, skew 15.3 ps
   * - SLVT share
     - 21.3% of 207,837 cells (top 17.5%)
   * - scan shift
     - 42 checks at the top, 9 in the lane, every chain, no flop unchained
   * - gate simulation on the flat final netlists
     - 12 runs, among them MBIST of all 34 macros from three random starts and from all ones
   * - four-state run
     - 14 checks
   * - static IR drop at the power-virus power
     - top 1.478% VDD, 1.211% VSS (share 1.8%); lane 0.306% VDD, 0.302% VSS (share 0.6%)
   * - both levels' drops added, at 1.25 times that power
     - 2.23% VDD, 1.89% VSS (at most 3%)

The IR maps of this run are runs/beguine_tpa_ir_4.png, byte-identical to the map of
top-strip-8 committed under that name, and runs/tpa_lane_ir_3.png. The lane's map differs from
runs/tpa_lane_ir_2.png, which an earlier sign-off of the same layout drew, in 12,362 of its
132,480 pixels, with the same worst drops to two digits. The layout picture in the README
(runs/beguine_tpa_final_4.png) also has the same pixels when drawn from this run's database.

Hand-off
--------

``make handoff`` wrote the views of both levels from this run into ``build/handoff/``: GDS (the
top with the lanes merged), LEF, Liberty at SS, TT and FF, each corner written in a session of
its own, the final netlists, SPEF at SS and FF from the sign-off's extraction, and the SDC of
each mode. doc/integration.rst gives this run's figures.

Earlier attempts
----------------

Two earlier attempts at the release did not finish. The first, in a clean clone of an earlier
commit, rebuilt the lane, which signed off again (SIGNOFF PASS, 29 checks, with a final
netlist identical to lane-route-2's), but its top was top-strip-7's flow, which did not route
(runs/top-strip-7.rst). The second resumed that clone on top-strip-3's flow and was stopped in
detailed routing once top-strip-8 was under way, so that the routing fix came first. Neither
gave figures that are used here.

What was not run or is open
---------------------------

* The top is not signed off: electrical stays open after five routed attempts (see
  signoff/pending), and runs/signoff.csv has no row for the top.
* The top's IR check with the bump grid moved by half a pitch (``make ir-shift``) is not part
  of ``make signoff``. It was run on this run's database afterwards and passes with 1.17% on
  VDD and 1.21% on VSS against the top's 1.8%.
* ``signoff run --release`` was not run, since it fails on the open rows by design.
