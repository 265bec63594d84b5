# Functional clocks

# Core clock from its pad, 120 MHz
create_clock -name clk_core -period 8.333 [get_ports clk]

# Sample clock forwarded by the ADC, 9.14 MHz, through the test clock mux
create_clock -name clk_sample -period 109.409 [get_ports adc_clk]

# Forwarded copy of the sample clock on the DAC clock pin
create_generated_clock -name clk_dac -source [get_ports adc_clk] -master_clock clk_sample -divide_by 1 [get_ports dac_clk]

# SPI clock, 10 MHz and gapped, through the test clock mux
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
