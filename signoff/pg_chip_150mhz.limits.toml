# Pattern timing chip limits, 150 MHz speed grade

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the requirements, about 32,000 cells; the size check allows
# 1.5 times this
cells = 32000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

[decks]
density = true

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 6.6666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ser_clk"
modes = ["func", "bist"]
period_ns = 13.3332
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ser_div_clk"
modes = ["func", "bist"]
period_ns = 13.3332
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# Link input against its forwarded clock
[[timing.port]]
name = ["link_data*", "link_valid"]
modes = ["func", "bist"]
input_ns = [1.0, 4.0]

# Credit return on the link clock
[[timing.port]]
name = "credit_*"
modes = ["func", "bist"]
output_ns = [0.0, 3.5]

# SPI read data
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

# Serializer outputs against the forwarded clock
[[timing.port]]
name = ["ser_data*", "ser_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "ser_*"
load_ff = 8000

# Sustained workload
[[goal]]
figure = "bench_underrun_uis"
max = 0

[[goal]]
figure = "bench_uis_per_cycle"
min = 2.0

# Memory BIST
[[goal]]
figure = "bench_bist_cycles"
max = 19999

# Trigger to first UI
[[goal]]
figure = "bench_trigger_latency_max_cycles"
max = 10

[[goal]]
figure = "trigger_latency_spread_cycles"
value = "bench_trigger_latency_max_cycles - bench_trigger_latency_min_cycles"
max = 1

# Playback stop after an overflow, at most the interface's 8 core cycles
[[goal]]
figure = "bench_overflow_stop_cycles"
max = 8

# Outline of release 1.x, which the speed grade keeps: pad-limited at 26 pad
# slots a side, die of 2,747 x 2,747 um with seal ring
[[goal]]
figure = "die_area_um2"
max = 7546100
