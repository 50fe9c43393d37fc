===============================
Sumotori-MSDD integration notes
===============================

These notes are for the team that places 36 slices in the DSP and connects them to the
equalizer, the SD-FEC decoder, the timing-recovery bus and the configuration ring.

Bring-up
========

After both resets have ended, the ring host writes ``LLR_SCALE`` if the reset value (64, that
is 1/16) does not suit, and then ``CONTROL`` to 0x01 in each slice. A slice takes symbols from
at most 1 µs after its ``CONTROL`` write. Until then its LLR link stays idle, which the FEC
framing must tolerate. The pass-through bus runs from the end of the core reset, whatever the
ring does.

The ring
========

The slices form one chain. A frame addressed to the k-th slice after the host (counting from 0)
carries the hop count k. Each slice forwards the frame one ring cycle later and decrements the
hop count, so the frame returns to the host after 36 ring cycles, with a hop count of
(k - 36) modulo 256 and, for a read, the register value in its data byte. Frames must be
separated by at least one idle ring cycle. The host reads the counters in three steps: write
``SNAPSHOT``, poll ``STATUS`` until ``SNAPSHOT_BUSY`` is 0, then read the nine counter bytes.

LLR convention
==============

An LLR is max over the transitions whose bit is 0 minus max over those whose bit is 1, so a
positive LLR favours 0. The left bit of the Gray-mapped differential symbol (0 to 00, 1 to 01,
2 to 11, 3 to 10) has its LLR in ``llr_data[12j+11:12j+6]`` and the right bit in
``llr_data[12j+5:12j]``. The SD-FEC decoder must be built to the same convention, and this
has to be confirmed with its owner before tape-out.

Segments
========

The equalizer's segments overlap, because each segment's reference and trellis must settle
before its LLRs are used. Eighteen slices give 61.2 GBd for 60 GBd per polarization, so the
overlap can be at most 2% of the symbols. With an overlap of N + 4 = 20 symbols, segments must
be at least 1,000 symbols long. The slice itself accepts any segment length, including one
symbol.

Abutment
========

The pass-through pins are on M6 at the same heights on the west and east edges, with bit 0
southmost, so slices abut with the bus straight across. The bus leaves each slice exactly two
core cycles after it enters. Port budgets assume that the neighbour on each link launches or
captures with a flop next to its own port. The equalizer link has 470 ps of its 1,176 ps
outside the slice, and the LLR and pass-through links 590 ps.

Hand-off views
==============

``make views`` runs the flow to GDS where needed and writes the views below into
``build/flow/views``.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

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
while the inputs have setup and hold constraints against their clock. ``VDD`` and ``VSS``
appear in the model as input pins without capacitance and can be ignored.

The SRAM macros have a typical view only. The model uses it at both corners with the 10%
derate of the constraints, so any figure whose path passes through an SRAM is an estimate.

We write the model from a copy of the functional constraints without ``set_driving_cell``,
because ``write_timing_model`` would add the neighbour's port buffer to every arc, and the
DSP's STA applies its own drivers. The port budgets in the SDC count from the mean clock
arrival at the registers (``at_mean_arrival``), which the constraints take from
``/opt/signoff/sdc.tcl``, so every tool that reads them needs that file.

The ring register map is in *Sumotori-MSDD slice interface*.
