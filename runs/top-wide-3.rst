top-wide-3: grid halo, wide leaves split, and an ECO that routes the die again
==============================================================================

Commit 77aeb8e on the committed views of run lane-wide-2, with the lane abstract of commit
31f4721, whose M6 supply straps are cut into 15 pieces. ``make top-final`` at TOP_CORES = 12
from synthesis. The commit carries four fixes for the misses of run top-wide-2:

- the lanes' grid halo is 0.5 um above and below each lane (``pdn.tcl``), so the spine's edge
  rails get the full via stacks of every other rail;
- after the tree is built, each clock leaf whose loads span more than 60 um is cut by position
  into groups, each with a buffer of the leaf's kind at its centre (``clock_trunk.tcl``);
- the flow's slew repair aims 10% under the limit, and its closing repair on the global routes
  gives the egress field registers' clock pins 20 ps more hold uncertainty, in the flow only
  (``route.mk``, ``global_route_end.tcl``);
- the ECO stage, after its swaps, buffers what they leave (a stronger driver up the cell's
  ladder for a slew pin, delay buffers ahead of a hold pin), legalizes only the new and
  resized cells, and routes the whole die again from its global routes (``eco.tcl``).

Tree and global route
---------------------

The leaf split adds 13 buffers. The lanes' clock pins arrive at 239.4 to 240.3 ps at SS and the
spine's core registers at 457.2 ps. Global routing ends with no overflow, setup +9.19 ps and
hold +4.81 ps. Its repair found 128 slew violations and inserted 168 buffers in 122 nets and
resized 44 cells, and hold repair added 219 buffers. The design area is 65,122 um^2.

Detailed routing converges in 14 iterations and 1 h 00 min::

   8745 1439 1049 189 156 153 152 145 145 134 23 7 7 0

A control run without the 20 ps hold uncertainty at the egress fields added 97 hold buffers in
place of 219, and its detailed routing was stopped after 2 h 03 min, still at 16 markers::

   8033 1180 803 114 72 68 68 26 18 18 16

On the control's global routes the IR script read 1.34% VDD and 1.31% VSS, and no clock pin was
over 60 ps, so the halo and the leaf split were judged there before routing.

ECO
---

The swaps took 15 drivers to their faster twins for slew (24 pins over, then 1) and 382 cells to
their slower twins for hold (232 endpoints, then 7, then 3). Two misses were left by the
stage's own estimate:

- ``output1438/Y``, 325.2 ps against 320 ps. It drives ``scan_out[8]``, whose pin is on the west
  edge (x 0.1, y 101.4 um), from the buffer's place at (187.4, 101.0) um beside the chain's last
  register.
- hold -3.42 ps at ``u_sequencer/seq_q_half[2]$_DFF_P_/SI``.

The first version of the new ECO routed again only the touched nets and their neighbours. The
router then stopped on pins that no change had reached::

   [ERROR DRT-1231] ... u_sequencer/g_limb_modulus[1].modulus[12] ... SE
   [ERROR DRT-1231] ... u_queue/g_entry[2].limbs[13] ... SE

The pins lie 14 and 27 um from the nearest new cell. A retry with those nets destroyed too went
from 421 to 271 markers and stayed between 271 and 710 for 40 iterations (M1 and M2 spacing), so
it was stopped. The committed ECO destroys the wires of every signal net and keeps the global
routes. On this run it stepped ``output1438`` from BUFx2 to BUFx3 (216.3 ps) and put three delay
buffers ahead of scan inputs:

.. list-table::
   :header-rows: 1

   * - Buffer
     - Pin
     - Hold before
     - Hold after
   * - ``eco_hold_0``
     - ``u_sequencer/seq_q_half[2]`` SI
     - -3.42 ps
     - +7.87 ps
   * - ``eco_hold_1``
     - ``u_sequencer/seq_rd_valid[2]`` SI
     - +3.00 ps
     - +14.64 ps
   * - ``eco_hold_2``
     - ``u_egress/egress_fields[93]`` SI
     - +4.02 ps
     - +15.31 ps

The wires of 19,865 nets were removed, and detailed routing from the kept guides converged in
11 iterations and 35 min::

   8427 1419 892 171 129 123 121 117 116 113 0

After extraction the stage reads setup +17.98 ps at SS and hold +2.5 ps at FF
(``u_egress/egress_fields[3]`` SI).

Sign-off
--------

Two whole runs of ``signoff run signoff/beguine_tpa.toml`` were made. The first, on the
swaps-only layout (the same run with ``ECO_REROUTE = 0``), finished::

   SIGNOFF OPEN beguine_tpa (not signed off): 27 passed; open: electrical, record

Its only electrical miss was ``output1438/Y`` at 325.2 ps in func, mbist, shift and capture at
SS, which the committed ECO mends. Its drc passed in 2,916 s at ``-j 3``.

The second ran with ``--record`` on the final layout above. Every check that had finished when
the machine running it was shut down passed: lock, placement, size, structure, design, equiv,
grid, crossings, parasitics, bench, electrical (25 of 25 items), slack (72 of 72), corners, rtl,
power, routing, coverage, macros, ir, lvs, exceptions, clocks, constrained, sdc and gatesim. Its
drc, levels and record checks had not finished, so it gave no verdict, no row in
runs/signoff.csv and no report that survives. The release run rebuilt this layout from a clean
clone, and its whole sign-off passed (SIGNOFF PASS, 28 checks, runs/release-1.1.rst). The
last column below gives that run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - top-wide-2
     - swaps only
     - final layout (release-1.1)
   * - slew at SS, pins over 320 ps
     - 5, worst 332 ps
     - 1, 325.2 ps
     - 0
   * - setup at SS
     - +29.4 ps
     - +19.2 ps
     - +18.0 ps
   * - hold at FF
     - -14.9 ps, 12 endpoints
     - +0.6 ps
     - +2.8 ps
   * - clock slew at TT
     - 95.3 ps, 39 pins over 60 ps
     - 53.3 ps
     - 52.7 ps, worst ``u_egress/egress_fields[295]``
   * - port skew at SS
     - 29.2 ps core, 8.6 ps AXI
     - 28.9 ps core, 8.7 ps AXI
     - 28.5 ps core, 8.6 ps AXI
   * - static IR drop, VDD / VSS
     - 4.52 / 2.21%
     - 
     - 1.349 / 1.336% (limit 1.8%)
   * - drc
     - pass
     - pass
     - pass

Other checks
------------

On the final layout:

- ``make check-slvt``: SLVT 22.9% of the whole array's 192,456 cells; top utilization 14.8%.
- ``make top-check``: every rule passes.
- ``make check-scan-top``: 42 passed, 0 failed, all 32 lane chains reached through the top.
- ``make check-fourstate``: 14 passed, 0 failed.
- ``make check-gates-flat``: 12 passed, 0 failed (MBIST of all 34 macros, the workload and the
  egress stall patterns); random slices took 355.125 cycles, the pattern run 320 and the toggle
  run 512.

``make check-flat-clock``, ``make -k check-flat-timing`` and ``make ir-shift`` were not run on
this layout before the machine was lost. The release run made them on the same layout, and all
pass. Flat core insertion is 431.4 to 503.8 ps, so the flat skew is 72.5 ps against 94.4 ps in
release 1.0 and 99.4 ps in top-wide-2. The latest sinks are now the spine's ingress data
registers (503.8 ps) and the earliest the ingress control and address registers of lane 3
(431.4 ps). The lanes' own sinks lie between, at 436.6 to 475.8 ps. The egress field registers,
the latest sinks of top-wide-2, are no longer at either end. Which of this run's changes moved
them was not traced. The layout picture is ``beguine_tpa_final_6.png`` and
the IR map ``beguine_tpa_ir_6.png`` (VDD 9.44 mV on the left, VSS 9.35 mV on the right).
