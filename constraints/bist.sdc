# Memory BIST mode

# BIST runs on the functional clocks with the test pins low. The controller itself drives the
# memories' BIST ports, so only its own registers tell this mode from the functional one.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/clocks.sdc
source constraints/margins.sdc
source constraints/board.sdc

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

source constraints/converter.sdc
source constraints/spi.sdc
source constraints/test_pins.sdc
source constraints/crossings.sdc
