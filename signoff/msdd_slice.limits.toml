# Sumotori-MSDD slice: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The kit's SRAM Liberty already gives each macro about 4.6 mW at 850 MHz, above the 1.5 mW
# that the specification assumes per SRAM, and macro_mw would come on top of it, so none is
# added.
[power]
macro_mw = { fakeregfile_64x64 = 0.0, fakeregfile_128x64 = 0.0 }

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets, functional mode

[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "pt_in_*"
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = "pt_out_*"
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# Goals

[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 150

[[goal]]
figure = "bench_min_passthrough_cycles"
min = 2

[[goal]]
figure = "bench_max_passthrough_cycles"
max = 2

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.59
max = 1.61

# Outline at RTL freeze: 118.908 x 190.080 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 22603
