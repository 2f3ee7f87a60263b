# txs_engine: limits from the Skink-TXS specification
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the engine estimate of 22,000

# Core clock, functional and scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Engines route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Engine share of the 2.5% static drop budget
[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

# One nomination per cycle from every engine
[[goal]]
figure = "bench_nominations_per_kcycle"
min = 1000

# Outline at RTL freeze: the frozen netlist's cell area at the starting
# utilization of 52% with both macro columns, 86.832 x 181.440 um
[[goal]]
figure = "die_area_um2"
max = 15800
