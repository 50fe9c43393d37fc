==================================
Sumotori-MSDD slice interface
==================================

This document gives what is seen at the ports and registers of ``msdd_slice``. The arithmetic
behind the LLRs is in *Sumotori-MSDD slice specification*, section *Engine arithmetic*.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - north, centre
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north, centre
     - core reset, active low
   * - ``eq_valid``
     - in
     - 1
     - ``clk``
     - north
     - all four lanes carry a symbol
   * - ``eq_seg_start``
     - in
     - 4
     - ``clk``
     - north
     - bit j: lane j's symbol starts a segment
   * - ``eq_data``
     - in
     - 64
     - ``clk``
     - north
     - lane j in [16j+15:16j], I in the upper byte, Q in the lower
   * - ``llr_valid``
     - out
     - 1
     - ``clk``
     - south
     - ``eq_valid`` delayed by L = 144 cycles while the engines run
   * - ``llr_data``
     - out
     - 48
     - ``clk``
     - south
     - lane j in [12j+11:12j]: left Gray bit's LLR in [12j+11:12j+6], right bit's in
       [12j+5:12j]; zero while ``llr_valid`` is low
   * - ``pt_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - pass-through word valid
   * - ``pt_in_data``
     - in
     - 288
     - ``clk``
     - west
     - pass-through word
   * - ``pt_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``pt_in_valid`` delayed by exactly 2 cycles
   * - ``pt_out_data``
     - out
     - 288
     - ``clk``
     - east
     - ``pt_in_data`` of that word; holds while ``pt_out_valid`` is low
   * - ``ring_clk``
     - in
     - 1
     - 
     - north
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - north
     - ring byte from the previous slice
   * - ``ring_in_strobe``
     - in
     - 1
     - ``ring_clk``
     - north
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - north
     - ring byte to the next slice; zero while ``ring_out_strobe`` is low
   * - ``ring_out_strobe``
     - out
     - 1
     - ``ring_clk``
     - north
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 8
     - ``clk`` or ``ring_clk``
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk`` or ``ring_clk``
     - south
     - scan chain outputs; low in the RTL, and the chains' last flops after scan insertion,
       so undefined while ``scan_en`` is low

All data ports are sampled and launched at the rising edge of their clock. A delay of n cycles
means n register stages: a value sampled at the slice's input at edge t is sampled at its
output by the next block at edge t + n. Port budgets,
drivers and loads are derived in *Sumotori-MSDD slice specification*, section *Port timing*.

Equalizer and LLR links
-----------------------

A transfer on the equalizer link is one cycle with ``eq_valid`` high. There is no
back-pressure: every valid slot is taken while the engines run, and dropped while they do not
(core reset, ``ENABLE`` low, or no scale copy yet). The LLR link has no back-pressure either.
The symbol taken at edge t gives its two LLRs at edge t + 144 on the same lane.

Pass-through bus
----------------

A word with ``pt_in_valid`` high at edge t leaves with ``pt_out_valid`` high at edge t + 2.
Words are taken at every edge outside core reset, with no gap needed. The bus bits keep the
neighbours' bit order.

Ring frames
===========

A frame is three bytes on consecutive ``ring_clk`` cycles with ``ring_in_strobe`` high, and
frames are separated by at least one cycle with the strobe low.

.. list-table::
   :header-rows: 1

   * - Byte
     - Name
     - Content
   * - 0
     - hop count
     - the number of slices still to pass before the addressed one
   * - 1
     - command
     - bit 7: 1 for a write, 0 for a read; bits 6:0: register address
   * - 2
     - data
     - write data; for a read, any value, which the addressed slice replaces

Each slice forwards every byte with its strobe one ring cycle later. It forwards the hop count
decremented by one (modulo 256) and every other byte unchanged, except that the addressed
slice of a read replaces the data byte with the register's value. A slice is addressed by a
frame whose hop count arrives as zero. A frame with hop count 0 therefore leaves the addressed
slice with 255, and no later slice of a chain of 36 acts on it. A read frame comes back to the
host with the value in its data byte.

A write takes effect in the ring cycle after the data byte, when the strobe is low again, so
only a frame of exactly three bytes writes. Reads have no side effects.

Broken frames
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - frame of one or two bytes
     - forwarded as usual (hop count decremented); no slice acts on it
   * - frame of four or more bytes
     - forwarded as usual; an addressed read returns its value in byte 2 and the further bytes
       pass unchanged; an addressed write has no effect
   * - write to an unmapped or read-only address
     - no effect; forwarded as usual
   * - read of an unmapped or write-only address
     - returns 0x00
   * - bytes that arrive while the ring is in reset
     - lost; ``ring_out_strobe`` stays low
   * - frame that meets a ring reset
     - Bytes sampled at the first two edges that sample ``ring_rst_n`` low are forwarded as
       usual. From the third, the rest of the frame is dropped, and a write in it has no effect
       here. The slice takes a new frame only after it has sampled the strobe low at the second
       edge that samples ``ring_rst_n`` high or later.
   * - frame during a core reset
     - served as usual; an ``ENABLE`` written to 1 takes effect after the core's reset has
       ended and the core has pulled the scale, within 1 µs

Registers
=========

The ring registers live in the ``ring_clk`` domain. A write takes effect at the ring edge
that follows the frame's data byte, and a read returns the value that the register holds just
before the ring edge that samples the read's data byte. A read that follows a write to the same
register therefore returns the new value, since the next frame's data byte comes at least
three ring cycles later. The reset values are those after a ring reset. A core reset does not
change any ring register. Addresses 0x0D to 0x7F are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 9 17 6 7 7 32 22

   * - Address
     - Field
     - Bits
     - Access
     - Reset
     - Side effects
     - Read while ``SNAPSHOT_BUSY`` is 1
   * - 0x00
     - ``CONTROL.ENABLE``, bit 0
     - 1
     - RW
     - 0
     - A change from 0 to 1 starts the engines within 1 µs and a change from 1 to 0 stops
       them within 200 ns (*Sumotori-MSDD slice specification*, section *Enable*). A write
       of the value the bit already holds changes nothing.
     - current value
   * - 0x00
     - ``CONTROL.LLR_NEGATE``, bit 1 (release 1.1)
     - 1
     - RW
     - 0
     - 1 negates both LLRs of every symbol, so that a positive LLR favours a 1. The core takes
       the bit with ``LLR_SCALE`` through the scale crossing, and all four lanes switch at one
       window boundary within 200 ns (*Sumotori-MSDD slice specification*, section *LLR
       sign*). In release 1.0.1 the bit is read-only 0.
     - current value
   * - 0x00
     - ``CONTROL``, bits 7:2
     - 6
     - RO
     - 0
     - Written bits are dropped.
     - 0
   * - 0x01
     - ``LLR_SCALE``
     - 8
     - RW
     - 0x40
     - Unsigned, in units of 1/1024. The core pulls a new value through the scale crossing,
       and all four lanes switch to it at one window boundary within 200 ns. A read returns
       the ring's register, which the engines may not use yet. Every value is legal, and 0
       makes every LLR zero.
     - current value
   * - 0x02
     - ``STATUS.SNAPSHOT_BUSY``, bit 0
     - 1
     - RO
     - 0
     - Set at the ring edge that takes a ``SNAPSHOT`` write and cleared at the seventh ring
       edge after it, so a read returns 1 up to and including that edge and 0 after it. When a
       core reset meets the snapshot, the bit clears at the latest at that edge or at the 14th
       ring edge after the rise of ``rst_n``, whichever is later. Both counts hold over the
       whole ``ring_clk`` range, and a ring reset that cut the previous snapshot does not
       lengthen the next. Writes to ``STATUS`` are ignored.
     - 1
   * - 0x02
     - ``STATUS``, bits 7:1
     - 7
     - RO
     - 0
     - none
     - 0
   * - 0x03
     - ``SNAPSHOT``
     - 8
     - WO
     - none
     - A write of any value while ``SNAPSHOT_BUSY`` is 0 starts a counter snapshot and sets
       ``SNAPSHOT_BUSY``. A write while it is 1 is ignored and leaves no trace.
     - 0x00, as at any time
   * - 0x04 to 0x08
     - ``SYMBOL_COUNT[39:0]``, least significant byte at 0x04
     - 40
     - RO
     - 0
     - Ring copy of the 40-bit symbol counter at the last completed snapshot. Bits 1:0 always
       read 0, because the counter advances by four symbols per LLR cycle.
     - previous snapshot up to and including the ring edge that copies the new one, the new
       snapshot after it
   * - 0x09 to 0x0C
     - ``SATURATION_COUNT[31:0]``, least significant byte at 0x09
     - 32
     - RO
     - 0
     - Ring copy of the 32-bit saturation counter at the last completed snapshot
     - as ``SYMBOL_COUNT``
   * - 0x0D to 0x7F
     - unmapped
     - 
     - 
     - 
     - Writes are ignored.
     - 0x00

The counters themselves sit in the core. A core reset clears them, and the ring copies keep
their values until the next snapshot completes. A ring reset clears the copies.

All 72 counter bits are copied at one ring edge, so while ``SNAPSHOT_BUSY`` is 1 a series of
counter reads returns bytes of the previous snapshot up to and including that edge and bytes
of the new one after it. Nine reads take nine frames, so such a series can mix the two
snapshots. The host writes ``SNAPSHOT``, waits until ``STATUS`` reads 0 and only then reads the
counters.

Where requests meet
===================

Frames follow one another on the ring with at least one idle cycle between them, so two ring
accesses never reach a register at one edge. Writes take effect in frame order, and the last
write to a register wins. The cases below are those where a ring access meets a transfer of a
crossing, a reset or the traffic.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - ``LLR_SCALE`` written during traffic
     - All four lanes switch from the old to the new scale at one cycle, within 200 ns after the
       frame's data byte. Every LLR leaves with either the old or the new scale, and once one
       leaves with the new scale every later one does. Which symbol is the first with the new
       scale is free.
   * - ``LLR_SCALE`` written while a scale transfer is in flight
     - The held register takes ``LLR_SCALE`` at the ring edge that sees the core's request. A
       write after that edge goes with the next transfer, which the core requests as soon as
       the current one completes, so it still reaches the engines within 200 ns.
   * - ``LLR_SCALE`` written twice within one handshake round trip
     - The engines end with the second value. The first may be skipped.
   * - ``LLR_SCALE`` written while ``ENABLE`` is 0, or during a core reset
     - The core takes the value as usual, or pulls it after its reset, and the engines start
       with it.
   * - ``LLR_SCALE`` and ``CONTROL`` written in successive frames
     - Each takes effect on its own. With ``ENABLE`` written first, the first LLRs can carry
       the old scale, so the host writes ``LLR_SCALE`` first.
   * - ``CONTROL.LLR_NEGATE`` changed during traffic (release 1.1)
     - All four lanes switch sign at the start of one engine window, within 200 ns after the
       frame's data byte. Once one LLR has left with the new sign, every later one does. A
       write of ``CONTROL`` that keeps ``LLR_NEGATE`` and changes only ``ENABLE`` leaves the
       sign as it was.
   * - ``LLR_NEGATE`` and ``LLR_SCALE`` written in successive frames (release 1.1)
     - Both travel in one held word, so a scale and a sign that the core takes in one transfer
       switch at the same window boundary. Frames on the ring are too far apart to guarantee
       that, and the two may switch one or more windows apart.
   * - ``CONTROL`` written to 0 during traffic
     - From one cycle, which is free within 200 ns after the data byte, no further symbol is
       taken and every LLR still in flight is dropped. ``llr_valid`` falls and stays low.
   * - ``CONTROL`` written to 1
     - From one cycle within 1 µs, every valid symbol is taken. The first is a segment start.
   * - ``CONTROL`` written to set ``ENABLE`` and change ``LLR_NEGATE`` together (release 1.1)
     - The engines start with the new sign, from their first LLR.
   * - ``CONTROL`` written to the value it holds
     - No effect. The engines neither stop nor restart.
   * - ``CONTROL`` written to 0 and then to 1 in successive frames
     - ``ENABLE`` holds each value for at least four ring cycles, which its synchronizer always
       sees. The engines stop, drop everything in flight and start again with a segment start.
   * - ``CONTROL`` written during a core reset
     - Served as usual. ``ENABLE`` at 1 takes effect after the reset has ended and the core has
       pulled the scale, within 1 µs.
   * - ``SNAPSHOT`` written while ``SNAPSHOT_BUSY`` is 1
     - Ignored, also at the ring edge at which the bit clears. No status shows the lost
       command, which is why the host writes ``SNAPSHOT`` only after ``STATUS`` has read 0.
   * - counter registers read while ``SNAPSHOT_BUSY`` is 1
     - Each byte is from the previous or the new snapshot, as given under `Registers`_.
   * - ``CONTROL``, ``LLR_SCALE`` or an unmapped address written during a snapshot
     - The write acts as at any other time and does not change the snapshot.
   * - snapshot and LLRs in one cycle
     - A snapshot holds the count of LLRs that left at edges before the edge at which the core
       loads the held register, and none that leave at or after it.
   * - ``SNAPSHOT`` written during a core reset
     - The core answers no request during its reset and for 64 core cycles after it, so
       ``SNAPSHOT_BUSY`` stays 1 through the reset and the snapshot holds the counts after it.
   * - core reset during a snapshot
     - The snapshot completes with the counts from before the reset if the ring has sampled the
       core's acknowledge before the reset clears it, and otherwise with the counts after the
       reset. None mixes the two.
   * - ring reset during a snapshot
     - Abandoned. ``SNAPSHOT_BUSY`` reads 0 and the counter registers 0. The core drops its
       answer within four core cycles of the third edge that samples ``ring_rst_n`` low, before
       a write after the reset can take effect.
   * - ring reset during a frame
     - As under `Broken frames`_.
   * - ``rst_n`` low while symbols are in flight
     - Every LLR in flight is dropped. ``llr_valid`` is low after the third edge that samples
       ``rst_n`` low.
   * - both resets
     - Either order and any overlap. Each domain comes out of its own reset as above.
   * - counter overflow
     - wraps (2^40 and 2^32)
