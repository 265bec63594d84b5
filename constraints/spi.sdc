# SPI port

set spi [at_mean_arrival clk_spi]

# The master changes MOSI and chip select on the falling edge
set_input_delay {*}$spi -clock_fall -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# MISO is sampled by the master on the next rising edge
set_output_delay {*}$spi -max 45.0 [get_ports spi_miso]
set_output_delay {*}$spi -min 0.0 [get_ports spi_miso]
