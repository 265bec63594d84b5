# Clock domain crossings

# The three functional clocks are asynchronous. Each crossing is a Gray pointer, a toggle
# handshake with its qualified word, a two-stage synchronizer or the asynchronous assertion of a
# reset, so it needs no relation between the clocks, only a bound on its wires. One core period
# keeps every bit of a pointer or word within one cycle of the fastest clock.

# Sample to core: ADC FIFO pointer and underrun flag
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_core]

# Core to sample: DAC FIFO words and pointer, mute, interrupt and underrun clear
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sample]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sample]

# SPI to core: the write queue's Gray pointer with its entries, and conv_reset into its synchronizer
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Core to SPI: snapshot words, the snapshot acknowledge and the write queue's read pointer
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# Sample to SPI: the scan chains' step from the sample clock's flops to the SPI clock's, which
# scan_en holds idle outside scan shift
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_spi]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_spi]

# SPI to sample: converter reset bit into the sample domain's reset synchronizers
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_sample]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_sample]

# The reset pin asserts every domain at once and is released through each domain's own
# synchronizer, so it is an asynchronous input with a bound of one core period. An input delay on
# the sample clock would count inside this bound.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
# The reset pin has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
