# Sumotori-MSDD slice

`msdd_slice` is one soft-output multi-symbol differential detector slice of a DP-QPSK coherent
optical DSP. Four lane engines take one equalized symbol per lane per core cycle, correlate it
with a reference built from the previous N symbols of its segment, run max-log forward and
backward recursions over a four-state differential trellis in 32-symbol windows, and return two
6-bit LLRs per symbol to the SD-FEC decoder, 144 cycles later. The slice also carries a
288-bit timing-recovery bus from its west to its east neighbour in exactly two register stages,
and it is configured over a daisy-chained register ring on its own 100 MHz clock. It is
hardened flat on ASAP7 at 850 MHz with eight SRAM macros and the project's own Yosys and
OpenROAD Tcl flow.

![Routed slice: flops of lanes 0 to 3 in red, green, blue and amber, pass-through columns in black, ring logic in magenta, other cells in light grey, SRAMs in dark grey](runs/signoff/final.png)

The routed slice from the clean-checkout run of `make signoff`, 118.9 um wide and 190.1 um
tall.

## Targets and results

The design is **not signed off**. The clean-checkout run of `make signoff` passed 25 of the
sign-off checks, among them setup and hold in both modes at SS and FF, equivalence, gate-level
simulation, crossings, the clock tree, DRC and LVS, and every own check. It failed on three
pin slews and on the missing record row, and the static IR drop and the mutants are open
(`runs/signoff_clean.rst`). Figures that rest on the typical-only SRAM views (paths through an
SRAM, power, IR drop) are estimates.

The figures below come from the clean-checkout run of `make signoff` (run *clean sign-off*,
flow and ECO scripts of commit `5402ccc`, RTL of `51da086`) unless a row names another run.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Bit-exact LLRs | against the reference model, sustained four-lane workload | all nine testbench runs pass on the RTL; gate-level simulation of the final netlist passes all nine | met |
| Throughput | 4 symbols per cycle | 4.0 | met |
| Latency | at most 150 cycles | 144 | met |
| Pass-through | exactly 2 cycles | 2 | met |
| Core clock | 850 MHz at SS with OCV, no exception on the loops | setup +129.4 ps at SS (functional), +779.7 ps in shift; the state-metric loops carry no exception | met (estimate on SRAM paths) |
| Hold | SS and FF | +5.8 ps at FF, +17.9 ps at SS, both modes | met |
| Port budgets | 470 ps in, 590 ps out, ring 4 ns | all met in the slack check; port register skew 24.3 ps | met |
| Slew, capacitance | Liberty and SDC limits | 3 pins over the 0.32 ns slew limit at SS (worst 0.3335 ns), no capacitance miss | open |
| Clock tree | clock-pin slew at most 60 ps at TT; the project's 60 ps at SS and FF, skew 100 ps, arrival 500 ps | 47.5 ps at TT; 53.2 ps at SS, skew 77.0 ps, latest arrival 377.2 ps (own clock report, functional, SS) | met |
| Utilization | 52% | 52.7% placed, 56.3% after the tree, hold buffers and ECO | met at placement |
| Outline | 1.6 times as tall as wide | 118.908 x 190.080 um die, 1.5985 | met |
| Scan | 8 balanced chains, clock gates on `scan_en` | 1 x 1,130 and 7 x 1,129 flops, every chain flushed in the final netlist | met |
| SLVT share | at most 25% of cells | 0% | met |
| Static IR drop | at most 3% per rail with 1.5 mW per SRAM | 4.32% on VDD, 3.76% on VSS, at the SRAMs, which count 6.1 mW each | open (estimate) |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 router violations, DRC and LVS pass | met |
| Mutants | the sign-off bars | 22 of 30 over all modules (bar 85%), 15 of 20 in control | open |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Size | about 50,000 cells (estimate) | 61,367 cells at N = 8 | above the estimate, with N at its smallest accepted value |
| Power | none stated | 83.0 mW at TT on the workload, 48.7 mW of it in the SRAMs | estimate |
| Sign-off | SIGNOFF PASS in both modes | FAIL: 25 checks pass; electrical and record fail; IR drop and mutants open | open |

## RTL freeze

The RTL is frozen at commit `51da086`, the last commit that changed `rtl/`. The full sign-off
runs on the routed layout called for no RTL change: equivalence, the RTL comparison, the
crossings, the testbench on the RTL and gate-level simulation of the final netlist all passed.
From here on an RTL change needs a reason from a report, a review or a failing test, named in
its commit. The outline that 52% utilization gives for the frozen netlist is a die of 118.908
by 190.080 um (22,601.9 um², height over width 1.5985, the nearest to 1.6 on the row and site
grid), derived in the specification's section Floorplan.

## Status

Closed: the specification and interface, the reference model, the full RTL at N = 8, the
testbench with its nine runs, coverage in CI, the constraints for both modes, the flow from
synthesis through scan insertion, floorplan, power grid, placement, clock tree, routing, ECO,
fill and GDS, the hand-off views, and the project's own checks, each seen to fail on a planted
fault (`make check_faults`).

Open (the first three are listed with their figures in `signoff/pending`):

- Static IR drop: 4.32% on VDD and 3.76% on VSS, at the SRAMs. Each SRAM counts 6.1 mW, the
  specification's 1.5 mW on top of the 4.6 mW that the kit's SRAM Liberty already gives it, and
  each is fed by one M5 strap pair. The next run adds a macro grid with fine M5 straps over
  each SRAM.
- Mutants: 22 of 30 caught over all modules (bar 85%), 15 of 20 in control. The eight survivors
  reach no port.
- Slew: 3 pass-through data pins at up to 0.3335 ns against 0.32 ns, left after the ECO's
  reroute. A second ECO round on a fresh extraction comes next.
- The clean-checkout run failed the sign-off record check because `runs/signoff.csv` had no row
  yet. A second sign-off run with `--record` on the same database wrote it, and it is now
  committed, so the next run is held to those figures.

## Building

The tools are those installed on the build machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The project also needs `signoff`, the sign-off command that judges the design
(`signoff help`); its configuration is `signoff/msdd_slice.toml`, which includes the
specification's limits in `signoff/msdd_slice.limits.toml`.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants, unit tests, four-state run, the flow through placement with its floorplan check, and `signoff run --early` on the placed database |
| `make signoff` | the whole flow to GDS and the hand-off views, `signoff run` over every check, and the project's own checks, each also on a planted fault |
| `make bench` | the testbench runs on the RTL through `signoff` |
| `make units` | unit tests of the backward unit and the state-metric update against the model |
| `make vectors` | the testbench vectors from the reference model |
| `make place` | synthesis, scan swap, floorplan, power grid, scan stitching and placement |
| `make route`, `make eco`, `make gds` | clock tree, global and detailed route, the ECO on the routed database, fill, extraction and GDS |
| `make views` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC for chip integration, in `build/flow/views` |
| `make check_floorplan` | the floorplan and scan targets on the placed database |
| `make check_faults` | each own check on a copy of its input with a planted fault |

Each stage writes its checkpoint under `build/flow/`, and make restarts from the stage whose
inputs changed. Every stage runs on `THREADS` threads (default 8). From a clean checkout,
`make signoff` takes about 3 h 25 min on this 15-core machine: 2 h 30 min for the flow to GDS
and views on 8 threads (detailed route 75 min, ECO 45 min), 40 min for `signoff run` on 4
jobs, and 13 min for the own checks (`runs/signoff_clean.rst`). `make ci` took 19 min
23 s on a clean checkout of `5402ccc` with an empty HOME, beside a routing run. `.ci/run`
calls it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file (top `msdd_slice`) |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the testbench, its generated vectors (`tests/cases/`), the planted faults of the own checks (`tests/cases/checks/`), unit tests and the four-state run |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | the synthesis and physical design scripts, one per stage |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, integration notes, verification plan and design review |
| `runs/` | the runs table, run records and layout pictures |
