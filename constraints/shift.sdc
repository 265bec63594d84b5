# Scan shift mode

# Put every domain on the core clock pad and shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Scan clock on the core clock pad, 20 MHz
create_clock -name clk_core -period 50.0 [get_ports clk]

# The DAC clock pin forwards the scan clock through the sample clock mux
create_generated_clock -name clk_dac -source [get_ports clk] -master_clock clk_core -divide_by 1 [get_ports dac_clk]

source constraints/margins.sdc
source constraints/board.sdc

source constraints/test_pins.sdc

# Give the tester 40% of the scan period at every other pin
set_input_delay -clock clk_core -max $tester [get_ports {scan_in* adc_data* rst_n spi_mosi spi_cs_n}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in* adc_data* rst_n spi_mosi spi_cs_n}]
set_output_delay -clock clk_core -max $tester [get_ports {spi_miso mute irq}]
set_output_delay -clock clk_core -min 0.0 [get_ports {spi_miso mute irq}]
set_output_delay -clock clk_dac -max $tester [get_ports dac_data*]
set_output_delay -clock clk_dac -min 0.0 [get_ports dac_data*]
