Beguine-TPA integration notes
=============================

The array is a hard block of 381.834 x 215.19 um (82,167 um^2), and the accelerator places 32 of
them. It is delivered unrotated, with its stream pins on the south edge facing the scratchpad,
its AXI4-Lite, test and scan pins on the west edge, and ``clk`` and ``rst_n`` at the northeast
corner facing the chip's clock spine. The array uses M1 to M9 over its whole area, M8 and M9 for
power only, and leaves no tracks for chip signals over it.

Release 1.1 turns the lanes to a wide outline, which changes the array's shape from
191.106 x 411.21 um in release 1.0 to 381.834 x 215.19 um. The south edge with the stream pins
is twice as long and the block a little over half as tall. The accelerator's placement of its
32 arrays must be laid out again for the new shape. The 32 arrays take 2.63 mm^2 of the
chip, against 2.51 mm^2 in release 1.0, and each carries 16 VDD and 16 VSS bumps at 50 um
pitch (see `Power`_).

Pins
----

The south edge carries the 900 stream pins on M7, in the groups below from west to east and in
bit order within each group (the order of Beguine-TPA interface, section "Integration"). The
two groups of a lane column are spread evenly together over the M7 tracks clear of the supply
straps within the span of the lanes' signal pins, 1.08 um to 135.4 um from the column's west edge,
and the handshakes sit under the channel between the columns. No stream pin lies under the
east 44.6 um of a column. The LEF gives each pin's exact position. The
scratchpad's pins should follow the same order, so that no bus crosses another between the two
blocks.

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Group
     - Pins
     - Under
     - x from the die's west edge (um)
   * - lane 0
     - ``ingress_data[127:0]``, then ``egress_data[95:0]``
     - west column
     - within 1.944 to 136.264, with lane 2
   * - lane 2
     - ``ingress_data[383:256]``, then ``egress_data[287:192]``
     - west column
     - within 1.944 to 136.264, with lane 0
   * - handshakes
     - ``ingress_valid``, ``ingress_ready``, ``egress_valid``, ``egress_ready``
     - middle channel
     - within 180.9 to 192.9
   * - lane 1
     - ``ingress_data[255:128]``, then ``egress_data[191:96]``
     - east column
     - within 193.98 to 328.3, with lane 3
   * - lane 3
     - ``ingress_data[511:384]``, then ``egress_data[383:288]``
     - east column
     - within 193.98 to 328.3, with lane 1

Behind the south pins the array has a strip of 30 rows, 8.1 um deep, that holds a register slice
on each stream and the port buffers. Every stream pin meets a register, clock gate or buffer of
the strip within a few um, so the scratchpad drives a short net into a small input load, and
every stream output leaves from a register of the strip through its port buffer.
``egress_ready`` has the largest load. It is used in the cycle in which it arrives, and fans out
through a buffer tree along the strip to the egress slice's clock gates and valid bits. The
slices add one cycle of latency on each stream and leave the throughput at one beat a cycle.
The stream rules are in Beguine-TPA interface, section "Streams".

The west edge has its pins on M4, in one group centred on the spine. From south to north they
are the scan ports of chains 0 to 15 and 32 to 36 (``scan_in`` and ``scan_out`` of a chain side
by side), ``test_mode``, ``scan_en``, ``axil_rst_n``, ``axil_clk``, the AXI4-Lite channels in
the order write address, write data, write response, read address and read data, then ``irq``,
and last the scan ports of chains 16 to 31. The ports of chains 37 to 39 are not in this group
but at the south end of the west edge, where the port strip meets it. ``clk`` and ``rst_n`` are
on M4 at the north end of the east edge.

Port timing
-----------

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max (ps)
     - Min (ps)
     - Counted from
   * - ``ingress_valid``, ``ingress_data``, ``egress_ready``
     - in
     - ``core_clk``
     - 450
     - 0
     - mean arrival of the top's ``core_clk`` registers
   * - ``ingress_ready``, ``egress_valid``, ``egress_data``
     - out
     - ``core_clk``
     - 500
     - 0
     - mean arrival of the top's ``core_clk`` registers
   * - ``s_axil_*`` inputs (``awvalid``, ``awaddr``, ``wvalid``, ``wdata``, ``wstrb``,
       ``bready``, ``arvalid``, ``araddr``, ``rready``)
     - in
     - ``axi_clk``
     - 800
     - 0
     - mean arrival of the top's ``axi_clk`` registers
   * - ``s_axil_*`` outputs (``awready``, ``wready``, ``bvalid``, ``bresp``, ``arready``,
       ``rvalid``, ``rdata``, ``rresp``)
     - out
     - ``axi_clk``
     - 800
     - 0
     - mean arrival of the top's ``axi_clk`` registers
   * - ``irq``
     - out
     - ``axi_clk``
     - 800
     - 0
     - mean arrival of the top's ``axi_clk`` registers
   * - ``scan_in``, ``scan_out``, chains 0 to 35 and 37 to 39
     - in, out
     - ``core_clk``
     - 2,500 in shift, 250 at speed
     - 0
     - mean arrival of the top's ``core_clk`` registers
   * - ``scan_in[36]``, ``scan_out[36]``
     - in, out
     - ``axi_clk``
     - 2,500 in shift, 500 at speed
     - 0
     - mean arrival of the top's ``axi_clk`` registers
   * - ``scan_en``
     - in
     - ``core_clk``
     - 2,500 in shift, constant in the other modes
     - 0
     - mean arrival of the top's ``core_clk`` registers
   * - ``test_mode``
     - in
     - static
     - constant in each mode, 0 in the flow
     - 0 in the flow
     - mean arrival of the top's ``core_clk`` registers
   * - ``rst_n``
     - in
     - ``core_clk``
     - 1,000 from the pin
     - not checked
     - the pin, clock latency ignored
   * - ``axil_rst_n``
     - in
     - ``axi_clk``
     - 2,000 from the pin
     - not checked
     - the pin, clock latency ignored

The budgets count from the mean clock arrival of the top's own registers on that clock, not
from the ``clk`` or ``axil_clk`` port. The lane flops and the macros are not part of that mean,
and the constraints take the register nearest it as the reference. For the streams the port
registers are those of the strip, whose arrival is set to that of the top's other registers,
and each of them arrives within 50 ps of the mean. The budgets are the same in every mode,
except that the scan ports get a quarter of the chain's clock period, both in shift at 100 MHz
and at speed. The arcs of the Liberty views count from the clock ports and include the
insertion.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries 10 fF. The clock
uncertainty is 30 ps for setup and 10 ps for hold, with a 5% derate each way. The constraints
have these exceptions:

* ``rst_n`` and ``axil_rst_n`` have no launching clock, so each is bounded by ``set_max_delay``
  to one cycle of its own domain from the pin, rather than cut. This keeps the path into its
  synchronizer timed, and in scan shift and capture the bypass to the whole reset tree. Each
  also gets a zero input delay on its own clock, because the timer skips paths from a port
  that has none.
* The hold checks from both reset pins are dropped, because nothing launches them.
* Each reset also gates the ready and valid outputs of its domain (``ingress_ready``,
  ``egress_valid`` and the AXI4-Lite ready and valid outputs) through one gate. On these
  outputs the output budget counts against the bound, which leaves 500 ps from ``rst_n`` and
  1,200 ps from ``axil_rst_n`` to the output pin.
* Every sign-off mode holds ``test_mode`` and ``scan_en`` constant by case analysis, because
  they select the mode. The flow leaves both free, so that placement and routing repair the
  shift paths too. ``test_mode`` must change only while the clocks are stopped.
* ``scan_en`` changes only while the clocks are stopped or in shift, within 2,500 ps after a
  rising edge of ``clk`` and never before it, and the next rising edge of either clock, the
  first capture pulse included, comes a whole shift period (10 ns) after that edge. Our flat
  scan enable check (``make check-scan-enable``) times its routed trees in both levels with this
  budget at SS and FF, from the port to every scan flop and clock gate.
* Paths between ``core_clk`` and ``axi_clk`` carry the 20 ps clock port skew (see `Clocks`_)
  on top of the uncertainty, both ways, for setup and hold.

Clocks
------

``clk`` enters at the northeast corner. Outside scan shift, ``axil_clk`` must be the chip's
divide-by-two of ``clk``, with its rising edges lined up with every other rising edge of ``clk``
at the array's ports. In scan shift both ports carry the same 100 MHz clock. The array times
the two clocks together and has no synchronizer between them. The chip must therefore keep the
skew between the ``clk`` and ``axil_clk`` ports within 20 ps, with either clock leading, in every
mode. The array's constraints already add these 20 ps to the uncertainty between the two
clocks.

.. list-table:: Clock limits
   :header-rows: 1

   * - Clock
     - Port
     - Functional, MBIST and capture
     - Shift
     - Insertion in the array, at most
     - Skew across the array, at most
   * - ``core_clk``
     - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 600 ps
     - 100 ps
   * - ``axi_clk``
     - ``axil_clk``
     - 500 MHz
     - 100 MHz
     - 700 ps
     - 100 ps

The insertion limits let the chip balance the array against its neighbours. Insertion runs from
the clock port to every register and macro clock pin of the flat array, lanes included, and the
skew is taken over the same pins. In release 1.0, 259 ps of the 600 ps were the top's part,
from ``clk`` to the lanes' clock pins. Release 1.1's wide lane takes 240 ps inside, which
leaves the top 280 ps (run lane-wide-2).

The measured figures are from the signed-off array (run top-bumps-6), on the flat routed array
at SS in functional mode (``make check-flat-clock``), with the port skew from the top's
sign-off.

.. list-table:: Measured clock figures of the signed-off array
   :header-rows: 1

   * - Figure
     - Limit (ps)
     - Measured at SS (ps)
   * - ``core_clk`` insertion, min
     - 
     - 412.8
   * - ``core_clk`` insertion, max
     - 600
     - 512.5
   * - ``core_clk`` skew
     - 100
     - 99.7
   * - ``axi_clk`` insertion, min
     - 
     - 515.1
   * - ``axi_clk`` insertion, max
     - 700
     - 530.0
   * - ``axi_clk`` skew
     - 100
     - 14.9
   * - lane clock pin arrival from ``clk`` (top part)
     - 280
     - 238.6 to 239.9
   * - lane to lane, mean sink
     - 30
     - 1.4
   * - port skew, ``core_clk`` and ``axi_clk``
     - 50 and 100
     - 31.5 and 8.2

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and asynchronous, and can be asserted in any cycle,
alone or together. No order is needed between them, and a reset of one domain leaves the other
running. ``rst_n`` must be held low for at least 16 cycles of ``clk`` and ``axil_rst_n`` for at
least 8 cycles of ``axil_clk``, and a shorter reset may leave state uncleared. The array
synchronizes each reset to its own clock, and every reset inside it is synchronous, so the
clocks must run while a reset is held. What the ports do during and after each reset is given in
Beguine-TPA interface, section "Clocks and resets".

Each reset port also drives the ready and valid outputs of its domain low through one gate
(``ingress_ready`` and ``egress_valid`` from ``rst_n``, and ``s_axil_awready``,
``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid`` from
``axil_rst_n``). A receiver that keeps running could see such an output change inside its
setup window, so the logic that takes these outputs must be reset by the same assertion (for
the AXI4-Lite port, the AMBA AXI rule for a shared ``ARESETn``), or else the reset must be
asserted from a register on the clock of its domain. The constraints time the second case, with
500 ps from ``rst_n`` and 1,200 ps from ``axil_rst_n`` to the output pins.

In scan shift and capture, ``test_mode`` hands the reset ports straight through to the reset
tree, and the tester drives them directly.

Power
-----

The array is timed and characterized at the three ASAP7 corners below.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - timing sign-off (setup and hold), clock figures
   * - TT
     - 0.70 V
     - 25 C
     - power and static IR drop
   * - FF
     - 0.77 V
     - 0 C
     - timing sign-off (setup and hold)

The power virus is the testbench's workload run, with random residues in all lanes and both
streams saturated. In release 1.1 the sign-off's power check gave 275.7 mW on it at TT, of
which 224.0 mW are the four lanes at 56.0 mW each from their own run. The IR runs count
every ``fakeram_256x64`` at 1.2 mW and every ``fakeregfile_64x64`` at 0.5 mW, 36.6 mW for the
34 macros, and the logic at the workload's activity. The array's own drop, from the bumps down
to the rails, must stay within 3% of the supply on each rail at 1.25 times the power-virus
power (Beguine-TPA specification, section "IR drop").

VDD and VSS bumps must sit at 50 um pitch over the whole array, on the array's M9 straps, which
are its supply pins. The array's IR analysis places a source on the M9 straps under each bump
and counts its drop from there down, so the drop above the bumps belongs to the chip.

The array requires its bumps in a checkerboard at 50 um pitch: bumps 50 um apart in x and in
y, with VDD and VSS alternating along every row and every column, so that each bump's four
nearest neighbours are 50 um away and of the other net. The array is centred on the die, whose
middle falls between four bumps. From the die's lower left corner, the bumps stand at
x = 15.917 um plus multiples of 50 um and y = 32.595 um plus multiples of 50 um, eight columns
and four rows, and the bump at (15.917, 32.595) is VDD. That makes 16 VDD and 16 VSS bumps, one
of each net for every 5,000 um^2. Each bump is a 16 um pad, and every M9 strap of its net that
lies wholly under the pad is fed at two points 5 um either side of the pad's centre. The M8
and M9 straps form a uniform mesh (2 um straps, a VDD and a VSS strap every 6 um), so a pad
anywhere on the array covers straps of its net.

The top's drop is analysed at these nominal bump positions and again with the whole array
moved by half a pitch (25 um) in x and y (``make ir-shift``), which puts a bump on the die's
middle and gives seven columns and five rows, 17 VDD and 18 VSS bumps. The lane's drop is
analysed with its sources at the crossings of the top's M7 straps over it, and the two levels'
drops add.

.. list-table:: Static IR drop of the signed-off layout at the checkerboard map (run top-bumps-6)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Share
   * - top, nominal bump map
     - 1.503% (10.52 mV)
     - 1.306% (9.14 mV)
     - 1.8%
   * - top, bumps moved by half a pitch
     - 1.627% (11.39 mV)
     - 1.328% (9.29 mV)
     - 1.8%
   * - lane
     - 0.372% (2.60 mV)
     - 0.399% (2.79 mV)
     - 0.6%
   * - both, at 1.25 times the power
     - 2.50%
     - 2.16%
     - 3%

The figures are estimates, since the macros' views are typical only. The worst top nodes lie
on the egress buffer macros' supply pins in the spine (macro 2 nominal and macro 5 moved, for
VDD).

Test
----

.. list-table:: Test modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``axil_clk``
     - Use
   * - ``func``
     - 0
     - 0
     - 1.0 GHz
     - 500 MHz
     - normal operation
   * - ``mbist``
     - 0
     - 0
     - 1.0 GHz
     - 500 MHz
     - March C- at speed, started by a register write
   * - ``shift``
     - 1
     - 1
     - 100 MHz
     - 100 MHz, the same clock as ``clk``
     - scan load and unload
   * - ``capture``
     - 1
     - 0
     - 1.0 GHz
     - 500 MHz
     - scan capture at speed

Scan chains
~~~~~~~~~~~

The array has 40 chains, each at most 600 flops long and each in one clock domain. Every flop is
on a chain except the reset synchronizers. The lane chains reach the top ports without being
joined, so chain ``8*l + c`` is chain c of lane l.

.. list-table:: Chain map
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Partition
     - Chains in the partition
     - Clock
   * - 0 to 7
     - ``u_lane0``
     - 0 to 7
     - ``clk``
   * - 8 to 15
     - ``u_lane1``
     - 0 to 7
     - ``clk``
   * - 16 to 23
     - ``u_lane2``
     - 0 to 7
     - ``clk``
   * - 24 to 31
     - ``u_lane3``
     - 0 to 7
     - ``clk``
   * - 32 to 35
     - top, spine
     - 0 to 3
     - ``clk``
   * - 36
     - top, AXI4-Lite block
     - 4
     - ``axil_clk``
   * - 37 to 39
     - top, port strip
     - 5 to 7, from west to east along the strip
     - ``clk``

The chain lengths are those of the signed-off array (``make check-scan-top`` in run
top-bumps-6), the same as in releases 1.0 and 1.1, and the lane chains are the same in every
lane.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chain (``scan_in`` and ``scan_out`` bits)
     - Flops
   * - lane chain 0 (0, 8, 16, 24)
     - 440
   * - lane chain 1 (1, 9, 17, 25)
     - 440
   * - lane chain 2 (2, 10, 18, 26)
     - 441
   * - lane chain 3 (3, 11, 19, 27)
     - 440
   * - lane chain 4 (4, 12, 20, 28)
     - 440
   * - lane chain 5 (5, 13, 21, 29)
     - 441
   * - lane chain 6 (6, 14, 22, 30)
     - 440
   * - lane chain 7 (7, 15, 23, 31)
     - 441
   * - 32
     - 417
   * - 33
     - 418
   * - 34
     - 418
   * - 35
     - 418
   * - 36
     - 125
   * - 37
     - 527
   * - 38
     - 527
   * - 39
     - 528

MBIST
~~~~~

MBIST is started through the AXI4-Lite registers, so it needs no chip pins of its own. Software
writes 1 to ``MBIST_CTRL[0]`` while the array is idle, then waits for ``DONE`` (or for ``irq``
with ``IRQ_ENABLE[2]`` set) and reads the result. ``DONE`` is set at the 2,576th ``clk`` edge
after the one at which the core acts on the start. The
conditions under which a start is refused are given in Beguine-TPA interface, section "MBIST".

.. list-table:: MBIST registers
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Use
   * - 0x18
     - ``MBIST_CTRL``
     - write [0]
     - 1 starts March C- on all 34 macros, refused with SLVERR unless the array is idle
   * - 0x18
     - ``MBIST_CTRL``
     - read [0], [1], [2]
     - ``BUSY``, ``DONE``, ``FAIL`` (the OR of every fail bit)
   * - 0x04
     - ``STATUS``
     - [5]
     - ``MBIST_BUSY``
   * - 0x08
     - ``EVENTS``
     - [2]
     - ``MBIST_DONE``, cleared by writing 1
   * - 0x1C
     - ``MBIST_FAIL_LO``
     - [27:0]
     - lane banks, bit 7*l + b for lane l and bank b (0 to 6 for a0, a1, b0, b1, d0, d1, d2)
   * - 0x1C
     - ``MBIST_FAIL_LO``
     - [31:28]
     - egress buffer macros 0 to 3
   * - 0x20
     - ``MBIST_FAIL_HI``
     - [1:0]
     - egress buffer macros 4 and 5

A fail bit is set for each macro that read a wrong value, and stays set until the next start or a
core reset.

Views
-----

``make handoff`` builds every view below from the routed databases into
``build/handoff/beguine_tpa/`` and ``build/handoff/tpa_lane/``. It rebuilds the lane's LEF and
Liberty views from the routed lane, and writes the top's abstract and its Liberty view of each
corner in a session of its own, with only that corner's libraries and the lane view of the same
corner loaded. The Liberty views are timing models in functional mode, with the clock ports
undriven, on the flow's own extraction. The SS and FF SPEF come from the sign-off's extraction,
so both levels must have been through a sign-off run before ``make handoff``. The SDC files need
the sign-off command's SDC procedures (``at_mean_arrival``), which ``common.sdc`` reads first.

The views of release 1.1 are those that ``make signoff`` wrote in run release-1.1, from a clean
clone of commit bde1f31. Every figure in these notes comes from that run, unless another is
named beside it.

.. list-table::
   :header-rows: 1

   * - View
     - Files for each level
     - Content
   * - GDS
     - ``<level>.gds``
     - the routed layout; the top's holds the four routed lanes merged in
   * - LEF
     - ``<level>.lef``
     - the abstract, with the size, the signal pins, the power pins (M9 straps for the top, M6
       for the lane) and the routing obstructions
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - the timing model of the ports at SS, TT and FF
   * - netlist
     - ``<level>.v``
     - the final Verilog netlist, scan inserted; the top's instantiates ``tpa_lane`` four times
   * - SPEF
     - ``<level>_SS.spef``, ``<level>_FF.spef``, ``<level>.spef``
     - parasitics at SS and FF from the sign-off's extraction, and the flow's own extraction
   * - SDC
     - ``sdc/func.sdc``, ``sdc/mbist.sdc``, ``sdc/shift.sdc``, ``sdc/capture.sdc``,
       ``sdc/common.sdc``
     - one file for each mode, which sets its clock periods and test straps and then reads
       ``common.sdc``, the constraints of every mode
