# Converter interface

# Every port lies on a pad, so its budget counts from the clock's edge at its pin

# ADC data, I on the rising edge and Q on the falling edge
set_input_delay -clock clk_sample -max 24.0 [get_ports adc_data*]
set_input_delay -clock clk_sample -min 2.0 [get_ports adc_data*]
set_input_delay -clock clk_sample -clock_fall -max 24.0 -add_delay [get_ports adc_data*]
set_input_delay -clock clk_sample -clock_fall -min 2.0 -add_delay [get_ports adc_data*]

# DAC data against the forwarded clock, which counts from its own pin
set_output_delay -clock clk_dac -max 25.0 [get_ports dac_data*]
set_output_delay -clock clk_dac -min 0.0 [get_ports dac_data*]
set_output_delay -clock clk_dac -clock_fall -max 25.0 -add_delay [get_ports dac_data*]
set_output_delay -clock clk_dac -clock_fall -min 0.0 -add_delay [get_ports dac_data*]

# Mute and interrupt on the sample clock
set_output_delay -clock clk_sample -max 50.0 [get_ports {mute irq}]
set_output_delay -clock clk_sample -min 0.0 [get_ports {mute irq}]
