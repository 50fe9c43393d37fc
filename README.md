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

The routed slice of release 1.0, from closing sign-off 5 (commit `5bfa7c9`), 118.9 um wide
and 190.1 um tall. The repeater column of the pass-through bus stands in black at mid-width.

## Targets and results

The design is **not signed off**. Closing sign-off 5, one uninterrupted `make signoff` from a
clean checkout of commit `5bfa7c9` (RTL of `51da086`), gave SIGNOFF OPEN: all 25 checks that
the sign-off tool could run passed, and only four items stand open, each on a `tool:` row of
`signoff/pending` (power, IR drop, mutants and the record). The project's own checks all
passed, IR drop among them, and each failed on its planted fault. Only SIGNOFF PASS counts as
signed off, and `signoff run --release` on the same build gave SIGNOFF FAIL on those four
items. Figures that rest on the typical-only SRAM views (paths through an SRAM, power, IR
drop) are estimates.

The figures below come from closing sign-off 5 (`runs/signoff_closing.rst`) unless a row names
another run.

| Target | Requirement | Measured | Status |
|---|---|---|---|
| Bit-exact LLRs | against the reference model, sustained four-lane workload | all ten testbench runs pass on the RTL; gate-level simulation of the synthesis and final netlists passes all of them | met |
| Throughput | 4 symbols per cycle | 4.0 | met |
| Latency | at most 150 cycles | 144 | met |
| Pass-through | exactly 2 cycles | 2 | met |
| Core clock | 850 MHz at SS with OCV, no exception on the loops | setup +131.9 ps at SS (functional), +797.3 ps in shift; the state-metric loops carry no exception | met (estimate on SRAM paths) |
| Hold | SS and FF | +6.4 ps at FF, +17.1 ps at SS, both modes | met |
| Port budgets | 470 ps in, 590 ps out, ring 4 ns | all met in the slack check; port register skew 30.3 ps (limit 58.8) | met |
| Slew, capacitance | Liberty and SDC limits | worst data slew 0.2605 ns against 0.32 at SS; worst load 10.0 fF against 23.0 | met |
| Clock tree | clock-pin slew at most 60 ps at TT; the project's 60 ps at SS and FF, skew 100 ps, arrival 500 ps | worst clock pin 31.7 ps; skew 75.8 ps, latest arrival 374.7 ps (own report, SS) | met |
| Utilization | 52% | 52.9% placed, 56.3% after the tree, hold buffers and ECO | met at placement |
| Outline | 1.6 times as tall as wide, frozen at 22,603 um² | 118.908 x 190.080 um die, 1.5985, 22,602 um² | met |
| Scan | 8 balanced chains, clock gates on `scan_en` | 1 x 1,130 and 7 x 1,129 flops, every chain flushed in the final netlist | met |
| SLVT share | at most 25% of cells | 0% | met |
| Static IR drop | at most 3% per rail | sign-off check refuses the locked SRAM power; own `make ir_check`: 2.08% on VDD, 1.80% on VSS | met by the own check (estimate); `tool:` row |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 router violations, DRC and LVS pass | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 22 of 30, 16 of 20; seven survivors are output-equivalent and undecided by the tool's proof | `tool:` row |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Size | about 50,000 cells (estimate) | 61,367 cells at N = 8 | above the estimate, with N at its smallest accepted value |
| Power | none stated | 71.0 mW at TT on the workload, 36.7 mW of it in the SRAMs (computed by the sign-off tool before it refused the SRAM power) | estimate |
| Sign-off | SIGNOFF PASS in both modes | OPEN: 25 checks pass; power, IR, mutants and record open on `tool:` rows; `--release` FAIL on the same four | not signed off |

## Release 1.0

Release 1.0 is commit `5bfa7c9` (local tag `v1.0`), built and judged by closing sign-off 5.
`make signoff` gave SIGNOFF OPEN with exit status 0, and `signoff run --release` on its build
gave SIGNOFF FAIL, because the release allows no open item. The hand-off views come from that
build and were read back (`runs/views_readback.rst`), and `runs/release.rst` records both
verdicts and the figures written by `signoff run --record`. Later commits change records and
documents only.


## RTL freeze

The RTL is frozen at commit `51da086`, the last commit that changed `rtl/`. The full sign-off
runs on the routed layout called for no RTL change: equivalence, the RTL comparison, the
crossings, the testbench on the RTL and gate-level simulation of the final netlist all passed.
From here on an RTL change needs a reason from a report, a review or a failing test, named in
its commit. The outline that 52% utilization gives for the frozen netlist is a die of 118.908
by 190.080 um (22,601.9 um², height over width 1.5985, the nearest to 1.6 on the row and site
grid), derived in the specification's section Floorplan.

## Status

Closed: the specification and interface with the ring register map, the integration notes,
the reference model, the full RTL at N = 8, the testbench with its ten runs, coverage in CI,
the constraints for both modes, the flow from synthesis through scan insertion, floorplan,
power grid, placement, clock tree, routing, two ECO rounds, fill and GDS, the hand-off views
and their read-back, and the project's own checks, each seen to fail on a planted fault
(`make check_faults`).

Open, each in `signoff/pending` on a `tool:` row, where the sign-off tool itself cannot judge
the slice:

- Power and IR drop: the sign-off tool refuses the locked SRAM power of 0.0 mW, which the
  specification's limits set because the SRAM Liberty already gives each SRAM 4.6 mW. It was
  tried again in closing sign-offs 4 and 5 and refused again. `make ir_check`, the project's
  static IR analysis with the M9 pins as sources, stands in and passes (2.08% and 1.80%,
  estimate). No own check stands in for power, since the specification sets no power limit.
- Mutants: 22 of 30 over all modules. The tool's proof stops at a CPU limit that `patience`
  does not raise, so seven output-equivalent survivors in the backward units and the α store
  stay in the count. The backward unit test (`make units`) stands in for those it reaches (0,
  22, 24, 30). The eighth survivor needs 2^28 saturated LLRs.

The record item failed under `--release` on the power figure of the old `runs/signoff.csv`.
`signoff run --record` on the same build has since written the file without it, and its
pending row was taken out. A full `signoff run` on the same build with the new file then gave
SIGNOFF OPEN with 26 checks passing and only power, IR and mutants open (`runs/release.rst`).

Integration also inherits the items of the integration notes' section *Open items*: the SRAMs
are empty cells in the GDS, their views are typical only, the LLR convention is still to be
confirmed with the SD-FEC decoder, a chain of slices on the ring has not been simulated, and
the segment length is an assumption about the equalizer.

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
| `make views_check` | reads every view back in OpenROAD, OpenSTA and KLayout, and compares the Liberty's port timing with the flat timing |
| `make ir_check` | static IR drop of the final layout from the sign-off run's instance power |
| `make check_floorplan` | the floorplan and scan targets on the placed database |
| `make check_faults` | each own check on a copy of its input with a planted fault |

Each stage writes its checkpoint under `build/flow/`, and make restarts from the stage whose
inputs changed. Every stage runs on `THREADS` threads (default 8). On 8 threads a build
repeats exactly: closing sign-offs 4 and 5, from clean checkouts of two commits whose flow
differs only in the ECO, gave byte for byte the same databases through detailed route. From a
clean checkout, `make signoff` took 2 h 52 min on this 15-core machine in closing sign-off 5:
2 h 0 min for the flow to GDS and views on 8 threads (detailed route 55 min, the first ECO
round 39 min), 36 min for `signoff run` on 4 jobs, and 16 min for the own checks
(`runs/signoff_closing.rst`).
`make ci` took 18 min 27 s on a clean checkout of `2db27c5` with an empty HOME and 4 threads.
`.ci/run` calls it.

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
