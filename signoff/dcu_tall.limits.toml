kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 5.0 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                # 1 GHz, as the square grade
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# PORTS
[[timing.port]]
name = "head*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "media*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "zero_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# GOALS
[[goal]]
figure = "bench_lookups_per_cycle"
min = 3.99

[[goal]]
figure = "bench_max_lookup_latency_cycles"
max = 7

# Outline of the tall slot: 160.70 um wide, 321.40 um tall
[[goal]]
figure = "die_area_um2"
min = 51640
max = 51660
