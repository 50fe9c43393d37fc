===========================
Hand-off views read back
===========================

``make views_check`` read the views of the closing run (commit ``c3bc9ec``, record *Closing
sign-off*) back in the tools that consume them, on 3 threads beside that run's ``signoff
run``. Every view was read, and the SS Liberty's port timing agreed with the slice's own
timing within the 10 ps tolerance (worst 4.4 ps). The run took about 3 minutes.

.. code-block:: text

   msdd_slice.lef         OpenROAD  read   MACRO msdd_slice, 118.908 x 190.080 um, 737 pins
   msdd_slice_SS.lib      OpenROAD  read   linked to the LEF master, all 737 pins agree
   msdd_slice_FF.lib      OpenROAD  read   linked to the LEF master, all 737 pins agree
   msdd_slice.gds         KLayout   read   top cell msdd_slice, 118.908 x 190.080 um as the LEF, 737 labels on the LEF pins
   msdd_slice.v           OpenROAD  read   linked, 74382 cells
   msdd_slice.spef        OpenROAD  read   annotated, 152 drivers without parasitics
   msdd_slice.func.sdc    OpenROAD  read   read on 9_final.odb with 9_final.spef
   msdd_slice.shift.sdc   OpenROAD  read   setup slack +775.9 ps, hold +36.8 ps at SS
   FF Liberty: clock-to-output below SS at all 22 output edges
   VIEWS CHECK PASS: every view read, 37 port figures within 10 ps (worst 4.4 ps)

The same 152 drivers had no parasitics in the views of run *clean sign-off*. We have not
listed which nets they drive.

What was compared
=================

The Liberty is written from the final database and SPEF at each corner in a session of its
own, from a copy of the functional SDC without ``set_driving_cell``. ``write_timing_model``
sets the SDC's derates aside while it writes, so the model carries no OCV derate. The judged
column is therefore the flat timing of the final database at SS under the model's own
conditions: the same SDC copy, no derate and no port driver. Inputs agree exactly, and
clock-to-output figures are 4.2 to 4.4 ps later in the Liberty, on the pessimistic side. We
did not find the cause of those few picoseconds.

Against the flat timing with the sign-off derates (5% on cells and wires, 10% on the SRAMs)
the Liberty promises up to 25.8 ps more (``llr_valid`` clock-to-output fall). The DSP's STA
must apply its own derate to the model's arcs, as the integration notes say.

.. list-table:: Liberty minus flat timing at SS (ps)
   :header-rows: 1

   * - Figure
     - Model conditions
     - With sign-off derates
   * - ``eq_valid`` setup rise
     - 0.0
     - -24.9
   * - ``pt_in_data[143]`` hold rise
     - 0.0
     - -25.2
   * - ``llr_valid`` clock-to-output rise
     - +4.4
     - -25.0
   * - ``pt_out_data[204]`` clock-to-output rise
     - +4.4
     - -16.3
   * - ``ring_out_data[7]`` clock-to-output rise
     - +4.3
     - -5.1

The check was seen to fail on a LEF cut short (the LEF discarded by ``read_lef``, both
Liberty views unlinked, no port figure compared) and on the FF model put in place of the SS
one (35 of 37 figures over the tolerance), both on the views of run *clean sign-off*. It was
not shown to fail on an out-of-date copy of the model's SDC, which it compares with the views'
SDC before reading. The SRAM views are typical only, so figures of paths through an SRAM are
estimates; no port path passes through one.

Closing sign-off 4
==================

``make views_check`` on the views of closing sign-off 4 (commit ``bef6b9a``, 3 threads) read
the LEF (737 pins), both Liberty views (linked to the LEF master, all pins agree), the netlist
with the SPEF and the GDS (layers M1 to M9 and V0 to V8, 737 labels), and passed:

.. code-block:: text

   Note: against the derated flat timing the Liberty differs by up to -29.0 ps (llr_valid clock-to-output fall).
   FF Liberty: clock-to-output below SS at all 22 output edges
   VIEWS CHECK PASS: every view read, 37 port figures within 10 ps (worst 4.4 ps)

These views come from a layout that failed sign-off on one net's slew, so they are not a
release. The ECO test on the same routed database, with the slew fix, built its own views,
which were not read back.

Closing sign-off 5 (release 1.0)
================================

``make views_check`` on the views of closing sign-off 5 (commit ``5bfa7c9``, release 1.0, 3
threads, 161 s) read the LEF (737 pins), both Liberty views (linked to the LEF master, all
pins agree), the netlist with the SPEF and the GDS (layers M1 to M9 and V0 to V8, 737 labels),
and passed:

.. code-block:: text

   Note: against the derated flat timing the Liberty differs by up to -29.1 ps (llr_valid clock-to-output fall).
   FF Liberty: clock-to-output below SS at all 22 output edges
   VIEWS CHECK PASS: every view read, 37 port figures within 10 ps (worst 4.4 ps)

These are the views of release 1.0. No port path passes through an SRAM, so the port figures
do not rest on the typical-only SRAM views.
