# Functional mode

# Hold test clocking and scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/clocks.sdc
source constraints/margins.sdc
source constraints/board.sdc

source constraints/converter.sdc
source constraints/spi.sdc
source constraints/test_pins.sdc

# The chains begin on the falling-edge sample flops, so the tester's 40% at scan_in counts from
# the sample clock in this mode
set sample_tester [expr {0.4 * [get_property [get_clocks clk_sample] period]}]
set_input_delay -clock clk_sample -max $sample_tester [get_ports scan_in*]
set_input_delay -clock clk_sample -min 0.0 [get_ports scan_in*]
source constraints/crossings.sdc
