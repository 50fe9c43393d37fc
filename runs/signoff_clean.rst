==================================
Sign-off from a clean checkout
==================================

``make signoff`` ran in a fresh clone of commit ``32e7c19`` with an empty build folder, on 8
threads for the flow and 4 jobs for the sign-off command, beside other runs on the 15-core
machine. While it ran, later commits were pulled into the clone before the stages that they
change: ``710366b`` (the crossing entries of the sign-off configuration), ``5739a89`` (the
extraction stage), ``08057c4`` and ``5402ccc`` (the ECO). The run was stopped once at the
finish stage and restarted from the ECO, so that the ECO with slew margins built the final
database. Synthesis, floorplan, power grid, placement, clock tree and both routing stages ran
once, from the scripts of ``32e7c19``, which the later commits did not touch. The sign-off
step and the own checks ran with the files of ``85d6a67``.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis, scan swap, floorplan, power grid
     - 120, 16, 21, 103
     - 61,367 cells; die 118.908 x 190.080 um
   * - scan stitch, placement
     - 94, 148
     - 8 chains of 1,130 and 1,129 flops; 52.7% utilization
   * - clock tree
     - 439
     - setup +73.3 ps, hold +14.9 ps after repair; 1 clock pin over 60 ps at SS on placement
       parasitics (65.5 ps)
   * - global route
     - 280
     - overflow 0; setup +21.8 ps, hold +10.0 ps
   * - detailed route
     - 4,484
     - 0 violations
   * - extraction and ECO
     - 39 and 2,727
     - before: setup +119.3 ps, hold +5.7 ps, 63 slew violations; the ECO inserted 167
       buffers on 110 nets and resized 47 cells, and rerouted 336 nets to 0 violations
   * - finish, GDS, views
     - 363, 32, 150
     - extracted setup +129.4 ps at SS, hold +5.8 ps; 11,983 um² of cells and macros, 56%;
       353,057 um of wire and 664,583 vias

The flow took 2 h 30 min from the clean checkout to GDS and views (9,016 s of stage time).

Sign-off
========

The verdict was FAIL, with 25 checks passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_passthrough.stage2_data[204]_reg/D 0.3335 ns (at most 0.32)
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 4.3173 % (at most 3), 30.2 mV at u_engine2.u_corr_ram.u_macro (82.912, 121.92)
         fail drop/VSS: 3.7594 % (at most 3), 26.3 mV at u_engine2.u_corr_ram.u_macro (82.912, 121.92)
   OPEN  mutants      1 of 2 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for msdd_slice: run once with --record, and commit it
   SIGNOFF FAIL msdd_slice (not signed off): 25 passed; failed: electrical, record; open: mutants, ir

The clock tree of ``811d440`` fixed the clock slew that the first full sign-off had failed
(47.5 ps at TT, against 82.0 ps), and the ECO margins brought the slew misses from four pins at
up to 0.362 ns to three at up to 0.3335 ns. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - First full sign-off (route 3)
     - Clean checkout
   * - setup slack, functional, SS
     - +125.0 ps
     - +129.4 ps
   * - hold slack, FF (both modes)
     - +7.2 ps
     - +5.8 ps
   * - clock slew at TT, skew, latency at SS
     - 82.0 ps, 82.0 ps, 297.8 ps
     - 47.5 ps, 74.7 ps, 311.6 ps
   * - port register skew
     - 30.4 ps
     - 24.3 ps
   * - slew misses
     - 4 pins, worst 0.3623 ns
     - 3 pins, worst 0.3335 ns
   * - IR drop, VDD
     - 4.31%
     - 4.32%
   * - power at TT on the workload
     - 81.6 mW
     - 83.0 mW
   * - cell area, utilization
     - 9,752.6 um², 56.0%
     - 9,823.7 um², 56.3%

A second ``signoff run --record`` on the same database (40 min on 4 jobs) gave the same
verdict apart from the record check, and wrote the run's figures to ``runs/signoff.csv``,
which is committed with this record. The power and IR drop figures, and every path through an
SRAM, rest on the typical-only SRAM views and are estimates.

Own checks
==========

All own checks passed on the final database, and each failed on its planted fault with its own
message (``make check_faults``):

.. code-block:: text

   UNIT PASS (state update, backward unit)
   FOURSTATE PASS: 1484 samples, 505 LLR cycles, no unknown control output
   FOURSTATE FAIL: 94 unknown of 1484 samples, 505 LLR cycles            (planted fault)
   PASS utilization            52.68% (allowed 51% to 55%)
   SCAN SHIFT PASS: 8 chains flushed over 1386 cycles
   SLVT SHARE PASS: 0.00% of cells (limit 25%)
   CLOCK REPORT PASS (func SS), (func FF), (shift SS), (shift FF)
   FAIL macro_orientation      8 macros, not R0 or MY: u_engine0.u_alpha_ram.u_macro:R180
   SCAN SHIFT FAIL: 1 of 8 chains
   SLVT SHARE FAIL: SLVT is 30.00% of cells, above the limit of 25%
   CLOCK REPORT FAIL (func SS): ring_clk: 13 clock pins above the slew limit of 60 ps
   FAIL u_engine2.u_final: 47 of 48 beta register bits

On the extracted final database the clock report gave, for ``clk`` at SS, a worst clock-pin
slew of 53.2 ps, a skew of 77.0 ps and a latest arrival of 377.2 ps. ``make signoff`` exited
with an error because the sign-off command failed.

The whole run took about 3 h 25 min of stage time: 2 h 30 min for the flow to GDS and views,
40 min for ``signoff run`` and 13 min for the own checks. The restart from the ECO added 45 min
of wall time.

What stays open
===============

- The slew of three pass-through stage 2 data pins (``signoff/pending``). The ECO's repair
  works on the extraction of the routed database, and the nets that it buffers are routed
  afterwards without a second extraction. A second ECO round on a fresh extraction of the ECO's
  result is the next step.
- Static IR drop at the SRAMs (``signoff/pending``), for the reasons given in the record *First
  full sign-off*. Note that each SRAM counts 6.1 mW there, the 1.5 mW of the specification added
  to the kit's Liberty power. A trial of the power grid stage alone, with M5 straps at a 1.08 um
  pitch in the macro grid and M5 to M6 connections, gave 144 to 152 M4 to M5 vias per SRAM
  against 18 to 19. It stopped on the grid's own pin check, because the pins had been placed for
  the old grid, and it was neither routed nor analyzed for drop.
- Mutants, unchanged (``signoff/pending``).
