# The specification's limits for the chip level scdma_demod (pads and core, flat).
kind = "block"
kit = "ihp-sg13g2"

# planned size: a ceiling of twice the estimate of about 32,000 cells
cells = 64000

[limits]
# 2% of the supply at 1.25 times the full-load workload's power: static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# functional and memory BIST modes: 133.12 MHz core clock
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.512

[[timing.clock]]
name = ["core_clk_div2", "out_clk"]
modes = ["func", "bist"]
period_ns = 15.024

[[timing.clock]]
name = "adc_clk"
period_ns = 12.207

[[timing.clock]]
name = "spi_sclk"
period_ns = 50.0

# scan shift and capture: every scan flop clocked at 25 MHz
[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 40.0
optional = true

[[timing.clock]]
name = ["core_clk_div2", "out_clk"]
modes = ["shift", "capture"]
period_ns = 80.0
optional = true

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.225]

# SPI: 22 ns against the serial clock at the pins
[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [1.0, 22.0]
output_ns = [-1.0, 22.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# every other port: the tuner's input window and the MAC's setup and hold, into 10 pF
[[timing.port]]
name = "*"
input_ns = [1.0, 5.5]
output_ns = [-1.0, 6.8]
driver = "sg13g2_buf_4"
load_ff = 10000

# sustained throughput: core cycles from an interval's first decision to its last at the output port
[[goal]]
figure = "bench_interval_cycles"
max = 3328

# latency: an interval's last chip at the input register to its last decision at the output port,
# with 10 ns of the 20 us left for the output pad
[[goal]]
figure = "bench_latency_ns"
max = 19990

# outline fixed at RTL freeze: core 1,694.88 by 2,256.66 um at 53% utilization, die 2,455.20 by 3,020.22 um
[[goal]]
figure = "core_area_um2"
min = 3824500
max = 3825000

[[goal]]
figure = "die_area_um2"
min = 7415000
max = 7415500
