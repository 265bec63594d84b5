# Petunia-ICS three-lane derivative limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size ceiling: twice the three-lane estimate of 71,000 cells
cells = 142000

# setup at slow, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 2% at 1.25 times peak power, measured at the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.333

# core clock, 120 MHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# sample clock and its forwarded copy, 9.14 MHz
[[timing.clock]]
name = ["clk_sample", "clk_dac"]
modes = ["func", "bist"]
period_ns = 109.409
uncertainty_ns = [0.05, 0.25]

# SPI clock, 10 MHz
[[timing.clock]]
name = ["clk_spi"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 20 MHz on every domain
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# ADC data, both edges of the sample clock
[[timing.port]]
name = ["adc_data*"]
modes = ["func", "bist"]
input_ns = [2.0, 24.0]
both_edges = true

# DAC data, both edges of the forwarded clock
[[timing.port]]
name = ["dac_data*"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]
both_edges = true
load_ff = 5000.0

# SPI
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
load_ff = 5000.0

# mute, interrupt and reset on the sample clock
[[timing.port]]
name = ["mute", "irq"]
modes = ["func", "bist"]
output_ns = [0.0, 50.0]
load_ff = 5000.0

[[timing.port]]
name = ["rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 50.0]

# scan and test pins: 40% of the period for the tester
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff = 5000.0

# throughput: one cancelled sample every 13 core cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 13.0

# ADC pin to DAC pin, in sample periods
[[goal]]
figure = "bench_max_latency_samples"
max = 7.0

# last averaging write to new taps in use
[[goal]]
figure = "bench_max_tap_update_cycles"
max = 5400.0

# square core at 53% of the three-lane cells and memories at the first floorplan (3.85 mm2),
# framed by the pad ring, seal ring and core supply ring (7.30 mm2)
[[goal]]
figure = "die_area_um2"
max = 7310000.0
