# Scan and test pins

# Give the tester 40% of the core clock period at the scan enable, test mode and scan outputs
set tester [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set_input_delay -clock clk_core -max $tester [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en test_mode}]
set_output_delay -clock clk_core -max $tester [get_ports scan_out*]
set_output_delay -clock clk_core -min 0.0 [get_ports scan_out*]
