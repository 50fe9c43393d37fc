# Sumotori-MSDD slice

`msdd_slice` is one soft-output multi-symbol differential detector slice of a DP-QPSK coherent
optical DSP. Four lane engines take one equalized symbol per lane per core cycle, correlate it
with a reference built from the previous N symbols of its segment, run max-log forward and
backward recursions over a four-state differential trellis in 32-symbol windows, and return two
6-bit LLRs per symbol to the SD-FEC decoder, 144 cycles later. The slice also carries a
288-bit timing-recovery bus from its west to its east neighbour in exactly two register stages,
and it is configured over a daisy-chained register ring on its own 100 MHz clock. It is
hardened flat on ASAP7 at 850 MHz with eight SRAM macros and the project's own Yosys and
OpenROAD Tcl flow, and a 1 GHz grade of the same function is laid out in the same outline and
pins (section *Release 2.0, the 1 GHz grade*).

![Routed slice: flops of lanes 0 to 3 in red, green, blue and amber, pass-through columns in black, ring logic in magenta, other cells in light grey, SRAMs in dark grey](runs/signoff/final.png)

The routed slice of releases 1.0 and 1.0.1, whose layouts are byte for byte the same (closing
sign-offs 5 and 6), 118.9 um wide and 190.1 um tall. The repeater column of the pass-through
bus stands in black at mid-width.

## Targets and results

The design is **not signed off**. Closing sign-off 6, one uninterrupted `make signoff` from a
clean checkout of commit `7287c88` (release 1.0.1, RTL of `51da086`), gave SIGNOFF OPEN: 28
checks passed, power and IR drop among them, and only the mutant bar stands open, on its
`tool:` row of `signoff/pending`. The project's own checks all passed and each failed on its
planted fault. Only SIGNOFF PASS counts as signed off, and `signoff run --release` on the same
build gave SIGNOFF FAIL on the mutants alone. Closing sign-off 7 (release 1.1, commit
`211ba24`) rebuilt release 1.0.1 byte for byte with the same verdict and signed off the LLR
sign ECO on it with the same open item (section *Release 1.1* below). Figures that rest on the
typical-only SRAM views (paths through an SRAM, power, IR drop) are estimates.

The figures below are those of release 1.0.1 from closing sign-off 6 (`runs/signoff_closing.rst`),
which closing sign-off 7 repeated, unless a row names another run.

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
| Static IR drop | at most 3% per rail, 1.5 mW per SRAM | 2.78% on VDD, 2.41% on VSS (sign-off tool, each SRAM at its Liberty power plus 1.5 mW); own `make ir_check` with the Liberty power alone 2.08% and 1.80% | met (estimate), 1.6 mV of margin on VDD |
| Routing | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7; 0 router violations, DRC and LVS pass | met |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 22 of 30, 16 of 20; seven survivors are output-equivalent and undecided by the tool's proof, and an own unit test catches each of them | `tool:` row |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Size | about 50,000 cells (estimate) | 61,367 cells at N = 8 | above the estimate, with N at its smallest accepted value |
| Power | none stated | 83.0 mW at TT on the workload, 48.7 mW of it in the SRAMs | estimate |
| Sign-off | SIGNOFF PASS in both modes | OPEN: 28 checks pass, mutants open on a `tool:` row; `--release` FAIL on the mutants | not signed off |

## Releases

| Release | Commit | Build | `make signoff` | `signoff run --release` |
|---|---|---|---|---|
| 1.0 | `5bfa7c9` (tag `v1.0`) | closing sign-off 5 | OPEN: power, IR, mutants, record | FAIL: mutants, power, IR, record |
| 1.0.1 | `7287c88` (tag `v1.0.1`) | closing sign-off 6 | OPEN: mutants | FAIL: mutants |
| 1.1 | `211ba24` (tag `v1.1`) | closing sign-off 7 | 1.0.1 rebuilt: OPEN: mutants; ECO: OPEN: mutants, record | ECO: FAIL: mutants |
| 2.0 | not yet tagged | no release run yet; the 1 GHz grade's development build of `4728d46` | grade: development run FAIL: mutants, record | not run |

Release 1.0.1 differs from 1.0 in the locked SRAM power of the limits, which the power and IR
checks accept, in tests and in records. Its layout is that of 1.0, byte for byte. Each build
is one `make signoff` from a fresh clone of its commit with an empty build folder, and
`runs/release.rst` records both verdicts of each as the tool printed them. The hand-off views
come from those builds. Those of 1.0 were read back (`runs/views_readback.rst`). Those of
1.0.1 were not read back again: their LEF, netlist and both Liberty files equal those of 1.0
byte for byte, the SPEF differs only in its date line, and the GDS differs in 462 bytes, which
were not traced. Release 1.1 keeps the release's RTL, testbench, vectors, flow and sign-off
configuration as they are and adds the ECO below. Its `make signoff` ran before the ECO's
figures were in `runs/signoff.csv`, so the ECO's record check stood open on a pending row in
that run. The next commit added the figures, which the second trial of the ECO had recorded on
a byte-identical database, and `signoff run --release` from a clone of `6a734f6` passed the
record check with them.

### Release 1.1, the LLR sign ECO

Release 1.1 adds `CONTROL.LLR_NEGATE`, a ring field that negates every LLR, so that the SD-FEC
decoder's convention can be chosen without a new layout. It goes into the release 1.0.1 layout
as a functional ECO (`eco/`), without moving any cell of that layout. The RTL and test changes
are a patch that make applies to a copy, so `make` still rebuilds release 1.0.1 from the same
checkout, and the ECO has its own sign-off configuration (`signoff/msdd_slice_llr_negate.toml`)
with a `[frozen]` table against the release's final database. The patched testbench passes
all eleven runs, and `make ci` runs it.

The ECO synthesizes a patch module between cut points of the released netlist, places its
cells and the new flops on sites that held only filler, splices the flops into the scan chains
and routes the changed nets incrementally (`runs/eco.rst`). Its release run is closing
sign-off 7, one `make signoff` from a fresh clone of `211ba24`, which rebuilt release 1.0.1
byte for byte and put the ECO on it. Both went through `signoff run` and the own checks in that
run, and `signoff run --release` then ran on the ECO's build (`runs/release.rst`).

![Release 1.1: the 192 cells of the LLR sign ECO marked in cyan on the release 1.0.1 layout](runs/eco/final.png)

| Figure | Release 1.0.1 | Release 1.1 |
|---|---|---|
| cells added, removed, resized, moved (frozen check) | | 192 (152 patch cells, 11 scan flops, 29 hold buffers), 0, 0, 0; 813 fillers taken out under the new cells |
| nets rerouted (frozen check) | | 411 |
| placement, pins, pin order, outline, ports (frozen check) | | 0 changes each |
| equivalence with the patched RTL's synthesis | | 9,048 registers, 347 outputs, 1,160 macro inputs proved |
| setup at SS | +131.9 ps | +130.9 ps |
| hold at FF / SS | +6.4 / +17.1 ps | +6.3 / +16.9 ps |
| clock pin slew at TT, port skew | 31.7 ps, 30.3 ps | 31.7 ps, 30.4 ps |
| worst data slew at SS (limit 0.32 ns) | 0.2605 ns | 0.318 ns, at a patch cell's input |
| static IR drop VDD / VSS | 2.78% / 2.41% | 2.78% / 2.41% |
| power at TT | 83.0 mW | 83.05 mW |
| cell area | 9,821.9 um² | 9,843.4 um² |
| scan chains | 1 x 1,130, 7 x 1,129 | 4 x 1,130, 4 x 1,131, all flushed |
| sign-off | OPEN (mutants); `--release` FAIL on the mutants | OPEN (mutants, and record before its rows were committed); `--release` FAIL on the mutants |

The ECO's hold fix on global route aims every new flop input at 35 ps (29 buffers), and after
detailed routing the worst hold of the layout was still the release's own path, so the repair
round added nothing. The worst data slew, 2 ps under the limit, is on a released LLR result
net that now also drives the patch. Release 1.1 is not signed off, for the same reason as
1.0.1: the mutant bar, on the same eight survivors in the patched RTL.

### Release 2.0, the 1 GHz grade

The 1 GHz grade runs `clk` at 1.000 ns, so that 16 slices per polarization carry 64 GBd. It is
a new layout of release 1.1's function (the RTL with `eco/llr_negate.patch` applied) in release
1.0.1's die, core, pins and macros, so it drops into the slice row in place of release 1.1.
Its settings are in `flow/grade_1g.tcl`, it builds in `build/grade_1g` through the release's
own scripts, and its sign-off configuration `signoff/msdd_slice_1g.toml` includes the
specification's limits at 1.000 ns (`signoff/msdd_slice_1g.limits.toml`) and holds pins, pin
order, outline and ports against release 1.0.1's final database. The RTL is release 1.1's,
unchanged, and `ring_clk` may run from 62.5 to 100 MHz with the grade. The release run of 2.0,
one `make signoff` that builds all three designs from a clean checkout, has not been made yet,
so the figures below come from the development build of commit `4728d46` (run record
`runs/grade.rst`), whose flow scripts the release run will use.

![1 GHz grade: the routed slice with its two SLVT cells in cyan](runs/grade/final.png)

| Target at 1 GHz | Requirement | Measured (development build of `4728d46`) | Status |
|---|---|---|---|
| Function, latency, pass-through | bit-exact, 4 symbols per cycle, 144 cycles (locked testbench), 2 cycles | all eleven runs pass on the patched RTL at 1.000 ns, and gate-level simulation passes all of them | met |
| Setup | 1.000 ns at SS with OCV, no exception on the loops | +5.6 ps at SS (functional), +611.7 ps in shift; no exception on the loops, which had +85 and +93 ps at global route | met (estimate on SRAM paths) |
| Hold | SS and FF, both modes | +6.1 ps at FF, +20.6 ps at SS, both modes | met |
| Port budgets and skew | 470 ps in, 590 ps out, ring 4 ns | all met in the slack check; port register skew 30.1 ps (limit 50) | met |
| Slew, capacitance | Liberty and SDC limits | worst data slew 0.2717 ns against 0.32 at SS; worst load 10.38 fF against 23.04 | met |
| Clock pins | slew at most 60 ps | sign-off's clock check passes; own report at SS 38.2 ps, skew 69.6 ps, latest arrival 378.7 ps | met |
| SLVT share | at most 25% of cells | 2 of 72,995 cells (0.003%) at every stage from the tree on, none at placement; both are swaps on paths that LVT sizing left short | met |
| Leakage at TT | none stated | 0.084 mW in LVT, 0.0001 mW in SLVT, 1.03 mW in the SRAMs | |
| Power at TT | none stated | 95.06 mW at TT on the workload, 54.8 mW of it in the SRAMs (their Liberty power plus 1.5 mW each) | estimate |
| Static IR drop | at most 3% per rail with 1.5 mW per SRAM | 2.25% on VDD and 2.08% on VSS (sign-off tool), at the correlation RAM of lane 2; own `make ir_check` with the Liberty power alone 1.66% and 1.53% | met (estimate) |
| Utilization | reported in the fixed outline beside 52% | 52.9% at the floorplan, 53.7% placed, 57% after the tree and hold buffers | reported |
| Outline and pins | release 1.0.1's die, core, pins and ports | `frozen` passes 4 of 4 items (pins, pin order, outline, ports); `make grade_outline_check` equal | met |
| Scan | 8 balanced chains | 4 x 1,131 and 4 x 1,130 flops, every chain flushed in the final netlist | met |
| Routing | M1 to M7 for signals | 0 router violations after detailed route and the ECO round; DRC and LVS pass | met |
| Sign-off | SIGNOFF PASS | FAIL in the development run: 28 checks pass, and mutants (now on a `tool:` row, as for the releases) and record (no rows before that run) fail. A second run with `--record` wrote the same 17 figures to `runs/signoff.csv` and failed on the mutants alone, having started before their `tool:` row | not signed off |

The state-metric loops, which the plan expected to need SLVT, kept +85 ps (forward) and +93 ps
(backward) at global route in LVT, because synthesis at 1,000 ps builds their adders and
compares faster. The worst paths are the output unit's products behind the final unit's β
registers. The `llr_valid` register drives its port through a branch of its own, so the
grade's Liberty gives `llr_valid` 430 ps from the clock pin, level with the LLR data (382 to
428 ps), where release 1.1's gives 671 ps. The macro grid gains three M5 pairs and an M6 pair
every 2.16 um over each SRAM, which took the drop at the SRAMs down by about 30% in the
project's own check at 1 GHz power.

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
unit tests of the state-metric units and one engine, a three-slice ring test, the constraints
for both modes, the flow from synthesis through scan insertion, floorplan, power grid,
placement, clock tree, routing, two ECO rounds, fill and GDS, the hand-off views and their
read-back, power and static IR drop in the sign-off tool, and the project's own checks, each
seen to fail on a planted fault (`make check_faults`).

Release 1.1 is closed to the same point: the LLR sign ECO on the release layout passes
every check but the mutant bar, the frozen and equivalence checks among them.

The 1 GHz grade of release 2.0 is closed to the same point on its development build (commit
`4728d46`): every check but the mutant bar and the record passes, the frozen check against
release 1.0.1 among them, and the own checks and the views' read-back pass. Still open for
2.0: the release run (one `make signoff` from a clean checkout that builds all three designs
and shows 1.0.1 and 1.1 rebuilt byte for byte, with its time and peak memory), `signoff run
--release` on the grade, and a tag.

Open, in `signoff/pending` on a `tool:` row, for both releases and the grade:

- Mutants: 22 of 30 over all modules. The tool's proof stops at a CPU limit that `patience`
  does not raise, so seven output-equivalent survivors in the backward units, the warm-up
  input and the α store stay in the count. Signoff 1.6d gives the same verdicts on all three
  configurations (commit `7504c7e`). Own unit tests stand in and fail on each of the
  seven when it is applied by hand (`make units`, `make unit_mutants`): the backward unit test
  on 0, 22, 24 and 30, the engine test on 4 and 26, the forward test on 12. The eighth
  survivor, 7, needs 2^28 saturated LLRs and has no stand-in. The patched RTL of release 1.1
  draws the same 30 mutants with the same verdicts.

Integration also inherits the items of the integration notes' section *Open items*: the SRAMs
are empty cells in the GDS, their views are typical only, the IR drop leaves 1.6 mV of margin
on VDD, and the segment length is an assumption about the equalizer. The LLR convention is no
longer open from release 1.1, where the decoder's owner sets it in `CONTROL.LLR_NEGATE`.

## Building

The tools are those installed on the build machine: Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The project also needs `signoff`, the sign-off command that judges the design
(`signoff help`); its configuration is `signoff/msdd_slice.toml`, which includes the
specification's limits in `signoff/msdd_slice.limits.toml`.

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage, mutants, the testbenches of the ECO and of the 1 GHz grade, unit tests and their mutants, the ring chain, four-state run, and for the release and the grade side by side the flow through placement with its floorplan check and `signoff run --early` on the placed database |
| `make signoff` | every release: `make release_signoff`, `make eco_signoff` and `make grade_signoff` side by side, with their whole-die routes taking turns on `build/route.lock` |
| `make release_signoff` | release 1.0.1: the whole flow to GDS and the hand-off views, `signoff run` over every check, and the project's own checks, each also on a planted fault |
| `make bench` | the testbench runs on the RTL through `signoff` |
| `make units` | unit tests of the state-metric update, the backward and forward units and one engine against the model |
| `make unit_mutants` | three sign-off mutant survivors applied by hand, each of which its unit test must catch |
| `make ring_chain` | three slices on one ring (`make ring_chain_fault`: the same on a planted hop-count fault, which must fail) |
| `make vectors` | the testbench vectors from the reference model |
| `make place` | synthesis, scan swap, floorplan, power grid, scan stitching and placement |
| `make route`, `make eco`, `make gds` | clock tree, global and detailed route, the ECO on the routed database, fill, extraction and GDS |
| `make views` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC for chip integration, in `build/flow/views` |
| `make views_check` | reads every view back in OpenROAD, OpenSTA and KLayout, and compares the Liberty's port timing with the flat timing |
| `make ir_check` | static IR drop of the final layout from the sign-off run's instance power |
| `make check_floorplan` | the floorplan and scan targets on the placed database |
| `make check_faults` | each own check on a copy of its input with a planted fault |
| `make eco_bench` | the LLR sign ECO's testbench on the patched copy of the RTL, through `signoff` |
| `make eco_layout`, `make eco_views` | the LLR sign ECO on the released layout in `build/eco`, to GDS and views |
| `make eco_signoff` | the ECO stage on the release's final database, `signoff run` on the ECO's configuration, and the own checks on its layout |
| `make eco_release` | `signoff run --release` on the ECO's build |
| `make grade_bench` | the 1 GHz grade's testbench runs on the patched RTL, through `signoff` |
| `make grade_flow`, `make grade_backend`, `make grade_views` | the grade in `build/grade_1g`: through placement with its floorplan check and SLVT share, to GDS, and its hand-off views |
| `make grade_signoff` | the grade's `signoff run` and own checks, the outline against release 1.0.1's final database among them |
| `make grade_release` | `signoff run --release` on the grade's build |

Each stage writes its checkpoint under `build/flow/`, and make restarts from the stage whose
inputs changed. Every stage runs on `THREADS` threads (default 8). On 8 threads a build
repeats exactly: closing sign-offs 5 and 6, from clean checkouts of two commits with the same
flow, gave byte for byte the same databases from synthesis to the final layout. From a clean
checkout, `make signoff` took 2 h 52 min on this 15-core machine in closing sign-off 5 with
the machine to itself: 2 h 0 min for the flow to GDS and views on 8 threads (detailed route 55
min, the first ECO round 39 min), 36 min for `signoff run` on 4 jobs, and 16 min for the own
checks. Closing sign-off 6 took 3 h 27 min while other runs shared the machine
(`runs/signoff_closing.rst`). With the ECO, closing sign-off 7 took 3 h 21 min: the release's
flow to its views 1 h 52 min, then the ECO stage and its views (43 min, 32 of them in the patch
round with its incremental route) beside the release's checks, and the ECO's `signoff run` (36 min) and own checks
(11 min). Closing sign-off 7 and the ECO's second trial gave the same ECO database byte for
byte, so the ECO stage repeats as well.
`make ci` passed in 16 min 30 s on a clean checkout of `73874a4` with an empty HOME and 4
threads, the machine otherwise idle, and in 19 min 42 s on `211ba24` beside an ECO sign-off
run and the detailed route of closing sign-off 7. With the grade's flow beside the release's,
it passed in 12 min 2 s on a clean checkout of `4728d46` (`THREADS=4 GRADE_THREADS=4`) beside
the grade's detailed route, and in 13 min 37 s on `ceefa61` (code of `82d112a`) beside a
sign-off run of the grade, and in 9 min 56 s on `3719155` with the machine otherwise idle.
`.ci/run` calls it.

The 1 GHz grade builds in `build/grade_1g` on `GRADE_THREADS` threads (default 7, so that the
grade and the release share the machine in `make signoff`). Its detailed route took 92 min and
its one ECO round with work to do 46 min in the development build, against 55 and 39 min for
the release's on 8 threads.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file (top `msdd_slice`) |
| `models/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | the bit-exact reference model |
| `tb/`, `tests/` | the testbench, its generated vectors (`tests/cases/`), the planted faults of the own checks (`tests/cases/checks/`), unit tests and the four-state run |
| `constraints/` | SDC for the functional and scan shift modes, and the 1 GHz grade's, which set the period and read the release's |
| `flow/` | the synthesis and physical design scripts, one per stage, and the 1 GHz grade's settings and outline |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configurations of the release, the ECO and the 1 GHz grade, the specification's limits and the open items |
| `eco/` | the LLR sign ECO: the RTL and test patch, its vectors, design description and stage scripts |
| `doc/` | specification, interface, integration notes, verification plan and design review |
| `runs/` | the runs table, run records and layout pictures |
