===============================
Sumotori-MSDD integration notes
===============================

The DSP places 36 copies of ``msdd_slice``, 18 per polarization, and connects each to the
equalizer, the SD-FEC decoder, its two neighbours on the timing-recovery bus and the
configuration ring. These notes give what the DSP has to provide and what it gets. Ports,
frames and registers are in *Sumotori-MSDD slice interface*, and the reasons behind the numbers
are in *Sumotori-MSDD slice specification*.

The slice is hardened as one flat level. It has no sub-blocks of its own, so every figure
below is that of the whole slice, and flat timing across a hierarchy has nothing to judge
inside it.

Outline and pins
================

The die is 118.908 x 190.080 um (22,601.9 um², height over width 1.5985), so 36 slices take
about 0.81 mm² before any channel. Signal pins are 24 nm (M5) or 32 nm (M6) wide and 0.2 um
deep, and they sit on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Content
   * - north
     - M5
     - 91
     - ``eq_valid``, ``eq_seg_start``, ``eq_data`` (69), each lane's bits over its own
       column, lane 0 westmost; ``clk`` and ``rst_n`` at the middle (x = 59.436 and
       59.916 um); the ring ports (20) on either side of them
   * - south
     - M5
     - 66
     - ``llr_valid``, ``llr_data`` (49), each lane over its column; ``scan_en``, ``scan_in``
       and ``scan_out`` (17), each chain's pair over its eighth of the width
   * - west
     - M6
     - 289
     - ``pt_in_data[0]`` to ``pt_in_data[287]`` and ``pt_in_valid``
   * - east
     - M6
     - 289
     - ``pt_out_data[0]`` to ``pt_out_data[287]`` and ``pt_out_valid``
   * - whole die
     - M9
     - 11
     - ``VDD`` (5) and ``VSS`` (6), vertical straps 1.6 um wide from y = 2.151 to 187.929 um

Abutment
--------

The pass-through bus is laid out for abutment. Bit i of ``pt_in_data`` and bit i of
``pt_out_data`` have their pin centres at the same height, bit 0 southmost at y = 79.952 um and
bit 287 at 109.712 um, with the valid pin on top at 109.776 um. Pins are one or two M6 tracks
apart (0.064 or 0.128 um), with two wider gaps at the M6 power straps. Two slices placed side by
side with their dies touching therefore connect ``pt_out_*`` of the west slice to ``pt_in_*``
of the east slice bit for bit, with no routing between them. The DSP keeps the slices at the
same y, unmirrored. A word leaves each slice exactly two ``clk`` cycles after it enters it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
     - Insertion delay in the Liberty (SS, min to max)
   * - ``clk``
     - 850 MHz (1.176 ns)
     - 100 MHz
     - 234.6 to 335.5 ps
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - 74.0 to 91.9 ps

Both clocks enter on the north edge, and each has a tree of its own in the slice. The DSP
balances its own tree to the slice's clock pins with the insertion delay of the Liberty views.
The clean-checkout sign-off measured a ``clk`` skew of 77.0 ps inside the slice and a latest
arrival of 377.2 ps at SS.

Both resets are active low and asynchronous, and the slice synchronizes each in its own
domain. The DSP may drive them from any clock domain, and the pins may fall at any time, in
either order and with any overlap.

In a four-state gate-level simulation, hold ``rst_n`` low until ``ring_rst_n`` has been sampled
low at three ``ring_clk`` edges. Otherwise the core side of the scale handshake samples the
ring's acknowledge while it is still unknown. With some netlists and cell models the unknown
then stays in the handshake, and ``llr_valid`` and ``llr_data`` are unknown once ``ENABLE`` is
written. Hardware starts from either order, because the ring reset forces the ring's
acknowledge low and the handshake then completes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Inside the slice, pin to first synchronizer stage
   * - ``rst_n``
     - 4 cycles of ``clk``
     - at most 1,176 ps, no hold requirement
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - at most 1,176 ps, no hold requirement

The slice's outputs are quiet while a domain is in reset (valid and strobe low, data zero),
and the pass-through bus takes a word again at the third ``clk`` edge that samples ``rst_n``
high.

Port budgets
============

Each link is budgeted as if the neighbour launches from a flop next to its own port and
captures into a flop there. A budget is the share of the clock period that lies outside the
slice, counted from the mean clock arrival at the slice's registers. The slice meets its side
of every budget with a minimum delay of 0 ps outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Outside the slice (max)
     - Outside the slice (min)
   * - ``eq_*``
     - in
     - ``clk``
     - 470 ps
     - 0 ps
   * - ``llr_*``
     - out
     - ``clk``
     - 590 ps
     - 0 ps
   * - ``pt_in_*``
     - in
     - ``clk``
     - 590 ps
     - 0 ps
   * - ``pt_out_*``
     - out
     - ``clk``
     - 590 ps
     - 0 ps
   * - ``ring_in_*``
     - in
     - ``ring_clk``
     - 4 ns
     - 0 ns
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - 4 ns
     - 0 ns
   * - ``scan_in``, ``scan_out`` (function, static)
     - in, out
     - ``clk`` (``scan_out[4]`` on ``ring_clk``, 4 ns)
     - 590 ps
     - 0 ps
   * - ``scan_in``, ``scan_out`` (scan shift)
     - in, out
     - both at 100 MHz
     - 2 ns
     - 0 ns

For an input, the neighbour's clock-to-output, its port buffer and the wire to the slice's pin
must together take at most the budget after the clock edge, and the data must not change
before that edge. For an output, the wire, the neighbour's port buffer and its setup time
must fit in the budget, and the neighbour's capture must hold with data that can change right
at the clock edge. While shifting, every port is held to at least the tightest functional
budgets (470 ps in, 590 ps out). The slice is timed with a ``BUFx2_ASAP7_75t_L`` driving every
input, clocks included, and a load of 1.5 fF on every output (that buffer's input and about
5 um of wire). Other drivers or loads must be checked with the flat views.

The clean-checkout sign-off met every budget, with a skew of 24.3 ps between the port
registers.

Power
=====

``VDD`` and ``VSS`` are the slice's M9 straps, and the DSP's grid lands on them from above.
The slice carries its own grid from M9 down to the rails and the SRAM pins.

The slice may use 3% of the supply per rail for static drop, measured from its M9 pins to
any cell or SRAM pin. At 0.7 V that is 21 mV on each of ``VDD`` and ``VSS``. Because the slice
is one flat level, the whole 3% belongs to it and there is no inner level to share it with,
and the DSP's grid must bring the supply to the M9 pins within what is left of the chip's own
budget.

The slice draws an estimated 83.0 mW at TT on the workload, 48.7 mW of it in the SRAMs, so
about 119 mA per rail at 0.7 V (closing sign-off 6, release 1.0.1). The SRAMs count the power
of their Liberty view plus the specification's 1.5 mW each, about 6.1 mW per SRAM. The
sign-off tool's static drop on that layout is 2.78% on ``VDD``, at the correlation RAM of lane
3, and 2.41% on ``VSS``, at that of lane 2, so the slice uses its share with 1.6 mV to spare on
``VDD``. The project's own check, which counts the Liberty's power alone, gives 2.08% and
1.80%. Both drop figures and the power are estimates, because the SRAMs have a typical Liberty
view only. The DSP's grid must therefore bring the supply to the M9 pins without leaning on the
slice's margin, and a change near an SRAM needs a new IR check.

The ring
========

The slices form one chain. A frame addressed to the k-th slice after the host (counting from 0)
carries the hop count k. Each slice forwards the frame one ring cycle later and decrements the
hop count, so the frame returns to the host after 36 ring cycles, with a hop count of
(k - 36) modulo 256 and, for a read, the register value in its data byte. Frames must be
separated by at least one idle ring cycle. The host reads the counters in three steps: write
``SNAPSHOT``, poll ``STATUS`` until ``SNAPSHOT_BUSY`` is 0, then read the nine counter bytes.
A chain of three slices (first, middle and last) is simulated by ``make ring_chain``, with
frames addressed to each slice and past the chain, and each byte checked on every link.

Bring-up
--------

After both resets have ended, the ring host writes ``LLR_SCALE`` if the reset value (64, that
is 1/16) does not suit, and then ``CONTROL`` to 0x01 in each slice. Writing the scale first
keeps every LLR at the chosen scale. A slice takes symbols from at most 1 µs after its
``CONTROL`` write. Until then its LLR link stays idle, which the FEC framing must tolerate. The
pass-through bus runs from the end of the core reset, whatever the ring does.

LLR convention
==============

By default the slice uses the convention below. Release 1.1 lets the owner of the SD-FEC
decoder choose the opposite sign with a ring field, so the decoder can be built either way:

- An LLR is the best metric over the transitions whose bit is 0 minus the best over those whose
  bit is 1, so a positive LLR favours 0.
- Each lane carries the two bits of its Gray-mapped differential symbol (0 to 00, 1 to 01, 2 to
  11, 3 to 10). The left bit's LLR is ``llr_data[12j+11:12j+6]`` and the right bit's
  ``llr_data[12j+5:12j]``, both 6-bit two's complement in -31..31. The value -32 never occurs.
- The LLRs of the symbol taken at edge t leave at edge t + 144 on the same lane, with
  ``llr_valid`` high. ``llr_data`` is zero while ``llr_valid`` is low.

For example, a clean symbol whose phase advanced by 90 degrees (d = 1, bits 01) gives a
positive left LLR and a negative right LLR.

If the decoder wants a positive LLR to favour 1, the ring host sets
``CONTROL.LLR_NEGATE`` (bit 1 of address 0x00) in every slice, for example by writing 0x03
to ``CONTROL`` at bring-up in place of 0x01. ``CONTROL`` holds the enable in bit 0, so any later
write of ``CONTROL`` must carry bit 1 as well. A ring reset clears the bit, and a core reset
leaves it. All four lanes of a slice switch at one window boundary within 200 ns of the write,
and no LLR shows the old sign after one has shown the new, so the host can also change it
during traffic. The saturation counter and flags do not depend on the sign. Release 1.0.1
reads 0 in the bit and ignores writes to it.

Segments
========

The equalizer's segments overlap, because each segment's reference and trellis must settle
before its LLRs are used. Eighteen slices give 61.2 GBd for 60 GBd per polarization, so the
overlap can be at most 2% of the symbols. With an overlap of N + 4 = 12 symbols at N = 8,
segments must be at least 600 symbols long. The slice itself accepts any segment length,
including one symbol.

Hand-off views
==============

``make views`` runs the flow to GDS where needed and writes the views into
``build/flow/views``. The Liberty corners are the ASAP7 SS and FF NLDM cell views. The SRAMs
have a typical view only, which the model uses at both corners. The extraction has one RC
corner.

The views of release 1.0 are those that closing sign-off 5 built from a clean checkout of
commit ``5bfa7c9``.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Made by
     - Use
   * - ``msdd_slice.gds``
     - Copy of the final GDS, which is merged from the final DEF and the cell layouts
     - Tape-out merge. The eight SRAMs are empty cells, because the PDK has no layout for them.
   * - ``msdd_slice.lef``
     - ``write_abstract_lef`` on the final database. The run fails unless the size and every
       pin (name, direction and shapes) match the database.
     - Placement and routing of the DSP. The obstructions follow the slice's own metal
       instead of covering each used layer whole, which would also cover the M5 and M6 edge
       pins.
   * - ``msdd_slice.v``
     - ``write_verilog`` on the final database, without fill cells
     - Flat STA with the SPEF, and gate-level simulation. It has no supply connections.
   * - ``msdd_slice_SS.lib``, ``msdd_slice_FF.lib``
     - ``write_timing_model`` on the final SPEF with propagated clocks and the functional
       constraints, in one OpenROAD session per corner with only that corner loaded
     - Timing model for synthesis and STA of the DSP, SS for setup and FF for hold
   * - ``msdd_slice.spef``
     - Copy of the parasitics that the finish step extracts with the PDK's extraction rules
     - Flat STA with the netlist
   * - ``msdd_slice.func.sdc``, ``msdd_slice.shift.sdc``, ``msdd_slice.common.sdc``
     - Copies of the slice constraints. Each mode reads the common file from its own folder.
     - Flat STA of the slice in function and in scan shift

The timing model covers the functional mode only. ``scan_en`` is held low there and has no
arcs, so shift timing must come from the netlist and SPEF with ``msdd_slice.shift.sdc``. Each
clock pin carries the slice's clock insertion delay as minimum and maximum clock-tree-path
arcs. The clock-to-output arcs count from the clock pin and so include that insertion delay,
while the inputs have scalar setup and hold constraints against their clock. ``VDD`` and
``VSS`` appear in the model as input pins without capacitance and can be ignored.

The Liberty views carry no OCV derate. ``write_timing_model`` sets the constraints' derates
aside while it measures, as any extracted model does, so the DSP must apply the chip's own
derate to the model's arcs as it does to every other cell. For reference, the slice's own
sign-off derates cells and wires by 5% early and late at both SS and FF, and the SRAM macros
by 10% instead, because their views are typical only. Against the slice's timing at SS under
the model's constraints with the derates left in, the Liberty is optimistic by up to 27.4 ps
(``llr_valid`` clock-to-output, run *clean sign-off*, commit ``5402ccc``), 25.8 ps on the
views of closing sign-off 1 (commit ``c3bc9ec``), 29.0 ps on those of closing sign-off 4
(commit ``bef6b9a``) and 29.1 ps on those of release 1.0 (closing sign-off 5, commit
``5bfa7c9``). Integration should expect a difference of that size between the model
without a derate and the slice's own timing.

The model is also written without the driver on the clock port, because that driver would
otherwise be added to every arc. We write it from a copy of the functional constraints without
``set_driving_cell``, which ``flow/views.tcl`` keeps in ``timing_model/SS`` and
``timing_model/FF`` of the build. The clock-to-output arcs hold the latest arrival only, so the
FF view gives the latest FF arrival and not the earliest.

The port budgets in the SDC count from the mean clock arrival at the registers
(``at_mean_arrival``), which the constraints take from ``/opt/signoff/sdc.tcl``, so every tool
that reads them needs that file.

Reading the views back
----------------------

``make views_check`` reads every view once in the tool that uses it and compares the SS
Liberty with the slice's own timing. It builds nothing, so ``make views`` comes first, and
``VIEW_CHECK_DIR`` points it at another folder of views.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Read and checked
   * - LEF, SS and FF Liberty
     - in OpenROAD, around a wrapper that instantiates the slice as a black box; the LEF
       must give a ``CLASS BLOCK`` macro, and both Liberty views must have exactly the LEF's
       pins with the same directions
   * - GDS
     - in KLayout; one top cell ``msdd_slice`` whose outline equals the LEF's ``SIZE``, every
       metal from M1 to M9, and a label for every LEF pin on that pin's layer
   * - netlist, SPEF, shift SDC
     - in OpenROAD as a flat STA; the netlist must have as many cells as the final database
       without fill, and the SPEF must leave as many drivers without parasitics as the final
       extraction does
   * - functional SDC
     - in OpenROAD on the final database with its SPEF
   * - port timing
     - setup and hold of 13 inputs and the clock-to-output of 11 outputs at SS, from the
       Liberty with no input driver and 1.5 fF, against the final database with its SPEF
       under the model's own constraints (``timing_model/SS``) with the derates unset; a
       figure differs when the two are more than 10 ps apart, and FF clock-to-output must
       lie below SS

The port timing is judged under the conditions the model was written with, so the check
reads the model's copy of the constraints and fails unless it equals the views' SDC without
its ``set_driving_cell`` lines. A figure that either side cannot give also fails. The flat
figures with the derates left in are printed beside the judged ones for reference only, and
the largest difference to them is reported as a note.

On the views of run *clean sign-off* (commit ``5402ccc``) the check read every view and
passed, and it passed again on those of closing sign-offs 1, 4 and 5 (worst 4.4 ps in each,
run record *Hand-off views read back*). The results of the first are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty minus flat, no derate
     - Liberty minus flat, derated
   * - setup, 13 inputs
     - 0.0 ps
     - -10.8 to -23.7 ps
   * - hold, 13 inputs
     - 0.0 ps
     - -6.7 to -22.8 ps
   * - clock-to-output, 11 outputs
     - +3.5 to +4.4 ps
     - -5.2 to -27.4 ps

Both edges of every port are counted. The setup and hold figures of the model equal the
flat ones to the hundredth of a picosecond, and the clock-to-output arcs are up to 4.4 ps
pessimistic. Because both sides see the same constraints, the derated column is the effect
of the derate alone, and it is what the DSP's own derate on the model must cover.

The 1 GHz grade
===============

Release 2.0 adds a grade of the slice for ``clk`` at 1.000 ns, so that 16 slices per
polarization carry 64 GBd. It has release 1.1's function, ring map, latency of 144 cycles and
pass-through of two cycles, and it drops into the slice row in place of release 1.1: the die,
the core, every pin shape and the eight macros are those of release 1.0.1, which the sign-off
tool's frozen check holds against that release's final database. What differs for the DSP is
below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1
     - 1 GHz grade
   * - ``clk`` in function
     - 850 MHz (1.176 ns)
     - 1 GHz (1.000 ns)
   * - ``ring_clk``
     - 55 to 100 MHz
     - 62.5 to 100 MHz, because the snapshot guard after a core reset lasts 64 ns
   * - port budgets
     - 470 ps in, 590 ps out, ring 4 ns
     - the same absolute delays
   * - reset bounds, pin to first synchronizer stage
     - 1,176 ps
     - 1,000 ps
   * - SLVT cells
     - none
     - 2 of 72,995 cells
   * - power at TT on the workload
     - 83.0 mW
     - 95.1 mW, 54.8 mW of it in the SRAMs, 1.11 mW of leakage
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.78% / 2.41%
     - 2.25% / 2.08%, at the correlation RAM of lane 2, so 5.3 mV of the 21 mV share is left on ``VDD``

The grade's views come from its own build (``make grade_views``, in ``build/grade_1g/views``)
and carry the same file names as the release's, so that a DSP netlist takes either. Its timing
library is named ``msdd_slice_1g_SS`` and ``msdd_slice_1g_FF``, and its constraints are
``msdd_slice_1g.func.sdc`` and ``msdd_slice_1g.shift.sdc``, which set the period and then read
the release's files beside them, so all five SDC files travel together. The power and IR
figures are estimates, because the SRAM views are typical only.

Open items
==========

The slice is not signed off. Release 1.0.1 (closing sign-off 6) and release 1.1 (closing
sign-off 7, the same layout with the LLR sign ECO) passed every check of the sign-off tool but
the mutant bar, which is missed on survivors that the tool's proof cannot settle. These items and estimates come with the views:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - static IR drop
     - 2.78% on ``VDD`` and 2.41% on ``VSS`` against the 3% share in the sign-off tool's check
       (estimate), with 1.6 mV of margin on ``VDD``
   * - timing model
     - no OCV derate, so the DSP applies its own (see `Hand-off views`_); clock-to-output
       holds the latest arrival only
   * - SRAM views
     - typical only, so every path through an SRAM, the power (83.0 mW at TT, 48.7 mW in the
       SRAMs) and the IR drop are estimates
   * - SRAM layout
     - the eight SRAMs are empty cells in the GDS, and the tape-out merge must supply them
   * - segment length
     - at least 600 symbols at the 2% overlap, an assumption about the equalizer that the
       slice does not check
   * - mutants
     - 22 of 30 caught over all modules (bar 85%), 16 of 20 in control; seven survivors are
       output-equivalent and left undecided by the tool's proof, and the project's unit tests
       catch each of them; one needs 2^28 saturated LLRs
