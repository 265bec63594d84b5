# SPI port

# Budgets count from the SPI clock's edge at its pin

# The master changes MOSI and chip select on the falling edge
set_input_delay -clock clk_spi -clock_fall -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock clk_spi -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# MISO is sampled by the master on the next rising edge
set_output_delay -clock clk_spi -max 45.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]
