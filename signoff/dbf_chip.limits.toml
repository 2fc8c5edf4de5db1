# Bobwhite-DBF limits from the implementation specification

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells
cells = 62000

# 2% per rail at 1.25 times the peak workload's power; static drop is linear in current
[limits]
ir_drop_pct = 1.6

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# crossings and asynchronous inputs
[timing]
max_delay_ns = 10.0

# functional and BIST clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "tx_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "rx_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# scan shift and scan capture at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# receive bus against its forwarded clock
[[timing.port]]
name = "rx_*"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# output bus against its forwarded clock: 4.0 ns setup, 1.0 ns hold
[[timing.port]]
name = "tx_*"
modes = ["func", "bist"]
output_ns = [-1.0, 4.0]
against = "pin"

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
against = "pin"

# tester in scan shift and scan capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

# other synchronous ports, board driver and load
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 8000
against = "pin"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# seal ring and fill in the final GDS
[decks]
density = true

# one beamformed sample per 8 core cycles through the echo window
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# receive pin to output pin, every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

# outline fixed at RTL freeze: core 2222.40 x 1595.16 um at 56% utilization, die 2948.16 x 2320.92 um
[[goal]]
figure = "die_area_um2"
max = 6842500
