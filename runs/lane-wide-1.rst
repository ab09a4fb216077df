lane-wide-1: the lane in the wide outline, placed and routed as a trial
=======================================================================

Working tree on 5150f60 with the wide lane's floorplan (``flow/tpa_lane/config.mk``,
``macros.tcl``, ``pins.tcl``, ``pdn.tcl``, ``abstract.tcl``), a hold margin of 15 ps with 15 ps
more on the input ports, and the bank clock chain of ``flow/common/post_cts.tcl`` placed
outward from each bank's pin edge. ``make lane-place`` at NUM_CORES = 4, an early abstract
written from the placed database for the top's floorplan work, then route, finish and views
in a separate work area, and ``signoff run signoff/tpa_lane.toml`` on the result.

Floorplan
---------

The die is 180.036 x 84.51 um (15,215 um^2), with 1.08 um core margins. The seven banks stand
in one row on the south core edge, in pairs facing each other across 10 um pin channels::

   a0 MY 1.08 | a1 R0 27.80 | b0 MY 46.52 | b1 R0 73.24 | d0 MY 91.96 | d1 R0 118.68 | d2 MY 137.40

Pairs stand two halos apart back to back, and d2's pins face the open rows at the east end.
The signal pins are on the north edge on M5, the ingress, sequencer, reset and scan inputs
west of the clock port, which sits at the middle of the edge (89.868 um), and scan outputs,
BIST status and egress east of it, ending at d1's east edge (135.40 um). The channels are full
soft blockages, and d2 keeps a 2.5 um keep-out on its pin side. ``scripts/check_floorplan.tcl``
passes on the placed database (bank orientations, pin side, clock at the middle, utilization).

The abstract blocks M1 to M5 over the whole die and M6 over the die less the supply strap
pairs, so the top routes nothing over the lane below M7.

Results
-------

Placement with ideal clocks at SS, scan flops, clock gates, OCV and uncertainty in, from
``report_worst_slack`` after detailed placement: +61.9 ps, 40,628 instances. The routed trial
had no detailed routing marker. Its sign-off failed two checks::

   FAIL  ir     drop/VSS 0.60786 % (at most 0.6), 4.25 mV at clkbank_3_4 (69.66, 42.12)
                drop/VDD 0.52514 % (at most 0.6), 3.68 mV at clkbuf_4_7_0_u_mul1/stage_clk[2]
   FAIL  record the figures differ from release 1.0's row

Setup at SS was +35.4 ps, hold +9.1 ps at FF and +38.0 ps at SS, the worst slew 245 ps, and
the trial database held 3,855 hold buffers.

Cause and fix
-------------

The VSS peak sits in the b0/b1 pin channel, on a buffer of bank b1's clock chain. The second
set of M5 straps, halfway between the first, stopped at the channels, so the chain's BUFx12
cells there drew their current along the 18 nm rails to via stacks 5.4 um apart.
``flow/tpa_lane/pdn.tcl`` now runs the second set over the whole core, channels included. The
main build with that grid is lane-wide-2.

Other checks
------------

On the trial's final database the floorplan check passed, ``make check-scan-lane-final``
flushed all eight chains (9 passed, 0 failed), and ``make check-fourstate`` gave 14 passed,
0 failed. These figures are the trial's. lane-wide-2 replaces the trial and repeats its checks.
