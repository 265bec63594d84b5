# ECO patch of the routed database

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ECO_START_DB)

# Apply the cone patch
set started [clock seconds]
source $::env(ECO_EDITS)
puts "Applied $::env(ECO_EDITS) in [expr {[clock seconds] - $started}] s, [llength $eco_nets] nets changed"

# List the nets that the router must take again
set stream [open $::env(ECO_NETS) w]
puts $stream [join $eco_nets "\n"]
close $stream

write_db $::env(ECO_DB)
write_verilog -remove_cells [get_lib_cells {sg13g2_decap_* sg13g2_fill_*}] $::env(ECO_NETLIST)
