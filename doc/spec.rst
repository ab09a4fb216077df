Beguine-TPA specification
=========================

Beguine-TPA is one of the 32 tensor-product lane arrays of our FHE accelerator, built in ASAP7
at 1.0 GHz. For every coefficient index of a limb it takes four residues a0, a1, b0 and b1 and
returns three products modulo the limb's modulus q:

* ``d0 = a0*b0 mod q``
* ``d2 = a1*b1 mod q``
* ``d1 = (a0+a1)(b0+b1) - d0 - d2 mod q``, which equals ``a0*b1 + a1*b0 mod q``

The array is built from four identical lane partitions and a top level. Each lane keeps its
operands and results in seven SRAM banks and computes one coefficient index a cycle with three
pipelined Montgomery multipliers. The top streams operands in from the scratchpad on a 512-bit
port, streams results back on a 384-bit port through a 64-entry egress buffer, sequences limbs
from an 8-entry descriptor queue and tests all 34 macros. Both streams pass through register
slices in a strip of rows along the south edge, next to their pins. With both streams saturated
a slice of 1,024 coefficients takes 256 cycles, and limbs follow back to back.

The ports, the register map and the stream rules are given in Beguine-TPA interface and are
not repeated here.

.. list-table:: Names used by the constraints and limits
   :header-rows: 1

   * - Item
     - Name
   * - top level, module and sign-off configuration
     - ``beguine_tpa``
   * - lane partition, module and sign-off configuration
     - ``tpa_lane``, instances ``u_lane0`` to ``u_lane3``
   * - core clock
     - port ``clk``, clock ``core_clk``, 1.0 GHz
   * - AXI4-Lite clock
     - port ``axil_clk``, clock ``axi_clk``, 500 MHz
   * - resets, active low, asynchronous at the ports
     - ``rst_n`` (core domain), ``axil_rst_n`` (AXI4-Lite domain)
   * - modes
     - ``func``, ``mbist``, ``shift``, ``capture``
   * - Montgomery digit width w
     - ``tpa_pkg::DIGIT_WIDTH``, 7 to 14, planned 14

Arithmetic
----------

Residues are 28 bits wide and are kept in Montgomery form with ``R = 2^28`` at every digit
width. A multiplier takes x and y below q and returns ``x*y*R^-1 mod q``, which is again in
Montgomery form. Because the three products of one index all carry the same factor ``R^-1``, the
difference that forms d1 can be taken directly on the multiplier results.

Digit-serial reduction
~~~~~~~~~~~~~~~~~~~~~~

The product ``T = x*y`` is below ``q^2`` and fits in 56 bits. We reduce it w bits at a time.
A textbook Montgomery step needs ``m = T*(-q^-1) mod 2^w`` and therefore a multiplier by
``q' = -q^-1``. Every valid modulus has ``q = 1 mod 2^14``, and w is at most 14, so
``q = 1 mod 2^w`` and ``-q^-1 = -1 mod 2^w``. The step then needs only the negated low digit::

   m      = (-T) mod 2^w
   q_hi   = (q - 1) / 2^w
   T'     = T_hi + m*q_hi + (T_lo != 0)

Here ``T_lo`` is the low w bits of T and ``T_hi`` the rest. To see why, write
``q = 1 + q_hi*2^w``. Then ``T + m*q = T_hi*2^w + (T_lo + m) + m*q_hi*2^w``, and
``T_lo + m`` is 0 when ``T_lo`` is 0 and exactly ``2^w`` otherwise. Dividing by ``2^w`` gives T'.
A digit step is therefore a negation, one multiplication of w by ``28 - w`` bits and an addition.
No multiplier by q' is needed.

The reduction takes ``ceil(28/w)`` digits, two at w = 14 and four at w = 7. When w does not divide
28, the last digit is ``s = 28 mod w`` bits wide and uses its own constant ``(q - 1)/2^s``, so that
the digits together divide by exactly ``2^28`` and R does not depend on w. After the last digit
the value is below 2q, and the final stage subtracts q once if needed.

The lane derives both constants without arithmetic. Because q is odd and
``q = 1 mod 2^14``, ``(q - 1)/2^d`` equals q shifted right by d bits for every d from 1 to 14, so
each constant is a bit field of the modulus register.

Worked example
~~~~~~~~~~~~~~

We take the smallest valid modulus, ``q = 2^14 + 1 = 16,385`` (it is above ``2^14`` and ``16,385
mod 16,384 = 1``), and the operands x = 250 and y = 400, which give ``T = 100,000``. At w = 14 the
constant is ``q_hi = 1``.

.. list-table:: Reduction at w = 14
   :header-rows: 1

   * - Digit
     - Bits
     - T
     - T_lo
     - T_hi
     - m
     - Constant
     - T'
   * - 1
     - 14
     - 100,000
     - 1,696
     - 6
     - 14,688
     - 1
     - 14,695
   * - 2
     - 14
     - 14,695
     - 14,695
     - 0
     - 1,689
     - 1
     - 1,690

The first step checks out directly, since ``(100,000 + 14,688*16,385)/16,384 = 14,695``. The
result is below q and the final stage leaves it. For this modulus ``2^14 = -1 mod q``, hence
``R = 1 mod q`` and the Montgomery product equals the plain one, ``100,000 mod 16,385 = 1,690``,
which makes it a handy test value.

At w = 8 the digits are 8, 8, 8 and 4 bits. The 8-bit digits use ``(q - 1)/2^8 = 64`` and the
short digit uses ``(q - 1)/2^4 = 1,024``.

.. list-table:: Reduction at w = 8
   :header-rows: 1

   * - Digit
     - Bits
     - T
     - T_lo
     - T_hi
     - m
     - Constant
     - T'
   * - 1
     - 8
     - 100,000
     - 160
     - 390
     - 96
     - 64
     - 6,535
   * - 2
     - 8
     - 6,535
     - 135
     - 25
     - 121
     - 64
     - 7,770
   * - 3
     - 8
     - 7,770
     - 90
     - 30
     - 166
     - 64
     - 10,655
   * - 4
     - 4
     - 10,655
     - 15
     - 665
     - 1
     - 1,024
     - 1,690

Both widths give 1,690. Had the short digit reused 64, its step would give
``665 + 64 + 1 = 730``, which is wrong.

Product
~~~~~~~

The 28 x 28 product is split at 14 bits. With ``x = x_h*2^14 + x_l`` and y split the same way::

   x*y = x_h*y_h*2^28 + ((x_h+x_l)(y_h+y_l) - x_h*y_h - x_l*y_l)*2^14 + x_l*y_l

This takes two 14 x 14 products and one 15 x 15 product, 617 partial-product bits against 784
for a plain array (21% fewer), at the cost of two 14-bit pre-additions and a subtraction that
fold into the compression tree. It is the same identity that forms d1 at the lane level, both
following "Multiplieurs parallèles et pipelinés pour le calcul de couplage en caractéristiques 2
et 3", section "Algorithme de Karatsuba-Offman". A Booth array is the fallback if placed timing
prefers it. Either must fit the three product stages of the pipeline.

The same slides, section "Un ordonnancement serré", give a schedule that feeds a pipelined
multiplier an independent product every cycle so that it never drains. In our lane every
coefficient index is independent of the others, and each multiplier takes a new pair every
cycle without any schedule. The one dependence, d1 on d0 and d2, is resolved after the
multipliers, where the three results of an index arrive in the same cycle because the
multipliers are identical.

Range
~~~~~

Every input must be below q. The lane compares each input with its limb's q and flags any
input at or above q on ``seq_range_err``. The products of that index are then undefined. The
sums ``a0+a1`` and ``b0+b1`` are reduced below q before they enter the middle multiplier.

Lane
----

Banks and slots
~~~~~~~~~~~~~~~

Each lane has seven single-port ``fakeram_256x64`` banks behind a wrapper: a0, a1, b0 and b1 for
the operands and d0, d1 and d2 for the results. Lane l holds the indices ``j = 4n + l`` with n from
0 to 255. A slice is therefore 256 coefficients or 128 words a lane. Word i holds coefficient
2i in bits 27:0 and coefficient 2i+1 in bits 59:32, and the other bits are written as zero. Address
bit 7 selects the half, and limb k uses half ``k mod 2``. One half holds the current limb while
the other fills with the next. Because the macro has no write mask, every write is a whole
packed word. Ingress packs the two beats of a word, and the pipeline packs the two results of
a word.

Cycles alternate between compute and transfer slots, and the top keeps the slot phase.

.. list-table::
   :header-rows: 1

   * - Slot
     - Cycle
     - Input banks
     - Output banks
   * - compute
     - even
     - read for compute (``seq_rd_valid``)
     - written by the pipeline
   * - transfer
     - odd
     - written by ingress (``ing_we``)
     - read by egress (``egr_rd_valid``)

Each bank sees at most one access a cycle and a read never meets a write. One compute read
every two cycles returns a word of two coefficients, which feeds each multiplier one
coefficient a cycle. Counted in coefficients, the lane reads four operands and writes three
results every cycle.

Pipeline
~~~~~~~~

The pipeline below is the one at w = 14. Cycle 0 is the compute read.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - R0
     - 0
     - address and enable registered into the four input banks (the read)
   * - R1
     - 1
     - read data registered beside the banks
   * - P0
     - 2
     - even coefficient selected (the odd one follows in cycle 3), range compare,
       ``a0+a1`` and ``b0+b1`` mod q
   * - M1 to M3
     - 3 to 5
     - 28 x 28 product, carried to a 56-bit T
   * - D1 to D4
     - 6 to 9
     - two 14-bit reduction digits, two stages each
   * - F0
     - 10
     - final subtraction into ``[0, q)``
   * - K0
     - 11
     - ``d1 = m1 - d0 - d2 mod q``
   * - W0
     - 12 to 13
     - even results held until the odd ones arrive, then packed into words
   * - W1
     - 14
     - words written into the three output banks (the write)

A valid bit, the limb half and the word address travel with each coefficient, and the half
selects the modulus register at every stage that uses q. The lane never stalls inside the
pipeline, and only issue is held. Each stage group has its own clock gate (``tpa_clock_gate``)
whose enable is its valid bit or the core domain being in reset and whose test enable is
``scan_en``. Datapath registers have no reset. Valid bits and the other control state have a
synchronous reset.

Latency
~~~~~~~

The bank-read-to-bank-write latency is ``tpa_pkg::LANE_LATENCY``. It counts R1 and P0, the
multiplier (three product stages, the reduction stages and F0), K0, the two W0 cycles and W1,
and one pad stage is added when that sum is odd. Digits of 11 bits or more take two stages and
narrower ones one. The latency must be even, so that a write issued by a read in an even cycle
also falls in a compute slot. It must also be at most 18 cycles, because the scheduler assumes
18 at every limb swap.

.. list-table:: Latency at each digit width
   :header-rows: 1

   * - w
     - Digits (bits)
     - Reduction stages
     - Multiplier stages
     - Sum before padding
     - ``LANE_LATENCY``
     - Stages that can still be added
     - Reduction partial-product bits
   * - 7
     - 7, 7, 7, 7
     - 4
     - 8
     - 14
     - 14
     - 4
     - 588
   * - 8
     - 8, 8, 8, 4
     - 4
     - 8
     - 14
     - 14
     - 4
     - 576
   * - 9
     - 9, 9, 9, 1
     - 4
     - 8
     - 14
     - 14
     - 4
     - 540
   * - 10
     - 10, 10, 8
     - 3
     - 7
     - 13
     - 14
     - 5
     - 520
   * - 11
     - 11, 11, 6
     - 5
     - 9
     - 15
     - 16
     - 3
     - 506
   * - 12
     - 12, 12, 4
     - 5
     - 9
     - 15
     - 16
     - 3
     - 480
   * - 13
     - 13, 13, 2
     - 5
     - 9
     - 15
     - 16
     - 3
     - 442
   * - 14
     - 14, 14
     - 4
     - 8
     - 14
     - 14
     - 4
     - 392

A digit of d bits multiplies m (d bits) by its constant (``28 - d`` bits), which gives
``d*(28 - d)`` partial-product bits. A narrower digit only adds logic. The stages that can
still be added are ``18`` minus the sum before padding. At w = 11 to 13 the pad stage can take a
long-path fix found at placement without changing the latency. At two stages for every digit,
w of 9 or less would already reach 18.

We choose w after trial synthesis. Cells are counted at the first synthesis and at the first
placement with scan and repair, and w is set within 7 to 14 to bring the placed lane nearest
26,000 cells, within the latency rule. If the lane is over 26,000 cells at w = 14, w stays 14
and the planned size is corrected. The ``ID`` register reports the w that was built.

Modulus registers
~~~~~~~~~~~~~~~~~

The lane has one modulus register for each half. Each holds q, and its bit fields give the
digit constant and the short-digit constant. The top loads them through ``seq_q_we``,
``seq_q_half`` and ``seq_q``. When each is loaded is a rule of the top (see `Moduli`_).

MBIST collar
~~~~~~~~~~~~

Every bank wrapper has a collar multiplexer. While ``bist_en`` is high, the seven banks take
the ``bist_`` commands instead of the functional ones, every read is compared inside the lane,
and a sticky fail bit is kept for each bank.

Top
---

The top sits in the spine between the two rows of lanes, except for its port strip along the
south edge, and contains these units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - port strip
     - the ingress slice (``tpa_ingress_slice``, ``u_ingress_slice``) and the egress slice
       (``tpa_egress_slice``, ``u_egress_slice``), each a main register and one skid entry, and
       the buffers of the stream ports
   * - ingress distribution
     - the registered beat from the ingress slice, 448 bits of residues, split into four 112-bit
       lane slices that drive the lanes' ``ing_data`` directly
   * - egress buffer
     - six two-clock ``fakeregfile_64x64`` macros side by side, 64 entries of 384 bits, the
       registers that take each lane's ``egr_data``, the credit count and the output register
       that feeds the egress slice
   * - limb sequencer and slot scheduler
     - slot phase, three limb pointers, the moduli of limbs not yet in compute, the registered
       commands to the four lanes
   * - AXI4-Lite block
     - the slave, the AXI-side registers, the write handshakes to the core side, the core-side
       registers and the 8-entry descriptor queue
   * - MBIST controller
     - March C- on the six top macros directly and on the 28 lane banks through the ``bist_``
       ports, and the 34 fail bits
   * - reset synchronizers
     - one ``tpa_reset_sync`` for each domain, and the registered distribution of the core reset
       into the lanes

The four lanes run in lockstep. Every command goes to all four in the same cycle, and one
ingress beat or egress beat holds index ``4n + l`` of every lane l.

Scheduler
~~~~~~~~~

The scheduler keeps three limb pointers, one each for ingress, compute and egress. Each is a
limb number and a word index. They obey three rules:

#. Ingress of limb k writes word j of input half ``k mod 2`` only after compute of limb k-2 has
   read word j.
#. Compute of limb k reads word j only after ingress of limb k has written it and egress of
   limb k-2 has read word j of output half ``k mod 2``.
#. Egress of limb k starts in the first transfer slot at or after 18 cycles from the last
   compute read of limb k. It issues a read only while the egress buffer has room for both beats
   of the word.

For example, if the last compute read of a limb is in cycle 1,000, egress of that limb starts
in cycle 1,019. Cycle 1,018 is a compute slot, and an egress read there would meet the next
limb's writes on the same single-port output banks.

With both streams saturated, every pointer moves one word every two cycles and takes 256
cycles for a slice. Ingress of limb k+1, compute of limb k and egress of limb k-1 then run at
the same time, and the 19-cycle offset of rule 3 is paid once at start-up and not on every
slice.

Moduli
~~~~~~

While limb k-1 is computed, limb k waits with its operands in the other input half, and limb
k+1 may already be arriving into the half that limb k-1 is being read from. Three moduli are
live, limbs k-1 and k+1 use the same half, and the lane has only two modulus registers. We
therefore keep the moduli in the top and load the lane late.

* Each limb's q is held in the top from the start of its ingress.
* A half's modulus register is loaded only when compute of its limb starts, at least one cycle
  before the first compute read of that limb.

Loading at ingress start would reduce the rest of limb k-1 with limb k+1's modulus. With the
rule, the load for limb k comes after all 128 compute reads of limb k-1, so at least 256 cycles
after the last read of limb k-2, which leaves the pipeline within 18. When compute of limb k
starts, the two registers hold limb k and limb k-1, whose last coefficients are still in the
pipeline. The top holds at most two moduli beside the queue.

Ingress admission
~~~~~~~~~~~~~~~~~

* ``ingress_ready`` is asserted only for a beat that an accepted descriptor covers. The top
  counts the beats that the queued descriptors still cover, 256 for each limb.
* A limb is in flight from its first accepted beat until its last egress beat is taken. The
  top also counts as busy while a beat sits in either port slice.
* MBIST starts only with an empty ingress register and empty port slices, in addition to the
  conditions given in Beguine-TPA interface, section "MBIST".

The second rule matters because the sequencer takes the head descriptor when ingress of its
last limb begins. A descriptor with a count of 1 leaves the queue with its limb's first beat.
Without the rule nothing would look busy while that limb's beats sit in the banks, and an MBIST
start would pass every check and overwrite them. The port slices need the same care, because
a limb's first beat can wait in the ingress slice before the sequencer counts the limb.

The ingress slice decides ``ingress_ready`` one cycle ahead, so it keeps its own count of the
beats taken at the pins, modulo 256. It holds ``ingress_ready`` low before the first beat of a
limb until the queue holds a descriptor, and the sequencer applies its own count where the spine
takes the beat. The descriptor that the slice relies on is taken by the sequencer only when that
first beat reaches the spine, and the slice holds at most two beats, so no second limb can start
in the slice before then.

Egress buffer
~~~~~~~~~~~~~

Each of the six macros holds 64 bits of every entry, and both of its ports run on ``clk``. The
credit count starts at 64. The scheduler takes two credits for each egress read, and a credit
comes back each time an entry moves into the output register. The output register keeps its
beat until the egress slice takes it. The size of 64 entries is derived in
`Egress buffer size`_.

A limb is counted out when its last beat is delivered at the pins, not when it leaves the
buffer. The egress slice reports each delivered beat to the buffer's beat count one cycle after
its handshake at the pins.

Port strip
~~~~~~~~~~

No row lies under the south lanes, and no repeater can stand over a lane, so a stream pin
wired straight to the spine would reach its first cell only after about 180 um of M7. The port
strip puts a register slice on each stream next to the pins. The 180 um crossing then becomes a
full cycle between the slice and the spine's registers, driven and received by sized buffers at
each end.

The ingress slice registers ``ingress_valid`` and the 448 residue bits of ``ingress_data`` in its
main register, which drives the spine's beat register directly. ``ingress_ready`` leaves from a
flop, so it is computed a cycle ahead. It is high in the next cycle when the skid entry will be
empty, MBIST is not running, and either the next beat at the pins is not the first of a limb or
a descriptor is queued. The spine's ready to the slice is used in its own cycle. When the spine
stops in a cycle in which ``ingress_ready`` is high, the beat taken at the pins in that cycle goes
into the skid entry, and the skid empties into the main register before any new beat is taken.

The egress slice takes the spine's output register into its output register, which drives
``egress_valid`` and ``egress_data``. The output register loads whenever it is empty or
``egress_ready`` is high in the same cycle. ``egress_ready`` therefore reaches it directly,
through a buffer tree along the strip, and is never registered on the way, because a registered
copy would lose the beat presented at the start of each stall and repeat one at its end. The
ready that the slice sends north to the spine is registered, and is high while the skid entry is
empty. The skid takes a beat that arrives from the spine while the output register is held, and
the ready to the spine is low from the next cycle.

Each slice adds one cycle of latency each way, and throughput stays one beat a cycle, so a
limb slice still takes 256 cycles. Each slice has a clock gate for each lane's fields, which
sits by that lane's pins along the strip. The valid bits, the skid bits,
``ingress_ready``'s flop, the pin beat count and the delivery pulse have a synchronous reset,
and the data registers have none.

MBIST
~~~~~

The controller runs March C- on all 34 macros at once. March C- makes ten accesses to each
word, and the 256-word lane banks set the run at about 2,560 cycles. MBIST needs macros that
overwrite on a write. The kit's ``fakeram_256x64`` model ORs a write into the old word, and its
``fakeregfile_64x64`` model has single-port pins. The project therefore simulates RTL and
netlists with its own model of each macro (``rtl/models``), with the LEF's pins and the write
mask of the register file tied high.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``axi_clk``
     - Use
   * - ``func``
     - 1.0 GHz
     - 500 MHz
     - normal operation
   * - ``mbist``
     - 1.0 GHz
     - 500 MHz
     - at-speed March C-
   * - ``capture``
     - 1.0 GHz
     - 500 MHz
     - at-speed scan capture, ``test_mode`` high
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - scan shift, ``test_mode`` and ``scan_en`` high

``axil_clk`` is the chip's divide-by-two of ``clk``, and its rising edges line up with every other
rising edge of ``clk`` at the array's ports. The two clocks are timed together as related clocks,
and no synchronizer sits between them. Because every ``axi_clk`` edge is also a ``core_clk``
edge, each crossing is an ordinary single-cycle path at 1.0 GHz and needs no exception.

The chip must keep the skew between the ``clk`` and ``axil_clk`` ports within the bound given in
Beguine-TPA integration notes (20 ps). The array's constraints add that bound to the setup and
hold uncertainty between ``core_clk`` and ``axi_clk``, in both directions and in every mode, so
those paths are timed with 50 ps for setup and 30 ps for hold.

Core-side accesses
~~~~~~~~~~~~~~~~~~

A write to a core-side register crosses with a toggle handshake. The AXI side holds the
register index and the write data and flips its request bit. The core side sees a request while
the request bit differs from its acknowledge bit, acts on the write, and copies the request bit
into the acknowledge bit together with the response. The AXI side answers once the two bits are
equal again, or with SLVERR once it sees the core in reset. A level change is used because the
core samples the request twice in every ``axi_clk`` cycle and would act twice on a pulse.

A read of a core-side register has no side effect, so the AXI side samples the core register
directly over the timed crossing and needs no handshake. It is refused with SLVERR while the
core is in reset.

Clock trees
~~~~~~~~~~~

``clk`` enters at the northeast corner. The core trunk runs south in the 8 um channel on the east
edge to the spine and then west along the spine, with a branch to the clock pin of each lane on
its spine edge. Each lane has its own tree from its pin through the stage-group clock gates.
The port strip gets its own leg of the trunk. It leaves where the trunk turns along the spine,
goes on down the east channel to the strip and west along it to the strip's middle, and from
there a tree halves the strip's branches by position at each level. Delay at the root of the
strip's tree sets the mean arrival of its registers to the same target as the spine's registers,
which is the lanes' clock pin arrival plus the lane's own insertion.
``axil_clk`` enters on the west edge with the AXI4-Lite port. The crossing registers sit at the
west end of the spine, which the core trunk reaches last, so the AXI4-Lite tree is delayed to
match the core tree there. This is why it gets the longer insertion budget. Clock buffers are
LVT. The budgets are derived in `Clock insertion and skew`_.

Timing targets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - setup and hold uncertainty
     - 30 ps and 10 ps, plus the port skew bound between the two clocks
   * - on-chip variation
     - 5% derate, hold closed at the SS and FF corners
   * - stream inputs (``ingress_valid``, ``ingress_data``, ``egress_ready``)
     - 450 ps input delay on ``core_clk``
   * - stream outputs (``ingress_ready``, ``egress_valid``, ``egress_data``)
     - 500 ps output delay on ``core_clk``
   * - AXI4-Lite port
     - 800 ps input and output delay on ``axi_clk``
   * - threshold voltages
     - LVT first, RVT off the critical paths, SLVT only where a path needs it and at most 28% of
       cells

The stream budgets count from the mean clock arrival of the registers on the stream ports, all
of which are in the port strip, and the AXI4-Lite budgets from that of the AXI4-Lite block's
port registers. Every register on a stream port path must arrive within 50 ps of that mean.

Every lane port is registered on both sides of the boundary. The only paths that cross it
thus run from a register in one partition to a register in the other.

Resets
------

Both resets are asynchronous at the ports and are synchronized to their own clock by a
two-stage ``tpa_reset_sync``. Every reset inside the array is synchronous, because ASAP7 scan
flops have no asynchronous reset. In scan shift and capture, ``test_mode`` hands each reset port
straight through, and the synchronizer flops are left off the scan chains. The top registers
the synchronized core reset before it leaves for the lanes, and each lane registers it again on
entry.

A reset of one domain leaves the other running.

* ``rst_n`` alone clears the lanes' valid bits and limb state, the sequencer and scheduler, the
  descriptor queue, the egress buffer pointers and credits, the port slices' valid bits,
  ``ingress_ready`` flop and pin beat count, the MBIST controller, the core-side
  registers and the acknowledge bit of every write handshake. Bank contents and datapath registers
  keep whatever they hold, and are treated as empty. The AXI side sees the synchronized core
  reset at its next ``axi_clk`` edge, clears its request bits and answers core-side accesses with
  SLVERR until the core is out of reset.
* ``axil_rst_n`` alone clears the AXI4-Lite slave, ``DESC_MODULUS`` and the request bit of every
  write handshake. The core side sees the synchronized AXI reset, clears its acknowledge bits,
  and carries on with the queue and every limb in flight.

After either reset both bits of every handshake are zero, and no stale request is acted on.
What is seen at the ports during and after each reset is given in Beguine-TPA interface,
section "Clocks and resets".

Minimum lengths
~~~~~~~~~~~~~~~

Every valid bit is reset in parallel. The 14-stage pipeline does not have to drain, and a
reset only has to reach every flop with its clock gate open. The minimum lengths of 16 cycles of
``clk`` for ``rst_n`` and 8 cycles of ``axil_clk`` for ``axil_rst_n`` come from the steps below.

.. list-table:: ``rst_n``, in cycles of ``clk``
   :header-rows: 1

   * - Step
     - Cycles
   * - asynchronous assertion caught by the first synchronizer stage
     - 1
   * - second synchronizer stage
     - 1
   * - lane branch, the top register and the lane entry register (2), then the clock gates
       open and the control state is cleared (1)
     - 3
   * - AXI branch, in parallel with the lanes, up to two ``clk`` cycles to the next ``axi_clk``
       edge, which sees the reset, and one ``axi_clk`` cycle to the edge that clears its half of
       each handshake
     - 4
   * - needed, the longer of the two branches
     - 6
   * - minimum length
     - 16

.. list-table:: ``axil_rst_n``, in cycles of ``axil_clk``
   :header-rows: 1

   * - Step
     - Cycles
   * - asynchronous assertion caught by the first synchronizer stage
     - 1
   * - second synchronizer stage
     - 1
   * - AXI4-Lite slave, ``DESC_MODULUS`` and request bits cleared
     - 1
   * - core side sees the reset and clears its half of each handshake, within two ``axil_clk``
       edges
     - 2
   * - needed
     - 5
   * - minimum length
     - 8

Both minimums leave margin for a further distribution register found at placement, 10 ``clk``
cycles for ``rst_n`` and 3 ``axil_clk`` cycles for ``axil_rst_n``.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - lane partition
     - 84.672 x 180
     - input banks in a column on the west edge, pins facing east (a0 and b0 at the north end,
       a1 and b1 to the south), output banks d0, d1 and d2 in a column on the east edge, pins
       facing west, and the three multipliers in the 50 um band between them, M0 at the north
       beside a0 and b0, M2 at the south beside a1 and b1, M1 between, ports on the north
       (spine) edge, directions as placed in the south row
   * - array
     - 191.106 x 411.21
     - the port strip along the south edge, lanes 0 and 1 in the south row above it, lanes 2
       and 3 mirrored in the north row, lanes 0 and 2 in the west column
   * - port strip
     - 189.378 x 11.88
     - 44 rows across the whole core under the south lanes: the ingress and egress slices, the
       stream port buffers and the strip's ends of the crossings to the spine
   * - spine
     - 181.344 x 37.17
     - from west to east, the AXI4-Lite block, the descriptor queue and sequencer, the ingress
       registers, the six egress buffer macros in a row (macros 0, 3, 1, 4, 2 and 5) and the
       MBIST controller
   * - channel between the lanes of a row
     - 12 x 180
     - the handshake and control nets between the port strip and the spine, with their repair
       buffers
   * - east channel
     - 8 x 397
     - the core clock trunk from the northeast corner, and below the spine the port strip's
       leg of it

Across the array, two lanes, the middle channel and the east channel make
``84.672 + 12 + 84.672 + 8 = 189.3`` um of core, and the margins at the edges bring the die to
191.106 um. Up the array, the port strip, two lanes and the spine take
``11.88 + 2 x 180 + 37.17 = 409.05`` um, the whole core, and the die adds 1.08 um at each edge. The lane's width of 84.672 um was set at its
first placement (run lane-place-1), against the first cut of 90 um. The strip is a whole number
of rows, and the floorplan step stops if the slices fill more than half of its rows, which
leaves room for repair and hold buffers.

The egress buffer macros stand in the order of the lanes that write them, west first: macro 0
(lane 0), 3 (lane 2), 1 (lanes 0 and 1), 4 (lanes 2 and 3), 2 (lane 1) and 5 (lane 3). Lanes 0
and 2 have their egress pins under the west column, so their read data leaves the row at its
west end without passing over the pin edge of a macro that feeds the east column. In index
order, lane 2's fields in macros 3 and 4 ran west over macro 2's pin edge, which then held the
most nets of the six and both routing markers of run top-strip-3.

The macros of the lane are ``fakeram_256x64`` (16.72 x
42 um, pins on M4 along one long side), so the input banks are mirrored to face east.

The ingress and egress pins are on M7 on the south edge, in the order given in Beguine-TPA
interface, section "Integration", so that each group lies under the lane column it serves and
no group crosses another. Every stream pin meets its first cell in the port strip within a few
um. Each of the 784 data bits between the strip and the spine (448 ingress, 336 egress) runs
north over lane 0 or 1 on one M7 wire, with a sized buffer driving it at one end and another
receiving it at the other. The wire is held as one piece, because no repair buffer can stand
over a lane. The readies, resets and enables between strip and spine are left to repair, which
buffers them through the channels. The AXI4-Lite, test and scan pins are on the west edge of the
spine, except the port strip's scan chains, whose pins are at the strip's west end. ``clk`` and
``rst_n`` are at the northeast corner. The lane's ports are on M5 along its spine edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Lane
     - Top
   * - M1, M2
     - vertical, horizontal
     - signals, power rails
     - signals in the spine and channels
   * - M3, M4
     - vertical, horizontal
     - signals, macro pins on M4
     - signals
   * - M5, M6
     - vertical, horizontal
     - signals, lane pins on M5, power straps, M6 straps as the lane's power pins
     - signals
   * - M7
     - vertical
     - not used
     - the crossings between the port strip and the spine, other top signals, power straps
   * - M8, M9
     - horizontal, vertical
     - not used
     - power only, M9 straps under the bumps

Power grid
----------

The lane's grid has M1 and M2 rails and M5 and M6 straps. The straps are denser over the
multiplier band, where the power virus draws the most current. Across the array these bands hold
twelve multipliers, the densest current on the die. The lane's power pins are its M6 straps. The
top adds M7, M8 and M9. The M7 straps leave corridors for the south buses, and M8 and M9 carry
power only. VDD and VSS bumps sit at 50 um pitch over the whole array and are modeled in the IR
runs as sources on the M9 straps under each bump.

The spine's grid was redesigned from the first routed top's drop map, which peaked at the six
egress buffer macros (4.5% against the top's 1.8%): M8 and M9 are uniform meshes of 2 um
straps, a VDD and a VSS strap every 6 um, over the whole die; M5 and M6 run at a 2.7 um pitch
in the spine, the channels and the port strip; each macro gets M5 straps of its own at a
2.16 um pitch with a via on every M4 supply bar that they cross; and M5 is doubled to 1.35 um
over the macro row. The M6 to M7 vias use a cut pitch of 0.08 um. The M7 positions over the
lanes are unchanged, so the bus corridors and the lanes' feed points stay where the lane's own
IR run assumes them.

The macros are counted in the IR runs at full activity, 1.2 mW for each ``fakeram_256x64`` and
0.5 mW for each ``fakeregfile_64x64``. That is 8.4 mW for the seven banks of a lane and
``4*8.4 + 6*0.5 = 36.6`` mW for all 34 macros. The power of the logic comes from the workload
run's activity.

Two rules tie the lane's IR run to the top:

* The top's power-grid script fixes the positions of the M7 straps over the lanes and places
  them at the same offsets over each of the four. One lane run then covers every placement.
* The lane's IR run takes its supply sources only at the crossings of those M7 straps with the
  lane's M6 pins. The drop along M6 between two M7 straps is then counted in the lane's share,
  and neither level leaves it out.

Test
----

Every flop is on a scan chain except the reset synchronizers. Each lane has eight chains and the
top eight (four on ``clk`` in the spine, three on ``clk`` in the port strip and one on
``axil_clk``), each in one clock domain and at most 600 flops long, ordered by placement. Each
strip chain takes a stretch of the strip, east along its lower half and back west along its
upper half, so that no chain crosses a lane. In the spine a chain takes the gaps between the
egress buffer macros one at a time, down one gap and up the next, because a chain ordered by
height alone hops across a macro every few flops. The top's chains are stitched after placement. The
lane chains reach top ports without being joined. Test enable forces every clock gate open. Scan
is inserted by the project's own OpenDB script, because ``scan_replace`` fails on ASAP7. The
chain map is given in Beguine-TPA integration notes.

Sizes and margins
-----------------

Figures called planned come from the plan and will be measured at the first synthesis, the
first placement and sign-off, and recorded in ``runs/``.

Area
~~~~

The lane is ``90 x 180 = 16,200 um^2``. Its seven macros take ``7 x 16.72 x 42 = 4,916 um^2``,
30% of it. At the starting utilization of 53%, counting cells and macros against the whole
partition as OpenROAD reports it, cells and macros together fill ``8,586 um^2``, which leaves
``3,670 um^2`` for cells. Spread over the planned 26,000 cells that is 0.141 um^2 a cell, and the
cells fill 33% of the 11,284 um^2 outside the macros. Across the lane, two macro columns and the
band take ``2 x 16.72 + 50 = 83.4`` um of the 90 um, which leaves 6.6 um for halos. Along it the
four input banks take 168 um of the 180 um.

The array is ``191.106 x 411.21 = 78,586 um^2``, and the lanes take
``4 x 84.672 x 180 = 60,964 um^2`` of it (78%). The port strip's 44 rows cover ``189.378 x 11.88 = 2,250 um^2``. The
spine is ``181.344 x 37.17 = 6,741 um^2``. Its six register-file macros (8.36 x 28 um each,
1,404 um^2, pins on one long side) stand in a row of at least 50.2 um plus the gaps for their
pins, which leaves 9 um of spine height beside them. If the top's planned 14,000 cells average
the lane's 0.141 um^2, they take 1,977 um^2, and the spine would be at
``(1,977 + 1,404)/6,741 = 50%`` before the slices and port buffers moved out into the strip.

The south edge carries ``512 + 384 + 4 = 900`` pins. The 448 pins of one lane column are spread
evenly over its 84.672 um width, on the M7 tracks clear of the supply straps, with at least two
free tracks for each pin. Over a south lane the 392 crossing wires of its column (224 ingress
and 168 egress residue bits) use 30% of the 1,323 M7 tracks, and the rest is shared by the
straps and the top's other wires. Each lane has 297 signal pins, and on every other M5 track
(96 nm) they take 28.5 um of its 84.672 um spine edge.

Planned and measured cell counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's 26,000 cells a lane and 14,000 at the top were estimates before any synthesis.
The lane came to 38,642 cells at synthesis at w = 14 (run lane-route-2), so w stays 14 and
the lane's planned size is corrected to that count, which placement, the clock tree and hold
repair take to 49,112 routed cells. The lane's outline was then set from its measured cell
area at 53% (84.672 x 180 um), and the top's from the lanes, the spine and the port strip.
The top came to about 6,200 cells at synthesis before the port strip and 10,390 with it
(run top-strip-1); its planned size is corrected to 10,390. The sign-off limits on cell counts
(52,000 a lane, 28,000 at the top) hold both.

Latency margin
~~~~~~~~~~~~~~

At w = 14 the lane latency is 14 cycles against the scheduler's 18, so four more stages can be
added before the bound is reached. The table in `Latency`_ gives the figure at every w, and the
smallest is three stages (w = 11 to 13).

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Budgets at SS
   :header-rows: 1

   * - Budget
     - ``core_clk``
     - ``axi_clk``
   * - insertion, port to any register or macro pin
     - 600 ps: top 259, lane 261, derate and margin 80
     - 700 ps
   * - skew across the whole array, flat
     - 100 ps: inside a lane 40, lane to lane 30, spine and strip sinks against the lanes 30
     - 100 ps

A lane tree runs from its spine-edge pin to sinks up to 180 um away through the stage-group
clock gates. The routed lane measures 261 ps from its clock pin to its latest sink at SS (run
lane-route-2), and we take that as the lane's part. With 80 ps kept for derate and margin, the
top's part is ``600 - 80 - 261 = 259`` ps, from the ``clk`` port to a lane's clock pin. The
farthest lane pin, lane 0's, is about 370 um of trunk from the corner, and the strip leaves that
distance unchanged, because it lies below the south lanes. The first routed top measured 230 ps
to the lane clock pins (run top-route-1), 29 ps inside the 259 ps. The derate on
``259 + 261 = 520`` ps is 26 ps, which leaves 54 ps of the 80 ps as margin.

The top's registers in the spine and in the strip are delayed to arrive with the lanes' flops,
at the lanes' pin arrival plus the lane's insertion, so they stay inside the same 600 ps. The
strip's middle is about 500 um of trunk from the corner and its ends up to 95 um further. At the
first pass's rate of about 0.6 ps/um even the far end, about 360 ps, arrives ahead of that
target, so the strip's arrival is set by added delay at the root of its tree rather than by the
length of its leg. The measured insertion and skew will come from the project's insertion and
skew script on the flat final layout.

IR drop
~~~~~~~

The limit is 3% a rail at 1.25 times the power-virus power, and the drops of the two levels add.
We give 0.75% to a lane and 2.25% to the top. The top's share is the larger because it carries
the current of all four lanes and the spine from the bumps down through M9, M8 and M7, while a
lane's share covers its own grid from the M7 crossings down to the rails. Static drop scales
with current. At the simulated power the shares are therefore ``0.75/1.25 = 0.6%`` and
``2.25/1.25 = 1.8%``, which are the figures that the IR runs check.

Scan chains
~~~~~~~~~~~

Eight chains of at most 600 flops hold 4,800 flops in a lane. Our count from the pipeline is
about 3,700. The chains then come to about 460 flops each with 23% spare. The count is planned
and will be measured at scan insertion.

.. list-table:: Planned flops in a lane
   :header-rows: 1

   * - Group
     - Flops
   * - port registers (184 inputs, 93 outputs)
     - 277
   * - ingress packing (held even beat, write word, address)
     - 344
   * - bank read data (four banks, 56 used bits each)
     - 224
   * - multiplier operands after P0 (three pairs)
     - 168
   * - three multipliers, M1 to F0, about 600 each
     - 1,800
   * - K0, packing and write registers
     - 430
   * - egress read data (three banks)
     - 168
   * - address, half and valid along the pipeline
     - 126
   * - modulus registers and MBIST compare
     - 150
   * - total
     - about 3,700

The top now holds about 3,380 flops, about 3,250 of them on ``clk``. The port strip's part is
about 1,580: the ingress main register and skid entry (448 bits each), the egress output
register and skid entry (336 bits each), and 14 bits of valid, ready, beat count and delivery
state. Its three chains come to about 530 flops each, which leaves 12%, the thinnest scan margin
in the array, and it is checked first at scan insertion. The other 1,670 or so are the spine's:
the ingress register, the lane command registers, the registers that take the lane outputs, the
egress output register and buffer pointers, the descriptor queue, the held moduli and limb
state, MBIST, and the core-side registers and handshake. Its four chains come to about 420 each.
The AXI4-Lite chain holds about 130 of its 600.

Egress buffer size
~~~~~~~~~~~~~~~~~~

A credit taken at issue comes back only after the word has crossed the lane and reached the
buffer. The loop below is counted on the planned top pipeline.

.. list-table:: Credit loop
   :header-rows: 1

   * - Step
     - Cycles
   * - read issued, two credits taken, command registered to the lane port
     - 1
   * - lane port to the even beat at the lane port (``tpa_pkg::EGRESS_LATENCY``)
     - 4
   * - odd beat
     - 1
   * - beat registered on the top side
     - 1
   * - beat written into the buffer macros
     - 1
   * - entry read toward the output register
     - 1
   * - credit back at the scheduler
     - 1
   * - total
     - 10

Ten entries would keep one beat a cycle flowing with ``egress_ready`` held high. The other 54
entries absorb scratchpad stalls. During a stall the scheduler keeps issuing reads until the
buffer and the beats in flight fill all 64 entries. When ``egress_ready`` returns, the buffer
streams for 64 cycles while the loop needs only 10 to refill it, so egress resumes at full rate
at once. Compute is held only when a stall lasts longer than about 300 cycles, the 237 cycles
(``256 - 19``) by which egress of a limb leads compute of the limb two later in steady state,
plus the 66 beats held on the egress side.

The port strip lies past the point where a credit comes back, so it adds nothing to the loop. No
issued read can overflow the 64 entries, because the credits count only the buffer's entries,
and the output register passes its beat on only while the slice's skid entry is free. During a
stall the two beats that move on into the egress slice return their credits, which lets one more
word be read, so the buffer, its output register and the egress slice then hold 66 beats.

Verification
------------

The reference model (``model/tpa_model.py``) computes the three products of every index and
each digit step at any w from 7 to 14. Its self-test runs every w in that range. The
self-checking top-level testbench is written from this specification and the interface
document, and its workload run is the power virus, random residues in all lanes with both
streams saturated. It prints ``FIGURE slice_cycles N``, the cycles from the last egress beat of
the second slice to that of the tenth divided by eight, which leaves the pipeline fill out.
The goal is at most 256.
