# Cell power of one activity window

source tests/power/load.tcl

set window_ns [read_net_activity $::env(POWER_SAIF) $::env(POWER_SCOPE) $::env(POWER_FIGURES).saif]
# The simulator ends the file at the window's last event, within half a core clock period
if {abs($window_ns - $::env(POWER_WINDOW_NS)) > 5.0} {
    error "activity covers $window_ns ns, the window is $::env(POWER_WINDOW_NS) ns"
}
report_power

# Write the groups in mW, standard cells apart from memories and pads
set groups [power_groups]
set handle [open $::env(POWER_FIGURES) w]
puts $handle "window_ns [format %.0f $window_ns]"
puts $handle "tree_buffers $tree_buffers"
foreach name {cells sequential combinational clock macro pad total} {
    puts $handle [format "%s_mw %.3f" $name [expr {1000.0 * [dict get $groups $name]}]]
}
close $handle
puts [format "Standard-cell power %.3f mW over %.0f ns" [expr {1000.0 * [dict get $groups cells]}] $window_ns]
