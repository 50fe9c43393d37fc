================
Closing sign-off
================

Closing sign-off 1
==================

One ``make signoff`` from a fresh clone of commit ``c3bc9ec`` with an empty build folder, on 8
threads (``signoff run`` on 4 jobs), run through without a restart or a pulled commit. It
started at 18:07 and the own checks ended at 21:07, 2 h 59 min in all. It carried the macro power grid, the
pass-through repeater column, the 10% slew margin in repair and the second ECO round (record
*Power grid over the SRAMs*). The verdict was FAIL, so it is not the run that closes the slice.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1560 s
           fail slew/func/TT: 71.683 ps (at most 60), u_passthrough.stage1_valid_reg/CLK; 1 of 9034 pins over
   ERROR power        0 of 1 items passed, 1029 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 1029 s
   OPEN  mutants      1 of 2 items passed, 2232 s
   FAIL  record       17 of 18 items passed, 0 s
           fail measured: 1 recorded figures were not measured: power_mw
   SIGNOFF FAIL msdd_slice (not signed off): 24 passed; failed: power, ir, clocks, record; open: mutants

Every other check passed: setup and hold in both modes at SS, TT and FF, electrical with no
slew, capacitance or fanout miss, equivalence, the RTL comparison, gate-level simulation,
crossings, DRC, LVS, routing, grid, placement, coverage, the bench and the goals, the die
area among them. The own checks passed except the clock report, which saw the same pin at
76.6 ps (SS) and 69.5 ps (FF). Every own check failed on its planted fault.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to placement (six stages)
     - 409
   * - clock tree
     - 344
   * - global route
     - 215
   * - detailed route
     - 3,679
   * - extraction and ECO round 1 (hold repair of 10 nets, rerouted)
     - 58 + 2,164
   * - extraction and ECO round 2 (nothing to repair)
     - 61 + 110
   * - finish, GDS, views
     - 364 + 31 + 149
   * - ``signoff run`` (4 jobs)
     - about 2,230
   * - own checks and their faults
     - about 960

Round 1 of the ECO found setup +115.0 ps, hold +0.9 ps and no slew or capacitance miss on the
first extraction, and repaired hold to its 5 ps margin. Round 2 extracted that result and found
hold +7.2 ps, so it copied the database through.

Diagnosis
=========

Clock slew. ``u_passthrough.stage1_valid_reg`` is the one free-running flop in the stage 1
column at the west edge. The tree builder hung it on leaf ``clknet_4_8__leaf_clk_regs``, whose
buffer and other six sinks sit 90 um away by the counters, and the single long wire gave the
pin 71.7 ps at TT. Its twin in the stage 2 column hung 82 um from its leaf and passed. The
fix (commit ``efacb8c``) gives a register more than 60 um from its leaf buffer a copy of the
leaf buffer half way, fed from the net above the leaf. A first version that put a ``BUFx4`` on
the leaf wire itself made the flop 32 ps later, which the port skew limit (58.8 ps, 35.5 ps
used by this flop) could not take, so it was replaced before any run. On the placement of the
tree stage at SS:

.. list-table::
   :header-rows: 1

   * - ``u_passthrough.stage1_valid_reg/CLK`` at SS
     - Slew (ps)
     - Arrival (ps)
   * - leaf wire of 90 um (this run)
     - 67.7
     - 397.0
   * - ``BUFx4`` on the leaf wire
     - 45.3
     - 429.3
   * - own buffer from the net above the leaf
     - 30.3
     - 390.1

Power and IR drop. The specification's limits now set the SRAM power added on top of the
Liberty to 0.0 mW, and the sign-off tool refuses that value, so neither check ran to a verdict
(the power itself was computed first: 71.0 mW at TT, 4.57 to 4.60 mW per SRAM). Both stand in
``signoff/pending`` as ``tool:`` rows. The project's ``make ir_check`` stands in for the IR
check (static analysis with the M9 pins as sources and the instance power of this run): 2.08%
on VDD and 1.80% on VSS, worst at ``u_engine3.u_corr_ram``, against 4.32% and 3.76% in the
clean sign-off of ``5402ccc``. These rest on the typical-only SRAM views and are estimates.

Record. ``runs/signoff.csv`` holds ``power_mw`` from the last record, which this run could not
measure. That is also a ``tool:`` row now.

Mutants. 22 of 30 over all modules and 16 of 20 in control. The seven output-equivalent
survivors stand in the ``tool:`` row with their arguments.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Clean sign-off (``5402ccc``)
     - Closing sign-off 1 (``c3bc9ec``)
   * - setup at SS, functional
     - +129.4 ps
     - +115.0 ps
   * - hold at FF
     - +5.8 ps
     - +7.2 ps
   * - worst data slew at SS
     - 0.3335 ns (3 pins over 0.32)
     - 0.2712 ns (none over)
   * - static IR drop, VDD / VSS
     - 4.32% / 3.76% (sign-off, 6.1 mW per SRAM)
     - 2.08% / 1.80% (own check, 4.6 mW per SRAM, estimate)
   * - clock slew at TT
     - 47.5 ps
     - 71.7 ps (one pin)
   * - cell area, utilization
     - 9,823.7 um², 56.3%
     - 9,816.5 um², 56.3%
   * - mutants over all modules, control
     - 22 of 30, 15 of 20
     - 22 of 30, 16 of 20

Closing sign-off 2
==================

A fresh clone of ``efacb8c`` with an empty build folder, started at 21:11 on the same
settings. The clock tree gave both pass-through valid flops their own buffers (84.9 and
90.3 um from their leaf buffers), global route ended with setup +99.7 ps, hold +10.0 ps and
no overflow, and detailed route with 0 violations in 3,175 s. The first ECO round found setup
+147.2 ps, hold +5.2 ps and four slew misses on the fresh extraction (worst ``_088061_/A`` at
338.4 ps against 320, none on the pass-through bus), repaired them, and then stopped in its
detailed route:

.. code-block:: text

   before 8_eco_1: setup 1.47207468437216e-10 hold 5.245234802053744e-12 slew 4 capacitance 0
   nets touched: 17, wires removed: 9
   [ERROR DRT-1231] Pin u_passthrough.stage2_data\[192\]_reg/SE does not have access point
   Error: eco.tcl, 153 DRT-1231

The pin's net (the scan enable tree) was not among the 17 that the repair touched, and no
cell that the repair placed stands within 2 um of the flop. Pin access itself found an access
point for every pin (``#stdCellPinNoAp = 0``), and the stop came in the third iteration of the
search and repair, when that region was ripped up.

The first answer (commit ``bfb25b7``) caught DRT-1231 inside the same session, removed the
wires of the named pin's net and called ``detailed_route`` again. The run was restarted from
the ECO at 22:59 with that commit pulled in, so it no longer counts as an uninterrupted run.
The retry started from a damaged state: its first iteration left 14,489 violations where the
first attempt's had left 218, and 10,569 remained at 40% of the next one, so the run was
stopped.

Retry in a fresh session
========================

Commit ``42151bc`` makes the round a loop in make: a route that stops on DRT-1231 writes the
pin's net to ``reports/<round>_reroute.txt`` and exits, and the round starts again as a new
OpenROAD session. The repair is repeated exactly, and the second attempt removes the wires of
the named nets as well. A third attempt would remove every signal wire and route along the
stored guides. It was tried on the routed database of closing sign-off 2 (``make eco`` on the
same build folder, 8 threads), which does not count as a sign-off run.

.. code-block:: text

   route attempt 1, nets touched: 17, wires removed: 9
   [ERROR DRT-1231] Pin u_passthrough.stage2_data\[192\]_reg/SE does not have access point
   route attempt 1 stopped at u_passthrough.stage2_data\[192\]_reg/SE, net net800
   route attempt 2, nets touched: 18, wires removed: 10
   [INFO DRT-0199]   Number of violations = 251.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: detailed route done at 2163 s

.. list-table:: First ECO round on the routed database of closing sign-off 2
   :header-rows: 1

   * - Attempt
     - Violations after iterations 0, 1, 2
     - Result
     - Time
   * - retry in the same session (``bfb25b7``), attempt 2
     - 14,489, then 10,569 at 40%
     - stopped
     -
   * - attempt 1 (``42151bc``)
     - 218, 93, stop in iteration 2
     - DRT-1231
     - 32 min
   * - attempt 2 (``42151bc``), fresh session
     - 251, 99, 97
     - 0 violations
     - 36 min

The second round then found setup +146.0 ps, hold +4.2 ps and no slew or capacitance miss on
the extraction of the first round's result, and started to repair hold to its 5 ps margin (two
endpoints). It was stopped there, so that its detailed route would not run beside the route
of closing sign-off 3, started in the meantime.

Closing sign-off 3 (stopped)
============================

A fresh clone of ``42151bc`` with an empty build folder, started at 01:35 on 8 threads. Its
synthesis netlist was identical to that of closing sign-off 2, but its placement was not, and
global route ended with setup +77.1 ps where closing sign-off 2 had +99.7 ps:

.. code-block:: text

   closing sign-off 2   u_counters.saturation_count[31]_reg/D  1448.80 1349.07   99.73 (MET)
   closing sign-off 3   u_counters.saturation_count[31]_reg/D  1449.69 1372.60   77.09 (MET)

The DEF of the two floorplans differed in 1,443 lines, all in the nets of the pass-through
repeaters. The floorplan script numbered the repeaters in the order of the stage 2 flops'
handles, which sort by memory address, so every run wired ``u_passthrough.repeater_N`` to
another flop and created the cells in another order. The region members were listed in the
same order, and the clock tree stage chose among leaves with equal flop counts by it. Commit
``bef6b9a`` sorts those instances by name. A run of the same commit must give the same layout,
since the views of a release have to be rebuilt from it, so this run was stopped in detailed
route at 02:00 and closing sign-off 4 was started from ``bef6b9a``. A second clean build of ``bef6b9a``
on 8 threads, beside it, gave the same floorplan and placement DEF and the same clock tree and
global route reports (setup +69.2 ps, hold +10.5 ps, no overflow).

Closing sign-off 4
==================

A fresh clone of ``bef6b9a`` with an empty build folder, started at 01:58 on 8 threads and
run through without a restart. The flow to the views took 2 h 14 min (detailed route 2,979 s,
each ECO round about 30 minutes), ``signoff run`` 36 min on 4 jobs.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 608 s
           fail slew/func/SS: 3 pins over; worst _082265_/B 0.3314 ns (at most 0.32), _082190_/A2 0.3314 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 1286 s
   SIGNOFF FAIL msdd_slice (not signed off): 24 passed; failed: electrical; open: mutants, power, ir, record

The clock slew miss of closing sign-off 1 is gone: the far sinks got their own buffers (the two
pass-through valid flops at 84.8 and 94.3 um from their leaf buffers, and one reference flop at
60.2 um), the worst clock pin slew was 31.7 ps and the port register skew 29.9 ps. The power,
IR, mutants and record items failed exactly as their ``tool:`` rows say. The power check again
computed 71.0 mW at TT (36.7 mW in the SRAMs) before it refused the locked SRAM power, and the
own checks passed: ``make ir_check`` 2.08% on ``VDD`` and 1.80% on ``VSS``, the clock report in
both modes at SS and FF, the scan shift through all eight chains, the SLVT share (0%) and each
check's planted fault.

Diagnosis
=========

The three slew misses are one net, ``_035134_``, from ``_082187_`` (``AOI221x1``) to two loads
24 um south of it, near the west edge of the die. Its routed wire carried 16.7 fF, about three
times what a straight wire of that length carries, so the slew grew from within the margin at
global route to 329.7 ps at the driver and 331.4 ps at the loads. Both ECO rounds saw it on
their extraction and neither changed it:

.. code-block:: text

   before 8_eco_1: setup 1.055872056454632e-10 hold 3.598926712200523e-12 slew 3 capacitance 0
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   before 8_eco: setup 1.062006038665686e-10 hold 3.5947078647069475e-12 slew 3 capacitance 0
   [INFO RSZ-0034] Found 1 slew violations.
   route attempt 1, nets touched: 0, wires removed: 0

The repair works on estimated parasitics (``EST-0027``). Our reading, from these lines and not
from the tool's source, is that a net whose extracted wire is far longer than its placement
suggests looks repaired to it once it is touched. The same holds for hold: round 2 reported its
two endpoints mended without inserting a cell. Commit ``06cb541`` reads the slew misses with a
10% margin from the extracted timing itself and puts a ``BUFx4`` at each such net's driver
before the repair, kept out of the repair's reach, and commit ``7eb95a3`` skips the 30-minute
route of a round whose repair changed no net.

.. list-table:: Closing sign-off 1 and 4
   :header-rows: 1

   * - Figure
     - Closing sign-off 1 (``c3bc9ec``)
     - Closing sign-off 4 (``bef6b9a``)
   * - setup at SS, functional
     - +115.0 ps
     - +106.1 ps
   * - hold at FF, at SS
     - +7.2 ps, +20.2 ps
     - +3.6 ps, +16.6 ps
   * - worst data slew at SS
     - 0.2712 ns
     - 0.3314 ns (3 pins of one net over 0.32)
   * - clock pin slew, port register skew
     - 71.7 ps at TT (one pin), 35.5 ps
     - 31.7 ps, 29.9 ps
   * - static IR drop, ``VDD`` / ``VSS`` (own check, estimate)
     - 2.08% / 1.80%
     - 2.08% / 1.80%
   * - cell area, utilization
     - 9,816.5 um², 56.3%
     - 9,821.7 um², 56.3%
   * - wire length
     - 356,075 um
     - 355,748 um

ECO test on closing sign-off 4
==============================

The routed database of closing sign-off 4 and the stages before it were copied into a new
build folder of a clean clone of ``7eb95a3``, and ``make signoff`` was run there from the ECO
stage on, on 8 threads. It was restarted from the ECO, so it does not count as a closing run.

.. code-block:: text

   before 8_eco_1: setup 1.055872056454632e-10 hold 3.598926712200523e-12 slew 3 capacitance 0
   slew buffer eco_slew_buffer_8293 on _035134_, driven by _082187_
   slew buffer eco_slew_buffer_8294 on _005315_, driven by u_scale_crossing.scale\[6\]_reg
   route attempt 1, nets touched: 12, wires removed: 8
   before 8_eco: setup 1.3446360691560244e-10 hold 6.445649569641887e-12 slew 0 capacitance 0
   no repair needed in 8_eco
   PASS  electrical   13 of 13 items passed, 884 s
   SIGNOFF OPEN msdd_slice (not signed off): 25 passed; open: mutants, power, ir, record

The second net (``_005315_``, 0.2605 ns before) lay within the 10% margin and was buffered
too. The first round routed clean in 31 minutes, the second found nothing to repair and took
86 s, and every check that failed or was open in closing sign-off 4 passed except the four
``tool:`` rows.

.. list-table:: Closing sign-off 4 and the ECO test on its routed database
   :header-rows: 1

   * - Figure
     - Closing sign-off 4 (``bef6b9a``)
     - ECO test (``7eb95a3``)
   * - verdict
     - FAIL (electrical)
     - OPEN (``tool:`` rows only)
   * - setup at SS, functional
     - +106.1 ps
     - +131.9 ps
   * - hold at FF, at SS
     - +3.6 ps, +16.6 ps
     - +6.4 ps, +17.1 ps
   * - worst data slew at SS
     - 0.3314 ns
     - 0.2605 ns
   * - port register skew, worst clock pin slew
     - 29.9 ps, 31.7 ps
     - 30.3 ps, 31.7 ps
   * - cell area, utilization
     - 9,821.7 um², 56.3%
     - 9,821.9 um², 56.3%
   * - ECO rounds
     - 1,802 s and 1,822 s, neither changed the net
     - 1,879 s and 86 s

The own checks passed: both unit tests, the four-state run, the floorplan check, the scan
shift through all eight chains, the SLVT share (0%), the clock report in both modes at SS and
FF and ``make ir_check`` (2.08% on ``VDD``, 1.80% on ``VSS``, estimate). Each failed on its
planted fault, and ``make signoff`` ended with exit status 0. The views that this run built
were not read back.

Closing sign-off 5
==================

A fresh clone of ``5bfa7c9`` with an empty build folder, started at 06:01 on 8 threads
(``signoff run`` on 4 jobs) and run through without a restart or a pulled commit. It ended at
08:53 with exit status 0, 2 h 52 min in all. The flow inputs equal those of ``7eb95a3``, and
the later commits changed records and documents only. The placement, the global route and the
detailed route databases came out byte for byte equal to those of closing sign-off 4, so the
ECO met the same net and did what it did in the ECO test:

.. code-block:: text

   before 8_eco_1: setup 1.055872056454632e-10 hold 3.598926712200523e-12 slew 3 capacitance 0
   slew buffer eco_slew_buffer_8293 on _035134_, driven by _082187_
   slew buffer eco_slew_buffer_8294 on _005315_, driven by u_scale_crossing.scale\[6\]_reg
   route attempt 1, nets touched: 12, wires removed: 8
   before 8_eco: setup 1.3446360691560244e-10 hold 6.445649569641887e-12 slew 0 capacitance 0
   no repair needed in 8_eco
   PASS  electrical   13 of 13 items passed, 553 s
   PASS  clocks       16 of 16 items passed, 1092 s
   OPEN  power        0 of 1 items passed, 1117 s
   OPEN  ir           0 of 1 items passed, 1117 s
   OPEN  mutants      1 of 2 items passed, 2148 s
   OPEN  record       17 of 18 items passed, 0 s
   SIGNOFF OPEN msdd_slice (not signed off): 25 passed; open: mutants, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that the tool can run passed, and only the four ``tool:`` rows are open. The power
check computed 71.0 mW at TT on the workload again (36.7 mW in the SRAMs) before it refused the
locked SRAM power, and the mutant verdicts were those of closing sign-off 4, survivor for
survivor. The own checks all passed and each failed on its planted fault:

.. code-block:: text

   UNIT PASS                          (state update and backward unit)
   FOURSTATE PASS: 1484 samples, 505 LLR cycles, no unknown control output
   SCAN SHIFT PASS: 8 chains flushed over 1386 cycles
   SLVT SHARE PASS: 0.00% of cells (limit 25%)
   CLOCK REPORT PASS (func SS), (func FF), (shift SS), (shift FF)
   IR DROP PASS: VDD 2.08% (limit 3%)
   IR DROP PASS: VSS 1.80% (limit 3%)

The floorplan check passed all its items (utilization 52.86% at placement, 8 chains of 1,130
and 1,129 flops, signals on M2 to M7). This is the run that closes the slice as far as the
tool allows: SIGNOFF OPEN with only ``tool:`` rows, whose stand-in checks pass. It is not
signed off, since only SIGNOFF PASS is.

.. list-table:: Stage times of closing sign-off 5
   :header-rows: 1

   * - Stage
     - Seconds
   * - synthesis to placement (six stages)
     - 360
   * - clock tree
     - 293
   * - global route
     - 182
   * - detailed route
     - 3,300
   * - ECO round 1 (two slew buffers, one route attempt)
     - 2,357
   * - ECO round 2 (nothing to repair)
     - 133
   * - fill, extraction and GDS
     - 377
   * - hand-off views
     - 191
   * - ``signoff run``, 4 jobs
     - 2,150
   * - own checks and planted faults
     - 951

.. list-table:: Closing sign-off 4 and 5
   :header-rows: 1

   * - Figure
     - Closing sign-off 4 (``bef6b9a``)
     - Closing sign-off 5 (``5bfa7c9``)
   * - verdict
     - FAIL (electrical)
     - OPEN (``tool:`` rows only)
   * - setup at SS, functional and shift
     - +106.1 ps, +798.2 ps
     - +131.9 ps, +797.3 ps
   * - hold at FF, at SS
     - +3.6 ps, +16.6 ps
     - +6.4 ps, +17.1 ps
   * - worst data slew at SS
     - 0.3314 ns (3 pins over 0.32)
     - 0.2605 ns
   * - worst clock pin slew, port register skew
     - 31.7 ps, 29.9 ps
     - 31.7 ps, 30.3 ps
   * - ``clk`` skew and latest arrival at SS (own report)
     - 76.3 ps, 374.7 ps
     - 75.8 ps, 374.7 ps
   * - static IR drop, ``VDD`` / ``VSS`` (own check, estimate)
     - 2.08% / 1.80%
     - 2.08% / 1.80%
   * - cell area, utilization
     - 9,821.7 um², 56.3%
     - 9,821.9 um², 56.3%
   * - wire length
     - 355,748 um
     - 355,724 um
   * - run time
     - 3 h 6 min
     - 2 h 52 min

Closing sign-off 6 (release 1.0.1)
==================================

The limits now count each SRAM at its Liberty power plus the specification's 1.5 mW, which the
power and IR checks accept. Before the run, ``signoff run --only lock,power,ir`` on the build of
closing sign-off 5 passed both with the new limits, so their pending rows were taken out, and
``signoff run --only lock,power --record`` put ``power_mw`` back into ``runs/signoff.csv``
(83.0007 mW). Commit ``7287c88`` also adds the forward and engine unit tests, the unit mutant
target and the three-slice ring test, none of which the flow reads.

A fresh clone of ``7287c88`` with an empty build folder ran ``make signoff`` on 8 threads from
13:02, without a restart or a pulled commit, while other work shared the machine (the CI check
of ``421b749`` on 4 threads, and short ECO tests). Detailed route took 73 min against 55 in
closing sign-off 5 for that reason. Every database from synthesis to ``9_final.odb``, the DEF
and the netlist came out byte for byte equal to those of closing sign-off 5, so the layout of
release 1.0.1 is that of release 1.0, and the ECO did the same as before:

.. code-block:: text

   before 8_eco_1: setup 1.055872056454632e-10 hold 3.598926712200523e-12 slew 3 capacitance 0
   slew buffer eco_slew_buffer_8293 on _035134_, driven by _082187_
   slew buffer eco_slew_buffer_8294 on _005315_, driven by u_scale_crossing.scale\[6\]_reg
   PASS  power        4 of 4 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1630 s
   OPEN  mutants      1 of 2 items passed, 2544 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN msdd_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but the mutant bar passed. Power is 83.0 mW at TT on the workload, 48.7 mW of it in
the SRAMs (36.7 mW of Liberty power and 12 mW added by the limits). The static drop is 2.78%
on VDD (19.4 mV at ``u_engine3.u_corr_ram``) and 2.41% on VSS (16.9 mV at
``u_engine2.u_corr_ram``), 1.6 mV under the limit on VDD. The project's own IR check, which
counts the Liberty power alone, gave 2.08% and 1.80% on the same layout and at the same SRAMs,
so the tool's figures are 4.9 and 4.3 mV higher. Most of that should be the 1.5 mW that the
tool adds to each SRAM, though the two analyses also model the grid differently, and that
split was not measured. The
mutant verdicts are those of closing sign-off 5, survivor for survivor, and the new unit tests
catch every output-equivalent survivor when applied by hand.

.. list-table:: Closing sign-off 5 and 6
   :header-rows: 1

   * - Figure
     - Closing sign-off 5 (``5bfa7c9``)
     - Closing sign-off 6 (``7287c88``)
   * - verdict
     - OPEN (power, IR, mutants, record)
     - OPEN (mutants)
   * - setup at SS, functional and shift; hold at FF, at SS
     - +131.9 ps, +797.3 ps; +6.4 ps, +17.1 ps
     - the same
   * - power at TT on the workload
     - 71.0 mW computed, then refused
     - 83.0 mW, 48.7 mW in the SRAMs
   * - static IR drop, VDD / VSS (sign-off tool)
     - refused
     - 2.78% / 2.41% (estimate)
   * - static IR drop, VDD / VSS (own check, Liberty power only)
     - 2.08% / 1.80%
     - 2.08% / 1.80%
   * - run time
     - 2 h 52 min
     - 3 h 27 min, on a shared machine

It ended at 16:30 with exit status 0. The stages from synthesis to the views took 2 h 24 min
(detailed route 73 min, the first ECO round 39 min, the tree 7 min), the ``signoff run`` on 4
jobs 42 min and the own checks about 21 min. The own checks all passed and each failed on its planted fault, the new ones
among them:

.. code-block:: text

   UNIT PASS                          (state update, backward unit, forward unit, engine)
   mutant_04_warmup_valid_inverted: caught by engine
   mutant_26_warmup_valid_stuck_low: caught by engine
   mutant_12_segment_alpha_128: caught by forward
   RING CHAIN PASS                    (RING CHAIN FAIL on the planted hop-count fault)
   FOURSTATE PASS: 1484 samples, 505 LLR cycles, no unknown control output
   SCAN SHIFT PASS: 8 chains flushed over 1386 cycles
   SLVT SHARE PASS: 0.00% of cells (limit 25%)
   CLOCK REPORT PASS (func SS), (func FF), (shift SS), (shift FF)
   IR DROP PASS: VDD 2.08% (limit 3%)
   IR DROP PASS: VSS 1.80% (limit 3%)

Closing sign-off 7 (release 1.1)
================================

Commit ``211ba24`` makes ``make signoff`` build and sign off both releases: ``release_signoff``
is the former target for release 1.0.1, and ``eco_signoff`` puts the LLR sign ECO on the
release's final database and signs it off, the two side by side under ``make -k -j2``. Nothing
that the release's flow, testbench or sign-off configuration reads changed.

A fresh clone of ``211ba24`` with an empty build folder ran ``make signoff`` on 8 threads from
18:44 to 22:05 (3 h 21 min), without a restart or a pulled commit, and ended with exit status
0. The second trial of the ECO and a CI check shared the machine for part of it. Every database
of the release from synthesis to ``9_final.odb``, the DEF and the netlist came out byte for
byte equal to those of closing sign-off 6, and the ECO's databases equal those of its second
trial (record *LLR sign ECO*).

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN msdd_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   cells added: 192 (11 flops, 152 patch cells, 29 repair cells)
   router DRC violations: 0
   before repair: setup 1.347622569092266e-10 hold 6.288053411296346e-12 slew 0 capacitance 0
   no repair needed
   PASS  frozen       5 of 5 items passed, 251 s
   PASS  equiv        6 of 6 items passed, 312 s
   OPEN  mutants      1 of 2 items passed, 2132 s
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for msdd_slice-llr_negate: run once with --record, and commit it [open: no row yet: ...]
   SIGNOFF OPEN msdd_slice-llr_negate (not signed off): 28 passed; open: mutants, record; not applicable: antenna, rebuilt, levels, faults

The release's verdict and figures are those of closing sign-off 6: setup +131.9 ps at SS, hold
+6.4 ps at FF, 83.0 mW, 2.78% and 2.41% of static drop. The ECO passed every check that the
release passes, and the frozen table and equivalence with the patched RTL's synthesis as well.
Its record check stood open because ``runs/signoff.csv`` had no rows for the ECO at
``211ba24``. They were added afterwards from the second trial, and ``signoff run --release``
on this build passed the record check with them (record *Releases*).

.. list-table:: Closing sign-off 7
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (rebuilt)
     - Release 1.1 (ECO)
   * - verdict
     - OPEN (mutants)
     - OPEN (mutants, record)
   * - setup at SS; hold at FF, at SS
     - +131.9 ps; +6.4 ps, +17.1 ps
     - +130.9 ps; +6.3 ps, +16.9 ps
   * - clock pin slew at TT; port skew at FF
     - 31.7 ps; 30.3 ps
     - 31.7 ps; 30.4 ps
   * - power at TT on the workload
     - 83.0 mW
     - 83.05 mW
   * - static IR drop, VDD / VSS (sign-off tool, estimate)
     - 2.776% / 2.411%
     - 2.776% / 2.411%
   * - static IR drop, VDD / VSS (own check, estimate)
     - 2.08% / 1.80%
     - 2.08% / 1.80%
   * - cell area, wire length
     - 9,821.9 um², 355,724 um
     - 9,843.4 um², 358,425 um

The release's flow to its views took 1 h 52 min (detailed route 55 min, the first ECO round
34 min), its ``signoff run`` on 4 jobs 38 min, and its own checks followed. The ECO stage
began when the release's final database was written: patch planning, the patch round with its
incremental route (32 min), extraction, the repair round that found nothing to do, finish, GDS
and views took 43 min. The ECO's ``signoff run`` took 36 min and its own checks 11 min. Every
own check passed on both layouts, the unit tests, their three mutants, the ring chain and the
four-state run on the checkout for the release and on the patched copy for the ECO. Each of
the release's checks also failed on its planted fault, and the ring chain failed on its planted
fault in the patched copy too. The ECO's lines:

.. code-block:: text

   UNIT PASS                          (state update, backward unit, forward unit, engine)
   mutant_04_warmup_valid_inverted: caught by engine
   mutant_26_warmup_valid_stuck_low: caught by engine
   mutant_12_segment_alpha_128: caught by forward
   RING CHAIN PASS
   FOURSTATE PASS: 1484 samples, 505 LLR cycles, no unknown control output
   SCAN SHIFT PASS: 8 chains flushed over 1387 cycles
   SLVT SHARE PASS: 0.00% of cells (limit 25%)
   CLOCK REPORT PASS (func SS), (func FF), (shift SS), (shift FF)
   IR DROP PASS: VDD 2.08% (limit 3%)
   IR DROP PASS: VSS 1.80% (limit 3%)

The release's lines are those of closing sign-off 6, with the scan shift over 1,386 cycles.
