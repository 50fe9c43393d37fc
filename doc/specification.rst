=====================================
Sumotori-MSDD slice specification
=====================================

The slice is one soft-output multi-symbol differential detector of a DP-QPSK coherent DSP. It
takes four lanes of equalized symbols from the equalizer, one symbol per lane per core cycle,
runs one detector engine per lane and returns two 6-bit LLRs per symbol to the SD-FEC decoder.
It also carries a 288-bit timing-recovery bus from its west neighbour to its east neighbour, and
it is configured over a daisy-chained register ring on its own clock. The DSP holds 36 slices,
18 per polarization, so that 18 slices at 3.4 GBd each cover 60 GBd per polarization.

The top module is ``msdd_slice``. Ports, the ring frame and the register map are given in
*Sumotori-MSDD slice interface*. This document gives the arithmetic, the schedule, the clocks,
resets and crossings, and the floorplan.

Parameters
==========

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``N``
     - 8
     - reference length in symbols (accepted range 8 to 24)
   * - ``S``
     - ``5 + clog2(N)`` = 8
     - branch-metric right shift
   * - window
     - 32 slots
     - unit of the backward recursion
   * - ``L``
     - 144 core cycles
     - fixed latency from a symbol at ``eq_*`` to its LLRs at ``llr_*``

``N`` was set from the first synthesis, which gave 61,510 cells at N = 8 and 65,697 at
N = 16 against the planned 50,000 (see the run record of the trial synthesis). The smallest
accepted value comes nearest. Throughput does not depend on N. The corrected planned size is
therefore about 61,400 cells at N = 8: the frozen RTL synthesized to 61,367 cells in the
clean-checkout sign-off (run *clean sign-off*, commit ``5402ccc``). About 13,000 cells of each
engine do not depend on N, so no accepted N reaches the first estimate. At RTL freeze the
outline became a die of 118.908 x 190.080 um (22,601.9 um², height over width 1.5985) at 52%
utilization, derived in the floorplan section below.

The slice is hardened as one flat level without sub-blocks, so timing across a hierarchy has
nothing to judge beyond the slice's own timing.

Normal operation
================

Every core cycle is a slot. When ``eq_valid`` is high at a rising edge of ``clk``, each lane j
takes the symbol ``eq_data[16j+15:16j]`` (I in the upper byte, Q in the lower, both 8-bit two's
complement) together with its segment-start flag ``eq_seg_start[j]``. When ``eq_valid`` is low the
slot is a bubble. A bubble passes every unit without changing any reference history, state
metric or output, and ``eq_seg_start`` is ignored in a bubble.

The engines run one time-driven schedule. The two LLRs of a symbol that enters at edge t leave
at edge t + L, with ``llr_valid`` high, so ``llr_valid`` is ``eq_valid`` delayed by L cycles
while the engines run. Lane j's LLRs are ``llr_data[12j+11:12j]``. While ``llr_valid`` is low,
``llr_data`` is zero. The slice therefore sustains 4 symbols per cycle, 3.4 GBd at 850 MHz, for
any pattern of bubbles.

Each lane is independent. A lane's symbols form segments. A segment starts at a symbol whose
``eq_seg_start`` bit is set, and also at the first valid symbol after the engines start
(see `Enable`_). Nothing of one segment reaches the LLRs of another.

Engine arithmetic
=================

This section is bit-exact. The reference model in ``model/`` implements it, and every
testbench comparison rests on it. All operations are on integers. ``wrap12(x)`` is x modulo
4096 taken as an unsigned 12-bit value, and ``signed12(x)`` is x modulo 4096 taken as a
two's-complement value in -2048..2047.

Rotation
--------

Each symbol x = (xI, xQ) is rotated into the first quadrant by its sign bits:

.. list-table::
   :header-rows: 1

   * - sign of xI
     - sign of xQ
     - rotated (rI, rQ)
   * - non-negative
     - non-negative
     - (xI, xQ)
   * - negative
     - non-negative
     - (xQ, -xI)
   * - negative
     - negative
     - (-xI, -xQ)
   * - non-negative
     - negative
     - (-xQ, xI)

Both results lie in 0..128, and a value of -128 gives 128. For example (-3, 5) becomes (5, 3)
and (0, -128) becomes (128, 0). The rotation is a multiplication by a power of j, so it removes
the QPSK modulation and keeps the carrier phase.

Reference
---------

The reference of a symbol is the sum of the rotated values of the previous N valid symbols of
its segment, not including the symbol itself:

    RI = sum of rI, RQ = sum of rQ

over at most N symbols. Fewer are summed near the start of a segment, so the reference of a
segment's first symbol is (0, 0). Both sums are unsigned and at most 128 N (1024 for N = 8,
3072 for N = 24), so 12 bits hold them for every accepted N.

Branch metrics
--------------

The correlation of the current symbol (not rotated) with the conjugate reference is

    cI_full = xI * RI + xQ * RQ

    cQ_full = xQ * RI - xI * RQ

Each term is a signed 8-bit by unsigned 12-bit product, and each sum fits 21 bits. Both are
rounded to nearest with ties up, by ``c = floor((c_full + 2^(S-1)) / 2^S)``, and saturated to
-511..511. The range is symmetric so that the negated values below never wrap. For example,
with N = 8 (S = 8) a clean symbol (64, 64) after a full reference (512, 512) gives
cI = 65536 / 256 = 256 and cQ = 0. The shift grows with N, so the same symbol gives about the
same metric at every accepted N.

The four hypotheses are the absolute phases m = 0..3 (m times 90 degrees) of the symbol, and
their metrics are

    λ(0) = cI, λ(1) = cQ, λ(2) = -cI, λ(3) = -cQ

each a 10-bit two's-complement value.

Trellis
-------

The trellis state is the absolute phase. A transition from state m' at the previous symbol to
state m at the current one carries the differential symbol d = (m - m') mod 4, and its branch
metric is λ(m) of the current symbol. The two bits of d are Gray mapped:

.. list-table::
   :header-rows: 1

   * - d
     - left bit
     - right bit
   * - 0
     - 0
     - 0
   * - 1
     - 0
     - 1
   * - 2
     - 1
     - 1
   * - 3
     - 1
     - 0

State metrics are 12-bit unsigned values that wrap modulo 4096. Two metrics a and b are
compared by the sign of ``signed12(a - b)``: a is larger when it is positive. This is exact
while the metrics of one recursion step lie within 2047 of each other, which the bounds below
guarantee. Equal metrics means all four metrics are zero.

Forward recursion
-----------------

Let α_k be the forward metrics after valid symbol k of a segment, and α_(k-1) those before it.
Before the first symbol of a segment α is equal metrics. For each state m

    α_k(m) = wrap12(max over m' of (α_(k-1)(m')) + λ_k(m))

where the maximum is taken by the modulo compare. The unit computes the four sums
α_(k-1)(m') + λ_k(m) of each state and selects the largest with six pairwise compares and a
one-hot select. Which of two equal candidates is selected does not change the result. A bubble
leaves α unchanged. The forward unit stores α_(k-1), the metrics before each slot, in the α
RAM.

Backward recursion
------------------

Let β_k be the backward metrics of the state after symbol k. Going backward over a valid symbol
k, for each state m'

    β_(k-1)(m') = wrap12(max over m of (β_k(m) + λ_k(m)))

and when symbol k is a segment start, β_(k-1) is equal metrics instead, so that the previous
segment ends with no future. A bubble leaves β unchanged.

Both backward units use this update. The warm-up unit starts from equal metrics after the last
slot of a window and runs backward over that window. The metrics it holds after the window's
first slot are the starting β of the final unit for the window before. Note that with this
trellis the update does not depend on m', so β is the same in all four states at every step.
The backward units therefore never change an LLR. They are built and kept as the requirements
state them, and their absolute metrics are compared with the reference model by the backward
unit's own test (see *Sumotori-MSDD verification plan*).

Output unit
-----------

For each valid symbol k the output unit forms the metrics relative to state 0

    αr(m') = signed12(α_(k-1)(m') - α_(k-1)(0)),  βr(m) = signed12(β_k(m) - β_k(0))

and the sixteen transition sums

    σ(m', m) = αr(m') + λ_k(m) + βr(m)

as 13-bit two's-complement values. Because αr lies in -1022..1022 (it is a difference of two
branch metrics, or zero at a segment start), λ in -511..511 and βr is zero, σ lies in
-1533..1533 and never wraps. For each bit b of d

    D_b = max of σ over transitions whose bit b is 0  -  max of σ over transitions whose bit b is 1

so a positive LLR favours a 0. D_b lies in -3066..3066. With the LLR scale s (0..255, in units
of 1/1024), the LLR is

    P = D_b * s

    LLR = sign(P) * floor((abs(P) + 512) / 1024), then limited to -31..31

which is rounding to nearest with ties away from zero, so both bit values are treated alike.
An LLR is *saturated* when the rounded magnitude is above 31 before the limit. The left Gray
bit's LLR goes to ``llr_data[12j+11:12j+6]`` and the right one's to ``llr_data[12j+5:12j]``,
both as 6-bit two's complement.

Example: a clean lane with cI = 256 and cQ = 0 on two consecutive symbols gives αr = (0, -256,
-512, -256), λ = (256, 0, -256, 0), D_left = 256 - 0 = 256 and D_right = 256 - 0 = 256. At the
reset scale of 64 both LLRs are floor((256 * 64 + 512) / 1024) = 16.

LLR sign
--------

Release 1.1 adds ``CONTROL.LLR_NEGATE`` to the ring (*Sumotori-MSDD slice interface*, section
*Registers*), so that the decoder's convention can be chosen after hand-off. With the bit at 1
both LLRs of every symbol leave negated, so that a positive LLR favours a 1. The saturation
flags and counter do not change, and because every LLR lies in -31..31 the negation never
overflows. At the reset value of 0 the LLRs are those of release 1.0.1, bit for bit.

The bit crosses to the core as bit 8 of the scale word, in the same held register and
handshake as ``LLR_SCALE`` (see `Crossings`_), so the released crossing constraints cover it.
Each engine loads the sign together with its window scale, in the cycle before the window's
first multiply, and keeps both for the whole window. A change therefore takes effect at a
window boundary and never inside a window. This matters because the final and output units
take a window last symbol first and the reorder buffer restores symbol order: a sign applied
at the output unit in the middle of a window would show new, then old, then new signs at the
port. The sign is applied after rounding and saturation, and a one-bit register beside the
product stage keeps it aligned with the window's last product. The sign does not depend on the
enable or on segments. A restart of the engines loads the sign that the core holds with the
first window's scale, and a segment start inside a window keeps the window's sign.

Window schedule and latency
===========================

.. include:: schedule.rst

Enable
======

The ``ENABLE`` bit of the ring's ``CONTROL`` register starts and stops the engines. It reaches
the core through a two-flop synchronizer. The engines run while the synchronized enable is high
and the core holds a copy of the LLR scale taken since its last reset.

While the engines do not run they are held clear. Symbols at ``eq_*`` are dropped,
``llr_valid`` is low and ``llr_data`` is zero, and no LLR of a symbol taken before the stop
ever leaves. When the engines start, each lane treats its first valid symbol as a segment
start, whatever its ``eq_seg_start`` bit, and the engines' schedule starts again from its
first slot (see `Window schedule and latency`_).
The engines' clock gate stays open while they are cleared, so the clear always takes effect.
The pass-through bus and the ring do not depend on the enable.

The engines start at most 1 µs after the later of two events: the write frame's data byte
at the slice that sets ``ENABLE``, and the rise of ``rst_n`` while ``ENABLE`` is 1. In
practice this takes about 60 ns. Which symbol is the first taken is free within that time,
and every later valid symbol is taken. They stop at most 200 ns after the data byte of a
frame that clears ``ENABLE``, or after the fall of ``ring_rst_n``. Both bounds, and the 200 ns
bound on a new LLR scale, are measured at the ports: from the ring byte at ``ring_in_data`` to
the first or last LLR at ``llr_data`` that shows the change, less the latency L.

Configuration ring
==================

The ring runs on ``ring_clk`` at 100 MHz, asynchronous to ``clk``. Each slice registers every
byte with its strobe and forwards it one ring cycle later, so a hop costs one ring cycle. The
frame format, the registers and what a broken frame does are given in *Sumotori-MSDD slice
interface*. The ring holds the enable, the LLR scale, the snapshot status and the snapshots of
two counters, which the core keeps:

- the symbol counter counts LLR symbols delivered on ``llr_data`` since the core's reset, four
  for each cycle with ``llr_valid`` high, modulo 2^40;
- the saturation counter counts saturated LLRs delivered since the core's reset, up to eight a
  cycle, modulo 2^32.

Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode (``func``)
     - Scan shift mode (``shift``)
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz

With ``clk`` at 850 MHz, ``ring_clk`` may run at any frequency from 55 MHz to 100 MHz. The
upper end is the frequency at which the ring is timed, and the lower end keeps four ring cycles
shorter than the 64 core cycles for which the core ignores a snapshot request after its reset
(see `Crossings`_).

The 1 GHz grade (release 2.0) runs ``clk`` at 1.000 ns with the same function, latency and
throughput, so one slice carries 4.0 GBd. Its 64-cycle snapshot guard lasts 64 ns, and four
ring cycles fit in it only down to 62.5 MHz, so with the grade ``ring_clk`` may run from
62.5 MHz to 100 MHz. Every other figure of this specification holds for both.

Both clocks of every SRAM macro are ``clk``. In ``shift`` both clock ports are driven at
100 MHz and ``scan_en`` is high. Scan is full, in 8 chains balanced to within one flop. Clock
gates take ``scan_en`` on their test input, so every register is clocked while shifting.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to both clocks. Each enters a
two-flop synchronizer in its own domain, and every flop that is reset takes the synchronized
reset synchronously. Counting the edges of the domain's clock that sample the reset pin, the
registers take their reset values at the third edge that samples it low and at every edge
after that up to and including the second edge that samples it high. The domain's logic runs
again from the third edge that samples the pin high, and a transfer presented at that edge is
taken. For example, with ``rst_n`` sampled low at edges 1 to 4 and high from edge 5, the core
is reset at edges 3 to 6 and takes a ``pt_in`` word at edge 7.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 4 cycles of ``clk``
     - engines and their in-flight symbols and LLRs, both counters, the core's LLR scale copy
       and its valid flag, the core side of both handshakes, the ``pt_out_valid`` stages
     - pass-through data stages, held data registers, RAM contents (never trusted after a
       reset)
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - ring registers (to their reset values), frame parser, snapshot status and the ring's
       counter copies, the ring side of both handshakes, ``ring_out_*``
     - held data registers

While a domain is in reset its ports accept no transfer and its outputs hold valid and strobe
low: ``pt_out_valid``, ``llr_valid`` and ``ring_out_strobe`` are low, ``llr_data`` and
``ring_out_data`` are zero, and ``pt_in_*``, ``eq_*`` and ``ring_in_*`` are ignored. A reset of
one domain alone leaves the other running:

- After a core reset the engines stay stopped until the core has pulled a fresh copy of the LLR
  scale from the ring, so the scale in use always equals the ring's register. A snapshot that
  meets a core reset completes with the counts from before the reset if the ring has sampled
  the core's acknowledge before the reset clears it, and otherwise with the counts after the
  reset. None mixes the two.
- After a ring reset the ring registers hold their reset values, so ``ENABLE`` is 0 and the
  engines stop. The core has the reset scale before an ``ENABLE`` written after the reset can
  take effect, so the engines then start with the reset scale and sign. A snapshot in progress
  is abandoned and the status reads idle.
- When a ring reset meets a frame, the bytes sampled at the first two edges that sample
  ``ring_rst_n`` low are forwarded as usual. From the third, the rest of the frame is dropped,
  and a write in it has no effect here. After the reset the slice takes a byte as the head of
  a frame only once it has sampled ``ring_in_strobe`` low at the second edge that samples
  ``ring_rst_n`` high or at a later edge, so the tail of a frame is never taken for a new one.
  A frame whose head arrives at the first running edge, after an idle strobe, is taken.

Both resets may be asserted together, in either order and with any overlap.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
   * - ``ENABLE``
     - ring to core
     - two-flop synchronizer
   * - LLR scale
     - ring to core
     - held data pulled by the core with a four-phase request and acknowledge
   * - counter snapshot
     - core to ring
     - held data requested by the ring with a four-phase request and acknowledge
   * - ``rst_n``, ``ring_rst_n``
     - outside to each domain
     - two-flop reset synchronizer, then synchronous reset

Every request and acknowledge crosses through a two-flop synchronizer. Held registers have no
reset and load only when their own side starts a transfer, so a reset of the other side never
changes data that is being sampled.

The LLR scale is pulled. The core raises its request after its reset and again each time a
transfer completes (acknowledge seen low). The ring side, on seeing the request, copies its
``LLR_SCALE`` register (and, in release 1.1, ``CONTROL.LLR_NEGATE`` as bit 8) into the held
register and raises its acknowledge. The core, on seeing
the acknowledge, copies the held register into its scale register and drops the request. One
round trip takes about six ring cycles and eight core cycles, so a ring write of ``LLR_SCALE``
reaches the engines within 200 ns. After a reset of either side the handshake returns to idle
by itself, because each side drives its own level from reset and follows the other's.

The counter snapshot is requested by the ring. A write to ``SNAPSHOT`` while the snapshot is
idle sets ``SNAPSHOT_BUSY``, and the ring raises its request as soon as it sees the core's
acknowledge low, which matters only after a ring reset has cut a snapshot that the core is
still answering. The core copies both counters into
the held register at one cycle and raises its acknowledge. The ring copies the held register
into its counter registers when it sees the acknowledge, drops its request, and clears
``SNAPSHOT_BUSY`` when it sees the acknowledge low again. After its own reset the core ignores
the request for 64 core cycles (more than four ring cycles at the functional frequencies), so
that a ring side that saw an acknowledge just before the reset has captured the held register
before the core can load it again.

Pass-through bus
================

``pt_in_valid`` and ``pt_in_data`` pass through exactly two ``clk`` register stages to
``pt_out_valid`` and ``pt_out_data``. The valid stages are reset. The data stages have no reset
and load only when their valid input is high, through a clock gate, so ``pt_out_data`` holds
the last word that passed while ``pt_out_valid`` is low. They do not load while the core is in
reset, so a word caught in stage 1 when a reset starts never reaches ``pt_out_data``. After power-up ``pt_out_data`` is
undefined until a word has passed. The bus does not depend on the enable or the ring.

.. include:: floorplan.rst
