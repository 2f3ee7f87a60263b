# txs_top: limits from the Skink-TXS specification
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the top-level estimate of 14,000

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

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West: descriptor intake
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# South: congestion marks
[[timing.port]]
name = "mark_*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# East: sublink grants and credit returns
[[timing.port]]
name = "grant_*"
modes = ["func"]
output_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# North: APB, half of its period
[[timing.port]]
name = "apb_p*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: every other port at half the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Top routes M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Top share of the 2.5% static drop budget
[limits]
ir_drop_pct = 1.5

[power]
macro_mw = { fakeram_256x64 = 4.0 }

# Sustained throughput in the workload run
[[goal]]
figure = "bench_grants_per_kcycle"
min = 4000

[[goal]]
figure = "bench_enq_per_kcycle"
min = 1000

[[goal]]
figure = "bench_marks_per_kcycle"
min = 1000

# Outline at RTL freeze: four engines at their frozen outline in one row,
# channels of 12 um at most and the top's strips, about 2:1
[[goal]]
figure = "die_area_um2"
max = 94400
