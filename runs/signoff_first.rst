=====================
First full sign-off
=====================

The first ``signoff run signoff/msdd_slice.toml`` over every check, on a routed database, ran
on the result of detailed route 3 after its ECO and finish (runs *ECO 3 and finish 3*, scripts
of commit ``08057c4``, configuration of commit ``710366b``), in both modes at SS and FF with
parasitics extracted by the tool. It took 38 min on 4 jobs for everything but the mutants.

Verdict
=======

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_passthrough.stage2_data[246]_reg/D 0.3623 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 82.018 ps (at most 60), u_engine2.alpha_delay[191]_reg/CLK; 9 of 9034 pins over
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.3094 % (at most 3), 30.2 mV at u_engine2.u_corr_ram.u_macro (82.912, 121.92)
         fail drop/VSS: 3.7537 % (at most 3), 26.3 mV at u_engine2.u_corr_ram.u_macro (82.912, 121.92)

Every other check passed: lock, size, structure, design, bench, coverage, crossings, equiv,
rtl, gatesim (all nine runs on the final netlist), placement, macros, grid, routing, lvs,
drc, parasitics, corners, slack (36 of 36 items, both modes, SS and FF), constrained,
exceptions, sdc and power. Antenna was not applicable, since the ASAP7 technology LEF has no
antenna rules. LVS traced the metal to the cells' pins, since ASAP7 has no LVS deck, and DRC
ran the deck on 48 of 240 windows and left 24,356 markers in 17 rules that stock blocks break
too. The SRAM views are typical only, so every figure on a path through an SRAM, and power and
IR drop, are estimates.

Causes and fixes
================

Slew. The ECO of run 3 had repaired 43 nets to the slew limit with its own extraction. Four
pass-through stage 2 data pins, on nets that cross the die, came out up to 13% over the limit
in the tool's extraction. The ECO now repairs to 15% inside the slew limit and 10% inside the
capacitance limit (commit ``5402ccc``).

Clock slew. This database still had the clock tree of run 3, whose SRAM clock pins hung on
leaves up to 40 um away. At the typical corner 9 of 9,034 clock pins were over 60 ps, the worst
82.0 ps. The tree of commit ``811d440`` gives each SRAM clock pin its own buffer and has leaves
of at most 10 sinks. On the placed database of the clean-checkout run it leaves one pin over
60 ps at SS (65.5 ps).

IR drop. The drop is an SRAM problem, not a grid-wide one. Over 12 um tiles the standard cells
see at most 15 mV at VDD (2.1% of 0.7 V), but the tiles over the eight SRAMs reach 22 to 30 mV.
Each SRAM draws its 1.5 mW (2.1 mA) through the one M5 strap pair that crosses its 8.36 um
width, and the M6 straps cross that pair only two or three times over the macro's height. The fix is a macro grid
with M5 straps at a fine pitch over each SRAM, connected to its M4 supply pins and to the M6
straps. It changes the routing resource over the macros, so it needs a new run from the power
grid on, which did not fit in this run's time. It stays open in ``signoff/pending``.
