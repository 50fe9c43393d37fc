=============
LLR sign ECO
=============

The ECO stage of release 1.1 (``eco/eco.mk``) ran twice on the release layout before the
release run, both times on the build of closing sign-off 5, whose databases equal those of
closing sign-off 6 (release 1.0.1) byte for byte. Each trial ran from a clone whose
``build/flow`` pointed at that build, with make told not to rebuild the base (``make -o
build/flow/9_final.odb ... eco_layout eco_views``). The first trial ran the scripts of commit
``421b749`` on 4 threads. The release run, closing sign-off 7, then built the release and the
ECO from a clean checkout in one ``make signoff``.

Patch
=====

The two syntheses do not lend themselves to a cone-by-cone comparison. ABC maps the flat
design as a whole, and the patched RTL's synthesis differs from the release's in about 30,000
cells, most of them logic that the change does not reach. So the ECO takes the registers that
the patched synthesis adds (11, each checked against the plan by ``eco/plan_patch.py``, with
the clock of the register beside it) and a patch module written between cut points of the
released netlist (``eco/msdd_llr_negate_patch.v``): the QN pins of the registers it reads, the
D pin of ``u_ring.ring_out_data[1]_reg`` and the 40 result nets of the output units that the
reorder entries write. Each result net is found as the one net that all 32 entries of its bit
read. Yosys maps the patch on its own (152 cells). ``signoff``'s equivalence check then proves
the result against the patched RTL's synthesis, first on the netlist alone and then on the
routed layout.

.. code-block:: text

   new registers: 11, each clocked as in the patched synthesis
   lane 0 bit 5: result _105977_/Y, 32 entries, 6 loads kept unsigned
   LLR bits negated: 40
   patch cells: 152, new flops: 11, moved pins: 79
   scan chains: 1130 1130 1130 1130 1131 1131 1131 1131 flops
   hold buffers on global route: 13
   eco: detailed route done at 3943 s
   cells added: 176 (11 flops, 152 patch cells, 13 repair cells)
   fillers removed under them: 761
   pins moved to another net: 79, scan splices: 11
   nets touched: 306, wires removed and routed again: 130
   router DRC violations: 0

The new cells sit on spans that were empty or covered by filler only, each as near as it can
get to the mean of its neighbours, and only the filler under them was taken out. The detailed
route took 66 min (0th iteration 898 violations, then 157, 151, 8 and 0) and 22 GB, about what
the release's own route takes, since the router reads the whole die.

First trial, timing
===================

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Release
     - ECO trial
   * - setup at SS
     - +131.2 ps
     - +130.6 ps
   * - hold
     - +6.5 ps
     - -13.2 ps (``u_engine3.window_negate_reg/SI``), -8.5 ps, -2.8 ps
   * - design area
     - 11,981 um²
     - 12,002 um²

The hold fix before detailed routing brought the new flops' inputs and the scan inputs behind
them to at least 12 ps on global route estimates, but the extraction after the route read
three of them up to 23 ps worse. The repair round on that extraction then stopped at once:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_088278_/B' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _037776_

``repair_design`` tried to buffer a released net, which the ECO forbids by marking every
released cell ``dont_touch``. The finish, GDS, views and sign-off below therefore ran on the
patched layout without a repair round. Since then ``eco/eco.tcl`` aims at 35 ps before routing,
and ``eco/eco_repair.tcl`` buffers only the ECO's own pins, fails on any miss elsewhere, and
routes only when it has added a buffer. On the trial's extraction it added 13 buffers, which
brought every one of those pins to at least 12 ps before routing.

First trial, sign-off
=====================

``make eco_signoff`` (``signoff run`` on the ECO's configuration on 5 jobs, 37 min, then the
own checks on the patched copy and the ECO's layout) gave:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  frozen       5 of 5 items passed, 349 s
   FAIL  slack        34 of 36 items passed, 646 s
           fail hold/func/FF: -0.013217 ns (at least 0), u_engine3.final_delay_corr[53]_reg/QN to u_engine3.window_negate_reg/SI; 3 of 18551 endpoints miss, by 0.02459 ns in all
   PASS  bench        15 of 15 items passed, 996 s
   FAIL  clocks       14 of 16 items passed, 1552 s
           fail slew/func/TT: 71.671 ps (at most 60), u_engine2.window_negate_reg/CLK; 2 of 9045 pins over
   PASS  ir           2 of 2 items passed, 1642 s
   PASS  gatesim      22 of 22 items passed, 1754 s
   OPEN  mutants      1 of 2 items passed, 2190 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for msdd_slice-llr_negate: run once with --record, and commit it
   SIGNOFF FAIL msdd_slice-llr_negate (not signed off): 26 passed; failed: slack, clocks, record; open: mutants; not applicable: antenna, rebuilt, levels, faults

The checks that decide whether an ECO is sound passed: equivalence with the patched RTL's
synthesis on the routed layout, the crossings with the sign in the held scale word, the
exceptions and SDC of the release unchanged, the frozen table (placement, pins, pin order,
outline and ports with 0 changes), gate-level simulation of all eleven runs, DRC, LVS and IR
drop. The frozen check's figures are 176 cells added, 0 removed, 0 resized, 0 moved and 411 nets
rerouted, and it does not count the filler taken out. Setup is +131.5 ps at SS, power 83.1 mW
and the static drop 2.776% on VDD and 2.411% on VSS at the same SRAMs as in the release, so the
1.6 mV of VDD margin held.

Three items failed. Hold is the miss described above. The clock slew fails at the two new
flops of lane 2, which the placement put by their data pins, away from the clock leaf
of the register whose clock they share, and the own clock report fails on the same two pins
at SS and FF. ``eco/eco.tcl`` now places each new flop beside that register (within 2 um in a
placement test of the changed script). The record has no row for the ECO yet, since a
``--record`` run belongs to a layout that passes.

The own checks on the patched copy and the ECO's layout:

.. code-block:: text

   UNIT PASS                          (state update, backward unit, forward unit, engine)
   mutant_04_warmup_valid_inverted: caught by engine
   mutant_26_warmup_valid_stuck_low: caught by engine
   mutant_12_segment_alpha_128: caught by forward
   RING CHAIN PASS                    (RING CHAIN FAIL on the planted fault)
   FOURSTATE PASS: 1484 samples, 505 LLR cycles, no unknown control output
   SCAN SHIFT PASS: 8 chains flushed over 1387 cycles
   SLVT SHARE PASS: 0.00% of cells (limit 25%)
   CLOCK REPORT FAIL (func SS): clk: 2 clock pins above the slew limit of 60 ps
   IR DROP PASS: VDD 2.08% (limit 3%)
   IR DROP PASS: VSS 1.80% (limit 3%)

The scan shift simulation flushed all eight chains of the ECO's final netlist with the ECO's
chain report (four of 1,130 flops and four of 1,131).

Repair on the first trial
=========================

The repair round with the changed ``eco/eco_repair.tcl`` ran on the first trial's patched
layout, with the old placement of the new flops, in a copy of its build (4 threads). It added
13 hold buffers (36 fillers taken out under them), routed 8 nets again with 0 router
violations in 67 min, and the flow's finish on its result read +131.1 ps of setup and +5.05 ps
of hold. That layout was not signed off.

Second trial
============

The second trial ran the scripts of commit ``27bab5d`` (a 35 ps hold aim before routing, each
new flop beside the register whose clock leaf it shares, a repair of the ECO's own pins only)
on the same base, on 8 threads, the thread count of the release's flow. The flops now sit
beside their clock siblings, and the hold fix on global route added 29 buffers:

.. code-block:: text

   scan chains: 1130 1130 1130 1130 1131 1131 1131 1131 flops
   hold buffers on global route: 29
   eco: detailed route done at 1770 s
   cells added: 192 (11 flops, 152 patch cells, 29 repair cells)
   fillers removed under them: 813
   nets touched: 322, wires removed and routed again: 130
   router DRC violations: 0

   before repair: setup 1.347622569092266e-10 hold 6.288053411296346e-12 slew 0 capacitance 0
   no repair needed

The detailed route took 24 min on 8 threads (66 min on 4 in the first trial). On the
extraction that followed, the worst hold of the whole layout was +6.3 ps, above the repair's
5 ps margin, so the repair round added nothing and did not route. The flow's final report read
+130.4 ps of setup and +6.29 ps of hold.

``signoff run --record`` on the ECO's configuration (4 jobs, 40 min) gave SIGNOFF OPEN with
28 checks passed and only the mutants open on their ``tool:`` row, and wrote the variant's
rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 302 s
   PASS  slack        36 of 36 items passed, 493 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  clocks       16 of 16 items passed, 1070 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  gatesim      22 of 22 items passed, 1817 s
   PASS  drc          3 of 3 items passed, 2012 s
   OPEN  mutants      1 of 2 items passed, 2399 s
   SIGNOFF OPEN msdd_slice-llr_negate (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0.1
     - First trial
     - Second trial
   * - cells added, removed, resized, moved
     -
     - 176, 0, 0, 0
     - 192, 0, 0, 0
   * - nets rerouted
     -
     - 411
     - 411
   * - setup at SS
     - +131.9 ps
     - +131.5 ps
     - +130.9 ps
   * - hold at FF / SS
     - +6.4 / +17.1 ps
     - -13.2 ps at FF
     - +6.3 / +16.9 ps
   * - clock pin slew at TT
     - 31.7 ps
     - 71.7 ps
     - 31.7 ps
   * - worst data slew at SS
     - 0.2605 ns
     -
     - 0.318 ns at ``eco_llr_negate_212/A1`` (limit 0.32)
   * - static IR drop VDD / VSS
     - 2.78% / 2.41%
     - 2.78% / 2.41%
     - 2.776% / 2.411%
   * - power at TT
     - 83.0 mW
     - 83.1 mW
     - 83.05 mW
   * - cell area
     - 9,821.9 um²
     - 9,842.2 um²
     - 9,843.4 um²

The worst hold of the layout is again the release's own path into the correlation RAM of
lane 0 (``u_engine0.u_branch_metric.out_seg_start_reg`` to its ``wdata_in[42]``, +6.3 ps at
FF against +6.4 ps in the release). The new flops' clock pins read no more than the release's
worst, and port skew stayed at 29 to 30 ps. One patch input, ``eco_llr_negate_212/A1``, has
2 ps of slew margin at SS. Its net is a released LLR result net, which now drives the patch
as well as its 32 reorder entries, and it is the closest item to a limit that the ECO made.

The own checks on the second trial's layout and patched copy all passed: unit tests and their
three mutants, the ring chain (and its planted fault failing), the four-state run, the scan
shift simulation of all eight chains over 1,387 cycles from the ECO's chain report, the SLVT
share of 0%, the clock report in both modes at SS and FF (``clk`` at SS: skew 76.3 ps,
latest arrival 374.9 ps, worst clock pin slew 37.8 ps) and the own IR drop of 2.08% on VDD
and 1.80% on VSS (estimate).

Release run
===========

Closing sign-off 7, one ``make signoff`` from a fresh clone of ``211ba24``, rebuilt the base
byte for byte and ran the ECO stage on it with the scripts of the second trial (``211ba24``
changes only a report of ``eco/eco.tcl``, which now finds the bracketed names of two new flops
and of the scan successors). The patch plan, the patched synthesis and every ECO database
came out equal to the second trial's, and so did the layout picture, so the figures above are
the release's. The ECO's ``signoff run`` gave SIGNOFF OPEN with 28 checks passed and the
mutants and record open, the record because its rows were committed after ``211ba24``, and
``signoff run --release`` with the rows gave SIGNOFF FAIL on the mutants alone (record
*Releases*).

The ECO's hand-off views were read back after the run on its build (``make views_check
BUILD_DIR=build/eco VIEW_CHECK_DIR=build/eco/views VIEW_CHECK_OUT=build/eco/views_check``):

.. code-block:: text

   msdd_slice.lef         OpenROAD  read   MACRO msdd_slice, 118.908 x 190.080 um, 737 pins
   msdd_slice.v           OpenROAD  read   linked, 74620 cells
   msdd_slice.spef        OpenROAD  read   annotated, 152 drivers without parasitics
   VIEWS CHECK PASS: every view read, 37 port figures within 10 ps (worst 4.4 ps)

Not done
========

- The ECO's worst data slew, 0.318 ns against 0.32 at SS on a released LLR result net that now
  drives the patch as well, passes with 2 ps to spare. The repair round checks slew but
  buffers only hold, so a later ECO on this layout that adds load to those nets must watch it.
