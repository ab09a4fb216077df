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

``clk`` enters on M4 at the northeast corner. The core trunk runs south down the middle of the
8 um channel on the east edge to the middle of the spine, then west along the spine to the split
point over the middle channel, halfway between the clock pins of the two lane columns. There it
branches to one tap for each column, which stands in the middle of the spine between the
column's two clock pins and feeds both lanes, to the root of the spine's register tree, and to
the port strip's leg. The trunk's buffers stand at most 75 um apart. Each lane has its own tree
from its pin at the middle of its spine edge through the stage-group clock gates.

The port strip's leg runs straight down the middle channel from the split point to the strip,
and from there a tree halves the strip's clock gates by position at each level. The strip's
ungated registers get a branch of their own. Delay at the root of the strip's tree sets the mean
arrival of its registers 20 ps ahead of the spine's target, which is the lanes' clock pin
arrival plus the lane's own insertion. Arriving early keeps the strip's port registers ahead of
the mean that the port budgets count from, which gives the stream inputs their hold margin. Each
egress buffer macro clock pin has a separate buffer, fed from the register tree so that the
pin leads the registers by 30 ps, for the macros' 50 ps hold time.

The spine's registers stand in a band a few rows high, and the tree builder's clusters there
can string one leaf along much of it. A leaf whose registers span more than 60 um across is
split by position into groups, each with a buffer of the leaf's kind at its centre, which keeps
the clock slew at the far registers under the 60 ps limit at TT.

``axil_clk`` enters on the west edge with the AXI4-Lite port. The crossing registers sit at the
west end of the spine, which the core's register tree reaches last, so the AXI4-Lite tree is
delayed to match the core tree there. This is why it gets the longer insertion budget. Clock
buffers at both levels are SLVT (``BUFx12``, ``BUFx16f`` and ``BUFx24``), so that the lanes'
trees and the top's trunk track each other from corner to corner. The budgets are derived in
`Clock insertion and skew`_.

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

The stream crossing between the port strip and the spine passes over a south lane on M7, where
no repeater can stand, so its length is the height of a lane. The lane is therefore a 2:1
rectangle lying east-west, with its pins on the long north edge that faces the spine, and a
crossing wire is about 85 um long. Over an upright lane it was 180 um, too long for the slew at
its receivers.

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Contents
   * - lane partition
     - 180.036 x 84.51
     - the seven banks in one row on the south core edge, the adders and the three multipliers
       in the band above the row and at its east end, signal pins on the north (spine) edge,
       directions as placed in the south row
   * - array
     - 381.834 x 215.19
     - the port strip along the south edge, lanes 0 and 1 in the south row above it, lanes 2
       and 3 mirrored in the north row, lanes 0 and 2 in the west column
   * - port strip
     - 380.106 x 8.1
     - 30 rows across the whole core under the south lanes: the ingress and egress slices, the
       stream port buffers and the strip's ends of the crossings to the spine
   * - spine
     - 372.072 x 35.91
     - 133 rows between the lane rows: the top logic, the spine's ends of the crossings and the
       six egress buffer macros in two groups of three, one over the east end of each column
   * - channel between the lanes of a row
     - 12 x 84.51
     - the handshake and control nets between the port strip and the spine, with their repair
       buffers, and in the south row the port strip's clock leg
   * - east channel
     - 8.034 x 204.93
     - the core clock trunk from the northeast corner down to the spine

Lane outline
~~~~~~~~~~~~

A ``fakeram_256x64`` (16.72 x 42 um) has all 139 signal pins on M4 along one 42 um edge, its
west edge in R0, and it blocks M1 to M4 over its whole area. No pin edge may therefore face the
back of another bank. The banks stand in one row on the south core edge, in pairs whose pin
edges face each other across a shared 10 um pin channel (a0 with a1, b0 with b1, d0 with d1),
in data-flow order from the ingress end in the west. Neighbouring pairs stand back to back
2 um apart, the width of the two 1 um halos, so that no row is cut between them. d2 comes
last, mirrored, with its pins toward the open rows at the east end of the row.

.. list-table:: Banks, lower left corner at y = 1.08 um
   :header-rows: 1

   * - Bank
     - Orientation
     - x (um)
     - Pins face
   * - a0
     - MY
     - 1.08
     - east, across the channel to a1
   * - a1
     - R0
     - 27.80
     - west
   * - b0
     - MY
     - 46.52
     - east, across the channel to b1
   * - b1
     - R0
     - 73.24
     - west
   * - d0
     - MY
     - 91.96
     - east, across the channel to d1
   * - d1
     - R0
     - 118.68
     - west
   * - d2
     - MY
     - 137.40
     - east, toward the open rows

The row is ``7 x 16.72 + 3 x 10 + 3 x 2 = 153.04`` um long and runs from x 1.08 to 154.12 um.
The adders and the three multipliers are placed in the band of about 40 um above it (y 44.1 to
83.4 um) and in the 24.8 um of rows east of it. Each shared channel is a soft placement
blockage over its whole width between the halos (8 um), because each bank input needs a few
hold buffers near its pin. The blockage keeps ordinary logic out and leaves the channel to hold
and repair buffers for both pin edges. d2 faces open rows and has a 2.5 um soft keep-out in
front of its pins.

The core is 3,294 sites by 305 rows (177.876 x 82.35 um), which holds the 42 um bank row and the
band above it. With 1.08 um margins on each side the die is 180.036 x 84.51 um, or 15,215 um^2
against the specification's 15,241 um^2. The lane's 5,173 um^2 of cells after the scan swap (the
netlist of release 1.0, since the RTL is unchanged) fill ``5,173 / (14,648 - 4,916) = 53%`` of
the core outside the banks, which is the starting utilization.

The lane's 296 signal pins are on M5 along the north edge, on free tracks clear of the M5
straps and at least 1.08 um from either corner, with at least one free track between
neighbours. The clock pin takes the free track nearest the middle of the edge. The fields west
of it lie over the input banks and those east of it over d0 and d1. The east field ends at
d1's east edge, and the 44.6 um of edge east of that carry no pin, because the top stands a
group of its egress buffer macros over that span.

.. list-table:: Lane pins on the north edge, west to east
   :header-rows: 1

   * - Pins
     - Count
     - Place
   * - ``ing_data``, ``ing_valid``, ``ing_hi``, ``ing_we``, ``ing_addr``
     - 123
     - west field, from x 1.08 um
   * - ``seq_q_we``, ``seq_q_half``, ``seq_q``, ``seq_rd_valid``, ``seq_rd_addr``,
       ``seq_range_err``
     - 40
     - west field
   * - ``rst_n``, ``scan_en``, ``scan_in``
     - 10
     - west field, next to the clock
   * - ``clk``
     - 1
     - x 89.868 um
   * - ``scan_out``, ``bist_en``, ``bist_we``, ``bist_re``, ``bist_addr``, ``bist_data``,
       ``bist_clear``, ``bist_fail``
     - 28
     - east field, next to the clock
   * - ``egr_rd_valid``, ``egr_rd_addr``, ``egr_valid``, ``egr_data``
     - 94
     - east field, ending at x 135.4 um

The lane owns M1 to M6 over its whole area. Its abstract blocks M1 to M5 over the whole die and
M6 over the whole die less its supply strap pairs, which stay pins. The top can route nothing
over a lane below M7. An abstract that covered only the core would leave the 1.08 um margins
open on M3 and M5 along every lane edge, and the top's router would take them.

Array outline
~~~~~~~~~~~~~

Across the array, the margins, two lanes, the middle channel and the east clock channel make
``0.864 + 180.036 + 12 + 180.036 + 8.034 + 0.864 = 381.834`` um. Up the array, the margins,
the port strip, two lanes and the spine make ``1.08 + 8.1 + 84.51 + 35.91 + 84.51 + 1.08 =
215.19`` um. The die is 82,167 um^2 against the specification's 82,300 um^2. The margins are
16 sites across and 4 rows up. The spine's 133 rows hold the 28 um egress buffer macros with
about 4 um of rows above and below them, for the routing past the macro groups. The strip is a
whole number of rows, and the floorplan step stops if the slices fill more than half of them,
which leaves room for repair and hold buffers.

.. list-table:: Lanes
   :header-rows: 1

   * - Instance
     - Column, row
     - Orientation
     - Lower left corner (um)
   * - ``u_lane0``
     - west, south
     - R0
     - 0.864, 9.18
   * - ``u_lane1``
     - east, south
     - R0
     - 192.9, 9.18
   * - ``u_lane2``
     - west, north
     - MX
     - 0.864, 129.6
   * - ``u_lane3``
     - east, north
     - MX
     - 192.9, 129.6

The north row is mirrored so that every lane has its pin edge on the spine. A
``fakeregfile_64x64`` (8.36 x 28 um) has its pins on one 28 um edge, its west edge in R0. The
floorplan step traces each macro's write data back to the lanes and sorts the macros by the
mean x of the lanes that write them. The first three form the west group and the last three the
east group. In each group two macros face each other across a 12 um pin channel and the third
stands back to back with one of them, 2 um away, its pins toward open rows. Each group is
``3 x 8.36 + 12 + 2 = 39.08`` um wide and ends flush with the east edge of its lane column, so
it covers the lanes from about 141 um east of their west edge, clear of the last lane pin at
135.4 um. The macros stand in the middle of the spine at y = 97.632 um, on the M4 track pitch,
with about 4 um of spine rows below and above them.

.. list-table:: Egress buffer macros, west to east
   :header-rows: 1

   * - Macro
     - Written by
     - Orientation
     - x (um)
     - Pins face
   * - 0
     - lane 0
     - MY
     - 141.804
     - east, across the channel to macro 3
   * - 3
     - lane 2
     - R0
     - 162.162
     - west
   * - 1
     - lanes 0 and 1
     - MY
     - 172.530
     - east, into the middle channel
   * - 4
     - lanes 2 and 3
     - R0
     - 333.882
     - west, toward the spine rows over the lane pins
   * - 2
     - lane 1
     - MY
     - 344.196
     - east, across the channel to macro 5
   * - 5
     - lane 3
     - R0
     - 364.554
     - west

The ingress and egress pins are on M7 on the south edge, in the order given in Beguine-TPA
interface, section "Integration". The groups of the two lanes of a column (448 pins) are spread
evenly over the free M7 tracks within the span of the lane's signal pins, 1.08 to 135.4 um
from the column's west edge, with at least two free tracks for each pin. The four handshakes
sit under the middle channel. Every stream pin meets its first cell in the port strip within a
few um.

Each bit that crosses between the strip and the spine to at most four loads, which covers the
784 data bits (448 ingress, 336 egress), has a sized buffer that drives it at one end and
another that receives it at the other, both on one column. The column is the strip cell's, next
to its stream pin, and it is kept within the lane's pin span, which the macro groups leave
free. The wire runs straight north on M7 over a south lane, about 85 um, and is held as one
piece, because no repair buffer can stand over a lane. Over a south lane the 392 data wires of
its column (224 ingress and 168 egress bits) take about 22% of the roughly 1,800 M7 tracks in
the span that the supply straps leave free. Nets with more loads or with loads on both sides,
such as the readies, resets and enables, are left to repair, which buffers them through the
middle channel. The AXI4-Lite, test and scan pins are on M4 on the west edge of the
spine, except the port strip's scan chains, whose pins are at the strip's west end. ``clk`` and
``rst_n`` are on M4 at the northeast corner.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Lane
     - Top
   * - M1, M2
     - vertical, horizontal
     - signals, power rails
     - signals in the spine, strip and channels
   * - M3, M4
     - vertical, horizontal
     - signals, macro pins on M4
     - signals in the spine, strip and channels, macro pins on M4
   * - M5, M6
     - vertical, horizontal
     - signals, lane pins on M5, power straps, M6 straps as the lane's power pins
     - signals in the spine, strip and channels, power straps
   * - M7
     - vertical
     - not used
     - the stream pins, the crossings between the port strip and the spine, other top signals,
       power straps
   * - M8, M9
     - horizontal, vertical
     - not used
     - power only, M9 straps under the bumps

Power grid
----------

The lane's grid has M1 and M2 rails, vertical M5 strap pairs every 5.4 um and horizontal M6
strap pairs every 5.4 um. The 16 M6 pairs are the lane's power pins. A second set of M5 pairs
halfway between the first halves the M5 pitch to 2.7 um over the whole lane except the three
shared pin channels, where every M5 track is needed to bring the banks' pins north. The
multipliers in the band above the banks draw the most current under the power virus, and across
the array the four bands hold twelve multipliers, the densest current on the die. The M5 straps
take their phase from the bank edges, because a pair across a bank edge or a halo edge loses
its vias to the bank's M4 supply pins or to the rails. The banks' M4 supply pins connect to the
M5 straps above them.

The top adds M7, M8 and M9. Over each lane column M7 carries 15 VDD and VSS pairs of 0.544 um
straps 0.656 um apart, centred on the lane and at the same offsets over each lane. The pitch is
``(180.036 - 2 x 4.4) / 14 = 12.231`` um rounded to the 0.064 um track pitch, 12.224 um, which
places the outer pairs about 4.4 um inside the lane's edges and leaves corridors of
``12.224 - 2 x 0.544 - 0.656 = 10.48`` um between pairs for the crossing. The pairs run the whole
height of the die, so the strip has its straps at the same x as the lanes and its stream pins
between them. One more pair runs down the middle of each channel.

In the spine, the channels and the strip, M5 and M6 run at a 2.7 um pitch, and the lanes'
obstructions keep both out of the lanes. The lanes' grid halo is 0.5 um above and below a lane,
so the M5 straps reach the spine's first and last rails and every full-width rail has the same
via stacks. The egress buffer macros reach the grid only through
M4 bars across the macro, VDD and VSS alternating every 0.768 um. Each macro therefore gets M5
pairs of its own every 2.16 um, with a via on every bar they cross, from 0.84 um inside its pin
edge. The core's M5 straps are kept out of the macros' pin-side halo, where every M4 track is a
signal pin. Over each macro group, from one pitch before it to one pitch past it, M5 is doubled
to 1.35 um, and the same straps cross the strip under the group. Each buffer macro also gets
two M7 pairs over it, 4.8 um apart, with vias down to the spine's M6 and up to M8. The macros
and the clock buffers beside them are the densest load in the spine, and without these pairs
the spine's 0.288 um M6 straps carry their current sideways to the lane-column M7 pairs,
12.2 um apart. Pairs every 2.4 um lower the drop by at most 0.03% and take nearly twice the
M7 tracks and M6 to M7 via arrays over the macros. The crossing columns keep clear of the
macro groups, so the pairs take no crossing track. M8 and M9 are uniform meshes of 2 um
straps, a VDD and a VSS strap every 6 um, over the whole die. The M6 to M7 vias use a cut
pitch of 0.08 um and the M8 to M9 vias one of 0.114 um.

VDD and VSS bumps sit at 50 um pitch over the whole array in a checkerboard: every bump's four
nearest neighbours are 50 um away and of the other net, and each net's own bumps are 70.7 um
apart on the diagonals, so each net has one bump for every 5,000 um^2. The array is centred on
the die, whose middle falls between four bumps, and the die holds eight columns and four rows,
16 VDD and 16 VSS bumps. The IR runs model each bump as sources on the M9 straps under it. The
bump positions are given in Beguine-TPA integration notes.

The macros are counted in the IR runs at full activity, 1.2 mW for each ``fakeram_256x64`` and
0.5 mW for each ``fakeregfile_64x64``. That is 8.4 mW for the seven banks of a lane and
``4*8.4 + 6*0.5 = 36.6`` mW for all 34 macros. The power of the logic comes from the workload
run's activity.

Two rules tie the lane's IR run to the top:

* The top's power-grid script fixes the positions of the M7 straps over the lanes and places
  them at the same offsets over each of the four. One lane run then covers every placement.
* The lane's IR run takes its supply sources only at the crossings of those M7 straps with the
  lane's M6 pins, 15 by 16 for each net. The drop along M6 between two M7 straps is then counted
  in the lane's share, and neither level leaves it out.
* The lane's abstract gives each M6 supply strap as 15 pieces, cut halfway between the M7
  pairs. The top's IR run draws a block's current from the centre of each of its pin
  rectangles, so whole straps would put all of a lane's current on the one pair over its
  centre line. In pieces, the lane draws its current at every crossing, as the lane's own run
  assumes.

Test
----

Every flop is on a scan chain except the reset synchronizers. Each lane has eight chains and the
top eight (four on ``clk`` in the spine, three on ``clk`` in the port strip and one on
``axil_clk``), each in one clock domain and at most 600 flops long, ordered by placement. A lane
chain takes an upright stretch of the lane, down its western half and back up its eastern half,
so that both ends lie on the spine edge with the lane's scan ports, which sit on either side of
its clock pin. Each strip chain takes a stretch of the strip, east along its lower half and back
west along its upper half, so that no chain crosses a lane. In the spine a chain passes the
egress buffer macros one gap at a time, down one gap and up the next, because a chain ordered by
height alone hops across a macro every few flops. The top's chains are stitched after placement.
The lane chains reach top ports without being joined. Test enable forces every clock gate open.
Scan is inserted by the project's own OpenDB script, because ``scan_replace`` fails on ASAP7.
The chain map is given in Beguine-TPA integration notes.

Sizes and margins
-----------------

Figures called planned come from the plan and will be measured at the first synthesis, the
first placement and sign-off, and recorded in ``runs/``.

Area
~~~~

The lane is ``180.036 x 84.51 = 15,215 um^2``. Its seven macros take
``7 x 16.72 x 42 = 4,916 um^2``, 32% of it. The core outside the banks is
``177.876 x 82.35 - 4,916 = 9,732 um^2``, and the routed lane's 5,652 um^2 of cells fill 58%
of it (run lane-wide-2). Along the lane the bank row takes 153.04 um of the 177.876 um core,
and the band above it is about 40 um high.

The array is ``381.834 x 215.19 = 82,167 um^2``, and the lanes take
``4 x 15,215 = 60,859 um^2`` of it (74%). The port strip's 30 rows cover
``380.106 x 8.1 = 3,079 um^2``. The spine is ``372.072 x 35.91 = 13,361 um^2``. Its six
register-file macros (8.36 x 28 um each, 1,404 um^2, pins on one long side) stand in two groups
of 39.08 um, which leaves about 4 um of spine rows above and below them.

The south edge carries ``512 + 384 + 4 = 900`` pins. The 448 pins of one lane column are spread
over the lanes' pin span, on the roughly 1,800 M7 tracks there that the supply straps leave
free, which gives each pin about four tracks. Over a south lane the 392 crossing wires of its
column use about 22% of those tracks. Each lane has 296 signal pins on M5, 173 west of the
clock over 88.8 um of edge and 122 east of it over 45.5 um.

Planned and measured cell counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's 26,000 cells a lane and 14,000 at the top were estimates before any synthesis. The
lane came to 38,642 cells at synthesis at w = 14 (run lane-route-2), so w stays 14 and the
lane's planned size is corrected to that count, which placement, the clock tree and hold repair
take to 45,517 routed cells with taps (run lane-wide-2). The lane's outline was then set from
its measured cell area at 53%, first as 84.672 x 180 um and then, at about the same area, turned
into the wide 180.036 x 84.51 um outline so that the strip-to-spine crossing spans a lane's
short side. The top's outline follows from the lanes, the spine and the port strip. The top came
to about 6,200 cells at synthesis before the port strip and 10,390 with it (run top-strip-1);
its planned size is corrected to 10,390. The sign-off limits on cell counts (52,000 a lane,
28,000 at the top) hold both.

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
     - 600 ps: the lane's part as routed, 80 for derate and margin, the top's part the rest
     - 700 ps
   * - skew across the whole array, flat
     - 100 ps: inside a lane 40, lane to lane 30, spine and strip sinks against the lanes 30
     - 100 ps

A lane tree runs from the clock pin at the middle of the lane's spine edge through the
stage-group clock gates to sinks at most about 172 um away, 89 um along the edge and 83 um down
to the far corners of the bank row. The lane's part of the budget is its routed insertion, from
the clock pin to its latest sink at SS. With 80 ps kept for derate and margin, the top's part,
from the ``clk`` port to a lane's clock pin, is ``600 - 80`` ps less the lane's part. The
wide lane measures 240 ps (the later edge of its slow view, run lane-wide-2), so the top's part
is 280 ps. The derate on the two parts together, 5% of 520 ps, is 26 ps at most, which leaves
at least 54 ps of the 80 ps as margin whatever the split. On the routed array the top's part is
239.9 ps and the latest sink 512.5 ps (run top-bumps-6).

Every lane clock pin is about the same length of trunk from the corner. The trunk drops about
102 um down the east channel and runs about 190 um west along the spine to the split point, the
column's tap stands 96 um further east or west, and a lane's pin is 18 um from the spine's
middle, about 406 um in all. The split point is halfway between the columns' pins, so the two
columns are balanced by position, and the lane-to-lane skew is left to the routing of the taps.

The top's registers in the spine and in the strip are delayed to arrive with the lanes' flops,
at the lanes' pin arrival plus the lane's insertion, so they stay inside the same 600 ps. The
spine's register tree starts at the split point and reaches about 186 um to either end of the
spine. The strip's middle is about 400 um of trunk from the corner (about 107 um of leg below
the split point) and its ends up to about 195 um further. At the first pass's rate of about
0.6 ps/um even the far end, about 355 ps, arrives ahead of that target, so the strip's arrival
is set by added delay at the root of its tree rather than by the length of its leg. The
measured insertion and skew come from the project's insertion and skew script on the flat final
layout (``make check-flat-clock``).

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
