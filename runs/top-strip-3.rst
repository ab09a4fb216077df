top-strip-3: the clock routed first, through detailed routing and timing sign-off
=================================================================================

The top was routed again from top-strip-2's clock tree with ``make top-final`` at 12 threads,
on the scripts of commit ffa8e9a, which run the global router in its resistance-aware mode
(clock nets get their layers first). The global route stage is described in
`top-strip-2 <top-strip-2.rst>`_. Its detailed routing was stopped by the end of a session in
its tenth iteration and restarted from the global route on the same database; this record
covers the restarted run, the timing part of the sign-off and our own clock and timing checks.
The crossing cells of this layout are still placed beside their loads, so its slew misses are
the old ones.

Detailed route
--------------

Detailed routing ran from 22:55 to 01:45 (2 h 50 min, 12 threads, with trial runs of the
next layout beside it). The marker counts after each iteration were 6,266, 1,453, 1,186, 232,
157, 129, 119, 89, 88 and 88 for the first ten, 22 after the 20th, 12 after the 30th and 2 at
the 40th, where it stops. Both lie in the pin gap at egress buffer macro 2's west edge, as in
top-strip-2:

::

   Metal Spacing  u_egress/g_macro[2].u_regfile/u_macro, u_egress/_0209_   M4 (125.603, 198.672)
   Short          u_egress/read_data[173], crossing_wire_455              M6 (125.461, 202.240)

Timing sign-off
---------------

``signoff run signoff/beguine_tpa.toml --only timing`` (4 threads) on this layout ended with
parasitics, corners, exceptions, constrained and sdc passing, and clocks passing except for
its pending row, which no longer covers a miss. Against top-strip-2:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-strip-2
     - top-strip-3
   * - setup, SS, func
     - -10.2 ps
     - +53.3 ps
   * - hold, FF, every mode
     - -16.4 ps (41 endpoints)
     - -4.1 ps (2 endpoints)
   * - output hold, FF
     - -18.3 ps (179 ports)
     - met
   * - port skew, core_clk
     - 61.7 ps
     - 26.0 ps
   * - clock skew, core_clk
     - not recorded
     - 67.1 ps
   * - strip / spine registers, mean at SS
     - 410.1 / 515.2 ps
     - 409.5 / 450.8 ps
   * - pins over the slew limit, SS
     - 391
     - 340

The spine's registers now arrive 64 ps earlier than in top-strip-2 and the strip's alike, so
the strip leads the spine by 41 ps instead of 105 ps, which is what the strip's lead of
20 ps on the placement estimate and the clock routes' own delay give. The two hold misses are
one scan path into ``u_ingress/ing_data[116]`` (from ``u_sequencer/egr_rd_addr[7]``) at
-4.1 ps and a core_clk to axi_clk path into ``u_axil/rdata[29]`` at -2.3 ps:

::

   fail hold/func/FF: -0.004069 ns, u_sequencer/egr_rd_addr[7]$_DFF_P_/QN to u_ingress/ing_data[116]$_DFF_P_/SI; 2 of 8030 endpoints miss
   fail slew/func/SS: 340 pins over; worst crossing_receive_304/A 1.076 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row beguine_tpa:clocks: remove the row

The slew misses are the crossing's, as in top-strip-2; its fix is the next run.

Our own checks
--------------

.. image:: beguine_tpa_final_3.png
   :width: 200
   :alt: routed top of top-strip-3; the crossing wires that run on M3 fill the middle channel

The picture shows the crossing wires that took the middle channel on M3 (green) rather than
M7 over the lanes.

On sign-off's netlist and parasitics of this layout and the lane's of its whole sign-off:

::

   make check-flat-clock    core_clk insertion 423.6 to 505.2 ps, skew 81.6 ps: pass
                            axi_clk insertion 512.6 to 528.3 ps, skew 15.8 ps: pass
                            lane clock entry 231.8, 235.3, 231.3, 235.3 ps (lanes 0 to 3)
                            top part 235.3 ps (at most 259), lane to lane 4.6 ps: pass
   make check-flat-timing   SS, every mode: setup +45.2 ps (shift +183.8), hold +11.7 ps: PASS
                            FF, every mode: hold -4.07 ps, the sign-off's scan path: FAIL

With the clock nets routed first, the lane taps' routes no longer detour, and the east lanes'
pins arrive within 4 ps of the west lanes' (60.4 ps apart in top-strip-2). Every flat clock
figure is now within its budget.

Whole sign-off
--------------

Neither later placement of the crossing routed (`top-strip-4 <top-strip-4.rst>`_,
`top-strip-5 <top-strip-5.rst>`_), so this layout had its whole sign-off afterwards
(``signoff run signoff/beguine_tpa.toml -j 8``, signoff 1.6d, 31 minutes, on the commit that
adds this section, whose crossing scripts are again those of ffa8e9a that built this layout):

::

   SIGNOFF OPEN beguine_tpa (not signed off): 25 passed; open: routing, lvs, slack, electrical, record
   fail shorts: 1 shorts: crossing_wire_455 to u_egress/read_data[173]
   fail slew/func/SS: 340 pins over; worst crossing_receive_304/A 1.076 ns (at most 0.32)
   fail hold/func/FF: -0.004069 ns, u_sequencer/egr_rd_addr[7]$_DFF_P_/QN to u_ingress/ing_data[116]$_DFF_P_/SI

Every open item is a row of signoff/pending. Function, logic, equivalence, crossings, bench,
gate simulation, coverage, mutants, ir, power, grid, drc (on 168 of 840 windows) and the
timing checks other than slack and slew pass. The mutants leave two survivors, both argued in
doc/bench_notes.rst. Our own checks on the same layout:

::

   make check-slvt          lane 21.7%, top 15.8%, whole array 21.2% SLVT: PASS
   make check-scan-top      40 chains, 17,470 scan flops: every chain PASS
   make check-gates-flat    12 runs on the flat final netlists (MBIST of 34 macros, workload
                            256 cycles a slice, stream patterns): 12 passed

What was not run
----------------

- No ECO was run on the two hold misses or the two markers.
