Design review
=============

The plan was reviewed before design work by reviewers who had no part in it. They worked
concrete cases through it and reported only faults that they could show, and the plan was then
fixed. R1 to R9 are those findings. R10 to R13 are four further cases, settled as rules in the
Beguine-TPA specification. R14 to R16 come from the review of the port strip change, which
followed the first routed top (run top-route-1), and R17 to R19 are the faults that run itself
showed. R20 to R26 come from the routed runs of the design with the strip (top-strip-1 to
top-strip-10). R27 to R29 come from the review of the wide lane outline of release 1.1, which
was read against the requirements and the whole plan with the outline, crossing, clock, bump
and strip figures worked again. Each of its three faults was checked against the macro views
before the plan was fixed. R30 to R35 are faults that the runs of the wide outline showed, and
R36 to R38 faults in the bump map, the scan enable timing and the reset crossing reasons of
release 1.1.

Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - The kit's model of ``fakeram_256x64`` ORs a write into the old word. From the third limb
       on, ingress into a reused half then yields wrong operands, and March C- fails on every
       lane bank. The kit's ``fakeregfile_64x64`` model has single-port pins and does not bind to
       the two-clock LEF.
     - high
     - The project simulates with its own model of each macro, overwriting on a write, with the
       LEF's pins and the register file's write mask tied high.
     - ``+test=workload`` (ten or more limbs, so each half is reused), ``+test=mbist`` on RTL,
       and ``make check-gates-flat`` (MBIST and the workload on the flat final netlists, all 34
       macros passing)
   * - R2
     - After the last limb, with egress held off, results wait in the egress buffer while the
       sequencer looks idle. An MBIST start is then taken, drops a presented ``egress_valid``
       and overwrites the buffer, losing 768 results.
     - high
     - MBIST starts only with the queue empty, no limb in flight, the egress buffer and output
       register empty and ``egress_valid`` low. Otherwise the write gets SLVERR.
     - ``+test=ingress_order`` (starts with results buffered and egress held off, and with the
       last beat presented, get SLVERR, then every result is delivered)
   * - R3
     - With ``rst_n`` low and ``axil_rst_n`` high, writes to core-side registers (MBIST start,
       descriptor push, event clears) get OKAY while the logic behind them is in reset, and are
       lost or act late.
     - high
     - The AXI4-Lite block sees the synchronized core reset and answers core-side accesses
       with SLVERR and no effect until it ends.
     - ``+test=reset_core`` (accesses during the reset and in the first cycle after it)
   * - R4
     - Measured from first ingress to last egress over eight slices, the throughput comes to
       about 290 cycles a slice against the 256 of the hardware, because the pipeline fill is
       counted.
     - medium
     - ``FIGURE slice_cycles`` is the spacing of the last egress beats of slices 2 and 10,
       divided by eight.
     - ``+test=workload``, goal ``bench_slice_cycles`` at most 256
   * - R5
     - A narrower digit only adds logic, and at two stages a digit any w of 9 or less reaches
       the 18-cycle bound, so one long-path fix at placement would break it.
     - medium
     - Digits of 10 bits or less take one stage, which gives 14 or 16 cycles at every w. w is
       set from the placed cell count within the latency rule, and stays 14 if the lane is over
       26,000 cells there.
     - cell counts at synthesis and placement, and the multiplier's trial synthesis at every
       w, in run record lane-place-1; the bench's result and latency checks in every run at
       the chosen w
   * - R6
     - The core clock insertion was split 330 ps top and 230 ps lane. A lane tree from its
       spine-edge pin to sinks 180 um away, through gated stage groups, needs about 230 ps in
       LVT and 280 ps in RVT before the 5% derate.
     - medium
     - The split is set from the routed lane's measured insertion, with 80 ps kept for derate
       and margin, and clock buffers are LVT or faster. The wide lane measures 240 ps, which
       leaves the top 280 ps (run lane-wide-2).
     - ``make check-flat-clock`` (insertion and skew on the flat final layout at SS)
   * - R7
     - A synchronous reset on every flop costs about 3,500 gates a lane (13% of its cells) and
       25 ps a stage. A stage group whose clock gate is closed when reset asserts keeps random
       contents.
     - medium
     - Only control state is reset. The clock gate in front of reset state is held open while
       its domain is in reset.
     - the four-state Icarus run (``make check-fourstate``), ``+test=reset_core``, ``+test=reset_axil`` and
       ``+test=reset_both``, and the sign-off's gate-level runs from three random starts and
       from all ones
   * - R8
     - Egress that starts exactly 18 cycles after a limb's last compute read falls in a compute
       slot, where the next limb's writes use the same single-port output banks.
     - low
     - Egress starts in the first transfer slot at or after 18 cycles from the last compute
       read.
     - ``+test=workload`` and ``+test=descriptors`` (back-to-back limbs checked against the
       reference model)
   * - R9
     - With one constant ``(q-1)/2^w``, the short last digit is wrong whenever w does not
       divide 28 (q = 2^14+1 at w = 8 gives 730 instead of 1,690 in the specification's
       example).
     - low
     - The short digit of s bits uses ``(q-1)/2^s``.
     - ``python3 model/tpa_model.py --self-test`` at every w from 7 to 14, ``+test=vectors`` at
       the chosen w
   * - R10
     - Limb k-1 is computed from a half while limb k+1 arrives into the same half. A modulus
       loaded into the lane at ingress start would reduce the rest of limb k-1 with limb k+1's q.
     - high
     - Each q is kept in the top from its ingress start, and a half's modulus register is loaded
       only when compute of its limb starts.
     - ``+test=descriptors`` (a different q for each limb, back to back)
   * - R11
     - Beats taken before any descriptor covers them have no modulus. A one-limb descriptor
       leaves the queue at its first beat, so if the limb counted as in flight only later, an
       MBIST start would be accepted and overwrite the beats already written.
     - high
     - ``ingress_ready`` is asserted only for beats that an accepted descriptor covers, a limb is
       in flight from its first accepted beat, and MBIST also needs an empty ingress register.
     - ``+test=ingress_order`` (beats offered before any push, an MBIST start while a limb is
       in flight)
   * - R12
     - ``axil_clk`` is divided outside the array, so the two clock ports can arrive apart. A
       crossing closed with only the 10 ps hold uncertainty fails on the chip once
       ``axil_clk`` lags ``clk`` at the ports by more than its slack.
     - medium
     - The integration notes bound the port skew at 20 ps, and the constraints add it to the
       setup and hold uncertainty between the two clocks in both directions and every mode.
     - ``make check-flat-timing`` (the flat array in every mode at SS and FF) and the sign-off's
       slack check at each level
   * - R13
     - A lane IR run with sources all along its M6 pins misses the drop along M6 between the
       top's M7 straps, which the top run does not see either, so both levels can pass while
       their sum is over 3%.
     - medium
     - The lane's IR run takes its sources only at the crossings of the top's M7 straps with
       its M6 pins, at the strap positions fixed by the top's power-grid script.
     - the ir check of each level's whole sign-off run at the power-virus load, with the
       lane's sources listed in signoff/tpa_lane.toml
   * - R14
     - With ``egress_ready`` registered at its pin, the strip's output register acts on the
       previous cycle's ready. For ready 1, 1, 0, 1, 1 the beat presented in the stall cycle is
       lost and the beat after the stall is delivered twice.
     - high
     - The strip's output register loads when it is empty or when ``egress_ready`` is high in
       the same cycle. Only the ready sent north to the spine is registered, behind a skid
       entry. Ingress keeps a registered ``ingress_ready`` and a skid entry, as a standard
       valid/ready port: a beat is taken only in a cycle with ``ingress_ready`` high.
     - ``+test=egress_pattern`` (ready 1, 1, 0, 1, 1), ``+test=toggle`` and
       ``+test=random_stall`` (ready and valid toggling every cycle and at random), the
       scoreboard checking each beat once and in order, on RTL and the flat final netlist
   * - R15
     - The strip's far end is about 595 um of trunk from the northeast corner, against about
       370 um to lane 0's clock pin. At the first pass's rate of about 0.6 ps/um the strip's
       registers would land 60 to 150 ps from the lanes' sinks, against the 100 ps flat skew
       and the 50 ps port skew among port registers spread over 170 um.
     - high
     - The strip has its own leg of the core trunk, fed at its middle. Its clock gates are
       balanced among themselves and its ungated registers delayed to them, and the leg's
       delay is set at the clock tree step so that the strip's mean meets the spine's target.
     - ``4_clock_trunk.rpt`` of each run, the port skew in sign-off's clocks check and
       ``make check-flat-clock``
   * - R16
     - The strip adds about 1,580 core-domain flops (two entries of 449 and 337 bits and their
       control), so five top chains of at most 600 flops cannot hold the top's flops.
     - medium
     - The top has eight chains of its own: four in the spine, the AXI4-Lite chain and three in
       the strip, ordered along the strip, with scan ports 37 to 39 at the strip's west end.
     - ``scan_chains.rpt`` of the placement and ``make check-scan-top`` (a shift through every
       chain of the flat final netlist)
   * - R17
     - With no row between the south edge and lanes 0 and 1, every stream port's first cell
       stood in the spine, 180 um of M7 from its pin. The external driver then gave up to
       803 ps of slew (285 pins over 320 ps) and egress outputs missed setup by 43 ps.
     - high
     - A row strip of 44 rows (11.88 um) along the south edge holds a register slice on each
       stream and the port buffers, and each 180 um crossing to the spine is a full-cycle path
       between registers, with a driving and a receiving buffer on one held M7 wire.
     - the electrical and slack checks of the top's sign-off, ``make check-flat-timing``
   * - R18
     - The egress buffer macros reached the grid only through their M4 pins under sparse M5
       straps, in the spine between two bump rows, so the top dropped 4.5% against its 1.8%
       share.
     - high
     - The spine's grid was redesigned from the drop map: straps over each macro's M4 supply
       pins, denser M5 to M7 in the spine, and M8 over the spine tied to the bump straps on M9.
     - the ir check of the top's sign-off, at the nominal bump map and with the bumps moved by
       half a pitch
   * - R19
     - The top's register branch was delayed to a lane view whose tree was 15 ps longer than the
       lane in use, and the egress buffer macros were fed 60 ps ahead of the registers from
       one buffer for all six pins of a name, so the flat skew came to 132 ps against 100 ps.
     - medium
     - The trunk takes its target from the lane view in use (its ``max_clock_tree_path``), each
       macro clock pin has its own buffer, and the macros lead the registers by 30 ps.
     - ``make check-flat-clock`` on the final layout, and the port skew in sign-off
   * - R20
     - Every M4 track along an egress buffer macro's west edge is a signal pin. A core M5 strap
       0.13 um from that column, in the 5.7 um gap between two macros, left detailed routing
       with seven markers it never cleared.
     - medium
     - The floorplan keeps the core's M5 straps out of the macros' pin-side halo, and the
       macros' own M5 pairs start 0.84 um in from the pin edge. The gap stays crowded: three
       markers were left there in top-strip-2 and two in top-strip-3. A 2.5 um placement
       keep-out on the pin side pushed the buffer's read-data logic out of the gaps and
       jammed detailed routing in the macro row (top-strip-7), so it was taken out. With the
       macros in the order of R25, detailed routing ends with no marker (top-strip-8).
     - the routing and lvs checks of the top's sign-off
   * - R21
     - The tree builder ran with the strip's registers among its sinks and placed the register
       tree's upper levels in the middle channel, up to 100 um south of the spine. Once the
       strip had its own leg those buffers fed only the spine, and its branches came up to
       109 ps later on the global routes than on the placement estimate.
     - medium
     - The clock step removes the tree builder's dummy loads outside the spine, sweeps the
       buffers left without loads, and moves stranded buffers into the spine after their
       loads.
     - ``4_clock_trunk.rpt`` and the clock arrival of every register on both estimates
   * - R22
     - The global router left the spine's clock nets on M4 and M5 in the crowded rows round
       the egress buffer macros and took the east lane tap round them. In top-strip-2 the east
       lanes' clock pins came 50 ps after the west lanes' and the flat skew was 168 ps.
     - high
     - Global routing runs in its resistance-aware mode, which assigns the clock nets' layers
       first. In top-strip-3 the lane pins arrive within 4 ps of each other and the flat
       skew is 81.6 ps.
     - ``make check-flat-clock`` on the final layout, and the port skew in sign-off
   * - R23
     - The strip-to-spine crossing is one held wire from a BUFx4f in the strip to a receiver
       in the spine. The receivers stand beside their loads, up to 250 um away, and 322 of
       them saw more than 320 ps of slew (1,038 ps at worst).
     - high
     - A stronger send alone leaves 226 over, since 279 wires run on M3 or M5 in the
       channels. The crossing cells are fenced into rows of their own, the spine's lowest and
       the strip's highest, under the M7 corridors between the strap pairs over the two south
       lanes, the send is a BUFx16f, and the global router keeps M3 and M5 along the lanes'
       edges and in the channels to a tenth. In top-strip-4, 59 of 789 wires still took a
       long M3 or M5 run, 23 at the die's west edge, and detailed routing did not converge
       (R24), nor did it in top-strip-5 with six spine rows and each crossing's two cells in
       one corridor, nor in top-strip-6 with the egress direction over the west lane only. On
       top-strip-3's routed wires a BUFx24 send still leaves 990.8 ps at the worst receiver,
       while a straight 190 um M7 wire with a BUFx16f send stays near 165 ps. The flow keeps
       top-strip-3's crossing, which routes. Open in release 1.0 after three attempts. With the macro row
       cleared (R25) a BUFx16f send and the lanes closed to M2 to M5 routed (top-strip-9) and
       left 188 receivers over, 139 of them on wires that run on M3 or M5 in the channels, but
       that layout missed hold at FF in flat timing by 7.8 ps (3.3 ps after a second ECO), so
       it was not kept. With each crossing pair also moved onto one column (top-strip-10), 80
       were left over, but the pairs' spine cells crowded the macro row into two routing
       markers. Closed in release 1.1, whose wide lanes (R27 to R29) put each crossing wire
       on one straight M7 track over a lane's 84.5 um side, and no pin is over the limit.
     - the electrical check of the top's sign-off (run release-1.1)
   * - R24
     - The crossing's spine rows take all nine full rows under the egress buffer macros, and
       the spine cells that stood there move up into the macros' 5.7 um pin gaps. In
       top-strip-4 the macro row held 212 more cells between x 97 and 182 um, and after five
       detailed routing iterations 1,520 markers were left, almost all of them there
       (top-strip-3: 141).
     - high
     - Open in release 1.0. With six rows, three full rows given back under the macros (top-strip-5), 1,014
       markers were left after five iterations and 717 after ten, nearly all on the egress
       buffer's own nets between the macros' pins and the rows under them. With the egress
       sends over the west lane and two rows of receivers under the macros (top-strip-6),
       1,548 were left after five iterations, 941 on M6 in the same row, since the egress
       data then runs west through it. The macro row is the limit either way: a crossing on
       straight M7 needs the egress buffer's output register and its sends clear of that row,
       which the spine as drawn does not allow. Closed in release 1.1, whose spine keeps the
       crossing columns clear of the two macro groups' spans (R28).
     - detailed routing of the top, and the routing check of its sign-off (run release-1.1)
   * - R25
     - The egress buffer macros stood in index order, so lane 2's fields in macros 3 and 4
       were read out west, to their pins under the west column, over macro 2's pin edge. That
       edge held the most nets of the six (M6: 79 against 34 to 73 on the others, in
       top-strip-3's routes within 1 um of the edge), and both of top-strip-3's markers. The
       spine's scan chains, ordered by height across several macro gaps, added about 18 hops
       over each macro.
     - high
     - The floorplan traces each macro's write data back to the lanes and places the macros
       west to east by the mean x of their writers (0, 3, 1, 4, 2, 5), and the spine's chains
       take one macro gap at a time. In top-strip-8 global routing needed 6.8% less wire, and
       detailed routing ended with no marker after eight iterations, against two left after
       40 in top-strip-3.
     - detailed routing of the top, and the routing and lvs checks of its sign-off
   * - R26
     - The lane abstract has obstructions only where the lane has shapes, so M2 to M5 stay
       open over its SRAM columns. The top's router takes those openings, and 178 crossing
       wires of top-strip-8 ran over 50 um on M3 or M5, ``crossing_wire_110`` for 187 um over
       lane 0's input banks.
     - medium
     - Open in release 1.0. Closing M2 to M5 over the lanes to the global router, away from their pin edges,
       moves those runs into the channels beside the lanes (top-strip-9), and lowering the
       channels' M3 and M5 capacity did not keep them out there (runs/top-strip-9.rst).
       Closed in release 1.1, whose lane abstract blocks M1 to M5 over the whole lane and M6
       everywhere but its supply straps.
     - the electrical check of the top's sign-off (run release-1.1)
   * - R27
     - Every signal pin of a ``fakeram_256x64`` (139 on M4) lies along one 42 um edge, the
       macro blocks M1 to M4 over its whole area, and it cannot be rotated. With the seven
       banks upright in one row, the input banks facing east and the output banks west, five
       pin edges (about 695 pins) face the back of the next bank.
     - high
     - The banks stand in pairs whose pin edges face each other across a shared 10 um channel
       (a0 with a1, b0 with b1, d0 with d1), and d2 faces the open rows at the east end. The
       row is 153.04 um of the lane's 177.876 um core. The floorplan script sets each bank's
       orientation (MY or R0), and the floorplan check holds it.
     - the lane placement trial with the floorplan check (run lane-wide-1), and the lane routed
       with no marker and SIGNOFF PASS (run lane-wide-2)
   * - R28
     - A 32 um spine leaves 2 um of rows beside the 28 um egress buffer macros, and six macros
       in one row each face the back of the next, with 208 pins on one 28 um edge. The routing
       past the row keeps about 690 horizontal tracks, against the 1,015 of release 1.0's row,
       where detailed routing already jammed, and about 200 crossing wires land in the row's
       span with no spine cell in their column.
     - medium
     - The macros stand in two groups of three, each over the east end of the column of the
       lanes that write it, two of them facing each other across a 12 um pin channel and the
       third back to back with one of them. No lane pin and no crossing lies east of bank d1's
       east edge (135.4 um into the lane), and the groups start about 141 um into the lane,
       clear of them. The spine is 133 rows (35.91 um), which keeps about 4 um of rows above
       and below the macros.
     - the top's global route with no overflow in the macro spans (run top-wide-1), and the
       routing check of the top's sign-off
   * - R29
     - The top's ``die_area_um2`` goal locked at RTL freeze (at most 78,610 um^2) cannot hold
       the wide lanes. At 381.834 um across it allows 205.9 um of height, which leaves 34.7 um
       for the spine and the strip after two 84.51 um lanes and the margins, less than the
       28 um buffer macros and the 8.1 um strip need together.
     - high
     - The goal is derived again from the wide outline (two lane widths, the 12 um channel and
       the 8 um clock channel across, two lane heights, a 36 um spine and an 8 um strip up,
       with the core margins) and locked at 82,300 um^2. The die is 82,167 um^2. The lane's
       goal stays at 15,241 um^2, and its die is 15,215 um^2. The integration notes give the
       array's new shape.
     - both levels' ``die_area_um2`` goals in the whole sign-off of release 1.1
   * - R30
     - The lane's second set of M5 straps stopped at the shared pin channels, where the banks'
       clock chains stand. The chains' BUFx12 cells drew their current along the 18 nm rails to
       via stacks 5.4 um apart, and the VSS drop in the b0/b1 channel reached 0.608% against
       the lane's 0.6% (run lane-wide-1).
     - medium
     - The second set runs over the whole core, the channels included.
     - the ir check of the lane's sign-off, 0.372% on VDD and 0.399% on VSS (run lane-wide-2)
   * - R31
     - The west egress buffer group had its pin channel between its first and second macros,
       so the nets of all three macros reached their pins only over macro 0, where M6 alone
       runs east-west between the spine's supply straps. Detailed routing stalled at 430
       markers, every one over that macro (run top-wide-1).
     - high
     - Both groups are laid out alike, west to east: a macro facing the open spine, one back
       to back with it, and a third facing that one across the channel. The core's M5
       keep-out band follows each macro's actual pin side.
     - detailed routing of the top, converged with no marker after 17 iterations, and the
       routing check of its sign-off (run top-wide-2)
   * - R32
     - In the wide outline the spine's bottom row touches the south lanes' grid halo, and over
       the span read its bottom rail has no via to the top's M5 straps. The crossing's sending
       buffers stand in that row, and the VDD drop there reached 4.52% against the top's
       1.8%. A wide lane also has about 15 M6 supply pins a net against 33 in the tall lane,
       so each via array at a lane crossing carries about twice the current, and every lane
       node drops 15 to 17 mV (run top-wide-2).
     - high
     - The lanes' grid halo is 0.5 um above and below a lane, so the core's M5 straps reach
       the spine's edge rails and every full-width rail has the same via stacks. The second
       figure is how the top's IR run reads a block: it draws the block's current from the
       centre of each supply pin rectangle, so a whole 178 um strap put all of a lane's
       current on the one M7 pair over its centre line. The lane's abstract now gives each M6
       strap as 15 pieces, cut halfway between the M7 pairs, so the lane draws its current at
       every crossing, as the lane's own IR run assumes. The lane's layout is unchanged.
     - the ir check of the top's sign-off: 1.349% VDD and 1.336% VSS against 1.8% (run
       release-1.1, the layout of top-wide-3)
   * - R33
     - The tree builder's clusters in the spine, a band a few rows high, strung single leaves
       up to 158 um along it. The far registers of two such leaves (ingress data and egress
       fields) saw up to 95.3 ps of clock slew at TT against 60 ps (run top-wide-2).
     - medium
     - After the tree is built, every leaf whose loads span more than 60 um across is cut by
       position into groups, each with a buffer of the leaf's kind at its centre.
     - the clocks check of the top's sign-off (runs top-wide-3 and release-1.1)
   * - R34
     - The egress field registers hang on the latest gated branch of the core tree, and their
       scan inputs come from registers on the early spine tree. Those paths met hold at FF by
       5 ps on the global routes and missed it by up to 14.9 ps once routed, and the ECO, which
       only swaps cells to their slower twins, found only RVT cells left on them (run
       top-wide-2).
     - medium
     - The flow's closing repair on the global routes gives those registers' clock pins 20 ps
       more hold uncertainty, in the flow only. What the ECO's swaps still leave gets delay
       buffers in front of its pin, or a stronger driver for a slew pin, and the die is then
       routed again from its global routes. Routing only the touched nets again stopped the
       router with DRT-1231 on pins that no change reached.
     - the slack and electrical checks of the top's sign-off in every mode, and flat timing at
       FF (runs top-wide-3 and release-1.1)
   * - R35
     - A scan output's port buffer is placed beside the last register of its chain, so
       ``scan_out[8]`` is driven from the middle of the spine over 187 um to its pin on the
       west edge. Its BUFx2 met the slew limit with the 10% margin on the global routes and
       reached 325.2 ps against 320 ps once routed (run top-wide-3).
     - low
     - The ECO steps such a driver up (BUFx3, 216.3 ps), in place where the larger cell keeps
       every via of its routes on its pins and grows onto filler (``scan_out[11]`` in run
       top-bumps-6, 322.9 to 216.8 ps). The port buffers are not placed at their pins, so the
       same can recur on another chain after a placement change.
     - the electrical check of the top's sign-off (runs top-wide-3, release-1.1 and
       top-bumps-6)
   * - R36
     - The top's IR analysis placed VDD and VSS bump columns 25 um apart, alternating, with a
       bump every 50 um in each column, so every bump had a neighbour 25 um away and the die
       held 64 bumps. At a true 50 um pitch every bump is 50 um from its neighbours and the
       die holds about half as many. On the release 1.1 layout, a checkerboard at 50 um reads
       1.718% on VDD, and 1.806% once moved by half a pitch, against the top's 1.8% (run
       top-bumps-1).
     - high
     - The array requires a checkerboard at 50 um pitch, which the integration notes state and
       the bump source script writes. The egress buffer macros, the worst nodes, get two M7
       pairs over each, 4.8 um apart, so their M6 straps are fed from M8 without carrying the
       current sideways to the lane-column pairs 12.2 um apart.
     - the ir check of the top's sign-off at the nominal map and ``make ir-shift`` (runs
       top-bumps-1 and top-bumps-3; run top-bumps-6 with two pairs a macro: 1.503% nominal and
       1.627% moved)
   * - R37
     - Every sign-off mode holds ``scan_en`` by case analysis, and the flat timing of the array
       reads the same mode files, so no path from ``scan_en`` was timed on the final layout.
       A change of ``scan_en`` in shift, for example after the capture pulse with the first
       shift pulse one 10 ns cycle later, is a timed path to about 17,700 scan-enable pins.
     - medium
     - The integration notes give ``scan_en`` a tester budget (2,500 ps after the clk edge,
       none before it). ``make check-scan-enable`` times the flat routed trees in a shift mode
       with ``scan_en`` free, at SS and FF, and checks that every scan flop's and clock gate's
       SE pin is reached and timed.
     - ``make check-scan-enable`` on the final layout (run top-bumps-6: +6,318 ps setup and
       +64.74 ps hold at SS, +45.52 ps hold at FF), and its bad input
       ``tests/cases/scan_enable_late.sdc``, which fails both
   * - R38
     - The reset crossing entries of the top's sign-off gave a reason that covered only the
       two reset synchronizers. Both reset ports also drive their domain's ready and valid
       outputs through one AND gate, which a receiver that keeps running could see change
       inside its setup window.
     - low
     - The entries name those outputs, and the integration notes (section Resets) state the
       condition that makes them safe: the receiving logic is reset by the same assertion, or
       the reset is asserted from a register on its own clock, as the constraints time it.
     - the crossings check of the top's sign-off, which reads the entries
